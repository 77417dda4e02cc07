# The placed tile has no clock tree yet. A stand-in tree is built on a copy so that its views carry an insertion
# delay close to the routed tile's, which the top tree is balanced against.
source flow/common/setup.tcl

set_propagated_clock [all_clocks]
build_clock_tree 30 ""
estimate_parasitics -placement
report_clock_latency -clocks clk_dsp
report_clock_skew -clocks clk_dsp

source flow/common/save.tcl
