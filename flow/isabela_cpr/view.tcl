source flow/isabela_cpr/setup.tcl

# PARASITICS
# Setup has read the final extraction ahead of the constraints. The corner's own extraction replaces it, so that
# the view is timed on the SPEF that goes with it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef

# TIMING MODEL
report_clock_latency -digits 1
write_timing_model -library_name isabela_cpr_$corners $::env(FLOW_OUTPUT).lib
