Tile: whole sign-off passes
===========================

The whole sign-off of ``cpr_tile`` on the layout of commit c83691d, with the coverage exclusion of commit c83691d and the
testbenches of commit 0cc72ea, gave SIGNOFF PASS. Lines of the report, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 182 s
    PASS  slack        30 of 30 items passed, 186 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  equiv        5 of 5 items passed, 319 s
    PASS  crossings    2 of 2 items passed, 390 s
    PASS  bench        15 of 15 items passed, 555 s
    PASS  routing      6 of 6 items passed, 616 s
    PASS  coverage     23 of 23 items passed, 690 s
    PASS  clocks       10 of 10 items passed, 717 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  constrained  19 of 19 items passed, 717 s
    PASS  sdc          20 of 20 items passed, 719 s
    PASS  power        3 of 3 items passed, 805 s
    PASS  rtl          6 of 6 items passed, 860 s
    PASS  gatesim      24 of 24 items passed, 950 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1012 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles=2565 synth_cells=25481 die_area_um2=6617.3 core_area_um2=6219.2 cell_area_um2=3937.3 wire_length_um=1.1554e+05 power_mw=17.844 period_ns=0.941 setup_slack_ns=0.003109 hold_slack_ns=0.008503 timed_endpoints=14628 exceptions=14 excepted_endpoints=390 max_delays_ns=11.935
    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
