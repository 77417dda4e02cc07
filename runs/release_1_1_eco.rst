Release 1.1: the hysteresis ECO
===============================

Release 1.1 adds a hysteresis band to the automatic class (*isabela-cpr specification*, Hysteresis). It was made as a
functional ECO of the routed top of release 1.0. The RTL, model and bench changes are patches in ``eco/`` applied to
a copy of the frozen sources, so ``make`` still builds release 1.0, and ``flow/isabela_cpr_eco/`` brings the
resynthesized top into the released layout. The tile is not touched.

How the change was brought in
-----------------------------

- The patched top is synthesized as release 1.0's was. Its flops get the released scan cells, and the control's two
  chains keep the order that they have in the released layout, traced from it (``chains.tcl``). The new flops go at
  the end of their clock's chain, ahead of the scan output (``target.tcl``).
- In one session on the released database (``eco.tcl``): the fill is removed, the new netlist is taken in, keeping
  every cell that still serves, and a new reader of an input is moved behind the port's released buffer. Each new
  flop is hung on the leaf net of the released tree that drives the nearest released register behind the same root
  or clock gate. New cells are legalized in the control, with every released cell locked and the rest of the core
  blocked. Repair sizes and buffers the new logic alone, since the released cells are kept as they are. The nets whose
  pins changed or whose cells moved lose their wires, and the global and detailed router route them again
  incrementally.
- The released final stage then fills the rows and writes the netlist, DEF and SPEF, and the GDS, the reports and
  the top's views are written as for release 1.0.

The metal that differs between the two releases lies in the middle of the control, where the class engine sits, with
the new APB register wires above it (``runs/pictures/isabela_cpr_control_change.png``, beside the control of release
1.1 in ``runs/pictures/isabela_cpr_control_1.1.png``; ``make eco-pictures``).

The first ECO layout failed the port-buffer item of the electrical check. The netlist change had hung the new
``hysteresis`` flops of the APB registers on ``apb_pwdata[16]`` to ``[19]`` ahead of the port buffers. The stage now
moves any new reader of an input behind the buffer that the released layout has there; the first version looked for
that buffer by its name and missed ``apb_pwdata[19]``, whose released buffer is a repair buffer.

Bench and mutants
-----------------

The release 1.0 runs pass unchanged, except that ``apb_map`` now reads back ``CTRL[19:16]`` after writing all ones.
The new runs were written from the specification by another hand than the RTL's, and were seen to fail on release
1.0's RTL, which has no hysteresis. Writing them found one fault of the bench of release 1.0: its reset-with-access
helper took the read data after the access had completed, which the new run with a ``CTRL`` read right after
``rst_dsp_n`` showed. The helper now takes it before. The run for ``F = 0`` found that the reference model wrote the
bits in such an interval, against the specification; the model now keeps them.

Worst flat paths
----------------

The own flat timing check now writes the five worst paths of each mode and corner, clock paths expanded, to
``build/checks/flat_timing/MODE_CORNER_paths.rpt`` (``build/checks_1.1/`` for release 1.1). Release 1.0 was read on
its layout rebuilt in this work, which gave the release's figures to the hundredth of a picosecond.

