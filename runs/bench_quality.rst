Tile quality of dim and sparse targets
======================================

Until commit 7948924 every pass of a sub-frame's first iteration used shift 8. With a dim target
(amplitude 1 or 2 everywhere) the P4 outputs of that iteration rounded to zero, every pixel took the
phase of a zero sample, and the flat panel field kept the far field at DC for the rest of the
sub-frame. One or a few bright pixels on black did the same after one iteration. Commit 7948924 gives
P2 and P4 of the first iteration ``7 - P`` from the peak that P1 or P3 has just reported.

Seven bench cases cover this (specification, Hologram quality). The bench runs each under its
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

P3 of the first iteration
-------------------------

Commit 7948924 left P3 of the first iteration at shift 8. P3's input is the far-field constraint's
output, about 64 times the target amplitude, so with one pixel of amplitude 1 its outputs were about
64 and shift 8 rounded every one to zero; P4's inputs were all zero and the vectoring CORDIC gave
every panel sample the same angle. In a one-iteration sub-frame nothing recovers from that, cold or
warm. Commit 88302db gives P3 of the first iteration shift ``b - 2``, with ``b`` the bit length of
the target's largest amplitude, which the target load keeps as the OR of each buffer's amplitudes
(specification, Output stage and block exponent).

Four cases cover it, 12 one-iteration sub-frames in all: ``dim_points`` (the pixel at row 5,
column 7 at amplitudes 1, 2, 3 and 4, cold), ``dim_sparse`` (the same pixel at 8, then twenty pixels
of amplitude 1 placed by the seed ``TWENTY_DIM_SEED``, cold), and ``warm_dim_one`` and
``warm_dim_two`` (the pixel at 1 and at 2, three sub-frames each with ``CTRL.WARM`` set, so that the
second and third start warm from the tile before).

On the RTL and model of commit fcb743f, with the four cases generated from that model, the bench
passed each run and the quality check failed all 12 sub-frames::

    dim_points    sub-frame 0 dim_point_1  iterations  1, cold: tile 0.0000, floating point 1.0000, phase coherence 0.000  FAIL
    dim_points    sub-frame 2 dim_point_3  iterations  1, cold: tile 0.8542, floating point 1.0000, phase coherence 0.854  FAIL
    dim_sparse    sub-frame 1 twenty_dim   iterations  1, cold: tile 0.0000, floating point 0.8892, phase coherence 0.004  FAIL
    warm_dim_two  sub-frame 1 dim_point_2  iterations  1, warm: tile 0.1312, floating point 1.0000, phase coherence 0.131  FAIL
    quality: 20 sub-frames of 11 cases judged, 12 failed

The RTL of commit fcb743f with the cases of commit 88302db's model fails at the first beat::

    MISMATCH at core cycle 10972 (10347.069 ns): tile 0 beat 0 (row 0, columns 0..7): phase_data 4747474747474747, expected 584b3d2e211304f8

On commit 88302db every run of the bench passes, sign-off's twelve bench runs included (36.6 s),
and ``make quality`` judges 20 sub-frames of 11 cases with none failed, in 38.0 s with the bench
already built.

.. list-table:: Correlation with the target, one iteration
   :header-rows: 1
   :widths: 18 26 14 14 14

   * - case
     - sub-frame
     - floating point
     - fcb743f
     - 88302db
   * - ``dim_points``
     - 0 to 3, amplitude 1, 2, 3, 4
     - 1.0000 each
     - 0.0000, 0.0000, 0.8542, 0.9040
     - 0.9999, 1.0000, 1.0000, 1.0000
   * - ``dim_sparse``
     - 0, amplitude 8
     - 1.0000
     - 0.8986
     - 1.0000
   * - ``dim_sparse``
     - 1, twenty pixels
     - 0.8892
     - 0.0000
     - 0.8890
   * - ``warm_dim_one``
     - 0 cold, 1 and 2 warm
     - 1.0000 each
     - 0.0000 each
     - 0.9999 each
   * - ``warm_dim_two``
     - 0 cold, 1 and 2 warm
     - 1.0000 each
     - 0.0000, 0.1312, 0.0000
     - 1.0000, 0.9999, 0.9999

The cases of the earlier mend change by at most 0.0002: ``uniform`` reads 0.9907 where it read
0.9909, ``one_point`` 1.0000 where it read 0.9998, ``three_points`` 0.9110 where it read 0.9109,
``warm_uniform``'s second sub-frame 0.9924 where it read 0.9923, and the rest are unchanged. The
workload case's sub-frames, which the check does not judge, read 0.9403, 0.9388 and 0.9296 against
floating point 0.9404, 0.9385 and 0.9291, where they read 0.9403, 0.9386 and 0.9295.

Saturation changes in one target. The model, run cold at 1, 4 and 25 iterations on the rings,
spots, dim, bright-noise, uniform (1 and 2), one- and three-point targets, all 255, a 255
checkerboard and a random target (seed 99), gives the same ``SAT_COUNT`` on both commits except for
the spots: 55 at 4 and 25 iterations where it gave 54, and 46 where it gave 41 in the workload
case's warm spots sub-frame. All of them saturate in P2 of the second iteration, whose shift
(``8 - P + d``, 3 in both) is unchanged. P4 of the first iteration now keeps two more bits (its
peak 8 where it was 10), the panel phases it gives differ slightly, and the far field of the second
iteration puts a few more samples over 16 bits. No first-iteration pass saturates on any of these
targets.

Not in sign-off
---------------

The cases are not in design.json's bench runs. It already lists twelve, which is sign-off's maximum,
and those took 36.6 to 42.0 s in all on this machine against the 40 s that sign-off allows for
every run together. Sign-off's bench, gate-level, coverage and mutant checks therefore do not run them.
``make quality`` runs them with the check, and ``make test`` runs the check on the expected tiles
alone. The ten short runs take about 23 s together (22.8 s in the run above) and would fit in sign-off's bench only in place
of existing runs. ``uniform_long`` alone takes 12 to 14 s, too long for every CI run.
