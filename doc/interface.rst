======================
Tilefish-CGH interface
======================

You drive Tilefish-CGH through four interfaces. The video pipeline sends target amplitude tiles on a
64-bit stream, the panel driver takes phase tiles from another, a host programs and reads the block
through AXI4-Lite registers, and a tester uses the scan ports. This document gives every port of the
top level and of the partition, every register, and the outcome wherever two requests can meet on
one address or resource. The algorithm, the clocks and the reset trees are in the specification.

Top ports
=========

The stream ports have registers right behind their pins. The stream ports are timed against
``core_clk``, the AXI4-Lite ports and ``irq`` against ``axi_clk``, and the scan ports in shift mode
against both clocks running at 10 ns. A budget is the external delay of the port, with a minimum of
0 ps, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 12 40

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.06 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - ``core_clk`` divided by two, rising edges within 20 ps of every second ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - none
     - 0.943 ns to the synchroniser
     - core reset, active low, asynchronous, at least 16 core cycles
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - 0.943 ns to the synchroniser
     - register reset, active low, asynchronous, at least 8 axi cycles
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - in
     - 1, 12
     - ``axi_clk``
     - 850 ps
     - write address
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 850 ps
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - ``axi_clk``
     - 850 ps
     - write data and byte strobes
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 850 ps
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - 1, 2
     - ``axi_clk``
     - 850 ps
     - write response, always OKAY (0)
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - 850 ps
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - in
     - 1, 12
     - ``axi_clk``
     - 850 ps
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 850 ps
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - ``axi_clk``
     - 850 ps
     - read data, response always OKAY (0)
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - 850 ps
     -
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - 850 ps
     - interrupt, active high level
   * - ``target_valid``, ``target_data[63:0]``, ``target_last``
     - in
     - 1, 64, 1
     - ``core_clk``
     - 425 ps
     - target beat, eight 8-bit amplitudes, last beat of a tile
   * - ``target_ready``
     - out
     - 1
     - ``core_clk``
     - 470 ps
     - the block takes a beat at this edge, registered
   * - ``phase_valid``, ``phase_data[63:0]``, ``phase_last``
     - out
     - 1, 64, 1
     - ``core_clk``
     - 470 ps
     - phase beat, eight 8-bit phases, last beat of a tile
   * - ``phase_ready``
     - in
     - 1
     - ``core_clk``
     - 425 ps
     - the panel driver takes the beat at this edge, used at the same edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - shift
     - 2.5 ns
     - scan controls, held at 0 in function mode and at 1 in shift mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - shift
     - 2.5 ns
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - shift
     - 2.5 ns
     - scan chain outputs

The clocks, resets, AXI4-Lite ports, ``irq`` and the scan ports are on the west edge. The streams
are on the south edge, around the foot of the centre channel of the south row. From west to east they
run ``target_valid``, ``target_last``, ``target_ready``, the 64 ``target_data`` pins, ``phase_valid``,
``phase_last``, ``phase_ready`` and the 64 ``phase_data`` pins. Each data bus runs bit 0 of every
pixel first, pixel 0 to 7, then bit 1 of every pixel, and so on (``target_data[0]``,
``target_data[8]``, ..., ``target_data[56]``, ``target_data[1]``, ...).

Streams
=======

Handshake
---------

Both streams transfer a beat at a rising ``core_clk`` edge where valid and ready are both high.

``target_ready`` comes from a register. The block accepts whatever ``target_valid``, ``target_data``
and ``target_last`` show at an edge where ``target_ready`` is high, so it needs no rule on how the
video pipeline changes them between transfers. ``target_ready`` may fall at any edge.

``phase_ready`` acts at the same edge that it is sampled on, without a register, so you may drop it
in any cycle and no beat is lost. Once ``phase_valid`` is high, it stays high and ``phase_data`` and
``phase_last`` stay unchanged until the transfer. ``phase_ready`` must not depend on ``target_ready``
or on the progress of a target, because the block accepts the target after next only once the phase
tile has left.

Tile order
----------

