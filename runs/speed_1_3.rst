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
