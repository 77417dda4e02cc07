Release 1.3: release run
========================

We ran ``make signoff`` from a clean clone of commit d454c66, the release commit, with ``build/`` empty, 8 threads for
the flow and 12 for the sign-off runs. It built release 1.3, the tile from release 1.2's patched RTL at 888 ps inside
release 1.0's outline and the top anew with the clock entry of release 1.3, ran the sign-off command on
``cpr_tile_fast`` and ``isabela_cpr_fast`` under the release bars, one after the other, and the project's own checks
on the same layouts (``make fast-checks``). It took 112 minutes, with DRC draws of other seeds and the continuous
integration beside it. Every figure below comes from this run.

A first release run, of commit be7939e, was stopped in the top's sign-off run: on the same layouts in the working tree
the own block power check had stopped on release 1.0's constraints at both levels (941 ps against the design's 888
ps), since the check named them itself. Commit d454c66 gives the check the constraints of the release it judges. The
release run built final DEFs byte for byte those of the record runs of commit 5c59272 (``sha1sum``: tile 73b0fa66...,
top 9b189c71...). The commits after d454c66 add the status crossing's bench, its place in the continuous integration
and documents, and change nothing that ``make signoff`` builds or checks.

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  equiv        5 of 5 items passed, 160 s
    PASS  crossings    2 of 2 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  bench        15 of 15 items passed, 192 s
    PASS  slack        30 of 30 items passed, 194 s
    PASS  corners      11 of 11 items passed, 205 s
    PASS  coverage     23 of 23 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  routing      6 of 6 items passed, 288 s
    PASS  power        3 of 3 items passed, 586 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  rtl          6 of 6 items passed, 751 s
    PASS  gatesim      24 of 24 items passed, 774 s
    PASS  mutants      10 of 10 items passed, 776 s
    PASS  clocks       10 of 10 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 800 s
    PASS  constrained  19 of 19 items passed, 801 s
    PASS  sdc          20 of 20 items passed, 803 s
    PASS  drc          3 of 3 items passed, 840 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles=2569 synth_cells=28586 die_area_um2=6617.3 core_area_um2=6219.2 cell_area_um2=4351.9 wire_length_um=1.2533e+05 power_mw=17.338 period_ns=0.888 setup_slack_ns=0.000352 hold_slack_ns=0.006871 timed_endpoints=14960 exceptions=14 excepted_endpoints=390 max_delays_ns=11.826
    SIGNOFF PASS cpr_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 93 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 501 s
    PASS  placement    4 of 4 items passed, 505 s
    PASS  crossings    6 of 6 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 588 s
    PASS  rtl          7 of 7 items passed, 626 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  electrical   13 of 13 items passed, 702 s
    PASS  corners      11 of 11 items passed, 704 s
    PASS  slack        42 of 42 items passed, 704 s
    PASS  grid         7 of 7 items passed, 769 s
    PASS  macros       7 of 7 items passed, 788 s
    PASS  lvs          7 of 7 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  exceptions   3 of 3 items passed, 2686 s
    PASS  clocks       16 of 16 items passed, 2686 s
    PASS  constrained  19 of 19 items passed, 2687 s
    PASS  sdc          21 of 21 items passed, 2694 s
    PASS  mutants      2 of 2 items passed, 2783 s
    PASS  drc          3 of 3 items passed, 3369 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_symbols_per_cycle=128 bench_latency_cycles=20 bench_cycles=3019 synth_cells=8768 die_area_um2=1.4206e+05 core_area_um2=1.3728e+05 cell_area_um2=2227.3 wire_length_um=1.8837e+05 power_mw=281.6 period_ns=0.888 setup_slack_ns=0.091502 hold_slack_ns=0.013608 timed_endpoints=29264 exceptions=22 excepted_endpoints=2144 max_delays_ns=5.888 throughput_gbd=144.14
    SIGNOFF PASS isabela_cpr_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``) and found them within the bars. The tile's
drawn mutants and the top's survivors are in ``runs/mutants.rst``.

Own checks
----------