Setup at SS, release 1.0, +3.68 ps: from ``u_tile_13/u_unwrap.phase[4]`` to the output ``dr_phase[220]``. The next
four are also phases of tiles in the east half of the row to ``dr_phase`` (+5.09 to +6.24 ps). Where the time goes::

    clock pin to tile 13's clock pin       top tree, entry, root, levels 1 to 3, leaf     287 ps
    tile 13's own tree to the register                                                    130 ps
    register clock to output                                                               73 ps
    tile's output cells (an inverter and three hold cells)                                 142 ps
    top's hold cells on the output (HB1, HB3, HB3, HB4)                                    226 ps
    port buffer and wire                                                                    49 ps
    arrival 907.5 ps, required 911.2 ps (375 ps of output delay from the capture clock at the tiles' registers)

Two things cost this path its margin. The output carries about 350 ps of hold cells, which the derotator's hold at
FF needs: ``dr_*`` hold at FF is 15.7 ps, on a margin of 15 ps, so none can go. And the launch is late: the east half
of the top tree reaches its level-1 buffer (``clock_l1_12``) 15 ps after the west half reaches ``clock_l1_04``, the
root's wire to channel 12 being the slower one, so tiles 8 to 15 launch their phases about 15 ps after tiles 0 to 7
against a capture reference that lies between them. The fall from +16.6 ps in the first clean run to +3.7 ps came
with the wider mesh straps of the second and third runs, which moved the tile pins' arrival 6 to 7 ps later
(``runs/clean_signoff_3.rst``). What would win it back is a balanced root: the root buffer nearer the middle of its two
level-1 loads, or a stronger driver on the east branch, so that both halves arrive together. That halves the spread
between the east and west tiles' launch without moving the mean, and gives the east tiles' outputs about 7 ps. The
hold cells on ``dr_*`` would stay.

Hold at FF, release 1.0, +1.95 ps: inside tile 11, from ``u_stats.low_square[1][1]`` through one full adder (its
sum output, -9 ps) to ``u_stats.term[1]``, two registers behind different clock gates of the statistics. The tile's
own sign-off gives it +8.5 ps; flat timing reads it about 6 ps worse, since in the row the tile's clock comes from the
top tree with its own derate. The tile is frozen, so it stays.

Shift mode at FF gives +7.68 ps in release 1.0, along the chain between two registers of the control. The release
run named ``u_control.u_config_cdc.config_copy[225]`` to ``config_copy[284]``, and the run of release 1.0 read above
``u_control.u_statistics.auto_class[1]`` to ``config_copy[81]``, at the same slack.

Changes counted
---------------

The ECO against the released top, as the sign-off command's frozen check and the stage's own count give them on the
layout of the release run:

=============================== =============== =============== =========================================
figure                          release 1.0     release 1.1     note
=============================== =============== =============== =========================================
top cells synthesized           8,491           8,736           buffers and ties included
registers of the top            2,411           2,454           43 new flops: 35 on ``clk_dsp``, 8 on ``pclk``
control chains 8 and 9          1,449 and 958   1,484 and 966   new flops at the ends
cells placed at the top         17,880          18,333          fill aside
cell area at the top            2,373.3 um2     2,431.6 um2
cells added, removed            -               479, 26         the 26 are gates of the multiplier load
cells moved, resized            -               0, 0            every released cell locked and kept
nets routed again               -               726             635 unwired by the stage, the rest moved
wire length                     185,670 um      190,089 um
=============================== =============== =============== =========================================

The router also moved the wires of some neighbouring nets as it fitted the 635 in. The frozen check keeps ports, pins, pin order, outline and placement, the clock tree but for the new flops, and the
M8 and M9 mesh with its vias; its goals bound the counts above (``signoff/isabela_cpr_eco.toml``).

Release run
-----------

The release run is ``make signoff`` of commit 28b74b8, from a clean clone with ``build/`` empty, on 8 threads with
the sign-off runs on 14. It built release 1.0 and release 1.1 to GDS and views in 23 minutes, judged the three
configurations under the release bars one after the other, and then ran every own check on both tops in 54 minutes,
all passing, 227 minutes in all. The layouts are the ones that commit 2278618 built: the final DEF of the tile, of
the top and of the ECO top came out byte for byte the same.

================================= ======= ========================
configuration                     minutes result
================================= ======= ========================
``cpr_tile``                      12      SIGNOFF PASS, 28 checks
``isabela_cpr``, release 1.0      73      SIGNOFF PASS, 30 checks
``isabela_cpr_eco``, release 1.1  64      SIGNOFF PASS, 31 checks
================================= ======= ========================

The top's two runs took longer than before (54 and 46 minutes) because DRC draws of other seeds ran beside them at a
lower priority. From the report of release 1.1::

    PASS  frozen       10 of 10 items passed, 456 s
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 43 changes
    PASS  rtl          7 of 7 items passed, 755 s
            note: not a full proof: 3 of 20549 compare points rest on 20000 random cycles (...thr_used[4], [5], [6])
    PASS  mutants      10 of 10 items passed, 807 s
            note: survivor 5 (all): ...isabela_cpr.sv:76: scan_in[2] stuck at 0 at pin scan_in of u_tile_00
    PASS  drc          3 of 3 items passed, 3800 s
            note: the deck ran on 291 of the die's 1455 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.036861 hold_slack_ns=0.004916 ... power_mw=290.84 ... throughput_gbd=136.03
    SIGNOFF PASS isabela_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0's run gave every figure of its earlier release runs again (setup +58.8 ps, hold +7.2 ps, 290.82 mW), and
the tile's gave +3.1 ps and +8.5 ps.

An earlier release run, of the same layouts built by commit 2278618, failed ``record`` alone on release 1.1. The
first ``make signoff`` of that commit stopped at its sign-off calls, since the sign-off command refuses
``--record`` in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``make signoff`` now uses ``--release`` alone, and ``make record`` writes the figures in runs of their own. The
recording runs of release 1.1 had left out the goals check, which computes ``throughput_gbd``, and the release run
then failed on it::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): throughput_gbd

