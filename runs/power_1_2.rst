Release 1.2: power at the sustained workload
============================================

Release 1.2 is to lower the block's power at the same function, clock, outline and pins. Its goals are 16.0 mW for
the tile at its own bench's workload and 262 mW for the block in the top's sign-off figure, which counts each tile at
its own run. Release 1.1 gives 17.84 mW and 290.8 mW. The sixteen tiles carry 285.5 mW of the block's figure, so the
tile sets both goals: at 16.0 mW per tile and the top's own 5.34 mW the block would read 261.3 mW.

Measured on release 1.1
-----------------------

The figures below were read from the release run of commit 28b74b8 (``runs/release_1_1_eco.rst``): the sign-off
power check of ``cpr_tile`` (run ``slot=0,seed=11`` of the tile bench, TT, 202 cycles after the bench's counter
reset) and of ``isabela_cpr_eco`` (run ``test=workload,seed=1``, TT), with their ``power/instances.tsv`` grouped by
``flow/common/power_breakdown.py`` (``make power-breakdown``). A register or clock gate belongs to the unit of its
name; any other data cell is shared among the units whose register inputs, gate enables or output ports it feeds.
The activity comes from a simulation without cell delays, so glitches are not counted.

Sign-off figures, mW:

================== ========== ========== ========= ========== ============ =============== ==========
level              total      internal   switching leakage    clock        sequential      logic
================== ========== ========== ========= ========== ============ =============== ==========
tile               17.844     10.612     7.136     0.096      1.823        7.088           8.933
top, own cells     5.338      3.561      1.753     0.024      0.771        0.426           4.140
top figure         290.835    16 tiles at 17.844 (285.497) and the top's own cells
================== ========== ========== ========= ========== ============ =============== ==========

The tile by cell class:

==================== ====== ======== ========== ======== ====== ======
class                cells  internal switching  leakage  total  share
==================== ====== ======== ========== ======== ====== ======
registers            3,375  5.951    1.110      0.026    7.088  39.7%
logic                21,582 3.431    4.061      0.045    7.537  42.2%
clock tree buffers   141    0.638    1.163      0.004    1.805  10.1%
port buffers         1,149  0.255    0.426      0.011    0.692  3.9%
hold buffers         2,436  0.266    0.151      0.007    0.424  2.4%
repair buffers       690    0.061    0.216      0.003    0.280  1.6%
clock gates          10     0.009    0.008      0.000    0.018  0.1%
==================== ====== ======== ========== ======== ====== ======

The tile by unit (registers and gates, the logic they read, buffers):

==================== ========= ======= ======= ======= ======
unit                 registers logic   buffers total   share
==================== ========= ======= ======= ======= ======
sample CORDIC        1.953     2.543   0.025   4.521   25.3%
block CORDIC         0.428     1.922   0.051   2.402   13.5%
exchange             1.505     0.158   0.328   1.991   11.2%
window               0.461     1.312   0.077   1.851   10.4%
clock tree           0         0       1.805   1.805   10.1%
unit vector          0.384     0.897   0.001   1.282   7.2%
input register       0.662     0       0.333   0.995   5.6%
statistics           0.700     0.235   0.006   0.942   5.3%
unwrap               0.555     0.065   0.043   0.663   3.7%
feedthroughs         0         0       0.281   0.281   1.6%
sample power         0.099     0.223   0.005   0.327   1.8%
block sum            0.170     0.124   0.002   0.296   1.7%
rest                 0.188     0.056   0.242   0.488   2.7%
==================== ========= ======= ======= ======= ======

By threshold flavour, 4,618 logic cells, 577 registers, 2,349 of the 2,436 hold buffers, 781 port buffers and every
clock tree buffer are SLVT, together 6.39 mW of the 17.84. With the same activity and parasitics, every SLVT cell
but the clock tree's swapped to its LVT twin gives 17.29 mW (OpenROAD's power report on the routed tile, a what-if
that ignores timing): the threshold flavour alone is worth at most 0.55 mW.

What the breakdown says:

- A register costs about 1.35 uW for its clock pin alone, whatever its data. 2,725 of the 3,375 registers see the
  clock in every cycle and take 6.28 mW, and the clock tree that drives them another 1.8 mW. Only registers
  that are taken out or that stop seeing the clock save this. The clock gates in release 1.1 cover only the
  statistics, the announcements and the unit vectors.
- The sample CORDIC is the largest unit, 4.52 mW for 16 samples: 768 registers in three stages and their adders.
  The middle ring, about half of the samples, is masked only at the unit vector, so its angle register and the
  quarter-wave table behind it switch for every sample, and the unit vector then loads zero for it.
- Registers whose data holds while their clock runs (the unwrap's captured increments, the announcement chain and
  the statistics chain at this workload, about 400 registers) cost about 0.6 mW.
- The tile places 4,275 cells more than synthesis gives: 2,436 hold buffers, 1,149 port buffers and 690 repair
  buffers, 1.40 mW together. Hold buffers are SLVT by the flow's choice, because they slow least from FF to SS.
- The exchange is nearly all registers (637), every one of which is read at slot 0, where the tile's own run
  measures: the wrap taps of the delay lines serve slots 0 to 3, 14 and 15.
- At the top, the control's own cells take 5.34 mW, of which 3.09 mW is the port buffers (2.59 mW the 4,096
  ``eq_data`` buffers, BUFx4) and 0.71 mW the cells on ``dr_phase`` that hold its hold at the derotator.