Every own check passed on the layouts of this run. The three equivalence proofs, the tile's synthesized netlist
against its RTL, the tile's final netlist against the synthesized one, and the top's synthesized netlist against its
patched RTL with the tiles as boxes, each ended equivalent with exit code 0. The other checks printed::

    pin_alignment: 16 tiles, 8115 tile-to-tile nets, 8115 of them routed
    pin_alignment: PASS
    total                           0       42   731670
    channel_cells: PASS
    clock_tree: 16 tiles, 1486 registers of the block; tile pins by 403.6 ps, spread 10.2 ps; insertion 544.2 ps, skew 74.7 ps; whole-path skew 93.3 ps (no limit)
    clock_tree: worst pair late u_control.u_announce.last_row[21]$_SDFF_PP0_/CLK, early u_tile_15/clk_dsp (min tree path), divergence clock_entry/Y
    clock_tree: PASS
    65536 samples, 27668 masked, 0 mismatches, 0 loads of a held register, 0 wrong middle-ring flags
    SWEEP PASS
    outline: PASS: cpr_tile floorplan, pins, layers and chains as planned
    outline: PASS: isabela_cpr floorplan, pins, layers and chains as planned
    scan_shift: PASS: 8 chains of cpr_tile shift 3423 flops
    scan_shift: PASS: 10 chains of isabela_cpr shift 57218 flops
    reset_x: PASS: every control output of the top and ring output of the tiles is known after reset
    isabela_cpr own cells           17355        0    17355        0    0.0%
    cpr_tile own cells              33690        0    26627     7063   21.0% 16 copies
    isabela_cpr whole block        556395        0   443387   113008   20.3%
    vt_mix: PASS: every level at most 32% SLVT
    flat_timing: func  setup  SS  worst slack      3.37 ps  TNS        0.00 ps
    flat_timing: func  setup  SS  eq_data  worst slack    211.55 ps
    flat_timing: func  setup  SS  dr_phase worst slack     77.59 ps
    flat_timing: clk_dsp to 56254 flops: insertion 513.13 to 543.27 ps (limit 595), skew 76.49 ps (limit 100); whole-path skew 30.14 ps late to late, 95.05 ps late to early (no limit)
    flat_timing: func  hold   FF  worst slack      7.04 ps  TNS        0.00 ps
    flat_timing: func  hold   FF  eq_data  worst slack      7.04 ps
    flat_timing: func  hold   FF  dr_phase worst slack     10.44 ps
    flat_timing: shift hold   FF  worst slack      7.04 ps  TNS        0.00 ps
    flat_timing: PASS: func at SS (and func at FF, shift at SS, shift at FF)
    check-views: passed
    block_power: PASS: block 327.084 mW at TT, 614 s

The channel cell count's last row gives the cells other than clock buffers, the clock buffers and the channels' area
in um2 (42 clock buffers, against 35 in release 1.2); the Vt mix rows give cells, RVT, LVT and SLVT. The block takes
327.1 mW at TT at the top bench's workload (sixteen tiles 322.6 mW at gate level, the top's own cells 4.5 mW), against
298.3 mW for release 1.2 at 941 ps; scaled by the frequency, release 1.2's figure would be 316.1 mW. ``make
check-views`` also printed, when it read the tile's hand-off views back, ``cpr_tile at SS on its own constraints:
setup slack -0.2 ps, hold slack 32.5 ps``: the hand-off SPEF comes from the flow's extraction, which reads a few ps
away from sign-off's (+0.35 ps); the check prints the figure and does not judge it.

Flat timing against release 1.2
-------------------------------

The block's ports and the paths inside the tiles, from the own flat timing of the release runs of both releases:

=================================== ================ ================ ============================================
figure                              release 1.2      release 1.3      note
=================================== ================ ================ ============================================
period                              941 ps           888 ps
setup at SS                         +1.51 ps         +3.37 ps         1.2 a phase to ``dr_phase``, 1.3 inside the
                                                                      sample CORDIC of ``u_tile_10``
hold at FF                          +9.01 ps         +7.04 ps         1.2 in the control, 1.3 ``eq_valid`` into
                                                                      the control's acceptance
``eq_*`` setup at SS                +262.34 ps       +211.55 ps
``dr_*`` setup at SS                +1.51 ps         +77.59 ps
``eq_*`` hold at FF                 +17.29 ps        +7.04 ps         1.3 timed against the equalizer's clock
``dr_*`` hold at FF                 +9.33 ps         +10.44 ps
insertion at SS                     386 to 426 ps    513 to 543 ps    four buffers ahead of the clock entry
skew, pair by pair                  84.85 ps         76.49 ps         1.2 read at commit f8a92c4
skew, whole path, late to early     not reported     95.05 ps         no limit
=================================== ================ ================ ============================================

