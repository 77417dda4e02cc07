source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl

# TIES
# Synthesis shares one tie cell among the constant inputs at both ends of the row; each gets its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout $tie
}

# PLACEMENT
global_placement -timing_driven -density $place_density
detailed_placement
check_placement -verbose

report_design_area
source flow/common/save.tcl
