Runs
====

Each row is a run that decided something. Timing is from the sign-off command where it says so, else from the flow's
own estimate at that stage. Slack in ps at SS (setup) and FF (hold); area is cell area.

===== ========= ==================== ============ ========== ============ ========== ======== ========= ==========
level commit    stage reached        setup WNS    setup TNS  hold WNS     overflow   DRC      cells     area um2
===== ========= ==================== ============ ========== ============ ========== ======== ========= ==========
tile  083ce64   synthesis            n/a          n/a        n/a          n/a        n/a      25,183    3,324
tile  083ce64   placement            -6.4         -286       not timed    n/a        n/a      26,491    n/a
tile  9f3cab5   routed, sign-off     -100.8       -20,380    +5.4         0          0        29,364    3,940
tile  c83691d   routed, sign-off     +3.1         0          +8.5         0          0        29,383    3,937
tile  c83691d   whole run, PASS      +3.1         0          +8.5         0          0        29,383    3,937
top   ddb3fa1   routed, sign-off     +58          0          +5.0         0          0        14,099    1,982
===== ========= ==================== ============ ========== ============ ========== ======== ========= ==========

Records
-------

- ``first_synthesis.rst``: cell counts at both block sizes and the choice of ``B = 4``.
- ``tile_placement_feedthrough.rst``: the slot-bus feedthrough budget of 47 ps could not be met; 60 ps.
- ``tile_signoff_input_budget.rst``: input hold at FF against input setup at SS; inputs get 260 ps.
- ``top_signoff.rst``: the first whole sign-off of the top level and what it left open.
- ``tile_signoff_pass.rst``: the tile's whole sign-off with SIGNOFF PASS.
- ``mutants.rst``: survivors of the first mutant runs and the tests that answer them.

The top row's slack is the top's own registers and ports against the tile's Liberty views; paths inside the tiles are
in the tile rows. ``runs/signoff.csv`` holds the figures that the sign-off command recorded for the tile.