The common delay at the clock entry brings the block's registers about 120 ps later, toward the neighbours' 595 ps, so
the phases to ``dr_*`` keep 77.6 ps of setup with one delay cell on their ways at the top, where release 1.2 kept
1,232 (``runs/speed_1_3.rst``). The flat setup inside the tiles (+3.37 ps) rests on the tile's repair to 5 ps of setup
on its extracted wires, which leaves room for flat timing reading such paths about 3 ps worse than the tile's own
sign-off.

Releases 1.0, 1.1 and 1.2
-------------------------

Release 1.3 changes scripts that the older releases share: the tile's settings, clock tree, route, final and threshold
stages (the port reference, the extracted setup margin and the SLVT interim limit, each for release 1.3 only), the
top's settings, clock script, clock report and make include (the entry delay, the control's branch and the clock tree
limits, for release 1.3 only), the own clock checks (pair skew), the own checks' make include and the block power
check (their constraints). ``make tile-final tile-views``, then ``make top-final eco-final``, then ``make lp-top``,
each on four threads, once from a clone of commit 71f5e11 (release 1.2's landing, before release 1.3) and once from a
clone of commit 5c59272 (with every flow change of release 1.3), gave byte-identical final DEFs:

============================ ========================================== ========================
layout                       sha1 of the final DEF, both clones         release
============================ ========================================== ========================
``build/cpr_tile``           b2c118c2fb9cd4909b46b6219df1c6732b6fb7f0   1.0, 1.1 tile
``build/isabela_cpr``        bc076fed57d7c7b83855e0a9d012011a0c346d67   1.0 top
``build/isabela_cpr_eco``    38a4f3474e2a415026d4d7bf57f471c4be616591   1.1 top
``build/cpr_tile_lp``        058ae0c309009da826d89e961fba9fa37786afb2   1.2 tile
``build/isabela_cpr_lp``     41995423c1be7338950f3b11332f48b3f46658fa   1.2 top
============================ ========================================== ========================

The later commits change no stage up to a final DEF. ``make signoff-1.2`` and ``make signoff-1.1`` were not run again
for release 1.3; they last ran as ``make signoff`` of commits fe9d394 and 28b74b8.

DRC windows
-----------

The ASAP7 deck is run on a sample of 10 um windows, 36 of the tile's 70 and 291 of the top's 1,455 in a run, and
``--seed`` draws others. The release draws are those of the release run. The seeded draws ran on the GDS files of the
record layouts of commit 5c59272, whose final DEFs equal the release run's, each with ``--only drc`` and its own
``--out``, on four threads (the tile's on two) beside the other runs. Windows were told apart by the centre of each
window's clip (``flow/common/drc_windows.py``).

===================== ======== ============ ========== ============= ====================
layout                draw     windows      new        markers       stock markers
===================== ======== ============ ========== ============= ====================
``cpr_tile_fast``     release  36 of 70     36         0             17,097
``cpr_tile_fast``     seed 1   36 of 70     19         0             16,602
``cpr_tile_fast``     seed 2   36 of 70     10         0             16,272
``cpr_tile_fast``     seed 3   36 of 70     5          0             16,628
``cpr_tile_fast``     seed 4   36 of 70     0          0             16,410
``isabela_cpr_fast``  release  291 of 1,455 291        0             593,843
``isabela_cpr_fast``  seed 1   291 of 1,455 184        0             588,393
``isabela_cpr_fast``  seed 2   291 of 1,455 133        0             597,701
``isabela_cpr_fast``  seed 3   291 of 1,455 114        0             601,097
``isabela_cpr_fast``  seed 4   291 of 1,455 96         0             591,436
===================== ======== ============ ========== ============= ====================

The column new counts the windows that no draw above it in the table had judged. The five draws of the tile judged all
of its 70 windows, and the five of the top 818 of its 1,455 (56.2%), all without a marker in a rule that stock blocks
keep; the stock markers are the count in the rules that stock blocks break too.
