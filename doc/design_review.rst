============================
Tilefish-CGH design review
============================

The plan was reviewed before any design work. It went, with the requirements and nothing else, to
reviewers who had no part in writing it. Each looked for one kind of failure (ordinary operation,
limits and mode changes, budgets). They worked concrete cases through the plan step by step,
recomputed its area, pin, timing, clock and power budgets, and reported only faults that they could
show with a failing case. A second reading of the plan against the requirements added six cases,
the last six rows. Every fix below is in the specification or the interface specification, and the
last column names the testbench run, flow run or script that covers it.

The reviewers also found these parts sound: the crossbar is a permutation in every cycle with the
one-cycle stagger, a destination receives one column from all eight sources in eight consecutive
cycles, the overlaps at P2 to P3 and P4 to P1 use different macros, the iteration is 8,550 to 8,600
cycles, and the macro area, the 53% outline, the top port budgets, the pin counts and the IR split
recompute.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Phase beats lost under backpressure
     - ``phase_ready`` falls at an edge, a registered copy still reads 1, the output register advances
       and the beat is lost, and the 8 to 10 beats in flight have no storage
     - serious
     - ``phase_ready`` acts at the same edge, and the collector has a FIFO sized from the round trip
       that grants the partitions credit
     - bench run ``stalls``
   * - Ports leave reset before the logic behind them
     - both resets released together, the first target beat reaches a far slot still in reset and
       every later word lands one address early, and the first pass start is lost
     - serious
     - reset and ``seq_*`` pipelines of equal depth to every slot, a reset-done flag from the deepest
       stage gates ``target_ready`` and the first start, commands are levels
     - bench runs ``core_reset``, ``axi_reset``, ``resets``
   * - Transfers between the clocks without phase
     - a one-cycle core pulse falls between two ``axi_clk`` edges and half the events never set
       ``irq``, and an ``axi_clk`` strobe acts twice in the core
     - serious
     - every crossing is a level or a four-phase handshake, and the divider skew (at most 20 ps) is
       stated and modelled as source latency
     - bench runs ``registers``, ``core_reset``, ``axi_reset``, sign-off timing
   * - BIST address wrap
     - March C- over addresses 0 to 255 wraps at 64 in a two-port macro, the second lap reads 1
       where it expects 0, and 16 good macros fail
     - serious
     - each macro stops writing and comparing at its own depth
     - bench runs ``mbist``, ``mbist_fault``, MBIST on the final netlists (``mbist_netlist``)
   * - Synchronous reset behind a closed clock gate
     - a gate whose enable comes from a flop reset to 0 never lets the reset through, and the flops
       behind it keep X
     - serious
     - every clock gate is open while its domain is in reset, and its latency counts in the minimum
       reset length
     - four-state reset simulation (``reset_four_state``), sign-off gate simulation from random starts
   * - Overlap at the sub-frame boundary
     - the cold P1 of the next sub-frame needs the rotation CORDIC while the last P4 still uses it,
       and that P4 writes phase words after the buffers swap
     - serious
     - the first P1 of a sub-frame waits for the last P4 to finish, about 230 cycles
     - bench run ``workload``, cold and warm sub-frames
   * - Phase packing without a write mask
     - P4 emits a row in bit-reversed order, so writing one phase byte clears the other seven, and a
       read-modify-write needs two accesses a cycle
     - serious
     - phases are packed eight to a word in output order, and readout builds each beat from eight
       reads, 16,384 cycles a tile
     - bench runs ``workload``, ``stalls``
   * - Target loading against phase readout
     - a target row goes to all eight partitions, one of which still holds unread phases, so a
       source that sends the target before the phases are taken deadlocks
     - serious
     - the interface fixes the order and the time the panel driver and video pipeline may take
     - bench run ``ordering``
   * - Cell counts taken as placed
     - the unit estimates summed to 25,000 synthesised cells, but hold buffers, scan repair and the
       clock tree add about 6,000 as placed
     - serious
     - estimates restated with a physical row, macro clocks on the register tree,
       ``CORDIC_ITERATIONS`` set from the trial placement. The first Yosys maps (about 38,200 cells
       a partition) replace the estimates
     - synthesis and trial placement runs of the partition, recorded in the run table
   * - Exchange route longer than planned
     - with the exchange pins at the partition's corner the worst route is about 708 um, beyond five
       stages
     - serious
     - exchange and clock pins in the middle of the spine edge (about 550 um, 92 um a hop), one reach
       figure stages every spine bus
     - top placement with timing at SS, flat timing script (``flat_timing``)
   * - Readout of unwritten memory after reset
     - no phases exist after reset, so readout sends power-up contents and the first load waits
       behind it
     - minor
     - each target buffer has a state, reset to EMPTY
     - ``reset_four_state``, bench run ``workload`` (no beat before the first sub-frame ends)
   * - Cold-start field repeating every 16 rows
     - with one seed in every slot, row ``16p + j`` has the same phases for all ``p`` and seven
       eighths of the first far field is zero
     - minor
     - the generator seed depends on ``slot_id``
     - model tests, bench run ``workload`` (cold start against the model)
   * - Spine buses without stages
     - load, phase, ``seq_*`` and ``stat_*`` ran single-cycle over about 330 um against 130 um a
       cycle
     - minor
     - every spine bus is staged by the one reach figure
     - top timing at SS
   * - Slot pitch off the routing grid
     - a pitch of 170 um is 3,541.67 M5 tracks, so three slots' pins are off track and no M7 pitch
       divides it
     - minor
     - slot pitch a multiple of 1.728 um (198.72 um), origins on the row grid
     - floorplan check script (``check_floorplan``)
   * - Die height
     - two partitions of 135 um with a 50 um spine and margins need 324 um, more than the 320 um
       stated
     - minor
     - the die follows from the partition and a 40 um spine (375.3 um)
     - ``check_floorplan``, outline recorded at RTL freeze
   * - Phase outputs against 470 ps
     - 443 ps remain for clock insertion, clock-to-output and 133 um of channel, and stream registers
       at the spine's centre on a tree balanced from the west end need about 505 ps
     - serious
     - the last phase stage and the first target stage sit beside the south pins on an early clock
       branch within 30 ps of the mean arrival, fed by a register stage from the spine
     - sign-off timing (port budgets and port register skew) on the top
   * - Black target followed by a warm start
     - a black sub-frame leaves a flat panel field, and warm starts from it keep every later far-field
       phase at one of two values
     - serious
     - ``FIELD_VALID`` is cleared by a zero P3 peak, a core reset and BIST, and a clear flag forces a
       cold start
     - bench run ``black_then_warm``
   * - Core reset during a target transfer
     - the video pipeline continues its tile after a core reset, and the block either stores a shifted
       target or marks a stale one complete
     - serious
     - a target needs both 2,048 beats and ``target_last``, and a mismatch discards it, clears the
       load counters and counts an error
     - bench runs ``target_errors``, ``core_reset``
   * - MBIST against loaded targets and unread phases
     - BIST overwrites the target buffers while their states still say TARGET or PHASES, and beats
       arriving during BIST are counted but not written
     - serious
     - BIST waits for the sub-frame and readout, starts no sub-frame from the request on, keeps
       ``target_ready`` low during the run, and leaves both buffers EMPTY and the three pointers at 0
     - bench run ``mbist_traffic``
   * - Flat IR judged by the sum of the levels
     - a top run that spreads the partition's power evenly underloads the macro band by up to 1.6
       times, so the sum passes at 2.4% while the flat drop at peak reaches 3.5%
     - serious
     - the top's IR run draws the partition's currents at each M7 to M6 crossing, and a flat IR run of
       both rails is required
     - sign-off IR at both levels, ``make check-ir-top`` (the partition's currents at the
       crossings) and ``make check-ir-flat`` (runs/ir_runs.rst)
   * - False events after one domain's reset
     - with events sent as toggles, a reset of either domain alone after an odd number of events
       makes the receiver see a change and report an event that did not happen
     - serious
     - every event kind has a four-phase handshake of levels, so a reset on either side returns it to
       idle without a change
     - bench runs ``core_reset``, ``axi_reset`` (after odd and even event counts)

