Mutants at the release bars
===========================

At a release only a design's own bench counts, and the partition's own bench is the top's
testbench (``tb/cgh_tb.sv``), with the partition's RTL standing in every slot. The partition's
bench at its own ports (``tb/cgh_partition_tb.sv``) is an extra bench, so it counts for the
normal sign-off run but not at a release. Sign-off run 20 passed the mutants check with both
benches and gave the release figure in its notes::

    PASS  mutants  93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    note: all: 80.0% by the design's own bench alone, which is what binds at a release
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

The top's bench alone caught 24 of 30, two short of the bar of 26. It missed mutants 6, 9, 24 and
27, which only the partition's bench caught, and 12, 28 and 110, which no bench caught.

Cause
-----

Every BIST run of the top's bench had fault-free macro models. The only fault came from the
inject setting, which flips write-data bit 0 of one macro at every BIST write. A March fails on
that fault under any background and in any address order, so a BIST that writes and reads
through a wrong but self-consistent pattern still passes. Two of the survivors are of that kind:

- Mutant 6 inverts bit 0 of the partition's registered BIST address. The collars take the
  checkerboard from the same bit, so every macro is written and read consistently, and the only
  change is that each element visits address 2k + 1 before 2k.
- Mutant 9 makes the delay-32 collar's odd bits equal to its even bits. Its checkerboard becomes a
  pattern that is the same across each word, which the specification rules out (bit ``i`` at
  address ``a`` is ``i[0] ^ a[0]``).

The partition's bench catches both because it drives the BIST bus at the partition's pins and
reads back words that it loaded through the functional ports. The top's bench can only start the
March controller, so its macro models have to hold faults that the March finds only when it runs
as specified.

Tests added
-----------

The benches now use macro models of their own in ``tb/macros``, equal to those in ``rtl/macros``
but for faults that the bench sets through the package ``cgh_tb_faults`` (``tb/cgh_tb_faults.sv``).
Both sign-off configurations name these models, and the bench files include the package. The
``mbist_traffic`` run ends with five BIST runs, each with one fault in every macro of every kind,
and all 64 flags must rise. A clean run then clears them.

.. list-table::
   :header-rows: 1

   * - fault
     - what the March must do to find it
   * - bits ``b`` and ``b + 1`` of every word bridged as a wired AND
     - write the checkerboard background, with adjacent bits apart
   * - one cell stuck at address 0
     - reach address 0 (no address bit stuck at 1)
   * - one cell stuck at the last address (255, 255, 63 and 31)
     - reach the last address (no address bit stuck at 0)
   * - one cell stuck at a one-hot address
     - reach that address
   * - a cell that both neighbours in its bit column invert on one transition
     - step through the addresses in the stated order

March C- in the stated order finds the last fault, which is a pair of linked inversion couplings.
With each even address swapped with the odd one above it, the second coupling undoes the first
before the cell is read, and the run passes. On the RTL of this commit all five runs set all 64
flags. Copies of the RTL with mutant 6 and with mutant 9 applied by hand fail the run, the first
on the coupled cell and the second on the bridge, where the eight delay-32 flags stay low::

    [104625] cell coupled to both neighbours in every macro
    MISMATCH at core cycle 109849 (103587.237 ns): cell coupled to both neighbours: BIST fail flags 0000000000000000, expected all

    MISMATCH at core cycle 88921 (83852.133 ns): bridge between adjacent bits: BIST fail flags 7f7f7f7f7f7f7f7f, expected all

The five runs and the clean one after them add 31,392 cycles to ``mbist_traffic`` (115,084 against
83,692), which took 5.4 to 5.8 s against 3.0 to 3.5 s in local runs. The 12 runs stay near 30 s
together.

Results
-------

Sign-off runs with ``--only`` on this commit's RTL and benches give the figures below. A
release needs a whole run, so these runs are partial (SIGNOFF PARTIAL) and name no sign-off. The
partition's mutants with both benches, and all of the top's, are as before. The partition's
release figures are the tool's notes on its own bench alone::

    PASS  mutants      2 of 2 items passed, 438 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release

