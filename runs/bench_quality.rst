Tile quality of dim and sparse targets
======================================

Until commit 7948924 every pass of a sub-frame's first iteration used shift 8. With a dim target
(amplitude 1 or 2 everywhere) the P4 outputs of that iteration rounded to zero, every pixel took the
phase of a zero sample, and the flat panel field kept the far field at DC for the rest of the
sub-frame. One or a few bright pixels on black did the same after one iteration. Commit 7948924 gives
P2 and P4 of the first iteration ``7 - P`` from the peak that P1 or P3 has just reported.

Seven bench cases now cover this (specification, Hologram quality). The bench runs each under its
own name, with both resets, ``CTRL.RUN`` at 1 and ``phase_ready`` held high, and compares every beat
with the model's tile. ``scripts/check_quality.py`` then compares each tile's correlation with that
of floating-point Gerchberg-Saxton from the same start field.

Before the change
-----------------

On the tree of commit f595c0e, with the cases generated from its own model, the bench passed every
case (model and RTL agree) and the quality check failed six of eight sub-frames::

    uniform       sub-frame 0 uniform_one  iterations  4, cold: tile 0.0232, floating point 0.9909  FAIL
    one_point     sub-frame 0 one_point    iterations  1, cold: tile 0.0000, floating point 1.0000, phase coherence 0.000  FAIL
    three_points  sub-frame 0 three_points iterations  1, cold: tile 0.1015, floating point 0.9110, phase coherence 0.064  FAIL
    quality: 8 sub-frames of 7 cases judged, 6 failed

The same RTL with the cases of commit 7948924's model failed all six new runs at the first beat::

    MISMATCH at core cycle 36790 (34693.443 ns): tile 0 beat 0 (row 0, columns 0..7): phase_data b9b9b9b9b9b9b946, expected 37f891caf315041c
    MISMATCH at core cycle 10972 (10347.069 ns): tile 0 beat 0 (row 0, columns 0..7): phase_data 4747474747474747, expected ba06529fea3582cd

Figures
-------

.. list-table:: Correlation with the target
   :header-rows: 1
   :widths: 18 10 14 14 14 14 16

   * - case
     - sub-frame
     - floating point
     - before
     - after
     - bench run
     - coherence before, after
   * - ``single``
     - 0
     - 0.9090
     - 0.9078
     - 0.9090
     - 1.0 s
     - 0.990, 0.999
   * - ``uniform``
     - 0
     - 0.9909
     - 0.0232
     - 0.9909
     - 2.4 s
     -
   * - ``uniform_long``
     - 0
     - 0.9989
     - 0.0232
     - 0.9983
     - 12.2 s
     -
   * - ``uniform_two``
     - 0
     - 0.9909
     - 0.0232
     - 0.9908
     - 2.5 s
     -
   * - ``warm_uniform``
     - 0
     - 0.9660
     - 0.9655
     - 0.9660
     - 2.9 s (both)
     - 0.996, 1.000
   * - ``warm_uniform``
     - 1
     - 0.9926
     - 0.0232
     - 0.9923
     -
     -
   * - ``one_point``
     - 0
     - 1.0000
     - 0.0000
     - 0.9998
     - 1.1 s
     - 0.000, 1.000
   * - ``three_points``
     - 0
     - 0.9110
     - 0.1015
     - 0.9109
     - 1.1 s
     - 0.064, 0.999

The floating-point column holds for both trees. Only the warm sub-frame's start field, the earlier
tile, differs between them, and not enough to move its figure. The bench seconds are Verilator's on
the RTL of commit 7948924, one thread a run, after a build of about 5 minutes. A second
``make quality`` took 26.3 s for the seven runs, 14.1 s of them in ``uniform_long``. Coherence is
judged only after a single iteration.

Not in sign-off
---------------

The cases are not in design.json's bench runs. It already lists twelve, which is sign-off's maximum,
and those took 42.0 s in all on the same machine against the 40 s that sign-off allows for every run
together. Sign-off's bench, gate-level, coverage and mutant checks therefore do not run them.
``make quality`` runs them with the check, and ``make test`` runs the check on the expected tiles
alone. The six short runs take about 11 s together and would fit in sign-off's bench only in place
of existing runs. ``uniform_long`` alone takes 12 to 14 s, too long for every CI run.