Both streams carry a tile of 128 rows of 128 pixels in 2,048 beats. Beat ``k`` (0 to 2,047) holds row
``k / 16`` (integer division) and columns ``8*(k mod 16)`` to ``8*(k mod 16) + 7``. Pixel ``j`` of the
beat, column ``8*(k mod 16) + j``, is in data bits ``8j+7`` to ``8j``. ``target_last`` must be set on
beat 2,047 of a target and on no other beat. ``phase_last`` is set on beat 2,047 of every phase tile
and on no other beat.

A target pixel is an amplitude from 0 to 255, which sets the far-field amplitude of that pixel in row
``k / 16`` and the pixel's column. A phase pixel is the panel phase of that pixel, from 0 to 255,
where 256 is a full turn.

Target loading and discard rules
--------------------------------

The block has two target buffers, each EMPTY, TARGET (a complete target waits for its sub-frame) or
PHASES (a phase tile waits for readout or is being read out). It loads a target into the buffer of
its load pointer, and ``target_ready`` is high when all of the following hold:

- the core's reset-done flag is set,
- that buffer is EMPTY,
- the input skid buffer has room,
- no memory BIST run is executing (see Memory BIST for its first cycle),
- the block has finished taking in the last beat with ``target_last`` (below).

The block counts the beats it accepts from 0. Beat ``k`` goes to partition ``(k mod 16) / 2``. The
following rules decide whether a target is complete:

- Beat 2,047 with ``target_last`` completes the target. The buffer becomes TARGET and the load
  pointer moves to the other buffer.
- ``target_last`` on a beat before 2,047 discards the target. The next beat is beat 0 of a new
  target.
- Beat 2,047 without ``target_last`` discards the target. The block then accepts and drops beats up
  to and including the next beat with ``target_last``, and the beat after that is beat 0 of a new
  target.

A discard leaves the buffer EMPTY, clears the partitions' load counters, adds one to
``TARGET_ERRORS`` and raises the TARGET_ERROR event, once for each discarded target. A video pipeline
that was not reset with the core, and continues a tile after a core reset, therefore loses that tile
with one target error and the next tile loads correctly.

``target_ready`` is low for up to three cycles after a beat with ``target_last`` has been taken, even
when the next buffer is EMPTY. A beat that completes a target holds it low for all three cycles, and
one that discards a target or ends a drop holds it low for two.

Phase readout
-------------

When a sub-frame ends, its target buffer holds the phase tile. The block reads it out in tile order,
partition 0 first, each partition sending its 256 beats. Each partition gives at most one beat every
eight cycles, so a tile takes at least 16,384 cycles. A partition starts only after the one before
it has sent its last beat, so a tile takes about 16,500 cycles without stalls. After a stall of the
panel driver, beats held in the output FIFO may come back to back. After beat 2,047 has been taken,
the buffer becomes EMPTY and the TILE_SENT event is raised. No phase beat leaves before the first
sub-frame after a reset has ended.

Order of readout and loading
----------------------------

Buffers alternate. Sub-frame ``k`` runs on one buffer while the target of sub-frame ``k+1`` waits in
the other. When sub-frame ``k`` ends, its buffer holds the phase tile ``k``, and the same buffer later
takes the target of sub-frame ``k+2``. Because the 16 beats of a target row go to all eight partitions,
that target is accepted only after the whole of phase tile ``k`` has left. The order at the ports is
therefore phase tile ``k``, then target ``k+2``, both while sub-frame ``k+1`` runs. The first two
targets after a reset or a BIST run load one after the other into the two empty buffers, with only
the pause after a beat with ``target_last`` between them.

Sub-frame ``k+1`` runs ``ITERATIONS`` iterations, and no iteration can be shorter than its four reads of
2,048 cycles, so the sub-frame runs at least ``ITERATIONS x 8,192`` cycles, 204,800 cycles at 25
iterations. If the panel driver takes tile ``k`` and the video pipeline then delivers target ``k+2``
within that time after SUBFRAME_DONE, target ``k+2`` is ready when sub-frame ``k+1`` ends, and the
iterations never wait for the streams. Readout takes about 16,500 cycles and loading at least 2,048
cycles, so at 25 iterations the panel driver and the video pipeline may stall for about
204,800 - 18,550 = 186,250 cycles in all. If tile ``k`` has still not left when sub-frame ``k+1``
has run its iterations, the end of sub-frame ``k+1`` waits for it, and so does its SUBFRAME_DONE.
The sub-frame period at 4,320 sub-frames a second is 245,370 cycles, longer than 25 iterations take
(specification, Cycle budget), so at the panel rate the block finishes each sub-frame early and
waits for its next target.

