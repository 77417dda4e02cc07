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

Release 1.1
-----------

The mutants of release 1.1 are drawn in the control modules that the change touches, since every other module is as
released (``[[mutants.keep]]`` in ``signoff/isabela_cpr_eco.toml``); the top itself cannot be kept, so some are drawn
there. A first run on the working build (before the bench was grouped into twelve runs) caught 28 of 30 over all
modules and 19 of 20 in control logic, with one more proved equivalent. The survivors:

- ``isabela_cpr.sv``: ``scan_in[2]`` stuck at 0 at the scan input of ``u_tile_00``. The tile's RTL reads no scan input
  (its chains come with its layout), so no output can change; the proof does not see this because it cuts out the
  tiles. The chains themselves are shifted at gate level by the own scan-shift check.
- ``cpr_statistics.sv``: ``gather_count[0]`` inverted in ``gather_count == 100``, so the class engine starts one cycle
  late. The decision then reads the configuration of cycle ``Bn + 101``; only a configuration that reaches the
  ``clk_dsp`` side in exactly that cycle tells the two apart.
- ``cpr_statistics.sv``: ``word_index == 4`` stuck at 0 in the clock gate of the increment sum, so the fifth word of
  each slot (the top bits of that slot's squared-increment sum) is never added. No run drives a slot's sum past 2^32.

The second and third are release 1.0 logic in a changed module. Two runs answer them (``+test=engine_start`` and
``+test=increment_sum``): the first times a threshold write so that the ``clk_dsp`` copy changes in exactly cycle
``Bn + 101`` and checks that the decision used the old value, and the second drives block-to-block steps of 0.11 turn
so that every slot's increment sum passes 2^32 and checks ``INC`` with the model. Each was seen to fail with its
mutant put in by hand. In the release run of release 1.1 (``runs/release_1_1_eco.rst``) only the first survivor
above was left, and the mutants caught 29 of 30 over the modules drawn and 20 of 20 in control logic.

Release 1.2
-----------

The mutants of release 1.2 are drawn in the modules that the power patch changes. In the release run
(``runs/release_1_2.rst``) the tile's run caught 29 of 30 over the modules drawn and 19 of 20 in control logic, and
the top's 29 of 30 and 17 of 20. Four survivors, of three kinds, change which registers are clocked but no output,
and the sample sweep catches each kind (``runs/own_checks_bad_inputs.rst``): the middle-ring test of two samples
stuck at 0, and the gates of steps 2 to 4 of the sample CORDIC. The tile reset in the active-row gate of
``u_tile_14`` is release 1.0's survivor above. The last one is in release 1.0's unwrap code::

    note: survivor 30 (all): rtl/cpr_unwrap.sv:81: u_tile_05.u_unwrap.accept_15 stuck at 1 as the condition of
      'accept_15 ? local_sum[NB-1] : 2'd0', in the logic of u_tile_05.u_unwrap.own_increment

It changes no output of the block either. ``u_tile_05`` holds logical tile 13, whose window reaches tiles 11 to 15
of the same frame and never across the frame wrap. A frame that is not accepted has zero block sums in every tile,
so each of its windows in tile 13 is zero, all of its raw estimates and its predecessor's last one are equal, and the
local increment that the mutant launches is zero. The tiles next to the wrap are different: in logical tile 15
(``u_tile_01``) a window of a frame that is not accepted also takes blocks of the next frame, which may be accepted.

The locked bench cannot be changed, so ``make bench-seeds-mutant`` runs six of its tests (``reset_dsp``, ``reset_apb``,
``gaps``, ``class_switch``, ``crossings`` and ``hyst_reset_dsp``) at seeds 1 to 100 on release 1.2 and on the mutant, and
compares a digest of each run's lines. The mutant in ``u_tile_05`` (``tests/cases/unwrap_accept_slot5.patch``)
gave the same lines as release 1.2 in all 600 runs. The same mutant in ``u_tile_01``
(``tests/cases/unwrap_accept_slot1.patch``) changed 92 of them, all of the gaps test. 84 of those fail where release
1.2 passes, the sign-off's seed of the gaps run among them, and the other 8 fail at another point than release 1.2
does. The first error of each is a phase off by a quarter turn from the carrier (89 runs) or a mismatch with the
model (3 runs).

Release 1.3
-----------

Release 1.3 runs release 1.2's RTL, so its mutants are drawn in the same modules. In the release run
(``runs/release_1_3.rst``) the tile's run caught 29 of 30 over the modules drawn and 19 of 20 in control logic, with
the same two survivors as release 1.2 (the gate of step 3 of a sample CORDIC and the middle-ring test of step 2). The
top's run caught 28 of 30 and 17 of 20. Four of its five survivors are of release 1.2's kinds: ``accept_15`` in
``u_tile_05``, the middle-ring test twice and the tile reset in the active-row gate of ``u_tile_14``. The fifth is new
to this draw::

    survivor 22 (all): rtl/cpr_status_cdc.sv:90: u_control.u_status_cdc.sts_ack stuck at 1 in
      'sts_ack <= req_seen;', in the logic of u_control.u_status_cdc.sts_ack

We read it as the hold value of the APB side's acknowledge stuck at 1: the flop loads 1 at every ``pclk`` edge without
a copy (``tests/cases/status_ack_hold_stuck.patch``). The acknowledge then toggles, the APB side copies ``sts_held``
at almost every ``pclk`` edge, and the ``clk_dsp`` side sends whenever the toggling acknowledge happens to match its
request. Every copy still holds a value that the status had, so the top bench, whose status reads allow 100 ns for a
copy in flight, reads the right values: ``make bench-seeds-mutant`` with this patch, on the tests ``class_switch``,
``reset_apb`` and ``crossings`` at seeds 1 to 3, gave the same lines as release 1.2 in all 9 runs, where the
acknowledge loading 1 at every copy (``tests/cases/status_ack_stuck.patch``) changed all 9. The fault is in the
handshake: a copy can be taken while ``sts_held`` changes, which in silicon tears the 164-bit word. The locked bench
stays as it is, so the crossing has a bench of its own, ``make status-cdc`` (``tests/cases/status_cdc_tb.sv``). It
drives random status traffic with ``pclk`` at 10 ns and ``clk_dsp`` at 888 ps, resets each domain alone in
mid-traffic, and checks at every edge that the acknowledge changes only with a copy and only to the synchronized
request, that ``sts_held`` stays still from a request until its acknowledge returns, that every status value was a
live value, and that the status follows the live value within 1 us. It passes on the RTL (and at seeds 2 to 9) and
fails with both patches, with 549 and 3,782 errors.

With the fixes of release 1.3 (``runs/release_1_3_fixes.rst``) the tile's mutants are drawn in the sample power too.
In the release run of commit 37716a1 the tile's run caught 29 of 30 and 19 of 20, with the same two survivors (the
gate of step 3 of a sample CORDIC and the middle-ring test of step 2), and the top's run 28 of 30 and 17 of 20, with
the same five survivors as the first release run: the acknowledge's hold value stuck at 1, ``accept_15`` in
``u_tile_05``, the middle-ring test twice and the tile reset in the active-row gate of ``u_tile_14``. None of the
drawn mutants lay in the lines that the fixes change.
