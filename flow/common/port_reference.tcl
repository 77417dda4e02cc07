namespace eval port_reference {
  variable outputs
  variable bounds
  if {![info exists outputs]} {
    set outputs {}
    set bounds {}
  }

  # CONSTRAINTS AS HELD
  # Output delays and path delays as the timer holds them, each as {command options}. An object is {kind name}.
  proc held {} {
    set channel [file tempfile path .sdc]
    close $channel
    write_sdc -digits 6 $path
    set reader [interp create -safe]
    $reader eval {
      set found {}
      set objects {}
      proc unknown {args} {}
      foreach kind {ports pins clocks} {
        proc get_$kind {args} [format {
          lappend ::objects [list %s [lindex $args end]]
          return @[expr {[llength $::objects] - 1}]
        } $kind]
      }
      foreach command {set_output_delay set_max_delay set_min_delay} {
        proc $command {args} "lappend ::found \[list $command \$args\]"
      }
    }
    $reader invokehidden source $path
    lassign [$reader eval { list $found $objects }] found objects
    interp delete $reader
    file delete $path
    lmap entry $found {
      lassign $entry command arguments
      list $command [options $arguments $objects]
    }
  }

  # The value goes under -value and the objects after it under -objects.
  proc options {arguments objects} {
    set options {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      if {$word in {-clock -reference_pin -from -through -to}} {
        if {[dict exists $options $word]} {
          error "port references: more than one $word in a written constraint"
        }
        incr at
        dict set options $word [lmap token [lindex $arguments $at] { lindex $objects [string range $token 1 end] }]
      } elseif {[string is double -strict $word]} {
        dict set options -value $word
      } elseif {[string match -* $word]} {
        dict set options $word 1
      } else {
        dict lappend options -objects {*}[lmap token $word { lindex $objects [string range $token 1 end] }]
      }
    }
    return $options
  }

  proc objects {list} {
    lmap object $list {
      lassign $object kind name
      get_$kind $name
    }
  }

  proc flags {options names} {
    lmap flag $names { expr {[dict exists $options $flag] ? $flag : [continue]} }
  }

  # ARRIVALS
  # Sign-off counts from the reference pin's late arrival for setup and its early one for hold. Of several corners,
  # the latest late and the earliest early arrival are taken, those of the corners where setup and hold are repaired.
  # Outputs then read looser than sign-off for hold at the slow corner and setup at the fast one, by the spread of the
  # pin's arrival between the corners (40 to 50 ps from SS to FF on release 1.2).
  proc arrival {pin clock side} {
    if {![get_property $pin is_clock]} {
      error "port references: no clock reaches the reference pin [get_full_name $pin]"
    }
    set times {}
    foreach corner [corner_names] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "port references: no arrival of $clock at [get_full_name $pin] in corner $corner"
      }
      lappend times [expr {$side eq "max" ? $late : $early}]
    }
    tcl::mathfunc::$side {*}$times
  }

  # Right after read_sdc the output delays still have their reference pins. They are kept, with the path delays
  # that end at their ports, for the calls that follow a change of parasitics and find them restated.
  proc collect {} {
    variable outputs
    variable bounds
    set held [held]
    set found {}
    foreach entry $held {
      lassign $entry command options
      if {$command eq "set_output_delay" && [dict exists $options -reference_pin]} {
        lappend found $options
      }
    }
    if {![llength $found]} {
      return
    }
    set outputs $found
    set bounds {}
    set referenced {}
    foreach options $outputs {
      foreach port [dict get $options -objects] {
        dict set referenced $port 1
      }
    }
    foreach entry $held {
      lassign $entry command options
      if {$command ni {set_max_delay set_min_delay} || ![dict exists $options -to]} continue
      set ends [dict get $options -to]
      set kept [lmap port $ends { expr {[dict exists $referenced $port] ? $port : [continue]} }]
      if {![llength $kept]} continue
      if {[llength $kept] != [llength $ends] || [dict exists $options -through]} {
        error "port references: $command to [lindex $kept 0 1] is no bound between ports that one reference pin serves"
      }
      lappend bounds [list $command $options]
    }
  }

  # RESTATING
  # The place-and-route tool times an output delay's reference pin as a capturing register, at its early arrival
  # for setup and its late one for hold, with a reconvergence credit. That reads the outputs about 20 ps worse than
  # sign-off at SS and 10 ps worse at FF. Each such delay is set again against the clock edge, less the arrival that
  # sign-off counts from. A path delay between ports takes the output delay but not its reference pin, so it moves
  # by the same amount and keeps its required time. Input delays are read alike by both and stay as they are.
  proc restate {} {
    variable outputs
    variable bounds
    collect
    if {![llength $outputs]} {
      puts "Port references: no output delay has a reference pin"
      return
    }

    # Arrivals are read before any delay changes. After each change the next report_arrival times the whole design
    # again, which takes minutes over all ports.
    set arrivals {}
    foreach options $outputs {
      set key [list [dict get $options -reference_pin] [lindex [dict get $options -clock] 0 1]]
      if {![dict exists $arrivals $key]} {
        lassign $key pin clock
        set pin [objects $pin]
        dict set arrivals $key [dict create max [arrival $pin $clock max] min [arrival $pin $clock min]]
      }
    }

    # Output delays
    set moves {}
    set cleared {}
    foreach options $outputs {
      set clock [lindex [dict get $options -clock] 0 1]
      set sides [flags $options {-min -max}]
      if {![llength $sides]} {
        set sides {-min -max}
      }
      foreach side [lmap flag $sides { string range $flag 1 end }] {
        set move [dict get $arrivals [list [dict get $options -reference_pin] $clock] $side]
        foreach port [dict get $options -objects] {
          if {[dict exists $moves $port $side] && [dict get $moves $port $side] != $move} {
            error "port references: output delays of [lindex $port 1] count from two reference pins"
          }
          dict set moves $port $side $move
          set add [expr {[dict exists $cleared $port $side] ? "-add_delay" : ""}]
          dict set cleared $port $side 1
          set_output_delay [expr {[dict get $options -value] - $move}] -clock [get_clocks $clock] -$side \
            {*}[flags $options {-rise -fall -clock_fall}] {*}$add [objects [list $port]]
        }
      }
    }

    # Path delays between ports
    foreach bound $bounds {
      lassign $bound command options
      set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
      set move [lsort -unique [lmap port [dict get $options -to] { dict get $moves $port $side }]]
      if {[llength $move] != 1} {
        error "port references: $command to [lindex [dict get $options -to] 0 1] ends at outputs of several reference pins"
      }
      set points [list -to [objects [dict get $options -to]]]
      if {[dict exists $options -from]} {
        lappend points -from [objects [dict get $options -from]]
      }
      $command [expr {[dict get $options -value] - $move}] {*}[flags $options {-rise -fall -ignore_clock_latency}] \
        {*}$points
    }

    # No reference pin left
    foreach entry [held] {
      lassign $entry command options
      if {$command eq "set_output_delay" && [dict exists $options -reference_pin]} {
        error "port references: [lindex [dict get $options -objects] 0 1] keeps an output delay with a reference pin"
      }
    }
    set ports [lsort -unique [concat {*}[lmap options $outputs { dict get $options -objects }]]]
    puts "Port references: [llength $ports] outputs and [llength $bounds] path delays restated"
  }
}

# Releases 1.0 to 1.2 keep the budgets as the tool reads them, so that their layouts stay as they are.
if {[info exists release] && $release ni {1.0 1.1 1.2}} {
  port_reference::restate
}
