Mutants and better tests
========================

The first mutant runs (commit 431a749) met the bars at both levels but left survivors: eight at the tile and five at
the top. The tile runs 102 s; the top runs 1,134 s, which is why its mutants stay out of the continuous integration.

Tile. The survivors needed inputs that the row never produced: a class row arriving while a latch was pending, an
idle announcement word that is not zero, a whole turn of the frame counter, random values in bus slots that a tile
must ignore, and a window with ``WQ < 0`` and ``|WQ| = |WI| + 1``. The tile bench gained those runs (commit 0cc72ea),
and the tile's mutants then gave 30 of 30 and 20 of 20 caught.

Top. A class write now lands while a latch is pending, and one run checks the automatic class at exponent 12, so
three survivors are caught. Two change no output of the block:

- A tile that keeps its active row through a reset filters only frames before the first row after the reset, and
  none of those frames is accepted; for the tile where the mutant sits, every block sum in its windows is then zero,
  so the weights do not matter. The same mutation in every tile is caught by the tile bench.
- A status acknowledge synchronizer whose first stage resets to 1 differs only in the second cycle after a reset of
  ``clk_dsp``, when no status copy can start.

After the better tests, the top's mutants ran in both clean sign-off runs (commits 0e2705a and bd5d5be) and in the
continuous integration of commit bcf8381, where they now run beside the tile's checks (1,278 s). Each gave 30 of 30
over all modules and 19 of 20 in control logic. The one survivor is the first case above, drawn in ``u_tile_14``::

    note: survivor 100 (control): rtl/cpr_announce_rx.sv:87: u_tile_14.u_timebase.tile_reset stuck at 0 in
      'tile_reset || row_apply', in the logic of u_tile_14.u_announce.u_active_gate.enable

The tile's own mutants gave 30 of 30 and 20 of 20 in the same runs.
