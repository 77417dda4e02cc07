Release 1.2: release run
========================

We ran ``make signoff`` from a clean clone of commit fe9d394, the release commit, with ``build/`` empty, 8 threads
for the flow and 12 for the sign-off runs. It built release 1.2, the tile from its patched RTL inside release 1.0's
outline and the top anew from release 1.1's RTL, ran the sign-off command on ``cpr_tile_lp`` and ``isabela_cpr_lp``
under the release bars, one after the other, and the project's own checks on the same layouts (``make lp-checks``).
It took 64 minutes, with DRC draws of other seeds beside it on four threads. Every figure below comes from this run.

An earlier release run, of commit 4d40418, took 69 minutes and gave the same verdicts and figures. The only change between the
two commits that a build reads is the rule that copies the hand-off views, which now compares each copy with its
source instead of their dates. Both runs gave final DEFs byte for byte those of the record runs of commit 5092d31,
and the GDS files of the first held the same geometry (KLayout's layout comparison).

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 85 s
    PASS  electrical   13 of 13 items passed, 86 s
    PASS  slack        30 of 30 items passed, 86 s
    PASS  corners      11 of 11 items passed, 88 s
    PASS  equiv        5 of 5 items passed, 91 s
    PASS  bench        15 of 15 items passed, 108 s
    PASS  coverage     23 of 23 items passed, 118 s
    PASS  routing      6 of 6 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  power        3 of 3 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 342 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  mutants      10 of 10 items passed, 366 s
    PASS  clocks       10 of 10 items passed, 369 s
    PASS  constrained  19 of 19 items passed, 371 s
    PASS  exceptions   3 of 3 items passed, 371 s
    PASS  sdc          20 of 20 items passed, 373 s
    PASS  rtl          6 of 6 items passed, 376 s
    PASS  drc          3 of 3 items passed, 388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles=2565 synth_cells=26932 die_area_um2=6617.3 core_area_um2=6219.2 cell_area_um2=4181.4 wire_length_um=1.2166e+05 power_mw=15.851 period_ns=0.941 setup_slack_ns=0.002561 hold_slack_ns=0.006478 timed_endpoints=14960 exceptions=14 excepted_endpoints=390 max_delays_ns=11.931
    SIGNOFF PASS cpr_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  design       14 of 14 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          7 of 7 items passed, 191 s
    PASS  placement    4 of 4 items passed, 281 s
    PASS  crossings    6 of 6 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 359 s
    PASS  grid         7 of 7 items passed, 371 s
    PASS  bench        16 of 16 items passed, 405 s
    PASS  macros       7 of 7 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  corners      11 of 11 items passed, 438 s
    PASS  electrical   13 of 13 items passed, 439 s
    PASS  slack        42 of 42 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 503 s
    PASS  power        4 of 4 items passed, 542 s
    PASS  lvs          7 of 7 items passed, 626 s
    PASS  routing      6 of 6 items passed, 726 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  exceptions   3 of 3 items passed, 1540 s
    PASS  clocks       16 of 16 items passed, 1541 s
    PASS  constrained  19 of 19 items passed, 1542 s
    PASS  sdc          21 of 21 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 2071 s
    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_symbols_per_cycle=128 bench_latency_cycles=20 bench_cycles=2999 synth_cells=8769 die_area_um2=1.4206e+05 core_area_um2=1.3728e+05 cell_area_um2=2304.7 wire_length_um=1.8722e+05 power_mw=257.66 period_ns=0.941 setup_slack_ns=0.046464 hold_slack_ns=0.008254 timed_endpoints=29264 exceptions=22 excepted_endpoints=2144 max_delays_ns=5.941 throughput_gbd=136.03
    SIGNOFF PASS isabela_cpr_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``) and found them within the bars.

Own checks
----------

Every own check passed on the layouts of this run. The three equivalence proofs, the tile's synthesized netlist
against its RTL, the tile's final netlist against the synthesized one, and the top's synthesized netlist against its
patched RTL with the tiles as boxes, each ended equivalent with exit code 0. The other checks printed::

    pin_alignment: 16 tiles, 8115 tile-to-tile nets, 8115 of them routed
    pin_alignment: PASS
    total                           0       35   731713
    channel_cells: PASS
    clock_tree: 16 tiles, 1486 registers of the block; tile pins by 285.8 ps, spread 12.2 ps; insertion 424.9 ps, skew 84.9 ps
    clock_tree: PASS
    65536 samples, 27668 masked, 0 mismatches, 0 loads of a held register, 0 wrong middle-ring flags
    SWEEP PASS
    outline: PASS: cpr_tile floorplan, pins, layers and chains as planned
    outline: PASS: isabela_cpr floorplan, pins, layers and chains as planned
    scan_shift: PASS: 8 chains of cpr_tile shift 3423 flops
    scan_shift: PASS: 10 chains of isabela_cpr shift 57218 flops
    reset_x: PASS: every control output of the top and ring output of the tiles is known after reset
    isabela_cpr own cells           18086        0    18086        0    0.0%
    cpr_tile own cells              31930        0    25392     6538   20.5% 16 copies
    isabela_cpr whole block        528966        0   424358   104608   19.8%
    vt_mix: PASS: every level at most 32% SLVT
    flat_timing: func  setup  SS  worst slack      1.51 ps  TNS        0.00 ps
    flat_timing: func  setup  SS  eq_data  worst slack    262.34 ps
    flat_timing: func  setup  SS  dr_phase worst slack      1.51 ps
    flat_timing: clk_dsp to 56254 flops: insertion 386.38 to 426.35 ps (limit 595), skew 39.97 ps (limit 100)
    flat_timing: func  hold   FF  worst slack      9.01 ps  TNS        0.00 ps
    flat_timing: func  hold   FF  eq_data  worst slack     17.29 ps
    flat_timing: func  hold   FF  dr_phase worst slack      9.33 ps
    flat_timing: shift hold   FF  worst slack      9.01 ps  TNS        0.00 ps
    flat_timing: PASS: func at SS (and func at FF, shift at SS, shift at FF)
    check-views: passed
    block_power: PASS: block 298.333 mW at TT, 212 s

