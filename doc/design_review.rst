Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements and the plan, each
working concrete cases through it. A second reading of the plan later added the cases S1 to S4. Each finding below gives
the failing case, its severity, the fix that is now in the specification or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs (``tb/isabela_cpr_tb.sv``, ``tb/cpr_tile_tb.sv``).

Limits, errors and mode changes
-------------------------------

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
R1   serious  A pulse on ``rst_dsp_n`` mid-traffic reset every slot     The slot chain has no reset; the reset chain, its hold    top ``+test=reset_dsp``; assertion of equal
              number to 0, so tile ``p`` held reset 15 instead of       counter and the frame-counter load sit outside the held   ``frame_count`` and ``frame_carry`` in
              ``15 - p`` cycles and the frame counters and carries      reset; the control holds the chain low for 32 cycles      ``isabela_cpr``
              stayed out of step.
R2   serious  ``eq_valid`` low for one frame reached each tile at a     A valid bus with the increment buses' slot structure      top ``+test=gaps``; tile runs
              different stage, so the carries drifted apart and slot    gives every tile the acceptance of frame ``F`` in cycle
              15 took moments of an invalid frame.                      ``F + 2``; carry, held estimate and statistics use it
R3   serious  Two class changes 21 cycles apart: slots 0 to 9           One class announcement outstanding at a time, the wanted  top ``+test=classes``
              overwrote the pending change and half the row ran         class is stored rather than queued (see S3)
              another class for 21 frames.
R4   serious  Statistics totals read at ``S + 16`` mixed two intervals  All tiles latch at one announced frame; the control adds  top ``+test=snr_edges``
              after an exponent change from 16 to 10.                   the 80 chain words and reads the totals from cycle
                                                                        ``Bn + 100``
R5   serious  The control left reset 16 cycles before the tiles and     The control counts until the tiles are out of reset and   top ``+test=reset_dsp``
              raised ``dr_valid`` for frames no tile captured.          accepts frames only after its first announced frame
R6   serious  A reset of ``clk_dsp`` alone lost the configuration       ``need_cfg`` asks the APB side to send every register     top ``+test=reset_dsp``
              while APB reads still showed it.                          again before the first announcement
R7   minor    SNR estimate undefined for clean, Gaussian and zero       Clamps in a fixed order, threshold compared as            top ``+test=snr_edges``
              input.                                                    ``32 G (16 + t)^2 >= 174 t^2 A^2`` with no division
==== ======== ========================================================= ========================================================= ==========================================

Budgets
-------

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
R8   serious  About 650 pins per east or west edge at every fifth M4    Pins counted from the port table (541 per edge), every    floorplan check of the tile
              track need 156 um against a 145.8 um edge.                third M4 track, statistics chain narrowed to 32 bits
R9   serious  Hold across a channel between slots 7 and 8 needs about   Tile port budgets give each tile-to-tile path at least    flat hold timing at FF in both modes
              85 ps at FF, against the 49 ps that the plan counted.     85 ps, split between launch and capture
R10  serious  The increment bus crossing sixteen tiles in one cycle     Slot 7 of each bus registered in every tile, so a value   flat setup timing of the slot buses
              needs about 1,046 ps against 941.                         crosses at most eight tiles; latency 20
R11  serious  Single-point bump sources read about 3% of drop at the    Bumps modelled along the straps under each pad; 0.5% in   ir check at both levels
              top alone.                                                the tile and 2.5% at the top
R12  minor    A 43-bit statistics add between pin and register takes    Word-serial chain with no adder in the tile               tile port timing
              about 270 ps against 150.
R13  minor    256 north pins at every fourth M5 track need 49.15 um     Every third M5 track                                      floorplan check of the tile
              against a 48.6 um edge.
==== ======== ========================================================= ========================================================= ==========================================

Ordinary operation
------------------

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
R14  serious  With one empty cycle between frames, tile 15 filtered     Block sums are zero in a cycle that is not accepted, the  top ``+test=gaps``; tile runs
              with the empty cycle's blocks, tile 0 compared with the   carry, held estimate and statistics advance only on
              empty cycle's estimate and the carry added its            accepted frames, and the window at a gap is defined
              increments: a quarter-turn slip at every gap.
R15  serious  Frame counters loaded with ``p + 1`` at a common release  Every tile loads the same value (``T = 0``) at the common top ``+test=class_switch``; counter
              disagreed by up to 15, so a class change took effect 15   release                                                   assertion
              frames apart along the row.
R16  minor    The tile bench missed the second-order wrap taps of       The tile bench also runs slots 2 and 3                    tile ``+slot=2``, ``+slot=3``
              slots 2 and 3.
