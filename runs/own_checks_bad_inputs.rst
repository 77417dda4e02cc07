Own checks on bad inputs
========================

Each of the project's own checks was run on inputs made bad on purpose, one target of the check at a time: the
floorplan outline of both levels, scan shift, the four-state reset check, the Vt mix, flat timing, and the top's pin
alignment, channel cells and clock tree checks. Every bad input is derived from the final layouts built from commit
2929134 (the placed and final DEFs, the final netlists, the top's SPEF, the tile's abstract and SS view) or from the
constraints and the RTL of the same commit, by one target of ``make bad-inputs``. The checks are those of commit
2929134, apart from the changes to the reset and flat timing checks that the findings below describe. A case passes
when the check exits non-zero and prints the expected message. On the unedited inputs every check passed with the same
invocations.

The outline, scan and Vt cases run the check's own make target with its input variable pointed at the edited file.
``check-flat-timing`` names its constraints by mode, so a timing case runs only the session it needs, with the
environment that target gives it, and the two annotation cases give it an edited top SPEF in place of the built one.
The top's layout checks run as ``top-checks`` runs them, with the edited DEF, abstract or tile view in place of the
built one. The reset cases call the reset check with ``--replace``, since ``check-reset-x`` has no way to swap an RTL
file. Every tool ran with 4 threads and one timing session at a time.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 30 6

   * - check
     - bad input
     - expected failure
     - what the check printed
     - result
   * - outline, tile
     - ``bad-outline-utilization``: every other row removed, the cells kept
     - utilization outside 54 to 68%
     - utilization 120.2% outside 54 to 68%
     - pass
   * - outline, tile
     - ``bad-outline-aspect``: rows in the lower four fifths of the core, 1.25 times as long
     - core not about 3 times as high as wide
     - the core is 1.92 times as high as wide, not about 3
     - pass
   * - outline, tile
     - ``bad-outline-pin-side``: ``vb_in[3]`` moved to the east edge
     - pin on the wrong side
     - vb_in[3] on the east side, expected west
     - pass
   * - outline, tile
     - ``bad-outline-pin-facing``: ``scan_out[2]`` one M4 track (48 nm) higher
     - facing pins at different heights
     - scan_in[2] and scan_out[2] are not at the same height
     - pass
   * - outline, tile
     - ``bad-outline-clock-pin``: ``clk_dsp`` 5 um higher
     - clock pin not at mid-height
     - clk_dsp at y 74.372 um, not mid-height 69.390
     - pass
   * - outline, tile
     - ``bad-outline-pin-layer``: ``vb_in[3]`` on M6
     - pin off its planned layer
     - vb_in[3] on M6, planned on M4
     - pass
   * - outline, tile
     - ``bad-outline-chain``: scan input of ``u_announce.bc_q[15]`` taken off its net
     - chain without a single end
     - chain 4 ends at no single scan output
     - pass
   * - outline, top
     - ``bad-outline-tile-order``: ``u_tile_03`` and ``u_tile_04`` change places
     - tiles out of order
     - tiles from the west are u_tile_00 u_tile_01 u_tile_02 u_tile_04 u_tile_03 ...
     - pass
   * - outline, top
     - ``bad-outline-tile-row``: ``u_tile_07`` one row (0.27 um) higher
     - tiles not in one row
     - the tiles do not sit in one row
     - pass
   * - outline, top
     - ``bad-outline-orientation``: ``u_tile_03`` flipped to FN
     - tile not in R0
     - tiles not in R0: u_tile_03
     - pass
   * - outline, top
     - ``bad-outline-keepout``: the keep-out against the west edge of ``u_tile_05`` removed
     - channel not blocked
     - the channel west of u_tile_05 is 4.97 um unblocked
     - pass
   * - outline, top
     - ``bad-outline-slot-pin``: ``eq_data[300]`` one tile pitch west
     - data pin not over its slot
     - eq_data[300] at x 129.612 um, not over slot 2
     - pass
   * - outline, top
     - ``bad-outline-valid-pin``: ``eq_valid`` 100 um east
     - valid pin not over the control
     - eq_valid is not over the control
     - pass
   * - outline, top
     - ``bad-outline-clock-pin-top``: ``clk_dsp`` 20 um east
     - clock pin not over the middle channel
     - clk_dsp is not over the channel between slots 7 and 8
     - pass
   * - outline, top
     - ``bad-outline-chain-top``: ``u_tile_06/scan_in[2]`` taken off its net
     - chain not through all 16 tiles
     - chain 2 passes 6 tiles, not all 16 from the west
     - pass
   * - outline, top
     - ``bad-outline-reset-sync``: first APB reset synchronizer stage made a scan flop and stitched into chain 9
     - synchronizer stage on a chain
     - chain 9 holds reset synchronizer stages: u_control.u_pclk_reset_sync.u_stage1
     - pass
   * - scan shift, tile
     - ``bad-scan-tile``: scan input of ``u_announce.bc_q[15]`` tied low in the netlist
     - chain shifts wrong bits
     - chain 4: 37 of 64 bits wrong after 252 cycles
     - pass
   * - scan shift, top
     - ``bad-scan-top``: scan input of ``u_control.u_apb_regs.apb_prdata[10]`` tied low
     - control chain of the wrong length
     - chain 9 is 873 flops long, expected 958
     - pass
   * - reset
     - ``bad-reset-x-control``: reset of ``valid_delay`` removed from the acceptance block
     - control output unknown
     - dr_valid unknown in 20 samples from 100.794 ns
     - pass
   * - reset
     - ``bad-reset-x-ring``: reset of the statistics chain words removed from the tile
     - ring output unknown
     - u_tile_00.st_out unknown in 65 samples from 146.952 ns
     - pass
   * - reset
     - ``bad-reset-x-registers``: reset of the threshold registers removed
     - read data unknown
     - apb_prdata unknown in 7 samples from 950.000 ns
     - pass
   * - reset
     - ``bad-reset-x-release``: the reset sequencer never sets ``tiles_running``
     - the tiles never left reset
     - reset_x: FAIL: the tiles never left reset
     - pass
   * - Vt mix
     - ``bad-vt-mix-tile``: one LVT cell in ten of the tile swapped to SLVT
     - tile over 32% SLVT
     - cpr_tile own cells: 37.1% SLVT, over 32%
     - pass
   * - Vt mix
     - ``bad-vt-mix-top``: every other LVT cell of the top swapped to SLVT
     - top over 32% SLVT
     - isabela_cpr own cells: 50.0% SLVT, over 32%
     - pass
   * - flat timing
     - ``bad-flat-timing-setup``: ``clk_dsp`` period 880 ps
     - setup at SS
     - setup slack -44.41 ps in func at SS
     - pass
   * - flat timing
     - ``bad-flat-timing-hold``: hold uncertainty 40 ps instead of 8 ps
     - hold at FF
     - hold slack -30.05 ps in func at FF
     - pass
   * - flat timing
     - ``bad-flat-timing-insertion``: clock paths derated 1.45 early and 1.6 late
     - insertion over 595 ps
     - insertion delay 643.28 ps over 595 ps
     - pass
   * - flat timing
     - ``bad-flat-timing-skew``: late derate of 5 on the leaf buffer of ``u_tile_05``
     - skew over 100 ps
     - skew 147.45 ps over 100 ps
     - pass
   * - flat timing
     - ``bad-flat-timing-spef-cut``: the top's SPEF cut after its first net
     - drivers with loads and no parasitics
     - 21978 drivers with loads lack parasitics (_17307_/Y, _17308_/Y, _17309_/Y, ...)
     - pass
   * - flat timing
     - ``bad-flat-timing-clock-spef``: the 35 nets of the top's clock tree (``clock_*``) left out of the top's SPEF
     - clock drivers without parasitics
     - 35 clock drivers lack parasitics (clock_balance_1/Y, clock_control/Y, clock_control_tap/Y, ...)
     - pass
   * - flat timing
     - ``bad-flat-timing-reset-output``: release 1.0's top, whose ``rst_dsp_n`` does not clear ``dr_valid``, judged
       with ``TIMING_RESET_OUTPUT=dr_valid`` (layouts of commit 37716a1)
     - no path from ``rst_dsp_n`` to ``dr_valid``
     - no path from rst_dsp_n to dr_valid
     - pass
   * - pin alignment
     - ``bad-pin-alignment-pin``: ``eb_t0_out[5]`` one M4 track higher in the tile abstract
     - pins of a tile-to-tile net at two heights
     - _02413_ (u_tile_00/eb_t0_out[5] to u_tile_01/eb_t0_in[5]): pins at y 100.236 and 100.188 um
     - pass
   * - pin alignment
     - ``bad-pin-alignment-route``: the net from ``u_tile_05/scan_out[2]`` jogs two M4 tracks up on M5 and back
     - route leaves M4 or the pins' height
     - _05648_ (u_tile_05/scan_out[2] to u_tile_06/scan_in[2]): the route leaves M4 or the pins' height
     - pass
   * - channel cells
     - ``bad-channel-cells-logic``: flop ``u_control.u_acceptance.accepted`` moved 5 um west of ``u_tile_05``
     - logic cell in a channel
     - logic cell u_control.u_acceptance.accepted$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) west of u_tile_05
     - pass
   * - channel cells
     - ``bad-channel-cells-buffer``: input buffer of ``eq_valid`` moved 5 um west of ``u_tile_05``
     - data buffer counted as logic
     - logic cell port_eq_valid185 (BUFx4_ASAP7_75t_L) west of u_tile_05
     - pass
   * - clock tree
     - ``bad-clock-tree-pin``: all 16 leaf buffers of the top tree swapped for HB4xp67
     - tile pins later than 300 ps
     - pin 355.8 ps over 300 ps, skew 135.2 ps over 100 ps
     - pass
   * - clock tree
     - ``bad-clock-tree-spread``: the leaf buffer of ``u_tile_05`` swapped for HB4xp67
     - tile pins spread over 30 ps
     - pin 352.8 ps over 300 ps, spread 74.4 ps over 30 ps, skew 132.2 ps over 100 ps
     - pass
   * - clock tree
     - ``bad-clock-tree-insertion``: tile view with its longest tree path 200 ps longer
     - insertion over 595 ps
     - insertion 618.5 ps over 595 ps, skew 265.0 ps over 100 ps
     - pass
   * - clock tree
     - ``bad-clock-tree-skew``: tile view with its shortest tree path 60 ps shorter
     - skew over 100 ps
     - skew 128.3 ps over 100 ps
     - pass
   * - equivalence of release 1.1's top
     - ``bad-equivalence-eco``: release 1.0's synthesized top, which has no hysteresis, against release 1.1's RTL
     - not equivalent
     - Verdict: NOT-EQUIVALENT (exit 1)
     - pass