The channel cell count's last row gives the cells other than clock buffers, the clock buffers and the channels'
area in um2; the Vt mix rows give cells, RVT, LVT and SLVT. The block takes 298.3 mW at TT at the
top bench's workload (sixteen tiles 294.0 mW at gate level, the top's own cells 4.3 mW), against 319.3 mW for
release 1.1.

Flat timing against release 1.1
-------------------------------

The block's ports and the paths inside the tiles, from the own flat timing of the release runs:

=================================== ================ ================ ============================================
figure                              release 1.1      release 1.2      note
=================================== ================ ================ ============================================
setup at SS                         +4.02 ps         +1.51 ps         a tile's phase to ``dr_phase`` in both
hold at FF                          +1.95 ps         +9.01 ps         1.1 inside tile 11, 1.2 in the control
worst hold inside a tile, FF        +1.95 ps         +10.97 ps        1.2: ``u_tile_00``'s statistics
the tile's own hold at FF           +8.5 ps          +6.5 ps          tile alone; 1.2: ``dq_wb_in`` to its capture
``eq_*`` setup at SS                +251.9 ps        +262.34 ps
``dr_*`` setup at SS                +4.02 ps         +1.51 ps
``eq_*`` hold at FF                 +26.03 ps        +17.29 ps
``dr_*`` hold at FF                 +2.99 ps         +9.33 ps
insertion at SS, skew               410 to 436, 26.4 386 to 426, 40.0
=================================== ================ ================ ============================================

Release 1.2 repairs the paths between the tile's own registers to 15 ps of hold at FF, so the flat figure inside the
tiles (+10.97 ps) now lies above the tile's own worst hold (+6.5 ps, a port path with its own budget), where release
1.1 read +1.95 ps flat against +8.5 ps alone. The worst hold inside a tile was found by listing the flat hold paths at FF in the order of
their slack, with the flat timing check's own session, and taking the first whose ends both lie in one tile.

Releases 1.0 and 1.1
--------------------

The scripts shared with releases 1.0 and 1.1 changed for release 1.2 (the tile's settings, floorplan, clock tree,
routing and feedthrough scripts, the top's settings, placement, clock and make rules). Every change is held by a
setting that release 1.2 alone sets. ``make tile-final tile-views top-final eco-final`` on 4 threads, once from a
clone of commit b32e01d (before release 1.2) and once with the flow scripts of release 1.2 as commits 0d59945 and
d3beac8 hold them (no later commit changes a stage up to the final DEF), gave byte-identical final DEFs for release
1.0's tile, release 1.0's top and release 1.1's top. ``make signoff-1.1`` was not run again.

DRC windows
-----------

The ASAP7 deck is run on a sample of 10 um windows, 36 of the tile's 70 and 291 of the top's 1,455 in a run, and
``--seed`` draws others. The release draws are those of the release run. The seeded draws ran on the GDS files of the
record layouts, which hold the same geometry as the release run's (KLayout's layout comparison), each with ``--only
drc`` and its own ``--out``. Windows were told apart by the centre of each window's clip
(``flow/common/drc_windows.py``).

=================== ======== ============ ========== ============= ====================
layout              draw     windows      new        markers       stock markers
=================== ======== ============ ========== ============= ====================
``cpr_tile_lp``     release  36 of 70     36         0             17,230
``cpr_tile_lp``     seed 1   36 of 70     19         0             16,773
``cpr_tile_lp``     seed 2   36 of 70     10         0             15,838
``cpr_tile_lp``     seed 3   36 of 70     4          0             16,255
``cpr_tile_lp``     seed 4   36 of 70     1          0             16,396
``isabela_cpr_lp``  release  291 of 1,455 291        0             590,724
``isabela_cpr_lp``  seed 1   291 of 1,455 182        0             587,183
``isabela_cpr_lp``  seed 2   291 of 1,455 129        0             594,730
``isabela_cpr_lp``  seed 3   291 of 1,455 114        0             601,029
``isabela_cpr_lp``  seed 4   291 of 1,455 92         0             588,231
``isabela_cpr_lp``  seed 5   291 of 1,455 88         0             591,069
``isabela_cpr_lp``  seed 6   291 of 1,455 76         0             580,809
``isabela_cpr_lp``  seed 7   291 of 1,455 63         0             590,969
=================== ======== ============ ========== ============= ====================

The column new counts the windows that no draw above it in the table had judged. The five draws of the tile judged
all of its 70 windows, and the eight of the top 1,035 of its 1,455 (71.1%), all without a marker in a rule that stock
blocks keep; the stock markers are the count in the rules that stock blocks break too. Draws overlap more than
independent samples would: the second seed of the top added 129 windows where about 196 would be expected. A top draw
took about an hour on four threads beside the other runs.

