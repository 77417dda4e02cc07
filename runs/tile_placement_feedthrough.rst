Tile placement: slot-bus feedthrough
====================================

The first placed tile (commit 083ce64) missed setup at SS by 6.4 ps, and all 50 failing endpoints were slot-bus
feedthroughs (``dq_*_in`` to ``dq_*_out``). The register-to-register paths had 7.4 ps to spare.

::

    813.00  813.00 v input external delay
      2.47  815.47 v dq_wb_in[16] (in)
     20.88  836.35 v input1676/Y (BUFx6f_ASAP7_75t_SL)
     29.59  865.94 v output2277/Y (BUFx6f_ASAP7_75t_SL)
            -6.39   slack (VIOLATED)

Cause. The plan gave each tile 47 ps to pass a slot of the increment and valid buses on. An input buffer, 47 um of
wire and an output buffer take 52 to 53 ps at SS even in SLVT, and larger buffers only load the wire more.

Fix. The feedthrough budget is 60 ps. A slot crosses at most eight tiles in a cycle (review finding R10), so the bus
still fits: 120 + 7 x 60 + 120 = 660 ps at that stage, 755 ps once the capture budget grew to 215 ps (see the tile
sign-off record). The back end keeps the feedthrough buffer chains untouched by hold repair, which had added up to
72 ps to them.
