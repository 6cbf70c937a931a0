BIST with test_mode held at 1
=============================

The bench's ``mbist`` run now also runs the BIST as a tester would, with ``test_mode`` raised before a
core reset and held through a clean run and a run with a fault injected into one FFT delay macro. On
the frozen RTL (commit 28e2c4a) the clean run passed and the injected run failed::

    [10517] BIST with test_mode 1 took 5169 core cycles
    [10541] fault in partition 7 macro 6 with test_mode 1
    MISMATCH at core cycle 15671 (14777.383 ns): BIST took 5091 core cycles, fewer than its 5120 operations
    MISMATCH at core cycle 15687 (14792.471 ns): BIST fail flags 0000000000000000 with test_mode 1, expected only bit 62
    MISMATCH at core cycle 15695 (14800.015 ns): register 008 reads 00000101, expected 00000301 under mask ffffffff

The March controller in ``cgh_mbist_ctrl`` left its idle state for the clear state whenever
``busy`` was set, and ``busy`` falls one cycle after the run has ended. In the functional mode the
controller's clock gate closes on that cycle, so the state waited in the clear state for the next
request. With ``test_mode`` the gate stays open, and the controller went on into a second March that
nobody had asked for. Its clear wiped the injected run's flag, its own injection set the flag again
300 cycles later, and a BIST_DONE event followed about 6,000 cycles after the first run. The
second run was also what the bench measured as 5,091 cycles.

The controller now leaves idle only on ``busy`` without ``finished`` (commit 08f5a81). The ``mbist``
run then passes in both modes, with 5,169 cycles for each clean run and only the injected macro's
flag set. The first run after a reset always took the idle path, so its length is unchanged.

The gate-level MBIST check (tests/mbist) runs the bench's ``mbist`` run on the final netlists, so it
takes in the ``test_mode`` case from the top build with this fix on.