Registers
=========

Access rules
------------

The registers are 32 bits wide at 12-bit byte addresses, on ``axi_clk``. Every response is OKAY.
The two low address bits are ignored. Addresses without a register read 0 and ignore writes. Byte
strobes are honoured, so a byte whose ``wstrb`` bit is 0 keeps its value.

The slave takes one write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are high
when no write is open, and each falls after its handshake until the write response has been taken.
The address and the data may come in either order or in the same cycle. The register changes at the
first edge after the later of the two has been accepted, and ``s_axi_bvalid`` rises at that same
edge. ``s_axi_arready`` is high when no read is open and falls after the address handshake until the
read data has been taken. ``s_axi_rvalid`` rises at the first edge after the address handshake, and
the data is the register's value just before that edge. A read therefore returns the new value of a
write when its address handshake comes at or after the edge at which ``s_axi_bvalid`` rose. A read
and a write whose handshakes fall in the same cycle proceed independently, and the read returns the
value from before the write.

Core values (status fields and counters) are sampled directly. While the core is in reset they read
as their reset values.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 20 9 14 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x43474801
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00001900
     - run control (fields below)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - block state (fields below)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - events seen, each bit set by its event and cleared by writing 1
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - bits 3:0 enable the same bits of ``IRQ_STATUS``
   * - 0x014
     - ``SUBFRAME_COUNT``
     - RO
     - 0
     - sub-frames completed since the core reset, wraps at 2^32
   * - 0x018
     - ``SAT_COUNT``
     - RO
     - 0
     - saturated samples of all passes and partitions in the last completed sub-frame, saturating at
       0xFFFFFFFF
   * - 0x01C
     - ``TARGET_ERRORS``
     - RO
     - 0
     - targets discarded since the core reset, wraps at 2^32
   * - 0x020
     - ``BIST_CTRL``
     - RW
     - 0x00000000
     - memory BIST control (fields below)
   * - 0x024
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - fail flags of slots 0 to 3, bit ``8*p + m`` for macro ``m`` of slot ``p``
   * - 0x028
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - fail flags of slots 4 to 7, bit ``8*(p - 4) + m``
   * - 0x02C
     - ``ITERATION_CYCLES``
     - RO
     - 0
     - bits 15:0, core cycles from the P1 start of the last iteration that had a successor in its
       sub-frame to the next P1 start, holding at 0xFFFF, bits 31:16 read 0

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 12 18 10 60

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``RUN``
     - 0
     - 1 lets sub-frames start, 0 lets the running sub-frame finish and starts no new one
   * - 1
     - ``WARM``
     - 0
     - 1 starts a sub-frame from the last panel field when it is valid, 0 always starts cold
   * - 15:8
     - ``ITERATIONS``
     - 25
     - iterations a sub-frame, 0 is taken as 1
   * - others
     -
     - 0
     - read 0, writes ignored

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 0
     - ``CORE_READY``
     - the core is out of reset (the reset-done flag)
   * - 1
     - ``BUSY``
     - a sub-frame runs, from its first P1 start to its end
   * - 3:2
     - ``TBUF0``
     - state of target buffer 0, 0 EMPTY, 1 TARGET, 2 PHASES
   * - 5:4
     - ``TBUF1``
     - state of target buffer 1, coded as ``TBUF0``
   * - 6
     - ``FIELD_VALID``
     - the panel field in the buffers can seed a warm start
   * - 7
     - ``BIST_BUSY``
     - a BIST run is executing
   * - 8
     - ``BIST_DONE``
     - a BIST run has completed, cleared when the next run begins
   * - 9
     - ``BIST_FAIL``
     - OR of the 64 fail flags

.. list-table:: IRQ_STATUS and IRQ_ENABLE bits
   :header-rows: 1
   :widths: 12 22 66

   * - bit
     - event
     - raised when
   * - 0
     - ``SUBFRAME_DONE``
     - a sub-frame has ended and its phase tile is ready for readout
   * - 1
     - ``TILE_SENT``
     - beat 2,047 of a phase tile has been taken by the panel driver
   * - 2
     - ``TARGET_ERROR``
     - a target has been discarded
   * - 3
     - ``BIST_DONE``
     - a BIST run has completed

