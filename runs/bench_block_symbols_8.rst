Benches at eight symbols a block
================================

The design is built at ``BLOCK_SYMBOLS = 4`` and the specification also allows 8 (Conventions in the isabela-cpr
specification). Until now we had only synthesized the tile at 8 and never simulated it. We ran both benches, every run,
at ``B = 8`` against the reference model, in Verilator with the options of the sign-off's bench check and 4 threads::

    make THREADS=4 bench-b8          # the same at the built size: make THREADS=4 bench-b4

How the size reaches each part
------------------------------

- The tile takes ``BLOCK_SYMBOLS`` as a parameter. The bench may not override a parameter of the design, and the top
  sets the size as a localparam that reaches no tile instance. Verilator also refuses a defparam more than one level
  down. The tile's RTL is therefore compiled from a copy in the build folder whose default is 8, and every other RTL
  file is used as it stands. The copy step stops if the default's line is not found.
- The models take the size from a new bench parameter (default 4), which the target sets with ``-G``.
- The kit's clock gate and reset synchronizer cells take the stand-ins of the four-state reset check.

Besides that parameter, two bench changes were needed. At 8 symbols a tile puts its one estimate in the low 12 of
its 24 ``dr_phase`` bits, so the top bench's phase check now reads the estimates by tile and compares each with the
mean carrier of the two four-symbol blocks that it spans. The tile's solo runs drove all 92 payload bits, but the
tile has only 56 payload wires at ``B = 8`` (Payload in the isabela-cpr interface), so those inputs are masked to 56
bits. At 4 the mask keeps every bit and the phase check computes the same values, so the runs at 4 are unchanged.

Result
------

Every run passes at both sizes. A run passes when it exits with 0, prints no ``BENCH FAIL`` or simulator error, and
ends with ``BENCH PASS``.

====== =================================== ====== ====== =============
bench  run                                 B = 4  B = 8  wall at 8, s
====== =================================== ====== ====== =============
tile   ``+slot=0 +seed=11``                pass   pass   0.22
tile   ``+slot=1 +seed=12``                pass   pass   0.22
tile   ``+slot=2 +seed=13``                pass   pass   0.20
tile   ``+slot=3 +seed=14``                pass   pass   0.21
tile   ``+slot=14 +seed=25``               pass   pass   0.20
tile   ``+slot=15 +seed=26``               pass   pass   0.23
tile   ``+slot=7 +seed=18``                pass   pass   0.23
tile   ``+slot=0 +seed=41 +solo``          pass   pass   0.04
tile   ``+slot=1 +seed=42 +solo``          pass   pass   0.04
tile   ``+slot=3 +seed=43 +solo``          pass   pass   0.04
tile   ``+slot=10 +seed=45 +solo``         pass   pass   0.03
tile   ``+slot=13 +seed=44 +solo +wrap``   pass   pass   0.54
top    ``+test=workload +seed=1``          pass   pass   0.52
top    ``+test=reset_dsp +seed=2``         pass   pass   0.36
top    ``+test=reset_apb +seed=3``         pass   pass   0.30
top    ``+test=gaps +seed=4``              pass   pass   0.87
top    ``+test=class_switch +seed=5``      pass   pass   0.52
top    ``+test=crossings +seed=6``         pass   pass   0.98
top    ``+test=apb_map +seed=7``           pass   pass   0.62
top    ``+test=snr_edges +seed=8``         pass   pass   0.74
====== =================================== ====== ====== =============

The tile bench builds in about 20 s and the top bench in 3 to 3.5 minutes, and the whole target takes 3.5 to
4 minutes. The workload keeps its figures at 8 (128 symbols a cycle, latency 20 cycles). The top bench also judges
both streams against the carrier. The worst block error in the tracked frames stays within 0.006 turn of its value
at 4, far inside the bench's limit of 0.0625 turn:

================ ======== ================= =================
top run          frames   worst block, B=4  worst block, B=8
================ ======== ================= =================
reset_dsp        1,184    0.0171 turn       0.0176 turn
reset_apb        1,271    0.0199 turn       0.0180 turn
gaps             783      0.0154 turn       0.0151 turn
class_switch     2,566    0.0323 turn       0.0374 turn
crossings        4,990    0.0162 turn       0.0195 turn
apb_map          575      0.0195 turn       0.0186 turn
snr_edges        1,981    0.0015 turn       0.0011 turn
================ ======== ================= =================

Failures on the way
-------------------

Before the payload mask, all five solo runs failed at 8 in their first compared cycle. The tile cannot carry the bits
above 55 that the bench drove::

    ERROR cycle 20 (18.820 ns): MISMATCH eb_t0_out in cycle 20 (tile T 0): expected 0x4ef4df170591abe9e5b7759
    got 0x591abe9e5b7759

With the kit's own cell models every top run failed at both sizes (for example ``apb_prdata at 0x000: expected
0x00000c03 got 0x00000a00``). Verilator evaluates the primitives of those models out of order, so both stages of a
reset synchronizer loaded on the same edge. That is why the stand-ins are used.

As a control, the tile bench built with the models at 8 and the tile's RTL as it stands fails
``+slot=7 +seed=18`` at cycle 132 (``MISMATCH phase_data ... expected 0xf1c got 0xf1cf1c``), so the passes at 8
depend on the tile's size.

Not checked
-----------

- The model at 8 is checked only against the RTL at 8. Both follow the same specification, and no independent
  reference exists for that size.
- The top at 8 exists only as this copy, since its RTL fixes 4. Apart from the earlier synthesis of the tile, no
  synthesis, layout, gate-level run, coverage or mutant run was made at 8.
- The sign-off's design and bench checks were run at 4 after the bench changes, and both passed. Coverage and mutants
  were not run again. The benches behave the same at 4, so they should not change.
