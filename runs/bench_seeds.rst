Top bench at other seeds
========================

The sign-off runs each test of the top bench at one seed. ``make bench-seeds`` runs six of its tests
(``reset_dsp``, ``reset_apb``, ``gaps``, ``class_switch``, ``crossings`` and ``hyst_reset_dsp``) at seeds 1 to 100
on the RTL of release 1.2, against the model, with the bench's own pass rule. We ran it at commit 422723c, whose RTL,
model and bench are those of the release commit fe9d394 (the bench and model are the locked ones).

=================== ======== ======== ===================================================================
test                runs     pass     failing seeds
=================== ======== ======== ===================================================================
``reset_dsp``       100      100
``reset_apb``       100      100
``gaps``            100      92       6, 7, 9, 12, 20, 45, 47, 64
``class_switch``    100      100
``crossings``       100      100
``hyst_reset_dsp``  100      96       9, 13, 67, 81
=================== ======== ======== ===================================================================

No run reported a mismatch between the block and the model: in all 600 runs ``dr_valid``, ``dr_phase`` and the APB
responses matched the model in every cycle. Each of the 12 failing runs fails a check that the bench makes of the
signal's statistics, which the model gives in the same way::

    FAIL gaps 6: ERROR cycle 4213 (3964.300 ns): automatic class 4 with empty cycles, 3 without
    FAIL hyst_reset_dsp 9: ERROR cycle 3777 (3554.300 ns): the first interval after the reset does not reach t2
      itself, so the cleared bits are not tested
    FAIL hyst_reset_dsp 13: ERROR cycle 4179 (3932.439 ns): in the band above t2 after the reset: STATUS is
      0x00000333, expected 0x00000022 under mask 0x00000077

The gaps test replays the same frames with and without empty cycles and expects the same automatic class. An
interval counts cycles, so with empty cycles it holds fewer frames, and the SNR estimate moves by a small amount.
At 8 seeds of 100 it crosses a threshold, and the class differs by one. The hysteresis test after a reset puts the signal at
14.35 dB, above t2 (14 dB) but below the threshold that the cleared bits give the first decision, and expects class
2. The bench gives the estimate's deviation there as 0.15 dB. At 3 seeds the estimate lands above the raised
threshold and the class is 3, and at one seed it stays below t2, so the test cannot show the cleared bits. Both are margins of the
bench's statistics at seeds that the sign-off does not run, not faults of the block, since the block and the model
agree. The bench and the model are locked, so the runs stay as they are and the misses are listed in the README.
