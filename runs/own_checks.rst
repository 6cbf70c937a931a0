Own checks
==========

Three of the project's own checks ran on the databases of this session. The partition's database
is the routed run of ``partition_route.rst`` and the top's is the placement of ``top_place.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
     - time
   * - four-state reset simulation (Icarus, whole ``cgh_top`` RTL)
     - ``make check-fourstate``
     - pass: 4,001 core cycles after both resets, no control output X or Z, STATUS reads 00000001
     - 6 s
   * - scan shift, partition
     - ``make check-scan CHECK_TOP_ODB=``
     - pass: 8 chains of 934 flops, 7,472 scan flops
     - about 2 min
   * - scan shift, top with the partition netlists
     - ``make check-scan``
     - pass: 8 chains of 545 + 8 x 934 = 8,017 flops, inverted at the output as the SDFH cells give
     - 148 s
   * - MBIST on the partition netlist inside the top RTL
     - ``make check-mbist CHECK_TOP_ODB=``
     - pass: all 64 macros pass in 5,167 cycles, and each injected fault sets only its own flag
     - 159 s
   * - MBIST on both netlists
     - ``make check-mbist``
     - pass, as above
     - 176 s

Icarus first rejected ``rows[j][2*j-2] = ...`` in ``cgh_fft_multiply_add`` (a variable bit select
on an element of a packed array, on the left of an assignment), so the four-state check failed on
the RTL. The bit is now ORed into the row, which gives the same function, and the FFT unit test
still matches the model. Each check was seen to fail once: the four-state check with the reset of
``s_axi_rvalid`` removed, the scan check with one flop's scan enable disconnected (chain 5, 509 of
950 bits differ), and the MBIST check with two data pins of one macro joined (macro 3 failed in
every partition).

The partition's database predates the packed-array change of ``bench_front_end.rst`` and the top has
no database after placement, so the scan and MBIST checks are repeated on the final databases.

Final databases of top-route-9 and partition-route-15
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
     - time
   * - four-state reset simulation
     - ``make check-fourstate``
     - pass: 4,001 core cycles after the resets, no unknown control output
     - 5 s
   * - scan shift, partition (partition-route-14)
     - ``make check-scan CHECK_TOP_ODB=``
     - pass: 8 chains of 934 flops
     - 99 s
   * - scan shift, top with the partition netlists
     - ``make check-scan``
     - pass: 8 chains of 8,025 or 8,026 flops through all eight partitions
     - 149 s
   * - MBIST on both final netlists
     - ``make check-mbist``
     - pass: all 64 macros in 5,167 cycles, partitions in parallel, injected faults found
     - 170 s
   * - flat timing across the hierarchy (``sta``, both netlists, each copy's SPEF by path)
     - ``make check-flat``
     - fail, 3 misses: setup -53.1 ps in func at SS (``u_regs/bist_request`` to ``u_seq/drop_row[4]``);
       hold -30.4 ps in func and -25.9 ps in shift at FF (``phase_ready`` to
       ``u_phase_out/u_port/phase_data[44]``); hold +8.7 ps at SS; 980 drivers without parasitics
     - about 8 min
   * - top IR with the partitions fed at the top's M7 crossings
     - ``make check-ir-top``
     - pass: VDD 3.27 mV (0.47%), VSS 3.49 mV (0.50%) against 1.8%, 714.5 mW with 86.81 mW a partition
     - about 4 min

The flat timing no longer misses on the partitions' exchange outputs (-25.2 ps on top-route-4), which
the partition's 40 ps output hold budget was meant to fix. Its misses are the top's own.

Final databases of top-route-11 and partition-route-15
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
     - time
   * - four-state reset simulation
     - ``make check-fourstate``
     - pass: 4,001 core cycles after the resets, no unknown control output
     - 4 s
   * - scan shift, top with the partition netlists
     - ``make check-scan``
     - pass: 8 chains of 8,026 or 8,027 flops through all eight partitions
     - 170 s
   * - MBIST on both final netlists
     - ``make check-mbist``
     - pass: all 64 macros, partitions in parallel, injected faults found
     - 240 s
   * - flat timing across the hierarchy
     - ``make check-flat``
     - fail, 4 misses, all hold: -8.8 ps at SS in both modes, -19.1 ps in func and -14.3 ps in
       shift at FF (``target_data[29]`` to ``u_target_in/spare_data[29]``, then the scan input of
       ``u_regs/s_axi_rdata[31]``); setup +3.1 ps; 994 drivers without parasitics
     - about 16 min
   * - top IR with the partitions fed at the top's M7 crossings
     - ``make check-ir-top``
     - pass: VDD 2.93 mV (0.42%), VSS 3.53 mV (0.50%) against 1.8%, 714.5 mW with 86.81 mW a partition
     - about 6 min
   * - floorplan and scan targets of the top's placement
     - ``python3 scripts/check_floorplan.py cgh_top``
     - pass: 7 checks, layers M2 to M7, channels 10.368 um, 8 chains of 561 to 563 stages
     - 20 s

On top-route-9 the 980 drivers without parasitics were read: the clock trees' 893 dummy loads, which
drive nothing, 64 tie cells in the partitions, 22 AXI4-Lite inputs that the design does not use,
and one tree buffer whose loads had all moved up the tree. The 14 more on top-route-11 were not
read. The flat run finds ``u_target_in/spare_data[29]`` 6.7 ps worse than sign-off's worst,
since its input delay counts from the mean clock arrival over every level's registers.

After the hold and slew ECO, ``make check-scan`` passed again on the ECO's database (8 chains, 132
s), and the flat timing ran on it: setup +3.0 ps in func at SS; hold +8.8 ps at SS
and +3.0 ps in shift at FF, and one miss of 3.3 ps in func at FF at ``u_part0/slot_q[0]``, a
register of the partition's own that sign-off, which times the partitions by their views, does not
see (``tests/flat/run.sh`` on the partition's run 19 and the top's run top-5, about 16 min).