The figure was recorded on the same layout in commit 28b74b8, which is why the release run above was made again.

The own checks of the release run, on the same layouts::

    outline: PASS: cpr_tile floorplan, pins, layers and chains as planned
    outline: PASS: isabela_cpr floorplan, pins, layers and chains as planned
    scan_shift: PASS: 8 chains of cpr_tile shift 3375 flops
    scan_shift: PASS: 10 chains of isabela_cpr shift 56407 flops                      (release 1.0)
    scan_shift: PASS: 10 chains of isabela_cpr shift 56450 flops                      (release 1.1)
    reset_x: PASS: every control output of the top and ring output of the tiles is known after reset   (both)
    vt_mix: PASS: every level at most 32% SLVT                                        (both: block 29.1%, 29.0%)
    flat_timing: func setup SS +3.68 ps, hold FF +1.95 ps; shift hold FF +7.68 ps     (release 1.0)
    flat_timing: func setup SS +4.02 ps, hold FF +1.95 ps; shift hold FF +4.21 ps     (release 1.1)
    flat_timing: insertion 409.55 to 432.19 ps, skew 22.64 ps / 409.55 to 435.91 ps, skew 26.36 ps
    pin_alignment, channel_cells, clock_tree, check-views: PASS                       (both)
    block_power: PASS: block 319.327 mW at TT / 319.341 mW at TT

After the release run, ``make eco-equivalence`` was added to ``eco-checks``. It proves the synthesized top of release
1.1 equal to its patched RTL at every port and tile pin, with registers not paired one to one, and so covers the
three ``thr_used`` bits that the sign-off command's rtl check leaves to random runs. On the release's synthesized
netlist (byte for byte the same) it ran on its own::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one) ... control_rule: off (glitches on
    clocks and resets are not looked for); boxes, compared at their pins alone: 16

Release 1.1's worst flat setup path is release 1.0's (tile 13 to ``dr_phase[220]``), 0.34 ps better since the new
flops load the control's tree a little differently. Its worst shift hold path at FF is new: ``apb_pwdata[19]`` into
``u_control.u_apb_regs.hysteresis[3]``, +4.21 ps, which is a port input against the shift constraints' hold budget.

DRC windows
-----------

The ASAP7 deck is run on a sample of 10 um windows, 36 of the tile's 70 and 291 of the top's 1,455 in a run, and
``--seed`` draws others. Each draw below gave no marker in a rule that stock blocks keep; the stock markers are the
count in the rules that stock blocks break too. The seeded draws of both tops ran on the layouts of commit 2278618, which the
release run rebuilt byte for byte, each with ``--only drc`` and its own ``--out``; the release draws are those of the
release runs. Windows were told apart by the place of each window's clip.

=================== ======== ==================== ============= ====================
layout              draw     windows              markers       stock markers
=================== ======== ==================== ============= ====================
``cpr_tile``        seed 1   36 of 70             0             16,865
``cpr_tile``        seed 2   36 of 70             0             15,923
``cpr_tile``        seed 3   36 of 70             0             16,125
``cpr_tile``        release  36 of 70             0             17,204
``isabela_cpr``     seed 1   291 of 1,455         0             589,082
``isabela_cpr``     seed 2   291 of 1,455         0             595,722
``isabela_cpr``     seed 3   291 of 1,455         0             599,568
``isabela_cpr``     release  291 of 1,455         0             591,268
``isabela_cpr_eco`` seed 2   291 of 1,455         0             602,536
``isabela_cpr_eco`` seed 3   291 of 1,455         0             603,216
``isabela_cpr_eco`` release  291 of 1,455         0             594,637
=================== ======== ==================== ============= ====================

The four draws of the tile judged 69 of its 70 windows. The four draws of the top judged 701 of its 1,455 windows
(48%), and the three of release 1.1 judged 604 of its own (42%). A seed drew nearly the same windows on both tops
(281 of 289 alike for seed 2). A top draw takes about three hours on four threads, and a fourth draw of release 1.1 (seed 4) was stopped unfinished,
so neither top has most of its windows judged yet.

The two tops differ only at the west end of the die. The merged GDS files of the release run hold the same child cells, and the
instances and shapes of the top cell that are in one and not the other all lie between x = 0.04 and 25.59 um, in the
control region. A window whose clip lies east of that holds the same geometry in both, so release 1.0's draws judged
657 windows of release 1.1's geometry too. With them, 714 of release 1.1's windows (49%) have been judged.
