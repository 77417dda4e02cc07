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
top figure         290.835                                                                 16 tiles at 17.844 (285.497) and the top's own cells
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

Release 1.2 against release 1.1
-------------------------------

The tile of release 1.2 is the tile's RTL with ``eco/power_rtl.patch`` applied after the hysteresis patches, laid out
by the tile's flow with the settings of release 1.2 inside release 1.0's outline. The figures below are from the
sign-off command's runs with ``--record`` on the layouts of commit 5092d31, which the release run of commit 4d40418
rebuilt with the same final DEFs and gave the same figures (``runs/release_1_2.rst``).

Sign-off figures, mW:

================== ========== ========== ========= ========== ============ =============== ==========
level              total      internal   switching leakage    clock        sequential      logic
================== ========== ========== ========= ========== ============ =============== ==========
tile, release 1.1  17.844     10.612     7.136     0.096      1.823        7.088           8.933
tile, release 1.2  15.851     9.286      6.486     0.079      1.914        5.798           8.140
top's own, 1.1     5.338      3.561      1.753     0.024      0.771        0.426           4.140
top's own, 1.2     4.046      2.354      1.670     0.022      0.659        0.424           2.964
top figure, 1.1    290.835                                                                 16 tiles at 17.844 (285.497) and the top's own cells
top figure, 1.2    257.664                                                                 16 tiles at 15.851 (253.618) and the top's own cells
================== ========== ========== ========= ========== ============ =============== ==========

The tile by cell class:

==================== ================ ================ =====================================================
class                release 1.1      release 1.2      what changed
==================== ================ ================ =====================================================
registers            3,375, 7.088     3,423, 5.798     clock gates in the sample CORDIC, unit vectors,
                                                       statistics and unwrap; 418 SLVT registers (577)
logic                21,582, 7.537    22,846, 6.611    fewer switching inputs behind held registers; 1,491
                                                       SLVT cells (4,618)
clock tree buffers   141, 1.805       186, 1.780       more gated branches
port buffers         1,149, 0.692     1,163, 0.682
hold buffers         2,436, 0.424     3,592, 0.594     15 ps between the tile's own registers
repair buffers       690, 0.280       640, 0.252
clock gates          10, 0.018        80, 0.134        70 gates of the patch
==================== ================ ================ =====================================================

The tile by unit, mW:

==================== ========= ========= ======= =============================================================
unit                 1.1       1.2       gain    cause
==================== ========= ========= ======= =============================================================
sample CORDIC        4.521     3.491     1.030   middle-ring samples hold steps 2 to 6, the angle register
                                                 loads only for kept samples of accepted frames
unit vector          1.282     0.653     0.629   a vector loads only for a kept sample of an accepted frame
statistics           0.942     0.814     0.128   the inner chain words load only on a change
unwrap               0.663     0.551     0.112   the near captured increments and slot masks load only on a
                                                 change
block CORDIC         2.402     2.279     0.123   threshold recovery
window               1.851     1.790     0.061   threshold recovery
exchange             1.991     1.929     0.062   threshold recovery
block sum            0.296     0.379     -0.083  the keep flags, registered with the vectors
clock tree           1.805     1.780     0.025
rest                 2.091     2.185     -0.094  input register, sample power, feedthroughs, announcements and
                                                 ports
==================== ========= ========= ======= =============================================================

The block's figure drops by 16 x 1.993 mW for the tiles and 1.29 mW at the top, where the 4,096 ``eq_data``
buffers became BUFx2 (1.43 mW for 2.59), since the tile's own input buffer stands a few um below each of them.
``dr_phase`` keeps its hold cells (0.70 mW) because the common delay at the clock entry is not used (below).

Steps and what each gave
------------------------

Each step was judged with the tile's sign-off checks ``slack``, ``power`` and ``electrical`` on a trial layout, in
this order. The flow's own estimate at placement (``make lp-estimate``: the placed netlist simulated from the same
run and time as the sign-off power, read at TT) gave 15.77 mW on the released layout of release 1.2, against the
sign-off command's 15.85 mW, with the clock tree still ideal; the earlier variants of the patch were compared with
it at placement before they were laid out. The RTL steps change synthesis, so the layout after them differs in places that the step does not touch,
by up to 0.4 mW.

=========================================== ======== ========= ======== ====== ===================================
step                                        power mW setup ps  hold ps  SLVT   note
=========================================== ======== ========= ======== ====== ===================================
release 1.1                                 17.844   +3.1      +8.5     30.2%
power patch, hold 15 ps inside, hold trim   15.796   -2.5      +10.0    24.0%  slot bus capture misses setup
statistics words as registers (P3)          16.155   -5.7      +4.4     31.9%  new layout; feedthrough and
                                                                                announcement misses
every register LVT (rejected)               16.020   -7.2      +8.5     31.3%  the slot bus launch misses
threshold recovery (P5)                     15.768   -5.7      +4.4     8.5%
slot bus feedthrough buffers (P7)           15.771   -3.4      +4.4     8.4%   announcement enable misses
announcement register ungated (P2)          15.783   -1.9      +8.1     11.5%  new layout; two outputs miss
hold trim on outputs (P4)                   15.787   +2.6      +8.3     11.5%  top's ``dr_phase`` misses (P6)
hold and delay cells kept SLVT (P6)         15.851   +2.6      +6.5     20.5%  release 1.2
=========================================== ======== ========= ======== ====== ===================================

Earlier trial layouts of less complete versions of the patch, before the flow steps above, gave 17.20 and 16.10 mW.
Two other changes were tried and dropped: merging the CORDIC's steps into fewer register stages added more logic
than it saved, and taking out the input register let synthesis relax the clock and use 32.1% SLVT. Repair's own
power recovery (``repair_timing -recover_power``) gave back only 0.07 mW, since the flow reads the port paths too
late to spare any slack.

The common delay at the clock entry
-----------------------------------

The derotator's registers are clocked 595 ps after the block's clock pin, and the block's from about 410 ps, so the
phases carry some 370 ps of hold cells, 0.70 mW at the top. A trial top delayed the whole tree behind its entry by
five BUFx4 in channel 8, to put the tiles' registers at about 550 ps. Flat timing of that trial, with the tile of
release 1.2:

==================================== ============= ============
figure                               release 1.1   trial
==================================== ============= ============
``eq_*`` setup at SS                 +251.9 ps     +189.3 ps
``dr_*`` setup at SS                 +4.02 ps      +119.3 ps
``eq_*`` hold at FF                  +26.03 ps     +21.89 ps
``dr_*`` hold at FF                  +2.99 ps      +4.36 ps
block insertion at SS                410 to 436 ps 528 to 573 ps
top tree, pin to tile pins           292.5 ps      434.0 ps
block skew, clock tree check         70.5 ps       113.6 ps
==================================== ============= ============

The phases gained the delay in setup, as planned, and the symbols' hold held. But the top's clock tree check takes
early and late derates along the whole path from the pin, so the common delay adds a tenth of itself to the skew it
reads, which rose to 113.6 ps against the 100 ps limit. Release 1.2 therefore keeps the clock entry of release 1.1,
and its phases keep their hold cells. Its top tree gives each half of the row a root buffer of its own: at SS the
tile pins of the east half then arrive 272 to 275 ps, those of the west half 279 to 283 ps (release 1.0, rebuilt:
285 to 288 and 287 to 291 ps), and the level-1 buffers' inputs, which lay within 1 ps in release 1.0, 110 and 114 ps.