R17  minor    Statistics totals arrived later than the plan said.       The specification gives the cycle of the last word        top ``+test=snr_edges``
                                                                        (``Bn + 99``)
R18  minor    The tile's ``sym_data`` budget assumed 400 ps of input    Tile input delay of at least 445 ps plus the top wire     flat setup timing from ``eq_data``
              delay where the earliest tile flop makes it 445 ps.
==== ======== ========================================================= ========================================================= ==========================================

Second reading
--------------

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
S1   serious  With one empty cycle in 17 the moments were divided by    The control counts accepted frames (``NV``) and the class top ``+test=gaps``
              2^e, so a true 20 dB read as 11 dB and automatic mode     rule normalizes both moments by it; ``NV = 0`` leaves
              chose the wrong class.                                    the class unchanged
S2   serious  ``dr_phase`` had no hold budget against a derotator       Outputs are constrained for hold against the derotator's  flat hold timing of ``dr_*`` at FF
              clocked 595 ps after the block's pin; a flop at 480 ps    clock at 595 ps; the minimum delay is budgeted in the
              and a buffer could change data too early.                 tile and control
S3   serious  A queued manual class was dropped by a newer write to     The wanted class is stored, a row commits on its second   top ``+test=classes``
              the active row; a row written while its switch was        write, and whenever no switch is outstanding the wanted
              pending never reached the tiles; a 33-bit row written in  class's current row is announced if it differs from the
              two words was announced half-written.                     last one
S4   serious  After a reset of ``clk_dsp`` alone, ``dr_valid`` could    Frames are accepted only from the frame of the first      top ``+test=reset_dsp``
              mark phases filtered before the restored row applied,     announcement after reset, so the first valid phase
              and the carry after it depended on the asynchronous       starts from ``Q = 0`` with the restored row
              handshake.
==== ======== ========================================================= ========================================================= ==========================================

Release 1.1: hysteresis of the automatic class
----------------------------------------------

The specification of the hysteresis (*isabela-cpr specification*, Hysteresis) was read against the class engine, the
statistics timeline, the configuration crossing, the APB registers and the announcements before the RTL was changed.
The reading worked the ranges of the moved thresholds, the engine's operand widths, every special case of the
decision, the timing of the bits against the interval, a change arriving mid-decision, manual mode and each reset.

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
H1   minor    An interval with fewer than 2^(e - 10) accepted frames    Such an interval (``F = 0``) decides its class as in      ``+test=hyst_sparse``
              has ``F = 0`` and ends in class 7 with every bit set;     release 1.0 but leaves the bits unchanged
              at ``h = 15`` the top threshold is then tested 23% low,
              and class 7 holds against a later estimate of class 6.
H2   minor    A threshold that is written anew keeps the bit of its     None in the logic: the bit records on which side of the   ``+test=hyst_change``
              old value, so the class can depend on a threshold value   threshold the estimate lay, which is what the band is
              that is no longer programmed.                             for. The specification gives the way to test a moved
                                                                        threshold without a band (``h = 0`` for one interval)
H3   minor    Software of release 1.0 that writes ones to the unused    The interface states that such software must write 0 to   ``+test=apb_map`` of release 1.1
              bits of ``CTRL`` gets a hysteresis band.                  ``CTRL[19:16]``; the field stays where the change asks
H4   minor    The ``presetn`` wording implied that ``h`` returns to 0   Reworded: ``h`` returns to 0 with the rest of the         ``+test=hyst_reset_apb``
              only when the APB side sends its defaults again, while    configuration (Reset of one domain alone)
              the ``clk_dsp`` side may copy the defaults during the
              APB reset.
H5   minor    The freeze note and the statistics timeline did not       Both updated                                              none needed (documents)
              mention the change.
H6   minor    The bits cannot be read, so with thresholds out of order  None: with ``h = 0`` every register must read as in       ``+test=hyst_order`` and every other
              a test sees only their count, one decision later.         release 1.0. The reference model keeps the bits, and the  ``hyst_*`` run
                                                                        bench compares the class that they give
==== ======== ========================================================= ========================================================= ==========================================

Release 1.2: power at the sustained workload
--------------------------------------------

The power patch of the tile and the flow changes of release 1.2 were worked through against the sample CORDIC's
algorithm, the port budgets of both levels, the sign-off checks and the clock plan, and each was tried on a layout
before it was kept. P1 and P3 were found by reading; the others come from trial layouts of both levels, whose figures
are in ``runs/power_1_2.rst``. P9 to P11 answer weaknesses of release 1.1 found in its layouts and run records.

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
P1   serious  A middle-ring test on the squared radius is not exact at  The test takes only samples that the ring select masks at ``make lp-sample-sweep`` (all 65,536
              the ring's edges: 32 values of I^2 + Q^2 near radii 75    every angle (bounds on the larger magnitude of I and Q,   samples against the model, and no load of
              and 117.5 hold samples that the ring select keeps at some on their sum and on twice the larger plus the smaller);   a held register)
              angles and masks at others.                               every other sample goes through the CORDIC as before.
