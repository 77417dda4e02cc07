First synthesis and block size
==============================

The first synthesis of the whole tile at ``BLOCK_SYMBOLS = 4`` (commit 083ce64, LVT at SS, 941 ps) gave 25,183 cells,
of which 312 are buffers and one a tie, with 3,351 registers, 10 clock gates and 3,324 um2 of cell area. The control
alone gave 8,106 cells (2,381 flops, 1,136 um2).

================================ ============ ===========
figure                           B = 4        B = 8
================================ ============ ===========
tile cells                       25,599       18,607
block cells, 16 tiles + control  417,700      305,800
planned                          427,000      427,000
================================ ============ ===========

The B = 8 column comes from a synthesis of the tile with the parameter set to 8 in a scratch copy; at B = 8 a tile
needs one block CORDIC instead of two and three window taps instead of five. B = 4 is nearest the planned size, so
the design keeps it. The final RTL of the tile gave 25,599 cells (3,375 registers, 3,366 um2).