.. list-table:: BIST_CTRL fields
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 0
     - ``START``
     - write 1 to request a run, cleared by the block when the run has completed. A write of 0
       withdraws a request whose run has not begun, and a run that has begun always completes. A 1
       written while the run executes requests no further run
   * - 1
     - ``INJECT``
     - 1 flips write-data bit 0 of the selected macro during the BIST writes of a run
   * - 9:4
     - ``INJECT_MACRO``
     - the selected macro, ``8*p + m`` for macro ``m`` of slot ``p``
   * - others
     -
     - read 0, writes ignored

The macro index ``m`` within a slot is 0 and 1 for the two macros of field buffer A, 2 and 3 for
field buffer B, 4 and 5 for target buffers 0 and 1, 6 for the FFT delay 64 (64x64) and 7 for the FFT
delay 32 (32x46).

Events and interrupt
--------------------

Each event travels from the core to the register file on its own four-phase handshake and sets its
``IRQ_STATUS`` bit. A second event of one kind that comes before the register file has seen the
first merges with it and is reported once. One that comes after the register file has seen the
first is held in the core and reported when the handshake is idle again, so it sets the status bit
again even if you cleared the bit in between. ``TARGET_ERRORS`` and ``SUBFRAME_COUNT`` count every
event, merged or not.

