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
tile  0e2705a   clean run 1, PASS    +3.1         0          +8.5         0          0        29,383    3,937
top   0e2705a   clean 1, FAIL ir     +59.4        0          +7.7         0          0        17,957    2,377
tile  bd5d5be   clean run 2, PASS    +3.1         0          +8.5         0          0        29,383    3,937
top   bd5d5be   clean 2, FAIL drc    +57.5        0          +7.5         0          979      17,911    2,375
tile  6dbfbf5   clean run 3, PASS    +3.1         0          +8.5         0          0        29,383    3,937
top   6dbfbf5   clean run 3, PASS    +58.8        0          +7.2         0          0        17,880    2,373
top   7bd6ae1   1.1 ECO, routed      +36.9        0          +4.9         0          0        18,333    2,432
tile  2278618   release run, PASS    +3.1         0          +8.5         0          0        29,383    3,937
top   2278618   release run, PASS    +58.8        0          +7.2         0          0        17,880    2,373
top   2278618   1.1 release, FAIL    +36.9        0          +4.9         0          0        18,333    2,432
tile  28b74b8   release run, PASS    +3.1         0          +8.5         0          0        29,383    3,937
top   28b74b8   release run, PASS    +58.8        0          +7.2         0          0        17,880    2,373
top   28b74b8   1.1 release, PASS    +36.9        0          +4.9         0          0        18,333    2,432
tile  trial     1.2 first layout     -2.5         n/a        +10.0        0          n/a      32,186    n/a
tile  trial     1.2 words, FAIL      -5.7         n/a        +4.4         0          n/a      32,029    n/a
top   trial     1.2 entry delay      +5.22 flat   0          +4.36 flat   0          n/a      n/a       n/a
tile  5092d31   1.2 record, PASS     +2.6         0          +6.5         0          0        31,930    4,181
top   5092d31   1.2 record, PASS     +46.5        0          +8.3         0          not run  18,102    2,305
tile  4d40418   1.2 release, PASS    +2.6         0          +6.5         0          0        31,930    4,181
top   4d40418   1.2 release, PASS    +46.5        0          +8.3         0          0        18,102    2,305
tile  fe9d394   1.2 release, PASS    +2.6         0          +6.5         0          0        31,930    4,181
top   fe9d394   1.2 release, PASS    +46.5        0          +8.3         0          0        18,102    2,305
tile  71f5e11   1.2 at 888 ps        -43.4        -7,832     +6.5         0          not run  31,930    4,181
top   71f5e11   1.2 at 888 ps        -6.5         -179       +8.3         0          not run  18,102    2,305
tile  trial     1.3 trial A          -4.5         n/a        +6.0         0          not run  n/a       n/a
tile  trial     1.3 trial C          +0.35        0          +6.9         0          not run  33,690    4,352
top   trial     1.3 trial F          +3.37 flat   0          +7.04 flat   0          not run  17,371    2,227
tile  5c59272   1.3 record, PASS     +0.35        0          +6.9         0          0        33,690    4,352
top   5c59272   1.3 record, PASS     +91.5        0          +13.6        0          0        17,371    2,227
tile  d454c66   1.3 release, PASS    +0.35        0          +6.9         0          0        33,690    4,352
top   d454c66   1.3 release, PASS    +91.5        0          +13.6        0          0        17,371    2,227
tile  trial     1.3 fixes, FAIL      -1.19        -1.35      +7.8         0          not run  n/a       n/a
tile  trial     1.3 fixes, FAIL      -0.29        -0.29      +7.8         0          not run  n/a       n/a
tile  1e4a455   1.3 fixes, record    +0.37        0          +7.8         0          0        33,648    4,363
top   1e4a455   1.3 fixes, trial     +76.7        0          +11.1        0          not run  17,911    2,252
tile  37716a1   1.3 fixes release    +0.37        0          +7.8         0          0        33,648    4,363
top   37716a1   1.3 fixes release    +76.7        0          +11.1        0          0        17,911    2,252
tile  875beb6   1.3 fixes release    +0.37        0          +7.8         0          0        33,648    4,363
top   875beb6   1.3 fixes release    +76.7        0          +11.1        0          0        17,911    2,252
===== ========= ==================== ============ ========== ============ ========== ======== ========= ==========

Records
-------

- ``first_synthesis.rst``: cell counts at both block sizes and the choice of ``B = 4``.
- ``tile_placement_feedthrough.rst``: the slot-bus feedthrough budget of 47 ps could not be met; 60 ps.
- ``tile_signoff_input_budget.rst``: input hold at FF against input setup at SS; inputs get 260 ps.
- ``top_signoff.rst``: the first whole sign-off of the top level and what it left open.
- ``tile_signoff_pass.rst``: the tile's whole sign-off with SIGNOFF PASS.
- ``mutants.rst``: survivors of the mutant runs of each release and the tests that answer them.
- ``clean_signoff_1.rst``: the first clean ``make signoff``; the top's static drop with the tiles' current, and the
  wider mesh.
- ``clean_signoff_2.rst``: the second clean run; the wider straps break two width rules of the deck, and the mesh
  within them.
- ``clean_signoff_3.rst``: the third clean run, the release.
- ``own_checks_bad_inputs.rst``: every own check seen to fail on a bad input.
- ``bench_block_symbols_8.rst``: both benches at ``B = 8``.
- ``handoff_reports.rst``: pin alignment, cells in the channels and the top tree of the routed top.
- ``release_1_1_eco.rst``: release 1.1, the hysteresis ECO on the routed top of release 1.0, its changes counted, the
  release run of both releases with SIGNOFF PASS at every level, the worst flat paths of both releases and the DRC
  windows judged over several draws.
- ``power_1_2.rst``: the power breakdown of release 1.1, each step of release 1.2 with what it gave, the breakdown of
  release 1.2, and the common delay at the clock entry that was tried and not kept.
- ``bench_seeds.rst``: the top bench of release 1.2 at seeds 1 to 100, with the runs that fail the bench's statistics.
- ``release_1_2.rst``: the release runs of release 1.2 with SIGNOFF PASS at both levels, the own checks on their
  layouts, the rebuild of releases 1.0 and 1.1, and the DRC windows judged over several draws.
- ``speed_1_3.rst``: release 1.2's layouts timed at 888 ps, the failing endpoints by class, and the work of release
  1.3 on them.
- ``release_1_3.rst``: the release run of release 1.3 with SIGNOFF PASS at both levels, the own checks on its
  layouts, the rebuild of releases 1.0 to 1.2 with byte-identical final DEFs, and the DRC windows judged over several
  draws.
- ``release_1_3_fixes.rst``: the two faults at the ports that release 1.3 mends (``dr_valid`` after ``rst_dsp_n``
  falls, and an automatic class that followed the carrier phase), the tests that show them, the new layouts and the
  release run with SIGNOFF PASS at both levels.

The top row's slack is the top's own registers and ports against the tile's Liberty views; paths inside the tiles are
in the tile rows. ``runs/signoff.csv`` holds the figures that the sign-off command recorded for both levels of release 1.0 in the third
clean run, for the top of release 1.1 on the layout of commit 2278618, for both levels of release 1.2 on the
layouts of commit 5092d31, and for both levels of release 1.3 on the layouts of commit 5c59272; the release runs
compare with them. Rows marked trial are layouts of uncommitted states
while releases 1.2 and 1.3 were worked out (``runs/power_1_2.rst``, ``runs/speed_1_3.rst``); their timing is the sign-off command's, flat where it says
so.
The top's DRC count is of markers in the windows that the deck sampled.