On the unedited inputs the same figures were: tile utilization 60.1% at an aspect of 3.00, flat timing at SS with
setup +16.6 ps, insertion 403 to 422 ps and skew 19.2 ps, hold at FF +1.95 ps, and the top tree with tile pins by
285.7 ps, a spread of 7.2 ps, insertion 423.3 ps and skew 69.8 ps.

Several bad inputs also broke a second target, which the checks report alongside: the chain cut leaves the tile's
chains unbalanced and 252 flops unchained, the slower tile view and the slow leaf buffers raise the clock tree's skew,
the clock derate leaves setup at SS at -8.3 ps, and the derate on the leaf of ``u_tile_05`` leaves it at -113.2 ps.
The cut SPEF also leaves 232 clock drivers without parasitics and 757 drivers of the tiles with parasitics that miss
loads.
The expected message of each case is the one of its own target.

The equivalence case was added with the proof of release 1.1's synthesized top (``make eco-equivalence``) and was
run on its own when it was added, in 54 s. The whole ``make bad-inputs`` was not run again.

Findings
--------

The reset check did not end when the tiles stayed in reset. Its bench waited for ``tiles_running`` in one branch of
a ``fork ... join``, so ``$finish`` was never reached while the clocks kept running, and ``check-reset-x`` in ``make
checks`` would have hung. The bench now gives up the wait after 2,000 ``clk_dsp`` cycles, and the script kills the
simulation after ``--timeout`` seconds (600 by default). On ``bad-reset-x-release`` the check now fails in about 4 s
with "reset_x: FAIL: the tiles never left reset".

