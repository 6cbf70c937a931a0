Other draws of the sampled checks
=================================

Sign-off's DRC runs the deck on a fifth of each die's windows, and its mutant check applies one
draw of 30 mutants and 20 control mutants. ``--seed N`` draws other windows and other mutants.
These runs used seeds 2, 3 and 4 for DRC and seed 2 for the mutants, each with ``--only`` and its
own ``--out``. The window counts come from ``scripts/drc_windows.py``, which names each window by
the box of its clipped well shapes.

DRC
---

.. list-table::
   :header-rows: 1

   * - level and database
     - draw
     - windows
     - result
   * - partition, partition-route-17
     - default (sign-off run 23)
     - 61 of 304
     - pass, 0 violations
   * - partition, partition-route-17
     - seed 2
     - 61, 21 of them in the default draw
     - pass, 0 violations, 569 s
   * - partition, partition-route-17
     - seed 3
     - 61, 22 in the default draw
     - pass, 0 violations, 584 s
   * - partition, partition-route-17
     - seed 4
     - 61, 21 in the default draw
     - pass, 0 violations, 736 s
   * - top, top-route-16
     - default (sign-off run top-13)
     - 616 of 3,078
     - pass, 0 violations
   * - top, top-route-16
     - seed 2
     - 616, 209 of them in the default draw
     - pass, 0 violations, 5,872 s at 4 threads
   * - top, top-route-16
     - seed 3
     - 616, 192 in the default draw, 197 in seed 2's
     - pass, 0 violations, 5,858 s at 4 threads
   * - top, top-route-16
     - seed 4
     - 616, 209 in the default draw, 210 in seed 2's, 207 in seed 3's
     - pass, 0 violations, 3,808 s at 6 threads
   * - top, the release 1.0 database after the ECO trial (runs/hold_padding.rst)
     - seed 2
     - 616
     - pass, 0 violations, 5,354 s

The partition's four draws covered 142 distinct windows of its 304, and the top's four draws 1,631
of its 3,078. Each run also passed its ``gds/wires`` and ``gds/cells`` items, and left the markers
of the rules that stock blocks break too unjudged (45,750 to 47,103 at the partition, 1.41 to 1.44
million at the top, 1,415,903 in seed 4's run), as sign-off does in every run.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - all (bar 85%)
     - control (bar 70%)
   * - top
     - default (sign-off run top-12)
     - 90%
     - 85%
   * - top
     - seed 2
     - 93.3%, 28 of 30 (1 proved equivalent)
     - 80%, 16 of 20 (1 proved equivalent)
   * - partition, both benches
     - default (sign-off run 23)
     - 93.3%
     - 95%
   * - partition, both benches
     - seed 2
     - 93.3%, 28 of 30
     - 75%, 15 of 20
   * - partition, the top's bench alone, which counts at a release
     - seed 2
     - 86.7%
     - 75.0%

No draw fell below its bar. The survivors of seed 2 were still answered: four new tests catch
partition mutants 3, 6, 98 and 104, which took the partition's seed-2 draw to 96.7% and 85% with
both benches and to 93.3% by the top's bench alone, and the other thirteen cannot show at the
ports that the specification defines (runs/bench_release.rst, section on the seed-2 survivors).
