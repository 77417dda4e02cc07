Release 1.3: the speed grade at 888 ps
======================================

Release 1.3 is release 1.2's function and power at ``clk_dsp`` of 888 ps (1.126 GHz, 144.1 GBd at 128 symbols a
cycle), as a drop-in replacement: the same ports, pins, outline and latency of 20 cycles. Its limits are
``signoff/cpr_tile_fast.limits.toml`` and ``signoff/isabela_cpr_fast.limits.toml``. They change the period, the
throughput and the power goals (17.5 mW for the tile, 285 mW for the block), and keep every other limit of release
1.2, the ``eq_*`` and ``dr_*`` port delays of 330 and 375 ps included.

Release 1.2 at 888 ps
---------------------

Before any change we timed release 1.2's routed layouts at the new period, with release 1.2's port budgets held at
the same number of ps (so each delay of the tile's constraints is 53 ps smaller): the tile and the top by the
sign-off command's ``sdc`` and ``slack`` checks (``signoff run signoff/cpr_tile_fast.toml --only sdc,slack`` and the
same for the top, the configurations then reading release 1.2's files), and the whole block by the own flat timing
(``make check-flat-timing`` with ``CHECK_FUNC_SDC=constraints/isabela_cpr_fast.func.sdc`` on release 1.2's netlists
and parasitics). ``flow/common/failing_endpoints.tcl`` and the flat timing list every endpoint under a slack with the
start of its worst path, and ``flow/common/endpoint_classes.py`` groups them by class. The layouts are those of the
release run of commit fe9d394; the timing was run at commit 71f5e11 with these scripts added.

========================== ================ ================ ============================================
run                        setup at SS      hold at FF       failing
========================== ================ ================ ============================================
tile sign-off              -43.4 ps         +6.5 ps          358 of 6,921 endpoints, -7.83 ns in all
top sign-off               -6.5 ps          +8.3 ps          81 ``dr_*`` endpoints, and the tile's minimum
                                                             period (941 ps in its view) at all 16 tiles
flat timing                -51.5 ps         +9.0 ps          6,663 endpoints, -175.4 ns in all
========================== ================ ================ ============================================

The ``sdc`` check passed at both levels (20 of 20 items in the tile), and hold does not depend on the period.

Failing endpoints of the flat block at SS by class, with every endpoint under +100 ps listed:

==================================== ====== ======= ========= ===========
class                                listed failing worst ps  TNS ps
==================================== ====== ======= ========= ===========
to ``dr_*``                          385    359     -51.49    -10,466.9
inside a tile, block CORDIC          2,144  1,456   -47.78    -45,466.6
inside a tile, sample power          208    96      -44.92    -2,939.5
inside a tile, window                1,808  1,072   -43.59    -30,269.7
inside a tile, sample CORDIC         6,576  2,816   -42.73    -67,266.5
inside a tile, unwrap                144    96      -39.38    -2,473.1
inside a tile, statistics            1,088  688     -38.82    -15,194.6
inside a tile, block sum             272    80      -22.22    -1,324.2
inside the control                   26     0       +41.98    0
inside a tile, announcements         32     0       +86.67    0
tiles to the control                 1      0       +99.26    0
==================================== ====== ======= ========= ===========

No path from tile to tile, through a channel, lies under +100 ps, and neither do the window track or slot bus
feedthroughs taken whole, nor any path from ``eq_*`` (+209.3 ps) or into the control from APB. The worst paths::

    -51.49  u_tile_14/u_unwrap.phase[9]$_DFF_P_/QN -> dr_phase[177]
    -47.78  u_tile_00/g_angle[0].u_cordic.u3[9]$_DFF_P_/QN -> u_tile_00/g_angle[0].u_cordic.v7[9]$_DFF_P_/D
    -44.92  u_tile_00/u_power.power2[6]$_DFF_P_/QN -> u_tile_00/u_power.power4[23]$_DFF_P_/D
    -43.59  u_tile_00/u_announce.active_row[17]$_SDFF_PP0_/QN -> u_tile_00/u_window.channel[0].near_sum[16]$_DFF_P_/D
    -42.73  u_tile_00/symbols[97]$_DFF_P_/QN -> u_tile_00/g_sample[6].u_cordic.u_step2_gate.u_icg/ENA
    -39.38  u_tile_00/u_exchange.pred_from_east$_DFF_P_/QN -> u_tile_00/u_unwrap.dq_wb_launch[1]$_DFF_P_/D
    -38.82  u_tile_00/u_power.power4[0]$_DFF_P_/QN -> u_tile_00/u_stats.sum4[32]$_SDFF_PP0_/D

The tile's sign-off at 888 ps, every endpoint under +60 ps listed. All failing paths lie between the tile's own
registers; the port paths keep their release 1.2 slack, since their budgets were held in ps:

===================================================== ====== ======= ========= ==========
class                                                 listed failing worst ps  TNS ps
===================================================== ====== ======= ========= ==========
inside the tile, block CORDIC                         130    86      -43.39    -2,348.8
inside the tile, sample CORDIC                        335    158     -37.99    -3,321.6
inside the tile, sample power                         12     5       -35.61    -132.8
inside the tile, window                               98     62      -34.41    -1,272.3
inside the tile, statistics                           55     38      -30.21    -625.2
inside the tile, unwrap                               6      5       -27.49    -88.2
inside the tile, block sum                            13     4       -14.15    -43.4
to the window tracks (``eb_t1_out``, ``wb_t1_out``)   184    0       +2.56     0
from the increment buses                              64     0       +3.02     0
through the tile, increment buses                     52     0       +3.08     0
to the chains                                         88     0       +5.64     0
from the chains                                       97     0       +6.10     0
from the valid bus                                    18     0       +7.53     0
to the increment buses                                8      0       +8.04     0
through the tile, valid bus                           14     0       +9.96     0
from the window tracks                                223    0       +12.81    0
through the tile, window tracks                       184    0       +14.15    0
===================================================== ====== ======= ========= ==========

What the figures say:

- The tile's own logic is 43 ps short in its own sign-off and 48 ps short in flat timing, spread over the
  arithmetic units: the block CORDIC (the window's result into its first step, and its middle steps), the sample
  CORDIC, the window's pre-adders (from the active class row and the exchange's registers), the sample power and the
  statistics sums. Release 1.2 gave 3,275 SLVT cells back to LVT on paths with 20 ps to spare, and its SLVT share is
  19.8% against 32%, so most of these paths can be closed by synthesis and repair at the new period.
- Every path across a channel has over 100 ps in flat timing, because the tile's port budgets of 150 ps out and 260
  ps in are held by each tile while the real channel paths are shorter. The budgets do not need to shrink with the
  period.
- The phases to ``dr_*`` miss by 51.5 ps flat and by 6.5 ps in the top's sign-off. The phase path carries about
  330 ps of hold cells at SS (110 ps inside the tile, 221 ps in three HB4 and HB3 cells at the top) so that the
  phases hold until the derotator's clock at 595 ps, while the block's registers are clocked at 386 to 426 ps. The
  45 ps between the two readings is the reference register of the budget. The top's sign-off times ``dr_*``
  against a register of the control, which the top tree balances to the tiles' views, clocked at 405.4 ps (early);
  flat timing takes a register of ``u_tile_00`` nearest the mean of the whole block, clocked at 351.0 ps.

Port timing in the tile's flow
------------------------------

Release 1.2's tile flow read the tile's output paths about 20 ps worse than sign-off and its inputs a few ps better.
We timed release 1.2's routed tile in the flow's way and in sign-off's way with the same parasitics (sign-off's SPEF)
and read one output path side by side. The place-and-route tool times an output delay's reference register as a
capturing register, at its early arrival for setup and its late one for hold, with a credit for the shared clock
path; sign-off counts from its late arrival for setup and its early one for hold, with no credit. For
``eb_t1_out[3]`` at SS::

    flow:     1054.53  ^ u_power.power2[8]$_DFF_P_/CLK    (early arrival 113.5)
                 5.03    clock reconvergence pessimism
               -15.94    slack (VIOLATED)
    sign-off:    1.07811 ^ g_vector[6].u_vector.cos_value[6]$_DFF_P_/CLK   (late arrival 137.1)
                 0.00000 clock reconvergence pessimism
                 0.00256 slack (MET)

