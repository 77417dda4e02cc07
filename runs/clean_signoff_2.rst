Clean sign-off 2: the wider top straps break two width rules
=============================================================

We ran ``make signoff`` from a clean checkout of commit bd5d5be, the widened top mesh of
``runs/clean_signoff_1.rst``, with ``build/`` empty and 8 threads. The tile passed again with the same figures. The
top's static drop passed at 2.24%, but the top failed DRC::

    SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 1360 s
    FAIL  drc          3 of 5 items passed, 3772 s
            fail rule/M4.W.2: 805 of 'Max. vertical width of M4 : 480nm' at (11.88, 41.04) in isabela_cpr ...
            fail rule/M7.W.2: 174 of 'Max. horizontal width of M7 : 640nm' at (15.12, 73.44) in isabela_cpr ...
    SIGNOFF FAIL isabela_cpr (not signed off): 28 passed; failed: drc
    figures: ... cell_area_um2=2374.5 wire_length_um=1.8602e+05 power_mw=290.83 period_ns=0.941
      setup_slack_ns=0.057502 hold_slack_ns=0.007493 ... throughput_gbd=136.03

Cause
-----

The layer table of the technology LEF lets M7 straps be 2.0 um wide, but the kit's rule deck allows at most 0.64 um
across an M7 wire. The M4.W.2 markers sit where the M3 rail straps of the control, the channels and the tie rows meet
the M6 straps: the stacked via between them takes an M4 pad as tall as the M6 strap (0.568 um for a 0.576 um strap),
and M4 may be at most 0.48 um tall. Neither rule was checked when the mesh was sized, since the grid stage alone was
solved for the drop.

Fix
---

M6 straps of 0.416 um (the widest of M6's legal widths that keeps the M4 pads under 0.48 um) and M7 straps of
0.544 um, as in the first mesh, but 2.7 um apart instead of 10.8 um, so that M7 carries the current in more
straps rather than wider ones. M8 and M9 stay at 2.0 um. VDD drop by mesh on the grid stage, solved as in the first
record:

================================================== ========== ======================================
M6 / M7 / M8 / M9 (width at pitch)                 VDD drop   note
================================================== ========== ======================================
0.576@5.4 / 2.0@10.8 / 2.0@10.8 / 2.0@43.2         2.25%      this run, breaks M4.W.2 and M7.W.2
0.416@5.4 / 0.544@3.6 / 2.0@10.8 / 2.0@43.2        2.35%
0.416@5.4 / 0.544@2.7 / 2.0@10.8 / 2.0@43.2        2.04%      chosen (VSS 1.99%)
0.416@2.7 / 0.544@2.7 / 2.0@10.8 / 2.0@43.2        1.96%      M6 at twice the density buys little
================================================== ========== ======================================

The grid-stage figures of the first record read about 0.3 points above the sign-off's own (2.25% against 1.94% for
the mesh of this run).

The third clean run judges the fix (``runs/clean_signoff_3.rst``).

Other results of this run
-------------------------

Everything else passed at both levels, and so did the project's own checks on the same layouts (floorplan and scan
targets, scan shift through all 18 chains, four-state reset, Vt mix, flat timing in both modes at SS and FF with
insertion and skew, pin alignment, channel cells, the top tree, the views read back and the block's power).