The mutants list names ``test=mbist_traffic,seed=8`` as the run that now catches mutants 6 and 9.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before (run)
     - after (run)
   * - partition mutants, top's bench alone
     - 85% of 30
     - 80.0%, 24 (sign-off run 20)
     - 86.7%, 26 (bench-release partition)
   * - partition control mutants, top's bench alone
     - 70% of 20
     - 90.0%, 18 (run 20)
     - 90.0%, 18 (bench-release partition)
   * - partition mutants, both benches
     - 85% of 30
     - 93.3%, 28 (run 20)
     - 93.3%, 28 (bench-release partition)
   * - partition control mutants, both benches
     - 70% of 20
     - 95%, 19 (run 20)
     - 95%, 19 (bench-release partition)
   * - partition lines and branches, top's bench alone
     - 90%
     - 99.8% and 99.3% (run 20)
     - 99.8% and 99.3% (bench-release partition)
   * - top mutants
     - 85% of 30
     - 90%, 27 (top-9)
     - 90%, 27 (bench-release top)
   * - top control mutants
     - 70% of 20
     - 85%, 17 (top-9)
     - 85%, 17 (bench-release top)
   * - top lines and branches
     - 90%
     - 99.4% and 97.9% (top-9)
     - 99.4% and 98.0% (bench-release top)
   * - top bench, 12 runs on the RTL
     - all pass
     - pass, 366 s of check (top-9)
     - pass, 153 s of check (bench-release top)

The runs are ``signoff run signoff/cgh_partition.toml --only design,mutants,coverage`` and
``signoff run signoff/cgh_top.toml --only design,bench,mutants,coverage``, each with ``-j 4``.
Sign-off runs 20 and top-9 read the same RTL and benches as the commit before this change.

What survives
-------------

By the top's bench alone the partition keeps four survivors in the whole draw (12, 24, 27, 28)
and two in control logic (90, 110). Copies of the RTL with 24, 27, 28 and 110 applied by hand gave
top-level outputs equal to the clean RTL's in every core cycle of all 12 runs (a running hash of
every output port, compared every 512 cycles), and so did 6 and 9 on the bench before this change.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the top's ports cannot show it
   * - 12
     - the saturated value of the second W8 stage's imaginary channel
     - That stage saturates only when ``I + Q`` or ``Q - I`` exceeds 2\ :sup:`22` x 32768 / 23170,
       about 5.93 million. Five radix-2 stages on 16-bit samples give at most 2.1 million, and
       coverage lists the branch as never taken. Stale delay-line words can reach it, but only in
       cycles that are not valid, whose exchange data no partition writes.
   * - 24
     - the datapath clock gate's test enable inverted
     - In the functional mode the gate stays open, as the original does with ``test_mode`` at 1, and
       with ``test_mode`` at 1 it follows its enable, as the original does in the functional mode.
       The specification asks for the same results in both modes. The partition's bench tells them
       apart with a BIST read followed at once by the fall of ``bist_active`` at its pins, which the
       March controller never makes, since it holds ``bist_active`` for 31 drain cycles after its
       last read.
   * - 27
     - the delay-64 macro reads in every BIST cycle
     - The extra reads give data that no compare takes, and the sequencer starts no pass while BIST
       runs, so no pass sees them. The partition's bench runs a pass under ``bist_active``.
   * - 28
     - the one-stage amplitude delay loses its reset
     - The stage keeps its value through a reset, so a stale read request reaches a target buffer
       in the first cycle after it. Its data reaches no output, and the next P2 restarts the
       amplitude count with its first sample.
   * - 90
     - the pass start's port register loses its reset
     - The top resets the sequencer and the spine's control stages with the same pin, so no start
       reaches a partition in reset. The partition's bench holds ``seq_start`` through the reset.
   * - 110
     - the FFT's output start flag loses its reset
     - During a reset the position counter is 0, so the flag clears one cycle later anyway. Only a
       reset of one cycle could leave it set, and the interface specification allows no core reset
       shorter than 16 cycles.

The top's six survivors are the same as in run top-9, for the reasons given in ``top_close.rst``.
The macro faults did not change them, since none of them is in the BIST path.

Gate level
----------

Sign-off's gate-level check builds the bench flat, so the package reaches every macro model. On
the databases of sign-off runs 20 and top-9 (top-route-12 after its ECOs, partition-route-15) it
passes with the new runs, ``mbist_traffic`` included, on both of the top's netlists::

    PASS  gatesim      24 of 24 items passed, 227 s
    final/test=mbist_traffic,seed=8 passes from seed1, seed2, seed3, ones

The memory test on the final netlists (``make check-mbist``) builds the partition as a
hierarchical block, and such a block keeps its own copy of a package, so faults that the bench
sets would not reach the partitions' macros there. That check runs ``mbist`` and
``mbist_fault`` only, which plant no macro faults, and it still passes on the same databases with
the new models (``MBIST PASS``, 247 s). The partition's own gate-level check (about 35 minutes)
was not run. The README's test command (``make test``) passes: 5 passed, 0 failed.