Two corners in one session are not the cause: with one corner loaded the error is the same. Input delays are read
alike by both. ``flow/common/port_reference.tcl`` now restates each output delay with a reference register against
the clock edge, less the register's latest late arrival over the loaded corners for ``-max`` and its earliest early
arrival for ``-min``, and moves the port-to-port bounds by the same amount; the tile's stages source it after every
change of parasitics from the clock tree on. It acts in release 1.3 only. Worst slack per port group on release
1.2's routed tile, both sessions on sign-off's SPEF, in ps:

========================== ============ ============ ============ ============ ============ ============
port group                 SS setup     flow before  flow after   FF hold      flow before  flow after
                           (sign-off)                             (sign-off)
========================== ============ ============ ============ ============ ============ ============
``sym_data`` in            178.9        179.2        179.2        16.1         16.2         16.2
``phase_data`` out         168.2        149.7        167.9        52.6         41.9         52.5
window tracks in           12.8         -9.0         13.1         10.6         5.7          10.7
registered track outputs   2.6          -15.9        2.2          17.6         6.9          17.5
``t0`` feedthrough out     14.1         -9.0         14.2         19.1         5.7          19.0
slot buses in              3.0          3.3          3.3          6.5          6.5          6.5
slot buses out             3.1          -10.5        3.4          8.8          -2.0         8.6
chains in                  6.1          6.4          6.4          12.0         11.9         11.9
chains out                 5.6          -12.9        5.3          18.7         8.0          18.6
scan in                    14.2         14.6         14.6         20.1         20.1         20.1
========================== ============ ============ ============ ============ ============ ============

