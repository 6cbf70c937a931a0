==============================
Tilefish-CGH integration notes
==============================

Tilefish-CGH is delivered as one hardened top level, ``cgh_top``, of 808.704 by 375.3 um with eight
hardened partitions inside. You connect two clocks, two resets, an AXI4-Lite slave, an interrupt,
two 64-bit pixel streams, the scan ports and the power bumps. The ports and registers are specified
in the interface specification, and the sizes below are derived in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - pin
     - period
     - requirement
   * - ``core_clk``
     - 0.943 ns
     - 1.06 GHz, 50% duty cycle
   * - ``axi_clk``
     - 1.886 ns
     - ``core_clk`` divided by two, each rising edge within 20 ps of the coinciding ``core_clk`` rising edge

The block treats the two clocks as synchronous and times every path between them, so you must keep
``axi_clk`` phase-locked to ``core_clk``. The divider is outside the block. Its skew between the two
clock pins, either way, must stay within 20 ps at every corner. The block's constraints model this
skew as source latency on ``axi_clk`` (-20 ps early, +20 ps late), and its own ``axi_clk`` tree is
balanced to the ``core_clk`` tree. A larger skew is not covered by sign-off.

In shift mode you drive both clock pins with the same 100 MHz clock, in phase, because a top-level
scan chain holds flops of both domains.

Resets
======

``core_rst_n`` resets the engine, the streams and the eight partitions. ``axi_rst_n`` resets the
register file and the AXI4-Lite slave. Both are active low and asynchronous at the pins, and the
block synchronises them. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pin
     - minimum low time
     - ready after the rising edge
   * - ``core_rst_n``
     - 16 core cycles (15.1 ns)
     - ``STATUS.CORE_READY`` and ``target_ready`` within 16 core cycles
   * - ``axi_rst_n``
     - 8 axi cycles (15.1 ns)
     - AXI4-Lite ready outputs within 8 axi cycles

The order of assertion and release is free. At power-up you may assert both together for at least
16 core cycles and release them in either order. After the release you can poll
``STATUS.CORE_READY`` to see that the engine is ready. A reset of one domain alone is allowed in
operation. A core reset keeps the register settings, so a set ``CTRL.RUN`` restarts sub-frames once
a target has been loaded. An AXI reset stops new sub-frames until the host writes ``CTRL`` again.
The host's AXI4-Lite master should be reset together with ``axi_rst_n``, because a transfer open at
the reset gets no response. The video pipeline and the panel driver should be reset together with
``core_rst_n``. If they are not, the block discards the rest of a target that the reset cut (one
target error), and the panel driver must drop a phase tile that ended without ``phase_last``.

Streams at the pins
===================

Both streams are on ``core_clk`` and on the south edge, beside the foot of the centre channel of the
south row. The block has registers right behind these pins.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - pins
     - budget
     - note
   * - ``target_valid``, ``target_data``, ``target_last``
     - 425 ps input delay
     - sampled at edges where ``target_ready`` is high
   * - ``target_ready``
     - 470 ps output delay
     - from a register
   * - ``phase_valid``, ``phase_data``, ``phase_last``
     - 470 ps output delay
     - from a register, held until taken
   * - ``phase_ready``
     - 425 ps input delay
     - acts at the same edge

The target stream may run at one beat a cycle. The phase stream gives one beat every eight cycles on
average and may give beats back to back after a stall. A phase tile takes about 16,500 cycles and
a target at least 2,048. The panel driver must take phases without waiting for the video pipeline,
because the block accepts the target after next only after the phase tile has left. At 25
iterations the two together may take up to about 186,250 cycles of stalls in each sub-frame without
delaying the iterations (the interface specification derives this bound). A longer stall of the
panel driver delays the end of the next sub-frame and its SUBFRAME_DONE.

Interrupt
=========

``irq`` is an active-high level from a register on ``axi_clk``, with an output budget of 850 ps. It
is high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_ENABLE``. You clear it by
writing 1 to the status bits. The events are sub-frame done, tile sent, target error and BIST done.
Two events of one kind a few cycles apart may set their bit only once, so count sub-frames and
discarded targets with ``SUBFRAME_COUNT`` and ``TARGET_ERRORS``.

Memory BIST
===========

The BIST tests all 64 SRAM macros in parallel in about 5,200 core cycles (4.9 us). You run it as
follows:

#. Stop the target stream or let it finish, because every target taken before the end of the run
   is discarded, also one taken while the run waits.
#. Write ``BIST_CTRL`` with ``START`` set (and ``INJECT`` clear).
#. Wait for ``STATUS.BIST_DONE`` or the BIST_DONE interrupt.
#. Read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. Any set bit names a failing macro, and
   ``STATUS.BIST_FAIL`` is their OR.

The run waits for a running sub-frame and its readout, and no sub-frame starts from your write
until the run ends. To check the BIST itself, run it once more
with ``INJECT`` set and ``INJECT_MACRO`` naming one macro, and only that macro's bit must be set.
After a run the panel field is not valid, so the next sub-frame starts cold. A tester can hold
``test_mode`` at 1 through the run, and the result is the same.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pin
     - use
   * - ``scan_en``
     - 1 shifts the chains, 0 in function mode
   * - ``test_mode``
     - 1 in test, holds the clock gates open with ``scan_en``, 0 in function mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains

Chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of partitions 0 to 7 in slot order, with one
top flop between slots 3 and 4, and then through the top's own segment, which ends beside the west
pins. A chain held 8,017 flops at the
top's placement (run top-place-2), about 80 us of shift at 100 MHz. The scan ports have budgets of 2.5 ns at the 10 ns shift period. The reset synchronisers
are not on the chains.

Power
=====

The block's supplies are VDD and VSS on M9, under bumps on a 50 um pitch that cover the whole die in
columns alternating between VDD and VSS, westmost column VDD. On this die that is 14 columns by 6
rows, 42 bumps a rail, each fed through a pad taken as 20 um across. M8 and M9 carry power only.
Signals use M1 to M7.

The static IR drop stays within 3% of the supply on each rail at 1.25 times the peak power of the
sustained-iteration workload, at each level and flat. The level shares are 0.75% in the partitions
and 2.25% in the top at 1.25 times peak (0.6% and 1.8% at peak). The hand-off includes IR maps of
both rails at 1.25 times peak power. Rough estimates of the peak power are 190 mW of macros and
150 mW of logic.

Hand-off views
==============

``make`` builds these views for ``cgh_top`` and for ``cgh_partition`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - final layout of each level, the top with the partition's layout merged
   * - LEF
     - abstract of each level with pins, obstructions and the M9 supply straps
   * - Liberty
     - timing model of each level at the SS and FF corners
   * - netlist
     - final Verilog netlist of each level, with scan
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - constraints of each level for the function and shift modes
   * - IR maps
     - static drop of VDD and VSS at 1.25 times peak power, at each level and flat