Flat timing printed the annotation of the parasitics but held it to nothing. With the top's SPEF cut after its first
net (``awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }'``), the func session at SS
passed with 19,479 unannotated drivers, and with the 35 nets of the top's clock tree (``clock_*``) left out, both SS
sessions passed with an insertion of 245 to 290 ps. On the full SPEFs the 1,922 unannotated drivers all have no load:

- 1,871 carry outputs (CON) and 49 sum outputs (SN) of full adders that nothing reads, 114 in each tile and 96 in the
  top, of which 15 in the top have no net at all
- the input buffers of ``apb_pwdata[30]`` and ``apb_pwdata[31]``, bits that no register uses

None is a tie cell, a net joined by abutment or an unconnected tile output. The check now fails when a driver with a
load lacks parasitics or has them only in part, and when a driver on a clock network lacks them, load or not. A net
that enters a tile is joined to the tile's parasitics at the tile's pin, and the report counts its driver as annotated
when either part is there. The report is therefore also taken with the top's SPEF alone, for the drivers of the top.
Without it the drivers of 15 of the 35 missing clock nets, those from the leaf buffers to the tiles, were counted as
annotated. Both runs are now cases, and they fail with "21978 drivers with loads lack parasitics" and "35 clock
drivers lack parasitics". On the full SPEFs every session prints "parasitics miss 1922 drivers with no load, 0 with
loads, 0 on clocks and 0 in part" and passes with the figures above.

