Hand-off reports of the routed top
==================================

Both reports come from the project's own checks on the routed top of the third clean sign-off run (commit 6dbfbf5),
``signoff/scripts/pin_alignment.tcl`` and ``signoff/scripts/channel_cells.tcl``, which ``make top-checks`` runs on
``build/isabela_cpr/final.def``. The first two clean runs (commits 0e2705a and bd5d5be) gave the same pin alignment
and channel reports line for line.

Pin alignment
-------------

A tile-to-tile net is aligned when its two tile pins stand at the same height on facing edges and its route crosses
the channel on that height without a bend. Every one of the 8,115 nets in the fifteen channels is aligned::

    pin_alignment: 16 tiles, 8115 tile-to-tile nets, 8115 of them routed
      channel u_tile_00|u_tile_01: 541 nets aligned
      channel u_tile_01|u_tile_02: 541 nets aligned
      channel u_tile_02|u_tile_03: 541 nets aligned
      channel u_tile_03|u_tile_04: 541 nets aligned
      channel u_tile_04|u_tile_05: 541 nets aligned
      channel u_tile_05|u_tile_06: 541 nets aligned
      channel u_tile_06|u_tile_07: 541 nets aligned
      channel u_tile_07|u_tile_08: 541 nets aligned
      channel u_tile_08|u_tile_09: 541 nets aligned
      channel u_tile_09|u_tile_10: 541 nets aligned
      channel u_tile_10|u_tile_11: 541 nets aligned
      channel u_tile_11|u_tile_12: 541 nets aligned
      channel u_tile_12|u_tile_13: 541 nets aligned
      channel u_tile_13|u_tile_14: 541 nets aligned
      channel u_tile_14|u_tile_15: 541 nets aligned
    pin_alignment: PASS

Cells in the channels
---------------------

A channel holds no logic. Its only top-level cells are the clock buffers of the top tree (two or three beside each
tile, 35 in all) and the taps and fill of its rows, which the report counts apart as physical cells::

    channel                     logic    clock physical
    west of u_tile_00               0        3    45725
    west of u_tile_01               0        2    45734
    west of u_tile_02               0        2    45734
    west of u_tile_03               0        2    45734
    west of u_tile_04               0        3    45725
    west of u_tile_05               0        2    45734
    west of u_tile_06               0        2    45734
    west of u_tile_07               0        2    45734
    west of u_tile_08               0        3    45723
    west of u_tile_09               0        2    45734
    west of u_tile_10               0        2    45734
    west of u_tile_11               0        2    45734
    west of u_tile_12               0        2    45734
    west of u_tile_13               0        2    45734
    west of u_tile_14               0        2    45734
    west of u_tile_15               0        2    45734
    east of u_tile_15               0        0        0
    total                           0       35   731715
    channel_cells: PASS

The top tree's own report on the same layout::

    clock_tree: 16 tiles, 1451 registers of the block; tile pins by 292.5 ps, spread 5.1 ps; insertion 433.7 ps, skew 70.5 ps
    clock_tree: PASS

Both checks were seen to fail on bad inputs (a pin moved by one track, a route with a detour, a flop and a buffer moved
into a channel), as ``runs/own_checks_bad_inputs.rst`` records.
