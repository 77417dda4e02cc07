Integration notes
=================

These notes are for the chip integrator and for the owners of the equalizer and the derotator. The ports and
registers are specified in *isabela-cpr interface*, and the plan with its floorplan and clocking in *isabela-cpr
specification*.

Views
-----

``make`` builds both levels to GDS, and ``make views`` collects the hand-off views of both in ``build/views/``, with
a list of them in ``build/views/contents.txt``:

============================== ====================================================================
view                           files, for ``cpr_tile`` and for ``isabela_cpr``
============================== ====================================================================
layout (tiles merged)          ``LEVEL.gds``
abstract                       ``LEVEL.lef``
netlist after routing          ``LEVEL.v``
Liberty                        ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
parasitics                     ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
constraints                    ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
============================== ====================================================================

Each Liberty view is written in a session with its own corner alone, from the functional constraints without the
driving cells, so the fast view has the fast clock-to-output and no driver counts into the clock arcs. The views
carry no derate, so the chip adds its own 5% and the driver of ``clk_dsp``. ASAP7 has one set of extraction rules,
so the three SPEF files of a level hold the same parasitics. ``make check-views`` reads every view back: the
abstracts and Liberty views by timing a small chip around the block at each corner, the netlists by linking them
with their SPEF, and the GDS against the abstracts. Shift mode is in no Liberty view.

The constraints use the sign-off command's helper for the mean clock arrival at the port registers and take the
corner from the environment (``FLOW_CORNERS``), so they are read where that command is installed.

Release 1.1 changes the top alone, as an ECO of the routed top of release 1.0 (*isabela-cpr specification*,
Hysteresis). ``make eco-views`` collects its views in ``build/views_1.1/`` under the same names and with the same
list: the tile's files are those of release 1.0, and the top's GDS, abstract, netlist, Liberty views and SPEF are the
changed top's. Ports, pins, pin order, outline and constraints are unchanged, so ``doc/pin_order.csv`` holds for both
releases.

Release 1.2 lowers the power at the sustained workload and keeps release 1.1's function. ``make lp-views`` collects
its views in ``build/views_1.2/`` under the same names and with the same list. Both levels are laid out anew: the
tile inside release 1.0's outline with the same pins and abstract, and the top from release 1.1's RTL. Ports, pins,
pin order, outline, constraints and the latency of 20 cycles are unchanged, so ``doc/pin_order.csv`` holds for it
too. The block takes 298.3 mW at TT at the top bench's workload, against 319.3 mW for releases 1.0 and 1.1.

Placement in the chip
---------------------

- The block is 963.63 um by 147.42 um, a row of sixteen tiles with the control at the west end. Place it R0 between
  the equalizer (north) and the derotator (south).
- The datapath pins are on M5, the west-edge pins on M4 and ``clk_dsp`` on M7. M1 to M7 carry signals, and M8 and
  M9 hold only the supply mesh, whose M9 straps are the supply pins.
- APB, resets, ``pclk``, ``scan_en`` and ``scan_in`` enter on the west edge with ``scan_out[9:8]``, and
  ``scan_out[7:0]`` leave on the east edge.

Pin order
---------

``doc/pin_order.csv`` lists every datapath pin with its edge, its order from the west, its layer and the centre of
its pin. It is written from the routed top by ``flow/isabela_cpr/pin_order.py`` (``make pin-order``).

=============== ====== ====== =====================================================================================
port            edge   layer  order from the west
=============== ====== ====== =====================================================================================
``eq_valid``    north  M5     first, above the control (x = 17.052 um)
``eq_data``     north  M5     one group of 256 pins above each slot, at a 0.144 um pitch with gaps for the M5
                              straps; slot p holds the symbols of the tile it carries (0, 15, 1, 14 ... 7, 8 from
                              the west), bits ``[256t+255:256t]`` of logical tile t in descending order
``dr_valid``    south  M5     first, below the control (x = 17.052 um)
``dr_phase``    south  M5     one group of 24 pins below each slot, at a 0.144 um pitch, bits ``[24t+23:24t]`` of
                              logical tile t in descending order
=============== ====== ====== =====================================================================================

So the 4,096 wires from the equalizer and the 384 to the derotator run straight into the block, and their order along
each edge follows the folded ring, not the bit index.

Clock
-----

- ``clk_dsp`` enters on the north edge in the channel between slots 7 and 8, on M7. The block's insertion delay from
  that pin to any flop is at most 595 ps at SS, the figure to which the equalizer and derotator are balanced. The
  measured insertion and skew are in the README.
- The outputs are timed for hold against the derotator's clock 595 ps after the block's pin at SS, and at TT and FF
  against the same figure scaled like the block's own tree (462 ps and 388 ps), so a derotator balanced to that
  figure sees no early data.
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

Resets and registers
--------------------

Both resets are asserted asynchronously and released through synchronizers in the control. Either can be pulsed alone.
``dr_valid`` falls as soon as ``rst_dsp_n`` is asserted, through the clear of the reset synchronizer and one gate,
within one ``clk_dsp`` period less the output delay of 375 ps. The fall is asynchronous to the derotator's clock, so the
derotator takes its reset from the same ``rst_dsp_n``, or treats that fall as asynchronous. After ``rst_dsp_n`` the
block ignores ``eq_data`` until its first accepted frame, holds ``dr_valid`` low until 20 cycles after it, and keeps
every APB register. While the APB side is in reset, ``apb_pready`` is low and no access completes. The full rules are in
*isabela-cpr specification*, section Reset of one domain alone, and the register map in *isabela-cpr interface*, section
APB registers. From release 1.1, ``CTRL[19:16]`` sets the hysteresis of the automatic class; software written for
release 1.0 must write 0 there, and then sees release 1.0's behaviour. In release 1.3 the SNR thresholds are on the
scale of the block's estimate ``16 R``, with new defaults, and software that writes its own thresholds takes them from
the table of ``16 R`` against ``Es / N0`` in *isabela-cpr specification*, section SNR and class.

Power
-----

The block's grid ends on M8 and M9, where the chip's bumps feed it. The M9 straps are 2.0 um wide, one VDD and one
VSS strap every 43.2 um (VDD from x = 10.0 um, VSS 3.0 um east of it), and run the full height of the block. The
sign-off's model places a 16 um bump over each M9 strap in two rows, at a quarter and three quarters of the height,
and feeds the strap at five points 4 um apart under the pad (230 points on VDD and 220 on VSS, in
``signoff/isabela_cpr.toml``, generated from the layout by ``flow/isabela_cpr/bumps.py``). A chip whose bumps lie
elsewhere must feed these straps at least as well. The block keeps its static drop within 2.5% at the top and 0.5%
in a tile, so that the two add up to the 3% the chip allows.

Test
----

Eight scan chains run from ``scan_in[7:0]`` through all sixteen tiles to ``scan_out[7:0]``, 6,752 flops each (6,736
in chain 7). Chain 8 holds the control's 1,449 ``clk_dsp`` flops and chain 9 its 958 ``pclk`` flops. ``scan_en`` is
buffered into every tile and drives the clock gates' test enable too. Shift runs at 100 MHz on both clocks. Each scan
flop passes its data on inverted (ASAP7's scan flops have only an inverted output), which the pattern generator takes
from the netlist.
