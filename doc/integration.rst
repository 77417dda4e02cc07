Integration notes
=================

These notes are for the chip integrator and for the owners of the equalizer and the derotator. The ports and
registers are specified in *isabela-cpr interface*, and the plan with its floorplan and clocking in *isabela-cpr
specification*.

Views
-----

``make`` builds both levels and leaves the hand-off views in ``build/``:

================================= ===================================================================
view                              file
================================= ===================================================================
block GDS (tiles merged)          ``build/isabela_cpr/final.gds``
block netlist                     ``build/isabela_cpr/final.v``
tile GDS, abstract, netlist       ``build/cpr_tile/final.gds``, ``abstract/cpr_tile.lef``, ``final.v``
tile Liberty and parasitics       ``build/cpr_tile/views/cpr_tile_{SS,TT,FF}.lib`` and ``.spef``
constraints                       ``constraints/isabela_cpr.func.sdc``, ``isabela_cpr.shift.sdc``
pin order                         ``doc/pin_order.csv``
================================= ===================================================================

The tile's Liberty views are written one corner per session from an SDC without driving cells, so the fast view holds
the fast clock-to-output.

Placement in the chip
---------------------

- The block is a row of sixteen tiles with the control at the west end. Place it R0 between the equalizer (north) and
  the derotator (south).
- ``eq_data`` enters on the north edge above the tile that takes it, and ``dr_phase`` leaves on the south edge below
  the tile that drives it, so the 4,096 and 384 wires run straight. ``doc/pin_order.csv`` lists every datapath pin
  with its edge, order, layer and position; it is generated from the placed top-level layout by
  ``flow/isabela_cpr/pin_order.py`` (``make pin-order``).
- APB, resets, ``pclk`` and scan enter on the west edge, and the tile scan chains leave on the east edge.

Clock
-----

- ``clk_dsp`` enters on the north edge in the channel between slots 7 and 8. The block's insertion delay from that
  pin to any flop is at most 595 ps at SS, the figure to which the equalizer and derotator are balanced.
- The outputs are timed for hold against the derotator's clock 595 ps after the block's pin, so a derotator balanced
  to that figure sees no early data.
- ``pclk`` is asynchronous to ``clk_dsp``. All crossings are inside the control.

Interface timing
----------------

============================== ======================= ===============================================
ports                          budget                  note
============================== ======================= ===============================================
``eq_valid``, ``eq_data``      input delay 330 ps      from the equalizer's clock at 595 ps
``dr_valid``, ``dr_phase``     output delay 375 ps     held until the derotator's clock edge
``apb_*``                      5.0 ns in and out       ``pclk``
``rst_dsp_n``, ``presetn``     asynchronous assertion  released inside through two-stage synchronizers
============================== ======================= ===============================================

Power
-----

The block's own grid ends on M8 and M9, where the chip's bumps feed it. The sign-off model places a bump over each M9
strap in two rows and feeds each strap at five points under its pad. The block keeps its static drop within 2.5% at
the top and 0.5% in a tile, so that the two add up to the 3% the chip allows.

Test
----

Eight scan chains run from ``scan_in[7:0]`` through all sixteen tiles to ``scan_out[7:0]``, about 6,700 flops each.
Chain 8 holds the control's ``clk_dsp`` flops and chain 9 its ``pclk`` flops. ``scan_en`` is buffered into every tile
and drives the clock gates' test enable too. Shift runs at 100 MHz on both clocks.
