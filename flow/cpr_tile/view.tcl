source flow/common/setup.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
read_sdc $::env(FLOW_SDC)

# TIMING MODEL
report_clock_latency -digits 1
write_timing_model -library_name cpr_tile_$corners $::env(FLOW_OUTPUT).lib
