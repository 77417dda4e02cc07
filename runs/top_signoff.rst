Top level: first whole sign-off
===============================

The first whole sign-off of ``isabela_cpr`` (flow of commit ddb3fa1; it started while the tile was being rebuilt, so it
may have read tile views of two builds) passed timing
in both modes at all three corners, the clocks, IR drop, the bench with its mutants and coverage, equivalence and
DRC. It failed on four items and one error::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[30], apb_pwdata[31]
    fail wells: 32 n-wells reach no tap (fill every row): 780.759,73.7775 um, 829.332,73.7775 um ...
    fail port_buffers: 4127 ports meet logic with no buffer or pad between: apb_paddr[0] ... and 4122 more
    fail cpr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    error run: runs/signoff.csv has no row for isabela_cpr: run once with --record, and commit it

============================== ==========
figure                         value
============================== ==========
setup slack, func SS           +58 ps
hold slack, func FF            +5.0 ps
clock latency (top registers)  394 ps
clock skew (top registers)     22 ps
IR drop (top alone)            1.79%
power (top cells alone)        2.6 mW
mutants, all / control         100% / 95%
============================== ==========

Diagnosis.

- ``apb_pwdata[31:30]`` belong to no register field, so they are unread by design.
- The channel rows and the tie rows at the east end hold only taps, and some n-well islands between tiles reach no
  tap. Fill cells in every row join them.
- ``eq_data``, ``dr_phase`` and the tile scan ports join tile pins directly. Each tile buffers its own ports behind
  its pins, which the check cannot see inside a macro; the channels may hold no cells, so a buffer at the top would
  have to sit above or below the tiles.
- The tile's layout changed after this run (commit c83691d), so the level check needs the tile's own run on the same
  GDS, then a new top run.

Not checked in this run: flat timing across the tiles (the project's own script), and the top with the tile's final
views.

After the run. The final stage now fills every row, buffers every port in row bands above and below the tiles, and
the configuration allows the two unused write-data bits. On that layout ``--only
electrical,structure,lvs,placement,routing,slack,clocks`` passes (setup +59 ps, hold +7.7 ps), and ``--only levels``
passes against the tile's passing run. The top's own clock report gives 245 to 285 ps from the pin to the tile clock
pins at SS, 6.5 ps of spread between them and 419 ps of insertion to any flop. Not run again on it: drc, grid, ir,
power, gatesim, equiv, rtl and crossings, and a whole run with ``--record``.