P2   serious  A clock gate whose enable compares a port's value with    Registers that capture a port or drive one keep the       sign-off slack of ``cpr_tile_lp``
              the register behind it puts a compare of up to 51 bits    ungated clock.
              into a port budget: the end words of the statistics chain
              missed setup at SS by 24 ps and the announcement register
              by 3.4 ps.
P3   minor    The statistics words on the gated and the ungated clock   Each word is a register of its own.                       sign-off rtl check of ``cpr_tile_lp``
              were one array written on two clocks, which the sign-off
              rtl check reads as a memory it cannot map.
P4   serious  The hold cells padded on estimated wires held up to 17 ps On the extracted wires, each endpoint under 10 ps of      sign-off slack of ``cpr_tile_lp``
              more than the margin at FF on the extracted wires, while  setup takes smaller delay cells in front of it, the
              the setup of the slot bus capture registers at SS missed  smallest that keeps its hold within the 8 ps margin.
              by 2.5 to 6 ps and of some outputs by 2 ps.
P5   serious  The flow reads the tile's output paths about 20 ps worse  On the extracted wires, every SLVT cell off the clock     sign-off slack and power of
              than sign-off, so its repairs swapped up to 31.9% of the  tree whose paths keep 20 ps of setup goes back to LVT;    ``cpr_tile_lp``; own Vt mix
              cells to SLVT (limit 32%), some 0.4 mW more than the      hold and delay cells stay SLVT.
              timing needs.
P6   serious  The same change set every cell of the phases' output      Hold and delay cells are left out of the threshold        top's sign-off slack; own flat timing
              paths that the tile's loose phase budget allowed to LVT,  recovery, which brings the phases' arc back to release
              so the tile's clock to ``phase_data`` grew by 23 ps and   1.0's.
              the top's own report read ``dr_phase`` setup at SS at
              -6.2 ps.
P7   minor    A slot bus feedthrough needs 61 ps pin to pin with two    The slot bus feedthroughs get a BUFx6f and a BUFx4f       sign-off slack of ``cpr_tile_lp``
              BUFx3, and the reference register of its budget lies 5 ps before their buffers are frozen.
              behind the mean arrival: setup at SS missed by 5.7 ps.
P8   serious  Timing-driven placement of release 1.1's control with the The control's cells are held to the control region during top placement report; top's sign-off slack
              new tile's views drew 75 cells of the announcement logic  global placement.
              to the free rows at the east end, 930 um from their
              registers: -2.1 ns of setup after placement.
P9   serious  A common delay at the clock entry (five BUFx4, tiles'     None in release 1.2: the clock entry stays as in release  ``runs/power_1_2.rst``; top's clock tree
              registers at about 550 ps) raised the flat ``dr_phase``   1.1, and the phases keep their hold cells.                check
              setup at SS from +4.0 to +119.3 ps, but the block skew of
              the top's clock tree check, with early and late derates
              over the whole path from the pin, rose to 113.6 ps
              against 100.
P10  minor    Both level-1 buffers of the top tree hung on one root     Each half has a root buffer of its own. On the rebuilt    top's clock tree check (spread of the tile
              buffer in channel 8, and the east half was read to reach  release 1.0 top the level-1 inputs lie within 1 ps at SS; pins, 12.2 ps of 30)
              its level-1 buffer 15 ps after the west half.             with two roots the east half's tile pins arrive 8 ps
                                                                        before the west half's, which the phases at the east end,
                                                                        the block's worst setup paths, use.
P11  minor    Flat hold inside tile 11 was +1.95 ps where the tile's    Paths between the tile's own registers are repaired to 15 own flat timing; sign-off hold of
              own run gave +8.5 ps.                                     ps of hold.                                               ``cpr_tile_lp``
==== ======== ========================================================= ========================================================= ==========================================

Release 1.3: the speed grade at 888 ps
--------------------------------------

The clock and budget sections of the plan for release 1.3 (*isabela-cpr specification*, Release 1.3 at 888 ps) were
read against the requirements and release 1.3's limits alone, before the release's layouts were built, by working
the tile budgets at 860 ps, the skew split, the insertion budgets, hold at FF across channels and at ``eq_*`` and
``dr_*``, and the paths that cross eight tiles.

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
T1   serious  The limited skew changes from the whole path, early and   None: the requirement names the skew within a clock,      own ``flat_timing`` and ``clock_tree``,
              late derates from the pin (113.6 ps with release 1.2's    which timing with pessimism removal takes pair by pair; a each seen to fail on a bad input
              trial entry delay), to the pair figure with credit at the delay that every register shares cannot skew two of them.
              divergence point. By the old reading a common delay of    The whole-path figure stays in both reports as a second
              150 ps gives about 117 ps against 100.                    number, and the limit stays 100 ps.
