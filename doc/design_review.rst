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
