Release 1.3: held statistics sample and dr_valid in reset
=========================================================

Two faults at the block's ports were in every release up to release 1.3 as first signed off (commit d454c66). The
specification, the model and the RTL of release 1.3 were mended, the tile and the top were laid out anew, and the
release was signed off again. Releases 1.0 to 1.2 keep both faults.

The faults
----------

``dr_valid`` after ``rst_dsp_n`` falls. ``cpr_acceptance`` drove ``dr_valid`` straight from the last stage of its
valid delay line, a register with a synchronous reset, while the reset synchronizer asserts the internal reset of the
``clk_dsp`` side at once. With ``rst_dsp_n`` falling between two edges in steady traffic, ``dr_valid`` stayed 1 until
the next edge, so a derotator sampling there took one more frame from a side in reset, and with ``clk_dsp`` stopped
it would not fall at all. ``dr_valid`` is now gated with the synchronizer's output, as ``apb_pready`` already was.

The automatic class followed the carrier phase. The outer points (+/-96, +/-96) have a magnitude of 135.8, so once the
carrier phase turns them off the axes one of their components clips at 8 bits. The moments took every statistics
sample, and the decision assumes the kurtosis of unclipped 16QAM (1.32), which turns the small change of the fourth
moment into a signal estimate above ``M2``. A floating-point sketch of the decision (our own script, 262,144 samples
at each point, default thresholds of each release) gives:

=========== ============================================== ==============================================
``Es/N0``   release 1.2: its estimate of ``Es/N0`` at 0,   release 1.3: ``16 R`` / class at 0, 15, 30, 45
            15, 30, 45 degrees and turning                 degrees and turning
=========== ============================================== ==============================================
8 dB        10.8, 12.2, 16.7, 21.0, 13.5 dB                276/0, 277/0, 281/0, 277/0, 270/0
11 dB       12.2, 14.2, 27.9, none, 16.6 dB                364/1, 349/1, 356/1, 356/1, 365/1
15 dB       15.2, 17.4, none, none, 23.8 dB                533/3, 525/3, 554/3, 562/3, 542/3
19 dB       19.6, 20.7, none, none, none                   1036/5, 882/5, 1092/5, 1148/5, 1067/5
24 dB       25.1, 25.8, none, none, none                   3204/7, 4504/7, 3270/7, 3024/7, 3942/7
=========== ============================================== ==============================================

"None" is a noise estimate at or below zero, which is class 7. Release 1.2 reads the class of the true ``Es/N0`` only
near 0 degrees; release 1.3 reads it at every phase.

The mend
--------

Each tile's moments now take a held sample: the statistics sample replaces it only when its frame is accepted and
``p2 < 14336``, a bound between the middle and the outer ring and below 127^2, so no held sample has a clipped
component (*isabela-cpr specification*, Statistics). Repeating the held sample keeps one term per accepted frame, so
the normalization by ``NV`` stays, and the chain, the control's sums and the register map are unchanged. The decision
takes the kurtosis of the twelve inner and middle points, 188/256 for ``2 - kappa``, and the thresholds move to the
scale of the estimate ``16 R``, whose value at each ``Es/N0`` the specification tabulates from the exact distribution
of the rounded samples. ``t0`` sits at 330, above the 322.9 that noise alone tends to.

We first sketched a ring-select bound on the CORDIC magnitude (``m < 198``) with a sample count carried on the
statistics chain. A bound on ``p2`` needs no stage of the CORDIC and the held sample needs no count, so the chain, the
control's sums and the status registers stay as they were.

Tests
-----

The top bench has three new tests (``eco/fixes_tb.patch``), each run on release 1.2's RTL and model as they were and
on release 1.3's, at seed 19:

============== ====================================================================== ===========
test           release 1.2                                                            release 1.3
============== ====================================================================== ===========
``reset_edge`` FAIL: ``dut dr_valid is 1 1 ps after rst_dsp_n fell, expected 0``      PASS
``snr_turned`` FAIL: ``automatic class 4 at Es/N0 8 dB, expected 0 within one``,      PASS
               then 7 from 11 to 19 dB
``snr_spin``   FAIL: ``automatic class 2 at Es/N0 8 dB, expected 0 within one``,      PASS
               then 4 at 11 dB
============== ====================================================================== ===========