Survivors of the seed-2 draws
=============================

Sign-off draws its mutants from a seed, and the draw with ``--seed 2`` on the RTL of release 1.0
passed both levels' bars with survivors that the default draw does not hold: six at the top, and
seven at the partition with both benches. By the top's bench alone the partition also kept mutants
6 and 28. Each survivor was read against the RTL and the interface specification, and a test was
added where the specification defines the change at the ports of a level.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - mutant (partition, seed 2)
     - change
     - test
   * - 3
     - bit 0 of the leading-zero count cleared when the peak's top bit is bit 13 or below
       (``cgh_out_stage.sv:31``)
     - ``black_then_warm`` now runs a third sub-frame on a dim target (the rings at amplitude 8)
       for two iterations. Its first P4 peaks at bit 8 (``stat_peak`` 13), so the second P4's
       shift changes from 3 to 4 and 325 phase beats differ.
   * - 6
     - the odd bits of field macro B0's checkerboard lose the address bit
       (``cgh_bist_collar.sv:43``), so they equal the even bits at even addresses
     - The bench's bridge fault joins two adjacent bits of the word at one even address instead of
       every word. A March as specified holds those bits apart there and fails every macro.
   * - 98
     - a P2 with ``seq_last`` packs its phases into its target buffer
       (``cgh_partition_ctrl.sv:358``)
     - The partition's bench starts every P2 with ``seq_last`` set. The interface gives the flag
       to P4 alone and has P2 only read ``seq_tbuf``.
   * - 104
     - the pass kind of a report follows the output stage's next pass
       (``cgh_partition_ctrl.sv:323``)
     - The partition's bench starts a cold P1 as soon as the last P3's reads end, which the
       interface allows, so the P1 is in the FFT when P3 reports.

The top's bench still runs twelve runs, since sign-off allows no more, so the dim target joins an
existing run. Mutants 98 and 104 need inputs that the top's sequencer never sends, so only the
partition's bench at its own pins can test them. Each test passes on the RTL of this branch. Each
was shown to fail on its mutant with sign-off's own mutant benches of the seed-2 run, built again
with the new bench files and run with ``+signoff_mutant``::

    mutant 3, test=black_then_warm:
    MISMATCH at core cycle 46963 (44286.582 ns): tile 2 beat 1 (row 0, columns 8..15): phase_data 47f5386ea4fb607f, expected 47f6386ea4fb607f
    mutant 6, test=mbist_traffic,seed=8:
    MISMATCH at core cycle 88921 (83852.133 ns): bridge between adjacent bits: BIST fail flags fbfbfbfbfbfbfbfb, expected all
    mutant 98, cgh_partition_tb test=datapath,slot=5:
    MISMATCH at cycle 8033: exchange output 0 (line 0, position 0) is a4607fff, expected a9ae7fff
    mutant 104, cgh_partition_tb test=datapath,slot=5:
    MISMATCH at cycle 23786: stat_done reports P1 peak 1 saturated 9, expected P3 peak 1 saturated 9

The default draw's mutant 9 (the delay-32 collar's odd bits equal to its even bits) is still
caught by the bridge at one address, as the default runs below show.

What stays uncaught
-------------------