Not checked
-----------

- Routing layers: the outline check holds the layer of every pin and leaves the highest signal layer to the sign-off
  routing check. The tile is checked on its placed layout, which has no wires, so no case puts a wire on a wrong layer.
- Chain balance in the tile is only seen through the chain cut; no case moves flops from one chain to another.
- The Vt share of the whole block is the weighted mean of the levels, so it cannot exceed 32% unless a level does, and
  has no case of its own.
- Pin alignment checks a route only where the net has one, so an unrouted tile-to-tile net on the final layout passes
  by design.
- The reset check simulates the RTL, where an unknown condition of an ``if`` takes the else branch. With the reset of
  the tile's latch countdown removed, the countdown stays unknown, its load never fires, and the check passed: every
  output was known. A missing reset on a register that only steers a branch is not seen by this check.
- The tile's part of a net that enters a tile from the top is not checked, since the top's part makes the report
  count the driver as annotated. With the tile's ``clk_dsp`` net left out of the tile's SPEF, func at SS passed with
  an insertion of 394 to 419 ps.
- The clock tree check on a layout without wires (the placed top) fails with "cannot extract the layout" rather than
  passing, which is the wanted behaviour.

Run times
---------

The whole ``make bad-inputs`` took 19 min 6 s at 4 threads. The channel cell cases took 184 and 208 s, the top scan
chain 91 s, the clock tree cases 57 to 80 s, the flat timing sessions 32 to 42 s with about 2.1 GB each, pin alignment
22 and 23 s, and the stopped reset case 121 s. Every other case took 3 to 5 s. The whole run was not repeated after
the changes to the reset and flat timing checks. Run on their own, the two annotation cases took 48 and 54 s,
``bad-reset-x-release`` took 4 s, and the four sessions of ``check-flat-timing`` on the good layouts took 33 to 43 s
each with about 2.2 GB.

Sample sweep of release 1.2
---------------------------

``make lp-sample-sweep`` runs all 65,536 sample pairs through release 1.2's sample CORDIC and unit vector against the
model, and checks that a middle-ring sample holds the CORDIC's registers and that each middle-ring flag matches its
definition. Each bad input is a copy of the patched ``cpr_sample_cordic.sv`` with one edit, given to the sweep by
``SWEEP_RTL``. The first three edits are the mutants that survived the sign-off command's runs of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 20 44 6

   * - bad input
     - expected failure
     - what the check printed
     - result
   * - the bound of ``2 max + min`` raised from 239 to 240
     - wrong vectors
     - 27,680 masked, 12 mismatches (first ``I 0 Q 120``), 320 wrong middle-ring flags
     - pass
   * - the enable of the step 2 gate tied high (``middle`` stuck at 0 in ``!middle``)
     - loads of held registers
     - 19,652 loads of a held register
     - pass
   * - the enable of the step 3 gate without ``!middle_b``
     - loads of held registers
     - 19,652 loads of a held register
     - pass
   * - ``u1 >= 107`` stuck at 0 in the middle-ring test
     - wrong flags
     - 3,612 wrong middle-ring flags
     - pass

On the patched RTL the sweep gave 27,668 masked samples, no mismatch, no load of a held register and no wrong flag.
The last three edits change no vector, so only the checks of the held registers and the flags see them.