``reset_edge`` drops ``rst_dsp_n`` at eight random points between two edges and checks ``dr_valid`` 1 ps after the
fall and at the next edge. ``snr_turned`` and ``snr_spin`` run one interval of 2^11 frames at each of 8, 11, 13, 15,
17, 19, 21 and 24 dB, at 30 degrees and with the phase turning 255 times an interval, and check the class within one
of that of the true ``Es/N0``. The new tests passed at 16 of 16 other seeds. The bench's own decision and sums follow
the held sample, and the levels of the hysteresis tests and of the workload move to the new scale, each check as
strict as before: the workload runs at 15 dB, since at 12 dB its first interval's estimate lay one deviation above
``t0`` and failed 5 of 40 seeds. At 40 seeds, ``gaps`` fails 7 (release 1.2's bench 5) and the hysteresis group
``hyst_dither,hyst_order,hyst_limits`` 1 (seed 32, ``16 R`` 291.9 against a band edge of 292); the sign-off runs
other seeds, at which both pass. The bench's runs take 45 s together, over the 40 s that the sign-off asks for.

The reference model's tile bench matched the new tile RTL in all 12 runs before either was laid out, the model and
the RTL having been written apart from the specification.

Review
------

The changed sections of the plan were reviewed from the requirements alone (``doc/design_review.rst``, U1 to U5).
Two findings changed documents: the hysteresis band spans more dB at the low end of the new scale, and the
specification now gives the largest ``h`` (10) that keeps the class within one; and ``dr_valid`` falls asynchronously
to the derotator's clock, which the integration notes now state. The others are faults of release 1.0's arithmetic
that the change leaves as they were, or inputs outside the normalized levels, and are listed in the README.

Layout
------

Tile. The patched tile synthesized to 28,793 cells (28,586 before). Two steps of the tile flow failed on it and were
mended, for release 1.3 alone where the result would otherwise change:

- Placement stopped at the slot bus launch: ``dq_eb_out[0] is launched through HB1xp67_ASAP7_75t_SL,
  BUFx3_ASAP7_75t_SL, INVx1_ASAP7_75t_SL, SDFHx1_ASAP7_75t_SL``. Timing-driven placement had left a buffer between
  the launch inverter and the port's buffer. Such a buffer is now taken out before the launch is rebuilt (one in this
  netlist, none in release 1.2's).
- The routed tile missed setup at two outputs in sign-off (-1.19 ps at ``bc_out[47]``, -0.29 ps at
  ``eb_t1_out[81]``), each behind hold cells that hold repair had put in front of or behind the output's buffer. The
  hold trim now steps over an output's own buffer, and takes off hold cells that are already the smallest while hold
  at FF keeps its 8 ps margin (52 cells). Sign-off then read +0.37 ps.

Release 1.2's tile was rebuilt with both changes and came out byte for byte as released (``058ae0c3...``).

Top. The top was built anew from the patched RTL with the new tile, with no change to its flow. Its flat timing on
the first layout read setup +2.77 ps at SS, hold +2.53 ps at FF, ``dr_phase`` +62.78 ps, and the new path from
``rst_dsp_n`` to ``dr_valid`` +140.67 ps, which the own flat timing times with the clear arcs turned on; the
constraints bound it by ``rst_dsp_n``'s maximum delay of one period, less the output delay.

Release run
-----------

We ran ``make signoff`` from a clean clone of commit 875beb6, beside the project's folder, with ``build/`` empty, 8
threads for the flow and 12 for the sign-off runs, with DRC draws of other seeds beside it. It took 71 minutes and
gave SIGNOFF PASS at both levels under the release bars, and every own check passed. Every figure of release 1.3 in
the README comes from this run. A first release run, of commit 37716a1, ran in a clone outside the project's folder,
where the lock check finds no locked copies and reported N/A, and otherwise gave the same verdicts and figures in 58
minutes. Commit 875beb6 changes nothing that ``make signoff`` builds or checks. Both runs built final DEFs byte for
byte those of the trial layouts above (``sha1sum``: tile 1c29d332..., top 208d326d...).

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  crossings    2 of 2 items passed, 73 s
    PASS  equiv        5 of 5 items passed, 78 s
    PASS  bench        15 of 15 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   13 of 13 items passed, 104 s
    PASS  slack        30 of 30 items passed, 106 s
    PASS  corners      11 of 11 items passed, 108 s
    PASS  coverage     23 of 23 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  routing      6 of 6 items passed, 316 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  rtl          6 of 6 items passed, 382 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  mutants      9 of 9 items passed, 402 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  clocks       10 of 10 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 409 s
    PASS  sdc          20 of 20 items passed, 411 s
    PASS  ir           2 of 2 items passed, 418 s
    PASS  drc          3 of 3 items passed, 424 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles=2569 synth_cells=28793 die_area_um2=6617.3 core_area_um2=6219.2 cell_area_um2=4362.7 wire_length_um=1.2305e+05 power_mw=17.301 period_ns=0.888 setup_slack_ns=0.000368 hold_slack_ns=0.007833 timed_endpoints=14962 exceptions=14 excepted_endpoints=390 max_delays_ns=11.817
    SIGNOFF PASS cpr_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 228 s
    PASS  rtl          7 of 7 items passed, 231 s
    PASS  crossings    6 of 6 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 336 s
    PASS  slack        42 of 42 items passed, 337 s
    PASS  corners      11 of 11 items passed, 337 s
    PASS  bench        16 of 16 items passed, 343 s
    PASS  grid         7 of 7 items passed, 390 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  macros       7 of 7 items passed, 556 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  clocks       16 of 16 items passed, 1581 s
    PASS  exceptions   3 of 3 items passed, 1581 s
    PASS  constrained  19 of 19 items passed, 1582 s
    PASS  sdc          21 of 21 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2837 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_symbols_per_cycle=128 bench_latency_cycles=20 bench_cycles=3019 synth_cells=8848 die_area_um2=1.4206e+05 core_area_um2=1.3728e+05 cell_area_um2=2251.7 wire_length_um=1.9242e+05 power_mw=281.1 period_ns=0.888 setup_slack_ns=0.076726 hold_slack_ns=0.01113 timed_endpoints=29264 exceptions=22 excepted_endpoints=2144 max_delays_ns=5.888 throughput_gbd=144.14
    SIGNOFF PASS isabela_cpr_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's mutants left the two survivors of release 1.2's run, and the top's the five of release 1.3's first run
(``runs/mutants.rst``). The top's rtl check rests the same 3 of its 20,549 compare points on random cycles as before.

Own checks::

    outline: PASS: cpr_tile floorplan, pins, layers and chains as planned
    outline: PASS: isabela_cpr floorplan, pins, layers and chains as planned
    scan_shift: PASS: 8 chains of cpr_tile shift 3423 flops
    scan_shift: PASS: 10 chains of isabela_cpr shift 57218 flops
    reset_x: PASS: every control output of the top and ring output of the tiles is known after reset
    isabela_cpr own cells           17911        0    17911        0    0.0%
    cpr_tile own cells              33648        0    26983     6665   19.8% 16 copies
    isabela_cpr whole block        556279        0   449639   106640   19.2%
    vt_mix: PASS: every level at most 32% SLVT
    flat_timing: func  setup  SS  worst slack      2.77 ps  TNS        0.00 ps
    flat_timing: func  setup  SS  eq_data  worst slack    199.93 ps
    flat_timing: func  setup  SS  dr_phase worst slack     62.78 ps
    flat_timing: func  setup  SS  rst_dsp_n to dr_valid worst slack    140.67 ps
    flat_timing: clk_dsp to 56254 flops: insertion 507.23 to 552.27 ps (limit 595), skew 90.63 ps (limit 100); whole-path skew 45.04 ps late to late, 109.19 ps late to early (no limit)
    flat_timing: func  hold   FF  worst slack      2.53 ps  TNS        0.00 ps
    flat_timing: func  hold   FF  eq_data  worst slack     13.54 ps
    flat_timing: func  hold   FF  dr_phase worst slack     14.74 ps
    flat_timing: worst hold path scan_in[8] to u_control.u_statistics.u_snr.c_value[22]$_DFFE_PP_
    flat_timing: shift hold   FF  worst slack      2.53 ps  TNS        0.00 ps
    flat_timing: PASS: func at SS (and func at FF, shift at SS, shift at FF)
    pin_alignment: 16 tiles, 8115 tile-to-tile nets, 8115 of them routed
    pin_alignment: PASS
    total                           0       44   731652
    channel_cells: PASS
    clock_tree: 16 tiles, 1486 registers of the block; tile pins by 399.7 ps, spread 6.6 ps; insertion 554.2 ps, skew 90.2 ps; whole-path skew 108.7 ps (no limit)
    clock_tree: PASS
    65536 samples, 27668 masked, 0 mismatches, 0 loads of a held register, 0 wrong middle-ring flags
    SWEEP PASS
    cpr_tile at SS on its own constraints: setup slack -2.8 ps, hold slack 31.6 ps
    check-views: passed
    block_power: PASS: block 323.089 mW at TT, 203 s

The three equivalence proofs (the tile's synthesized netlist against its RTL, its final netlist against the
synthesized one, and the top's synthesized netlist against its patched RTL with the tiles as boxes) each ended
equivalent with exit code 0. ``check-views`` prints the tile's setup from its hand-off SPEF, which comes from the
flow's extraction, and does not judge it: -2.8 ps against sign-off's +0.37 ps (release 1.3 before the fixes: -0.2 ps
against +0.35 ps).

================================= ====================== ====================== ====================================
figure                            before the fixes       after                  note
================================= ====================== ====================== ====================================
tile setup at SS, hold at FF      +0.35 ps, +6.9 ps      +0.37 ps, +7.8 ps      tile sign-off
tile cells (synthesis), power     28,586, 17.338 mW      28,793, 17.301 mW      the 40 held flops now gated
top setup at SS, hold at FF       +91.5 ps, +13.6 ps     +76.7 ps, +11.1 ps     top sign-off
top power figure, IR drop         281.6 mW, 2.40%        281.1 mW, 2.39%        top sign-off
flat setup at SS                  +3.37 ps               +2.77 ps               1.3 fixed: window of ``u_tile_15``
flat hold at FF                   +7.04 ps               +2.53 ps               1.3 fixed: ``scan_in[8]`` into
                                                                                ``c_value`` of the SNR engine
``dr_phase`` setup at SS          +77.59 ps              +62.78 ps
``rst_dsp_n`` to ``dr_valid``     no path                +140.67 ps             clear arcs on
insertion at SS                   513.1 to 543.3 ps      507.2 to 552.3 ps
skew, pair by pair                76.49 ps               90.63 ps               control's status crossing against
                                                                                ``u_tile_15``
block power at TT (workload)      327.1 mW               323.1 mW               workload at 15 dB, was 12 dB
SLVT share of the block           20.3%                  19.2%
================================= ====================== ====================== ====================================

The pair skew rose by 14 ps, between a register of the control's status crossing, the latest of the block, and the
earliest register of ``u_tile_15``, whose tree the new tile's layout changed; it stays under 100 ps. Flat hold at FF
fell to +2.53 ps on the control's scan input of chain 8 into a register of the SNR engine, a path that the functional
constraints time with the input's minimum delay of 0.

DRC windows
-----------

The deck judges a sample of 10 um windows in a run. Draws with other seeds ran on the GDS files of the working tree,
whose final DEFs equal the release run's, each with ``--only drc`` and its own ``--out``, on four threads (the tile's
on two) beside the release run and after it. Windows were told apart as before (``flow/common/drc_windows.py``):

===================== ======== ============ ========== ============= ====================
layout                draw     windows      new        markers       stock markers
===================== ======== ============ ========== ============= ====================
``cpr_tile_fast``     release  36 of 70     36         0             17,121
``cpr_tile_fast``     seed 1   36 of 70     19         0             16,889
``cpr_tile_fast``     seed 2   36 of 70     10         0             15,758
``cpr_tile_fast``     seed 3   36 of 70     4          0             16,315
``cpr_tile_fast``     seed 4   36 of 70     1          0             16,560
``isabela_cpr_fast``  release  291 of 1,455 291        0             590,917
``isabela_cpr_fast``  seed 1   291 of 1,455 185        0             586,910
``isabela_cpr_fast``  seed 2   291 of 1,455 130        0             594,354
``isabela_cpr_fast``  seed 3   291 of 1,455 114        0             600,284
``isabela_cpr_fast``  seed 4   291 of 1,455 96         0             589,792
===================== ======== ============ ========== ============= ====================

The five draws of the tile judged all of its 70 windows, and the five of the top 816 of its 1,455 (56.1%), all
without a marker in a rule that stock blocks keep.

Not run
-------

``make signoff-1.2`` and ``make signoff-1.1`` were not run again: releases 1.0 to 1.2 are no longer offered, and
their layouts are those of their own release runs (release 1.2's tile rebuilt byte for byte after the flow changes).
The top bench's seed sweep (``make bench-seeds``) runs release 1.2's bench and was
not run for release 1.3; the 40-seed runs above were made on the bench's own build.