T2   serious  Sized from the tile's view (136 ps) and the top tree (286 The chain is sized from late arrivals with their 5%       own ``flat_timing`` (insertion) and
              ps) without derates, a chain to 575 ps puts the latest    derate, and stops before the estimate would pass 575 ps;  ``clock_tree`` on the routed top
              register at 1.05 x 575 = 604 ps, over the 595 ps cap; and the routed top is checked against 595 ps, and the top
              a chain that stops one cell past 575 ps reaches 595 to    tree against 440 ps.
              600 ps before routing.
T3   minor    Nothing holds the tile's tree to its new 150 ps: 146 ps   None as a separate limit: the latest register of the      own ``clock_tree`` (tile pins plus the
              at SS plus 5% is 153 ps, and with the top tree at 440 ps  block, tile pin plus the view's longest tree path, is     view's longest path) and ``flat_timing``
              the block reads 593 ps against the 590 ps budget.         held to 595 ps by both own clock checks, which bind the
                                                                        sum that the budgets share out.
T4   minor    The valid bus from the control crosses seven tiles to     None: the control's launch lies inside the control region own ``flat_timing`` at 888 ps: no path
              slot 7 in one cycle with no launch budget: 129 + 7 x 60 + next to channel 0, and flat timing times the path whole.  from the control into a tile under +100 ps
              215 = 764 ps, which leaves 96 ps against a pair skew of                                                             on release 1.2's layouts
              up to 100 ps.
==== ======== ========================================================= ========================================================= ==========================================

Release 1.3: held statistics sample and ``dr_valid`` in reset
-------------------------------------------------------------

The changed sections of the plan (Statistics, SNR and class, Hysteresis, Reset sequence and acceptance) were read
against the requirements alone, by working the decision's integer arithmetic, the defaults against a table of ``16 R``
recomputed from the text, the hysteresis bands on the new scale, edge inputs and the timing of ``dr_valid`` around a
reset, with Monte Carlo runs of the whole decision where a rate was needed.

==== ======== ========================================================= ========================================================= ==========================================
ID   severity failing case                                              fix                                                       covered by
==== ======== ========================================================= ========================================================= ==========================================
U1   serious  Below 14 dB ``16 R`` rises about 8% per dB, so a band of  None in the logic: the band keeps release 1.1's           no test; the limit of ``h`` is in the
              ``h = 15`` (23%) spans about 2.5 dB. After 24 dB, at 9 dB definition, which software already sets. The              specification (Hysteresis)
              ``u0 = 253`` and ``u1 = 292`` both pass ``16 R = 299``,   specification states that ``h`` of 10 or less keeps the
              so class 2 holds where class 0 is right.                  class within one, and that 15 can hold it two away.
U2   serious  An interval with far fewer accepted frames than 2^e loses None in this release: ``A``, ``C`` and ``F`` are scaled   listed in the README
              the precision of ``A``, ``C`` and ``F``: at ``e = 16``    by the exponent as in release 1.0, whose estimate has the
              and ``NV = 1000``, 13 dB reads class 7.                   same fault, and the change makes it no worse.
U3   serious  At ``e = 10`` the estimate at 23 dB is two classes low in None: release 1.0's estimate at 0 degrees, its best case, top ``+test=snr_turned`` and ``snr_spin``
              about 4% of intervals (Monte Carlo of the decision).      spreads the same (6 of 200 intervals two low at 23 dB in  at ``e = 11``
                                                                        the same kind of run, against 5 of 200 with the held
                                                                        sample at 30 degrees).
U4   minor    Noise alone far above the signal leaves few samples       None: such input lies outside the normalized levels of    listed in the README
              inside the bound, and the held samples repeat: at         the requirements.
              ``e = 12`` class 2 or 3 in 9 of 300 intervals.
U5   serious  ``dr_valid`` now falls asynchronously, and can fall       The integration notes state that the fall is asynchronous top ``+test=reset_edge``; own
              inside the derotator's setup window of the edge that      to the derotator's clock, so the derotator takes its      ``flat_timing`` (``rst_dsp_n`` to
              follows.                                                  reset from the same ``rst_dsp_n`` or treats the fall as   ``dr_valid``)
                                                                        asynchronous. The specification no longer claims a
                                                                        sampled edge.
==== ======== ========================================================= ========================================================= ==========================================