The time to the status bit is counted in core cycles from the event as you see it. For TARGET_ERROR
that is the beat that discards a target, for TILE_SENT beat 2,047 of a phase tile taken by the panel
driver, for SUBFRAME_DONE the edge at which ``STATUS.BUSY`` falls, and for BIST_DONE the edge at
which ``STATUS.BIST_DONE`` rises. With the handshake idle, the bit is set within 4 core cycles. An
event held behind a busy handshake sets it within 24 core cycles.

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` from a register, so it follows a change of either register
one ``axi_clk`` cycle later. It stays high until you clear the bits or the enables.

Memory BIST
-----------

To run the memory BIST you write ``START`` as 1, with ``INJECT`` and ``INJECT_MACRO`` in the same
write or an earlier one, then wait for ``BIST_DONE`` (status bit or event), and read ``BIST_FAIL_LO``
and ``BIST_FAIL_HI``. ``INJECT`` and ``INJECT_MACRO`` are sampled when the run begins, so a later
write applies to the next run.

From the cycle in which the core sees ``START`` until the run has completed, no sub-frame starts. The
run begins when ``START`` is 1, the core is out of reset, no sub-frame runs and neither target buffer
is in state PHASES, so a running sub-frame finishes and its tile is read out first. It begins within
24 core cycles after the last of these conditions holds. While the run waits, target loading goes on
as usual. The run clears the fail flags, sets ``BIST_BUSY`` and clears ``BIST_DONE`` and
``FIELD_VALID``. The fail flags read clear within 16 core cycles after the run begins, so read them
after ``BIST_DONE``. ``target_ready`` falls one cycle after the run begins, so it can still be high
in the run's first cycle, and it stays low until the run ends.

On an idle block with both target buffers EMPTY, a run holds ``target_ready`` low for 5,156 core
cycles. With the BIST_DONE event enabled, ``irq`` rises 5,162 core cycles (4.87 us) after the edge at
which ``s_axi_bvalid`` of the ``START`` write rises.

At the end of the run both target buffers are EMPTY and the load, sub-frame and readout pointers are
back at 0. Every target that is complete or partly loaded at the end of the run is discarded without
a target error and without an event, and so is a beat taken in the run's first cycle. A target that
the discard rules end while the run waits counts in ``TARGET_ERRORS`` and raises TARGET_ERROR as
usual. The beats held in the input skid buffer are dropped and the partitions' load counters are
cleared, so the next beat offered after the run is beat 0 of a new target. ``START`` and
``BIST_BUSY`` then clear, and ``BIST_DONE`` and the BIST_DONE event are set.

``START`` is cleared by the block in the few cycles after the run completes. A 1 written in that
time is held, ``START`` reads 1, and the next run is requested as soon as the clearing is over.
A 0 written while a run waits withdraws the request. A 0 written during a run does not stop it, and
a 1 written while the run executes requests no further run.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AXI write and read in the same cycle, same or different register
     - both proceed, and the read returns the value from before the write
   * - write address and write data in either order or together
     - the order is free, the write happens when the later one is accepted
   * - a second write or read while one is open
     - it waits, because the ready is low until the open response has been taken
   * - ``IRQ_STATUS`` write of 1 and the same event in one ``axi_clk`` cycle
     - the bit stays set, so no event is lost
   * - ``CTRL.RUN`` cleared during a sub-frame
     - the sub-frame finishes and its tile is read out, and no new sub-frame starts
   * - ``CTRL.ITERATIONS`` or ``CTRL.WARM`` written during a sub-frame
     - they are sampled at sub-frame start, so the change applies from the next sub-frame
   * - ``CTRL.WARM`` is 1 but ``FIELD_VALID`` is 0
     - the sub-frame starts cold
   * - ``BIST_CTRL.START`` during a sub-frame or a readout
     - the run waits for both to finish, and no new sub-frame starts meanwhile
   * - ``BIST_CTRL.START`` while the core is in reset
     - the run begins after the reset
   * - ``BIST_CTRL.START`` written 0 while a run waits
     - the request is withdrawn and no run begins
   * - ``BIST_CTRL`` written during a run
     - the run completes, ``INJECT`` and ``INJECT_MACRO`` apply to the next run, and a 1 in
       ``START`` requests no further run
   * - ``BIST_CTRL.START`` written 1 while the block clears it after a run
     - the 1 is held and reads back, and the next run is requested once the clearing is over
   * - target beats while a BIST run waits
     - they are taken as usual. A target that the discard rules end counts in ``TARGET_ERRORS`` and
       raises TARGET_ERROR as usual, and the target that is loading or complete at the end of the run
       is discarded without a target error
   * - target beats during a BIST run
     - a beat can be taken in the run's first cycle and is discarded, and none are taken after it
       because ``target_ready`` is low
   * - target of sub-frame ``k+2`` offered before phase tile ``k`` has left
     - it waits with ``target_ready`` low, and the readout goes on
   * - beat offered in the cycle in which its buffer becomes EMPTY
     - ``target_ready`` rises one cycle later, at the earliest
   * - two events of one kind within a few cycles
     - if the register file had not yet seen the first, the two are reported as one. Otherwise the
       second is reported on its own and sets the status bit again. ``TARGET_ERRORS`` counts every
       discard
   * - register read while a core counter changes
     - the read returns the count before or after the change, never a mixture, because the value is
       sampled in one cycle
   * - core reset during a target transfer
     - the beats taken so far are lost. The next beat taken after the reset is beat 0
   * - core reset during phase readout
     - ``phase_valid`` falls, the rest of the tile and its ``phase_last`` are not sent, and the tile is
       lost
   * - sub-frame finishes its iterations while the previous tile is still being read out
     - its end waits until that tile has left, with ``STATUS.BUSY`` still 1, and then its buffer
       moves to PHASES and SUBFRAME_DONE is raised
   * - core reset during an AXI transfer
     - the transfer completes normally, and core values read as their reset values
   * - AXI reset during an AXI transfer
     - the transfer is dropped without a response, and the host must be reset with it
   * - AXI reset during a sub-frame, readout, load or BIST run
     - these go on, but no new sub-frame starts until ``RUN`` is written again
   * - AXI reset while a BIST run waits to begin
     - the request is withdrawn
   * - event raised while the register file is in reset
     - an event raised in the first 4 axi cycles after ``axi_rst_n`` falls may be cleared by the
       reset, and a later one is reported after the reset
   * - both resets together, released in any order
     - each has its own effect, and the order of release is free

What each reset does at the ports
=================================

A port never accepts a transfer while the logic behind it is in reset, and neither reset alone
creates an event. The times below are counted from the pin's edge in cycles of the named clock. A
reset shorter than its minimum length is not allowed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ports
     - ``core_rst_n``
     - ``axi_rst_n``
   * - ``target_ready``
     - low within 8 core cycles of the falling edge. High again with the reset-done flag, at most 16
       core cycles after the rising edge. If ``BIST_CTRL.START`` is still 1, a run begins at once and
       ``target_ready`` follows the rules of Memory BIST
     - unchanged
   * - ``phase_valid``, ``phase_last``
     - low within 8 core cycles of the falling edge, and low until a sub-frame has ended after the
       reset
     - unchanged
   * - AXI4-Lite ready and valid outputs
     - unchanged
     - low within 4 axi cycles of the falling edge, the readies high again at most 8 axi cycles after
       the rising edge
   * - ``irq``
     - unchanged, events open at the reset are dropped
     - low within 4 axi cycles of the falling edge, then follows ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - register values
     - unchanged, core values read as reset values until ``CORE_READY`` is set
     - reset values
   * - ``scan_out``
     - the reset does not act in shift mode
     - the reset does not act in shift mode

An access in the first cycle after a reset is handled like any other. A target beat offered then
waits for ``target_ready`` and becomes beat 0. An AXI request waits for its ready and then completes
against the reset values. ``phase_valid`` stays low until the first sub-frame after the reset has
ended.

Partition ports
===============

Every port of ``cgh_partition`` is on its spine edge. Every port except ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` is registered inside the partition next to its pin, on ``core_clk``.
The top reaches every slot through the same number of register stages on every bus, so the slots see
the same timing apart from the stagger set by ``slot_id``. For the partition's own timing, each port
has an external delay of 566 ps (60% of the period), and the inside path from pin to port register
has the rest.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset tree
   * - ``slot_id``
     - in
     - 3
     - slot number 0 to 7, tied at the top
   * - ``seq_start``
     - in
     - 1
     - one-cycle pulse that starts a pass, whose first sample enters the FFT N + 9 + ``slot_id``
       cycles later, N being ``CORDIC_ITERATIONS``
   * - ``seq_pass``
     - in
     - 2
     - pass kind, 0 P1, 1 P2, 2 P3, 3 P4, valid with ``seq_start``
   * - ``seq_shift``
     - in
     - 4
     - output shift 0 to 8, valid with ``seq_start``
   * - ``seq_cold``
     - in
     - 1
     - with P1, use the cold-start field instead of buffer A
   * - ``seq_last``
     - in
     - 1
     - with P4, last iteration, so the phases are also packed into target buffer ``seq_tbuf``
   * - ``seq_tbuf``
     - in
     - 1
     - the sub-frame's target buffer, read by P2 and written by the last P4
   * - ``stat_done``
     - out
     - 1
     - one-cycle pulse, the write side of a pass has finished
   * - ``stat_pass``
     - out
     - 2
     - pass kind of ``stat_done``
   * - ``stat_peak``
     - out
     - 5
     - leading-zero count of the pass peak, 0 to 22, valid with ``stat_done``
   * - ``stat_sat``
     - out
     - 12
     - samples saturated in the pass, 0 to 2,048, valid with ``stat_done``
   * - ``xchg_out_valid``, ``xchg_out_data``
     - out
     - 1, 32
     - exchange sample ``{I[15:0], Q[15:0]}``
   * - ``xchg_in_valid``, ``xchg_in_data``
     - in
     - 1, 32
     - exchange sample ``{I[15:0], Q[15:0]}``
   * - ``load_valid``
     - in
     - 1
     - one target beat for this partition
   * - ``load_buf``
     - in
     - 1
     - target buffer of the beat
   * - ``load_data``
     - in
     - 64
     - eight amplitudes, pixel ``k`` in bits ``8k+7`` to ``8k``
   * - ``load_clear``
     - in
     - 1
     - pulse, returns the load counter to word 0 after a discard
   * - ``phase_ready``
     - in
     - 1
     - credit, each cycle it is high allows one more phase beat
   * - ``phase_buf``
     - in
     - 1
     - target buffer to read the phases from, constant during a readout
   * - ``phase_valid``, ``phase_data``
     - out
     - 1, 64
     - phase beat, pixel ``k`` in bits ``8k+7`` to ``8k``, sent only against a credit
   * - ``bist_active``
     - in
     - 1
     - level, every macro input comes from its BIST collar
   * - ``bist_valid``, ``bist_write``, ``bist_read``
     - in
     - 1 each
     - a March operation this cycle, which writes, or reads and compares
   * - ``bist_addr``
     - in
     - 8
     - address 0 to 255, a macro ignores addresses at or above its depth
   * - ``bist_invert``, ``bist_checker``
     - in
     - 1 each
     - data background, inverted, and all zeros (0) or checkerboard (1)
   * - ``bist_clear``
     - in
     - 1
     - pulse, clears the fail flags
   * - ``bist_inject``, ``bist_inject_sel``
     - in
     - 1, 3
     - level, flips write-data bit 0 of macro ``bist_inject_sel`` during BIST writes
   * - ``bist_fail``
     - out
     - 8
     - sticky fail flag of each macro, bit ``m`` for macro ``m``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains, stitched by the flow, ``scan_out`` tied to 0 in the RTL