The flow and sign-off now agree within 1 ps on every group, and within 0.5 ps with one corner loaded. Stage copies
of release 1.0's and release 1.2's tile with and without the file gave byte-identical DEFs. With two corners loaded
the outputs read looser than sign-off at the checks that the flow does not repair (SS hold, FF setup), where
sign-off keeps over 30 ps. The flow's own extraction still reads inputs 1.5 to 5 ps away from sign-off's, which sets
via resistances; that was not pursued.

The threshold recovery of release 1.2 was there to undo the repairs that the misread outputs caused. In release
1.3 it stays for a reason of its own: repair at 888 ps swaps about a third of the cells to SLVT on estimated wires
(32.6% at global route), and the recovery set 4,585 of them back to LVT on the extracted wires, which brought the
tile to 21.0% SLVT and 17.34 mW against the goal of 17.5 mW.

The tile at 888 ps
------------------

The tile is synthesized at 888 ps and laid out inside release 1.0's outline with release 1.2's settings, with the
changes of each trial below. Sign-off figures are from ``signoff run signoff/cpr_tile_fast.toml --only
slack,power,electrical`` on each trial layout.

===== ========================================= ============ ============ ======== ====== =================================
trial change                                    setup SS     hold FF      power    SLVT   result
===== ========================================= ============ ============ ======== ====== =================================
A     release 1.2's settings                    -4.5 ps      +6.0 ps      17.352   20.3%  5 slot bus captures and 4 slot bus
                                                                                          feedthroughs miss; inside +3 ps
B     port timing as sign-off, setup repaired   stopped                            33.1%  over 32% SLVT at global route
      to 10 ps from the tree on
C     port timing as sign-off, setup repaired   +0.35 ps     +6.9 ps      17.338   21.0%  passes; 4,585 cells back to LVT
      to 5 ps on the extracted wires, up to
      40% SLVT ahead of the recovery
===== ========================================= ============ ============ ======== ====== =================================

Trial A's misses were port paths whose budgets had not changed: the flow read inputs a few ps better than sign-off
and spent its repairs on outputs that it misread. In trial C the tile's own logic and every port pass. Flat timing
reads paths inside the tile about 3 ps worse than the tile's own sign-off (the flat session takes the flow's
extraction), so the extracted repair keeps 5 ps; the flat block then reads +3.37 ps at the sample CORDIC.

The clock entry and the top
---------------------------

The phases of release 1.2 carried 1,232 delay cells on their ways at the top, about 220 ps at SS on each, so that
they would hold until the derotator's clock at 595 ps while the block's registers were clocked from 386 ps. A common
delay at the clock entry moves every register later, and the phases then need fewer. Each trial below was built
anew by the top's flow and timed by the own flat timing and clock tree checks; the top's sign-off slack was run on D
and E.

===== ========================================= ============ ========== ========== ========== ==============================
trial change                                    insertion    pair skew  ``dr_*``   hold FF    result
                                                flat         flat       setup SS   flat
===== ========================================= ============ ========== ========== ========== ==============================
A     four BUFx4 behind the entry buffer,       503.5 to     99.46 ps   +105.9 ps  +1.27 ps   skew at its limit: the
      control's branch at level 1 as before     556.7 ps                                      control's registers 33 ps later
                                                                                              than the tiles'
B     control's branch from the west root       529.4 to     88.11 ps   +139.5 ps  +1.57 ps   spread of tile pins 22.1 ps
                                                571.3 ps                                      against 20: the west root
                                                                                              carries the branch
C     control's branch from the net ahead of    not timed                                     one buffer gave 113 ps on the
      both roots                                                                              loaded net; 354 output hold
                                                                                              cells
D     the delay cells ahead of the entry        510.8 to     87.32 ps   +95.3 ps   +1.56 ps   ``eq_valid`` hold thin
      buffer, which still drives the net        552.2 ps
E     tile C, hold repaired to 16 ps            513.1 to     77.76 ps   +77.6 ps   +0.35 ps   ``dr_valid`` hold thin
                                                544.5 ps