Final databases of top-route-12 and partition-route-15
------------------------------------------------------

These ran on the top after all three ECOs, with sign-off runs 20 and top-9 for the netlists, SPEF and
power.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
     - time
   * - four-state reset simulation
     - ``make check-fourstate``
     - pass: 4,001 core cycles after the resets, no unknown control output
     - 5 s
   * - scan shift, top with the partition netlists
     - ``make check-scan``
     - pass: 8 chains of 8,025 to 8,027 flops through all eight partitions
     - 125 s
   * - MBIST on both final netlists
     - ``make check-mbist``
     - pass: all 64 macros, partitions in parallel, injected faults found, and the ``mbist`` run's
       second half with ``test_mode`` at 1 (5,169 cycles, the injected macro alone flagged)
     - 213 s
   * - flat timing across the hierarchy
     - ``make check-flat``
     - fail, 2 misses at FF: -2.1 ps in func at ``phase_ready`` to
       ``u_phase_out/u_port/phase_data[34]``, and -0.7 ps in func and shift at
       ``u_part4/xchg_out_data[0]`` to ``u_xchg/g_source[4].u_data/stage[32]``; setup +6.0 ps;
       hold +8.5 ps at SS; 993 drivers without parasitics
     - about 16 min
   * - top IR with the partitions fed at the top's M7 crossings
     - ``make check-ir-top``
     - pass: VDD 3.15 mV (0.45%), VSS 3.73 mV (0.53%) against 1.8%, 714.9 mW with 86.81 mW a partition
     - about 6 min
   * - floorplan and scan targets of both levels
     - ``make check-floorplan``
     - pass: 13 checks at the partition and 7 at the top, 8 chains of 561 to 563 stages at the top
     - 30 s

Sign-off times both missing paths with at least 9.0 ps of hold. ``phase_data[34]`` got one of the
three delay buffers that its margin asked for, because it has 36.7 ps of setup at SS, and the ECO's
own view put the exchange path above its 15 ps margin.
