# INTERNAL HOLD
# Paths between the tile's own registers keep a wider hold margin where the release asks for one: flat timing reads
# paths between two clock gates a few ps worse than the tile's own view. Port paths keep their budgets, so they are
# taken out of this repair and put back after it. The exceptions name registers at one end, so that they leave the
# constraints' own minimum delays on the feedthroughs alone.
if {$internal_hold_margin > $hold_margin} {
  set register_inputs [all_registers -data_pins]
  set register_clocks [all_registers -clock_pins]
  set_false_path -hold -from [all_inputs] -to $register_inputs
  set_false_path -hold -from $register_clocks -to [all_outputs]
  repair_timing -hold -hold_margin $internal_hold_margin
  unset_path_exceptions -hold -from [all_inputs] -to $register_inputs
  unset_path_exceptions -hold -from $register_clocks -to [all_outputs]
}
