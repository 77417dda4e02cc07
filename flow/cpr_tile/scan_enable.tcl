# Scan enable is held low by the functional constraints, which would leave it without a port buffer and its net
# without a tree to the scan flops. It is set free here, with its paths untimed; the shift constraints time them.
# The chains from one scan flop to the next are then timed at the functional clock, which gives them hold repair.
unset_case_analysis [get_ports scan_en_in]
set_false_path -from [get_ports scan_en_in]