None of the survivors below changes an output that the specification defines, for the inputs that
the level's ports can receive.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports cannot show it
   * - top 7
     - ``last_pending`` lasts one cycle (``cgh_target_in.sv:66``)
     - The flag matters only while the last beat waits in the skid buffer. ``consume`` needs the
       same ``load_empty``, ``bist_busy`` and ``target_done`` that set ``target_ready`` a cycle
       earlier, and ``load_empty`` changes only with ``target_done``, so a beat waits only when a
       BIST run begins. The run's end then clears the skid buffer (line 69).
   * - top 100
     - ``spare_data`` follows the pins while it holds a beat (``cgh_target_in.sv:85``)
     - The spare register is full only from a BIST run's first cycle, as above, to its end, which
       drops its beat.
   * - top 14
     - ``element`` is cleared in IDLE instead of in CLEAR (``cgh_mbist_ctrl.sv:159``)
     - Every run enters CLEAR from IDLE at an edge where the gated clock runs (``busy``), so
       ``element`` is 0 at every start of the March.
   * - top 92, partition 28
     - the datapath gate's test enable loses ``test_mode`` (``cgh_partition.sv:154``) or is 0
       (``cgh_clock_gate.sv:10``)
     - With ``test_mode`` at 1 the gate follows its enable as in the functional mode, and the
       specification asks for the same BIST result in both modes. The top's controller holds
       ``bist_active`` for 32 cycles after the last operation, so every compare is done before the
       gate closes. ``scan_en`` acts only in shift mode, which the RTL bench does not run.
   * - top 99
     - ``sat`` also counts in cycles without a sample (``cgh_out_stage.sv:199``)
     - The count restarts with each pass's start sample and is taken only in the cycle of
       ``done`` (``cgh_partition_ctrl.sv:407``). The 2,048 samples of a pass are consecutive.
   * - top 101
     - slot 2 takes ``seq_*`` in every cycle without a start (``cgh_partition_ctrl.sv:113``)
     - The sequencer changes ``seq_*`` only with a start (``cgh_sequencer.sv:324``), and slot 2
       first reads the settings three cycles after it.
   * - partition 23
     - bit 2 of a P2 rotation angle cleared (``cgh_constraint.sv:76``)
     - The angle is the vectoring CORDIC's z, one of 2,048 sums of the angle table. The rotation
       retraces the same turns, and no decision changes for a step of 4. All 2,048 angles with
       every amplitude from 0 to 256 give equal outputs in the reference model's rotation.
   * - partition 90
     - bit 3 of ``write_count`` cleared between results (``cgh_partition_ctrl.sv:354``)
     - A P2 or P4 gives 2,048 consecutive results, so the count is 0 whenever ``own_valid`` is low.
   * - partition 95
     - the output stage's ``active`` stays set (``cgh_out_stage.sv:116``)
     - Every pass starts with its start sample and has 2,048 samples, so the count wraps to 0
       before the next start and ``stage1_last`` is the same in every valid cycle.
   * - partition 107
     - the output stage's valid bits lose their reset (``cgh_out_stage.sv:59``)
     - The FFT's ``out_valid`` is reset, so the four valid bits are 0 after five cycles of reset,
       and no core reset is shorter than 16 cycles.

Mutants 98 and 104 are also in this group for the top's bench, which counts for the partition at a
release: the top sends ``seq_last`` only with P4 (``cgh_sequencer.sv:329``), and starts P2 and P4
only after the P1 or P3 before them has reported (``cgh_sequencer.sv:211`` and 213).

Results
-------

The runs are ``signoff run signoff/NAME.toml --only bench,coverage,mutants -j 3``, with and
without ``--seed 2``, on this branch (runs bench17 in the table of runs). Every bench run passes on the RTL. The
partition's figures by the top's bench alone are sign-off's notes.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before
     - after (bench17)
   * - partition, seed 2, both benches
     - 85% of 30, 70% of 20
     - 93.3%, 75.0% (seed-2 run on release 1.0)
     - 96.7%, 85.0%
   * - partition, seed 2, top's bench alone
     - 85%, 70%
     - 86.7%, 75.0%
     - 93.3%, 75.0%
   * - partition, default draw, both benches
     - 85%, 70%
     - 93.3%, 95.0% (sign-off run 23)
     - 93.3%, 95.0%
   * - partition, default draw, top's bench alone
     - 85%, 70%
     - 86.7%, 90.0% (run 23)
     - 86.7%, 90.0%
   * - top, seed 2
     - 85%, 70%
     - 93.3%, 80.0% (seed-2 run on release 1.0)
     - 93.3%, 80.0%
   * - top, default draw
     - 85%, 70%
     - 90.0%, 85.0% (top-12)
     - 90.0%, 85.0%
   * - partition lines and branches, top's bench alone
     - 90%
     - 99.8%, 99.3% (run 23)
     - 99.8%, 99.3%
   * - top lines and branches
     - 90%
     - 99.4%, 98.0% (top-12)
     - 99.4%, 98.0%
   * - all runs of the top's bench, simulation time
     - 40 s
     - 27.3 s (run 23), 28.2 s (top-12)
     - 25.3 to 31.5 s over the four runs

In the default draw the partition's mutants 6 and 9 are caught by ``mbist_traffic`` as before.
The extra sub-frame adds about 20,000 cycles to ``black_then_warm`` (60 us against 41 us of
simulated time). The README's test command passes (5 passed, 0 failed, 156 s in a copy of this
branch, beside a sign-off run).

Not run
-------

The gate-level check and the memory test on the final netlists (``make check-mbist``) also read
the bench's macro models, whose bridge now acts at one address. Neither was run on this branch.