Pass start and done
-------------------

The top sends ``seq_start`` to all slots in the same cycle. The sequencer issues a pass only when the
partition's read side is idle, and never has more than two passes with an open write side, which the
partition queues. ``stat_done`` is pulsed once for each pass. For P1 and P3 it comes when the 2,048
samples that arrived through the exchange have been written and the partition's own 2,048 outputs
have left its output stage. For P2 and P4 it comes when all 2,048 outputs have been written, and in a
last P4 also all 256 phase words.

The timing at the pins is the same for every pass kind. Cycle 0 is the cycle in which ``seq_start``
is high at the partition's pin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - ``xchg_out_valid`` first high at the pin (P1, P3)
     - N + 173 + ``slot_id``
   * - ``stat_done`` high at the pin (P2, P4)
     - 2 after the last constraint output
   * - ``stat_done`` high at the pin (P1, P3)
     - 2 after the later of the last exchange arrival at the input register and the output stage's
       end of pass, one cycle after its last sample

Of the cycles to the first exchange output, the FFT takes 160 and the output stage 4, and every pass
starts its reads after the lead that the specification gives (Cycle budget). A cold P1 starts its
generator at the beginning of the lead, so a cold and a warm pass have the same timing at the pins.

Exchange
--------

``xchg_out_valid`` is high for the 2,048 outputs of a P1 or P3 in consecutive cycles. A sample sent
by one slot appears at the destination's input register exactly six cycles after it left the
sender's output register. ``xchg_in_valid`` is high for each arrival, and the destination counts
arrivals from the start of the pass's write side to place them.