F     outputs keep 25 ps of hold in the flow    513.1 to     76.49 ps   +77.6 ps   +7.04 ps   passes
                                                543.3 ps
===== ========================================= ============ ========== ========== ========== ==============================

In trial F the flow adds four BUFx4 ahead of the entry buffer (the estimate put the latest register at 557.2 ps,
and a fifth would pass 575 ps), the top's clock tree check reads tile pins by 403.6 ps, a spread of 10.2 ps,
insertion 544.2 ps and a pair skew of 74.7 ps (whole path 93.3 ps), and the phases' ways at the top hold one delay
cell in all, against 1,232 in release 1.2. The top's total of delay cells fell from 2,682 to 1,868. Inside each tile
the phases keep their 70 ps of hold (119 delay cells on the 24 phase ways, 113 in release 1.2), because at FF the
derotator's clock still comes about 84 ps after the tiles' mean arrival.

Flat timing of the two ``eq_*`` and ``dr_*`` sides, before (release 1.2's layouts at 888 ps) and after (trial F):

================================ ============ ============
path                             before       after
================================ ============ ============
``eq_data`` setup at SS          +209.34 ps   +211.55 ps
``dr_phase`` setup at SS         -51.49 ps    +77.59 ps
``eq_*`` hold at FF              +17.29 ps    +7.04 ps
``dr_*`` hold at FF              +9.33 ps     +10.44 ps
================================ ============ ============

The ``eq_*`` hold is now timed against the equalizer's clock, capped at 0 by the port limit, which at every corner
gives the same minimum delay of 0 as before, since the block's mean arrival stays before the equalizer's. It lost
10 ps because the control's registers, which take ``eq_valid``, now arrive later against the mean of the whole block
at FF; the flow repairs hold at the top to 16 ps for this. ``dr_valid``'s hold read 15 ps worse in flat timing than
in the flow, because flat timing's reference register shares less clock path with ``dr_valid``'s register, so the
outputs keep 25 ps of hold in the flow.

Skew by one definition
----------------------

Both own clock checks now take the skew pair by pair with credit at the divergence point, and show the whole-path
figure as a second number (*isabela-cpr specification*, Clock in release 1.3). On release 1.2's layouts at commit
f8a92c4:

==================== ====================== ======================
check                before (own rule)      after (pair by pair)
==================== ====================== ======================
flat timing          39.97 ps, late to late 84.85 ps
top clock tree       84.9 ps, whole path    78.4 ps
==================== ====================== ======================

The worst flat pair is ``u_tile_04``'s announcement register (late) against a sample register of ``u_tile_13``
(early), which divide at ``clock_entry/Y`` with a credit of 6.5 ps, the same credit that the timer's own pessimism
removal gives on a path between them. Most of the 85 ps is the derate on the 400 ps that the two paths do not share.
The release 1.2 trial entry delay, rejected in release 1.2 at 113.6 ps by the old rule of the top's check, shares
its delay with every register and adds nothing to the pair figure. The bad inputs ``bad-flat-timing-skew`` and
``bad-clock-tree-skew`` slow one leaf buffer of the control and fail at 162.6 and 157.0 ps.

After: the release run
----------------------

The release run of commit d454c66 (``runs/release_1_3.rst``) built the layouts of tile trial C and top trial F again,
byte for byte, and gave SIGNOFF PASS at both levels under the release bars. Before (release 1.2's layouts at 888 ps)
and after:

========================== ==================== ==================== ==========================================
figure                     before               after                fix
========================== ==================== ==================== ==========================================
tile setup at SS           -43.4 ps, 358 ends   +0.35 ps             synthesis and repair at 888 ps, port timing
                                                                     as sign-off, extracted repair to 5 ps
tile hold at FF            +6.5 ps              +6.9 ps
top setup at SS            -6.5 ps, 81 ends     +91.5 ps             entry delay; the tile's new views
top hold at FF             +8.3 ps              +13.6 ps
flat setup at SS           -51.5 ps, 6,663 ends +3.37 ps             both of the above
flat hold at FF            +9.0 ps              +7.04 ps
``dr_phase`` setup at SS   -51.49 ps            +77.59 ps            entry delay, phase hold cells removed
insertion at SS            386 to 426 ps        513 to 543 ps        four BUFx4 ahead of the clock entry
pair skew at SS            84.85 ps             76.49 ps             control's branch ahead of the roots
tile power                 15.85 mW at 941 ps   17.34 mW (17.5)
top's power figure         257.7 mW at 941 ps   281.6 mW (285)
SLVT, whole block          19.8%                20.3%
========================== ==================== ==================== ==========================================