Found by the partition bench
============================

The partition's own bench (``tb/cgh_partition_tb.sv``), written from the interface specification,
found two points where the documents and the RTL disagreed. Both were settled in the documents.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - BIST fail flags of the FFT macros lost at the end of a run
     - a failing read in the last cycle of ``bist_active`` sets no flag in the functional mode,
       because the two-port macros compare on the datapath clock, whose gate closes when
       ``bist_active`` falls
     - minor (the top's controller holds ``bist_active`` 32 cycles after the last operation)
     - the interface requires ``bist_active`` to stay high four cycles after the last operation
     - partition bench runs ``test=bist`` (functional mode, held four cycles) and ``test=bist,
       test_mode=1`` (flags with the gates open)
   * - Pass timing one cycle off the documents
     - ``xchg_out_valid`` rises 183 + ``slot_id`` cycles after ``seq_start``, against 184 in the
       interface, and an iteration takes 8,606 cycles, against 8,608 in the specification
     - minor
     - the documents give the measured 183 cycles, 2,255 a transposing pass and 8,606 an
       iteration
     - partition bench run ``test=datapath``, top bench run ``workload``

Found by the top bench after RTL freeze
=======================================

The top bench's ``mbist`` run was extended to run the BIST as a tester would, with ``test_mode``
held at 1. It failed on the frozen RTL, and the fix below is the one RTL change after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Unrequested BIST run with ``test_mode`` at 1
     - the March controller left idle for its clear state on ``busy``, which falls one cycle after
       the run ends. Behind its closed clock gate it parked there, but with ``test_mode`` holding
       the gate open it started a second run, which cleared the fail flags, so an injected fault
       read as a pass and a BIST_DONE event followed with no request
     - serious
     - the controller leaves idle only on ``busy`` without ``finished``
     - top bench run ``mbist`` (both modes, injected fault with ``test_mode`` at 1)
