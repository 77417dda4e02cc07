Clean sign-off 1: the top's static drop with the tiles' current
===============================================================

We ran ``make signoff`` once from a clean checkout of commit 0e2705a, with ``build/`` empty and 8 threads. Both
levels were built from the RTL to GDS and judged in one run, the top on the tile GDS and views of the same build. The
tile passed. The top failed two checks::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  ir           0 of 2 items passed, 1216 s
            fail drop/VDD: 5.2564 % (at most 2.5), 36.8 mV at u_tile_05 (345.288, 73.71)
            fail drop/VSS: 5.1487 % (at most 2.5), 36 mV at u_tile_15 (920.04, 73.71)
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row isabela_cpr:record: remove the row
    SIGNOFF FAIL isabela_cpr (not signed off): 28 passed; failed: ir, record

The tile's figures equal those of its earlier passing run to the last digit (setup +3.1 ps at SS, hold +8.5 ps at
FF, 29,383 cells), and the top's stage reports equal those of the last session's build, so the flow repeats exactly
at a pinned thread count. The top's record row was written by this run, so the pending row for it went.

Cause
-----

The first top run counted no power for the tiles. This one took each tile at its own run's 17.8 mW, 290.8 mW in all,
and the drop rose from 1.79% to 5.26%. The voltage file puts each tile's current on one node per strap at the middle
of the tile's height (y = 73.71 um). The channel rows beside a tile stood at about 693 mV there, 7 mV below the
supply, while the tile's node stood at 663 mV. So 30 of the 37 mV lay between the M6/M7 mesh and the tile's straps,
in the one M6 strap that crosses the tile's middle row, its M5 cuts (one 1 x 2 array on each 0.12 um strap, about
6 ohm) and the M7 straps above it.

Fix
---

We solved the same grid for each candidate mesh with the tiles at their power, on the grid stage alone, before
building any of them. VDD drop by mesh, with widths and pitches in um:

================================================== ========== ======================================
M6 / M7 / M8 / M9 (width at pitch)                 VDD drop   note
================================================== ========== ======================================
0.288@5.4 / 0.544@10.8 / 1.6@21.6 / 1.6@43.2       5.25%      the mesh of this run
0.864@5.4 / 0.544@10.8 / 1.6@21.6 / 1.6@43.2       5.45%      M6 alone does not help
0.288@5.4 / 1.632@10.8 / 1.6@21.6 / 1.6@43.2       3.37%
0.288@5.4 / 0.544@10.8 / 2.0@10.8 / 2.0@43.2       3.99%
0.864@5.4 / 1.632@10.8 / 2.0@10.8 / 2.0@43.2       2.14%      418 router violations over the tiles
0.288@5.4 / 1.632@10.8 / 2.0@10.8 / 2.0@43.2       2.59%
0.576@5.4 / 2.0@10.8 / 2.0@10.8 / 2.0@43.2         2.25%      chosen (VSS 2.15%)
================================================== ========== ======================================

2.0 um is the widest strap that M7 to M9 take. The chosen mesh routed with no violation, and the sign-off command's
``--only ir`` on it read 1.94% (13.6 mV) on VDD and 1.53% on VSS. Its clock tree moved by 4 ps (tile pins 248.8 to
289.3 ps at SS) and the top's setup slack at SS by 0.2 ps. The bump points were generated again from the new M9
straps. The fix is commit bd5d5be, which the second clean run judges.

Not changed: the tile, the bump pitch and the split of the drop between the levels.

The project's own checks on this run's layouts all passed (floorplan and scan targets, scan shift through every
chain, four-state reset, Vt mix, flat timing, pin alignment, channel cells and the top tree).
