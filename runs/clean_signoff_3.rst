Clean sign-off 3: release 1.0
=============================

We ran ``make signoff`` from a clean checkout of commit 6dbfbf5, the top mesh within the rule deck of
``runs/clean_signoff_2.rst``, with ``build/`` empty and 8 threads. It took 97 minutes. Both levels were built from the
RTL to GDS, judged on one tile GDS and its views with ``--record``, and the project's own checks ran on the same
layouts.

Tile::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  parasitics   3 of 3 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 109 s
    PASS  slack        30 of 30 items passed, 111 s
    PASS  corners      11 of 11 items passed, 114 s
    PASS  equiv        5 of 5 items passed, 125 s
    PASS  crossings    2 of 2 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 185 s
    PASS  bench        15 of 15 items passed, 190 s
    PASS  routing      6 of 6 items passed, 261 s
    PASS  coverage     23 of 23 items passed, 544 s
    PASS  power        3 of 3 items passed, 552 s
    PASS  clocks       10 of 10 items passed, 553 s
    PASS  exceptions   3 of 3 items passed, 553 s
    PASS  constrained  19 of 19 items passed, 553 s
    PASS  sdc          20 of 20 items passed, 557 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  rtl          6 of 6 items passed, 678 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 800 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=2565 synth_cells=25481 die_area_um2=6617.3 core_area_um2=6219.2 cell_area_um2=3937.3 wire_length_um=1.1554e+05 power_mw=17.844 period_ns=0.941 setup_slack_ns=0.003109 hold_slack_ns=0.008503 timed_endpoints=14628 exceptions=14 excepted_endpoints=390 max_delays_ns=11.935
    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 85 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  placement    4 of 4 items passed, 206 s
    PASS  bench        12 of 12 items passed, 369 s
    PASS  crossings    6 of 6 items passed, 398 s
    PASS  gatesim      16 of 16 items passed, 464 s
    PASS  grid         7 of 7 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 501 s
    PASS  parasitics   3 of 3 items passed, 582 s
    PASS  electrical   13 of 13 items passed, 584 s
    PASS  slack        42 of 42 items passed, 585 s
    PASS  corners      11 of 11 items passed, 586 s
    PASS  macros       7 of 7 items passed, 594 s
    PASS  power        4 of 4 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 825 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  routing      6 of 6 items passed, 1079 s
    PASS  clocks       16 of 16 items passed, 1975 s
    PASS  exceptions   3 of 3 items passed, 1975 s
    PASS  constrained  19 of 19 items passed, 1976 s
    PASS  sdc          21 of 21 items passed, 1981 s
    PASS  mutants      2 of 2 items passed, 2357 s
    PASS  drc          3 of 3 items passed, 3407 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=128 bench_latency_cycles=20 bench_cycles=2999 synth_cells=8491 die_area_um2=1.4206e+05 core_area_um2=1.3728e+05 cell_area_um2=2373.3 wire_length_um=1.8567e+05 power_mw=290.82 period_ns=0.941 setup_slack_ns=0.058778 hold_slack_ns=0.007184 timed_endpoints=29092 exceptions=22 excepted_endpoints=2128 max_delays_ns=5.941 throughput_gbd=136.03
    SIGNOFF PASS isabela_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures are in ``runs/signoff.csv``.

Own checks
----------

Every own check passed on the layouts of this run::

    outline: PASS: cpr_tile floorplan, pins, layers and chains as planned
    outline: PASS: isabela_cpr floorplan, pins, layers and chains as planned
    scan_shift: PASS: 8 chains of cpr_tile shift 3375 flops
    scan_shift: PASS: 10 chains of isabela_cpr shift 56407 flops
    reset_x: PASS: every control output of the top and ring output of the tiles is known after reset
    vt_mix: PASS: every level at most 32% SLVT
    flat_timing: func  setup  SS  worst slack      3.68 ps  TNS        0.00 ps
    flat_timing: func  hold   FF  worst slack      1.95 ps  TNS        0.00 ps
    flat_timing: shift hold   FF  worst slack      7.68 ps  TNS        0.00 ps
    flat_timing: clk_dsp to 55451 flops: insertion 409.55 to 432.19 ps (limit 595), skew 22.64 ps (limit 100)
    flat_timing: PASS: func at SS (and func at FF, shift at SS, shift at FF)
    pin_alignment: PASS
    channel_cells: PASS
    clock_tree: PASS
    check-views: passed
    block_power: PASS: block 319.327 mW at TT, 302 s

Flat setup at SS fell from +16.6 ps in the first run to +3.7 ps here, while the top tree on the new mesh reaches the
tile pins 6 ps later (252 to 291 ps against 245 to 285 ps). The worst flat path was not read for this run. The
margin is thin but positive in both modes at both corners.

Before and after
----------------

============================== ================ ================ ================
figure (ps where not marked)   clean run 1      clean run 2      clean run 3
============================== ================ ================ ================
top static drop, VDD / VSS     5.26% / 5.15%    2.24% / n/a      2.09% / 2.01%
top DRC markers judged         0                979              0
top setup at SS, hold at FF    +59.4 / +7.7 ps  +57.5 / +7.5 ps  +58.8 / +7.2 ps
flat setup at SS, hold at FF   +16.6 / +1.95    +9.05 / +1.95    +3.68 / +1.95
block insertion, skew at SS    403-422, 19 ps   406-430, 24 ps   410-432, 23 ps
top tree pin to tile pins, SS  245-285 ps       249-289 ps       252-291 ps
============================== ================ ================ ================

The tile's figures were the same in all three runs (setup +3.1 ps at SS, hold +8.5 ps at FF, 29,383 cells, drop
0.135%). No timing was missed in any of them, so no ECO stage was needed.
