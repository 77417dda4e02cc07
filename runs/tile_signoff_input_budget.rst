Tile sign-off: input hold against input setup
=============================================

The first whole sign-off of the routed tile (commit 9f3cab5) passed 24 checks and failed slack: setup at SS missed by
100.8 ps on 395 endpoints, every one of them a register that captures a tile input.

::

    fail setup/func/SS: -0.10082 ns (at least 0), eb_t0_in[63] to u_exchange.window_succ2[23]$_DFF_P_/D;
         395 of 6755 endpoints miss, by 20.26 ns in all
    fail output_setup/func/SS: -0.012642 ns (at least 0), u_unwrap.dq_wb_launch[1]$_DFF_P_/QN to dq_wb_out[1]

The worst path carries three hold buffers between the pin and the flop::

         0.7630    0.8993 v input external delay
         0.0008    0.9001 v eb_t0_in[63] (in)
         0.0615    0.9616 v input1588/Y (HB1xp67_ASAP7_75t_SL)
         0.0986    1.0602 v hold5114/Y (HB4xp67_ASAP7_75t_SL)
         0.0249    1.0851 v _39174_/Y (AO21x1_ASAP7_75t_SL)
         0.0321    1.1172 v hold3999/Y (HB2xp67_ASAP7_75t_SL)
                  -0.1008   slack (VIOLATED)

Cause. The tile gives every input 45 ps of hold at FF, its share of the 85 ps that a channel needs, and every input
150 ps of setup at SS. Cells are 2.0 to 2.2 times slower at SS late than at FF early, and the capturing flop sits up to
17 ps after the reference register at FF, so the 65 ps of delay that hold needs at FF costs about 140 ps at SS against
the 110 ps left after the flop's own clock offset and setup time. A trial with a 60/25 ps hold split moved the misses
to 281 outputs (up to 68 ps).

Fix. The input budgets were a starting figure of the plan with room to spare: a registered tile-to-tile path uses
only a part of the cycle. Inputs to registers now get 260 ps and the slot-bus captures 215 ps, so a registered path
takes 150 + 260 = 410 ps and a slot bus 120 + 7 x 60 + 215 = 755 ps of the 913 ps. The specification's tile
constraints carry the derivation.

============================== ============== ============
figure                         before         after
============================== ============== ============
setup at SS, input captures    -100.8 ps      see run table
setup at SS, registered output -12.6 ps       see run table
hold at FF                     +5.4 ps        see run table
============================== ============== ============

Not checked in this run: coverage failed on branches (89.8%, the unit vector table's case arms), and record had no
row yet.