Target load
-----------

``load_valid`` carries the beats of this partition in tile order, two for each row of the target. The
partition writes each beat to the word of its load counter in buffer ``load_buf`` and counts up.
``load_clear`` returns the counter to 0. The top never sends ``load_clear`` in the same cycle as
``load_valid``. If the two did come together, the beat would be written at the old count and the
counter would then return to 0.

Phase readout
-------------

The top grants credits on ``phase_ready`` to one partition at a time, in slot order, and only while
its four-entry FIFO has room for every beat that the open credits can bring, so at most four credits
are open. The partition sends a beat for each credit, at most one every eight cycles, in the order
line 0 to 15 and beat 0 to 15 of each line. Its readout counter wraps to beat 0 after beat 255 and
is cleared only by a reset, not at the start of a last P4, because that P4 can start while the
partition is still sending the previous tile.

BIST bundle
-----------

The controller drives the ``bist_*`` inputs of all slots with the same values. While ``bist_active``
is high, the partition's functional macro accesses are blocked. The partition applies each operation
to its macros in the cycle after its port register. When the data of a read differs from the
pattern, the macro's fail flag is set within four cycles of the operation's arrival at the port. Only
``bist_clear`` and a reset clear it.

``bist_active`` must stay high for at least four cycles after the last operation. The FFT's two
macros compare on the datapath clock, whose gate closes when ``bist_active`` falls in the functional
mode, so a read in the last cycles would set no flag. The top's controller holds ``bist_active`` for
32 cycles after the last operation. With ``test_mode`` high the clock gates stay open and the flags
come within four cycles whenever ``bist_active`` falls.

Reset
-----

``rst_n`` resets the partition's control state (pass queue, counters, valid bits, fail flags, port
registers of control signals). Data registers and the macros keep their contents. The top holds
every partition's ``seq_*``, ``load_*``, ``phase_ready`` and ``bist_*`` inputs at their idle values
while that partition is in reset, and the partition holds ``stat_done``, ``xchg_out_valid`` and
``phase_valid`` low.
