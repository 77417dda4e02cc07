# Usage: ENDPOINTS_ODB=layout.odb ENDPOINTS_LIBS="a.lib b.lib" ENDPOINTS_SPEF=SS.spef ENDPOINTS_SDC=func.sdc
#   ENDPOINTS_SIDE=max ENDPOINTS_OUT=ends.tsv openroad -no_init -exit failing_endpoints.tcl
# Writes every endpoint under zero slack, or under ENDPOINTS_SLACK, with the start of its worst path, in the
# libraries' time unit, for the run records.

foreach name {ENDPOINTS_ODB ENDPOINTS_LIBS ENDPOINTS_SPEF ENDPOINTS_SDC ENDPOINTS_SIDE ENDPOINTS_OUT} {
  if {![info exists ::env($name)]} {
    puts "failing_endpoints: FAIL: $name is not set"
    exit 1
  }
}

# DESIGN
foreach liberty $::env(ENDPOINTS_LIBS) {
  read_liberty $liberty
}
read_db $::env(ENDPOINTS_ODB)
read_spef $::env(ENDPOINTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ENDPOINTS_SPEF)

# ENDPOINTS
set side $::env(ENDPOINTS_SIDE)
set under [expr {[info exists ::env(ENDPOINTS_SLACK)] ? $::env(ENDPOINTS_SLACK) : 0}]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $under \
  -sort_by_slack]
set out [open $::env(ENDPOINTS_OUT) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.2f\t%s\t%s" [get_property $path slack] $start $end]
}
close $out
puts "failing_endpoints: [llength $paths] endpoints under $under ($side)"
