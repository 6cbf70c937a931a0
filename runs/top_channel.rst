Top centre channel, scan order and port registers' clock
=========================================================

Run top-route-6
---------------

The top was built again from top-route-5's placement (partition-route-13's views) with the hold
margin back at 15 ps. Hold repair after the tree again stopped at -71.4 ps on one endpoint,
``u_phase_out/fifo_data[93]/SI`` (RSZ-0064), and global routing was stopped after 28 of its 30
extra iterations with overflow left. The failed database of top-route-5 and the placement of this
run showed the cause:

- The stream pins lie on the south edge at x = 385 to 423 um, over the 10.4 um channel between
  slots 5 and 6 (x = 399.2 to 409.5 um), and the placer pulled the phase FIFO and the target pipeline
  after the 200 registers fixed beside those pins. The channel held 615 scan flops, 338 placement
  buffers and, after the tree, 2,201 hold buffers (top-route-4: 522 flops and 217 hold buffers).
- The clock tree builder put the core_clk register tree's root in that channel (x 401, y 105), so its
  branches ran down the channel and back up into the spine.
- Of the 16,735 congestion markers of top-route-5, all lay over x = 200 to 600 um and y = 0 to
  200 um, on nets between channel cells and the spine (``net7294``: a hold buffer at y 104 driven
  from y 173).
- The unrepaired hold path was a scan hop from an axi_clk register of the register file to a
  core_clk FIFO register in the channel: the chains took every eighth flop by x alone and so crossed
  between the two clocks at hundreds of hops.

Run top-route-7
---------------

Two changes, both in the flow:

- ``channel_blockages.tcl`` (before the first global placement) puts soft placement blockages over
  every area beside the partitions but the spine and a pocket at the south pins (20 um deep, 10 um
  beyond the pins on each side). Repair and clock buffers may still be legalised under them.
- ``scan_stitch.tcl`` traces each top flop's clock to its port and gives each chain its share of the
  core_clk flops first and then of the axi_clk flops, ending on the axi_clk flop nearest its
  ``scan_out`` pin. Each chain crosses between the clocks once. The register file stands near the
  spine's centre, so a chain now ends about 393 um from its pin, against 52 to 62 um before.

At placement the channel held 49 scan flops, 204 placement and 251 wire buffers. After the tree the
register tree's root stood in the spine, the core_clk registers arrived between 816 and 901 ps at
SS (mean 844 ps, estimate with M5 clock wires), and the unrepaired scan hold was gone; hold repair
stopped at -31.7 ps on ``g_slot_up[2].u_stat_data/stage[43]/D``, a partition output. Setup after
repair read +0.1 ps. Global routing still ended with overflow (GRT-0116), 2,016 in total against
27,028, and every marker lay in the pin pocket (x = 350 to 450 um, y = 0 to 50 um). The nets there
were scan hops between the pocket's registers and the spine: ordered by x, every chain went down
the channel and back at each pocket register (``net8908``: a wire buffer at y 92 to
``u_phase_out/u_port/phase_data[4]/SI`` at y 6). The latest registers were the phase port registers
in the pocket, 57 ps after the mean, against the 47.2 ps that sign-off allows port registers.

Trial top-route-8
-----------------

Two more flow changes, judged at global route on top-route-7's floorplan:

- ``scan_stitch.tcl`` sorts the flops south of the spine (294 at the first placement) as if they
  stood at their mean x, so that each chain takes its share of them in one visit.
- ``post_cts.tcl`` moves the late leaves of the registers south of the spine up the register tree:
  each leaf, with the repair and single-load buffers above it, moves from its branch buffer's output
  to that buffer's input while its registers are more than 20 ps after the mean arrival at SS
  (measured as sign-off measures port skew, the middle of early and late), and only where that does
  not make them earlier by more than they were late.

Global routing then ended with no overflow on any layer (usage 8.3%). The post-tree step moved three
subtrees in three passes (for example ``clkbuf_5_16_0_core_clk_regs``, 183 registers, 47.1 ps late,
then 25.5 ps late, each time one level up). On that tree the core_clk registers arrived between
795.8 and 872.6 ps at SS against a mean of 841.3 ps, none more than 47.2 ps from it (estimate with
M5 clock wires, on the trial's own tree, ``build_t3``). After global route the flow's report read setup
-11.0 ps (in the axi_clk group, from ``g_slot_up[0].u_bist_fail/q[5]`` to ``u_regs/s_axi_rdata[5]``),
and its hold repair ended at +13.7 ps against its 15 ps margin. The trial was not routed further.

The final top run (below) takes all four changes, on the views of partition-route-14, whose outputs
hold 40 ps past the mean clock arrival.

Run partition-route-15
----------------------

Sign-off run 17 found the FFT's 32x46 register file clocked from the wrong tree (see
``partition_route.rst``). The partition ran again from the clock tree of partition-route-14 with
``post_cts.tcl`` taking only leaves of a macro's own tree: the register file now hangs on a leaf of
the datapath clock. 8,235 hold buffers went in, detailed route ended with no violation, and the
flow's final report read setup +36.2 ps.

Sign-off run 18 on it signed the partition off::

    PASS  ir           drop/VDD 0.45629 % (at most 0.6), 3.19 mV at u_fft/u_delay32/u_macro (102.454, 120.624)
                       drop/VSS 0.37357 % (at most 0.6), 2.62 mV at u_fft/u_delay32/u_macro (102.454, 119.856)
    PASS  rtl          registers: 7842 of 7842 registers' next states proved equal to the RTL
    PASS  clocks       port_skew/func/SS/core_clk 0.01508 ns (at most 0.04715); 0 of 269 port registers over
                       slew/func/TT 22.144 ps (at most 60); 0 of 7472 pins over
    PASS  slack        setup/func/SS 0.036152 ns; hold/func/SS 0.010566 ns
    figures: setup_slack_ns=0.036152 hold_slack_ns=0.010566 power_mw=86.813
    SIGNOFF PASS cgh_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run top-route-9
---------------

The top ran from synthesis with the four changes above, on the views of partition-route-14; the
partition was then rebuilt as partition-route-15, whose pins, outline and output timing are the
same, and the top's GDS was merged again with partition-route-15's layout before sign-off, which
reads partition-route-15's views. The post-tree step moved subtrees in three passes; two small
leaves in the pocket (``clkbuf_leaf_339`` and ``clkbuf_leaf_340``, 14 registers) stayed about 64
ps late at the estimate after each move, since their lateness lies below the moved node. Global
route had no overflow (usage 8.4%), detailed route ended with no violation after 48 minutes, and
the slew ECO swapped seven drivers. The ECO first stopped on a port in its violators' list
(STA-0100 from ``get_nets -of_objects`` on a port); it now finds a port's net by name. The flow's
final report read setup -53.1 ps (``u_regs/bist_request`` to ``u_seq/drop_row[4]``) and hold -31.0
ps (``phase_ready`` to ``u_phase_out/u_port/phase_data[44]``). The top has 25,988 cells routed,
taps and fill aside, 3.4% of them SLVT.

Sign-off run top-3
~~~~~~~~~~~~~~~~~~

The whole sign-off run read top-route-9. The equivalence, RTL, gate-level and DRC checks now pass,
so their pending rows were stale and failed the run; they are removed. LVS, routing, levels (with
run 18), bench, coverage and mutants pass. The misses::

    FAIL  equiv        fail pending/*: nothing fails under the pending row cgh_top:equiv: remove the row
    FAIL  rtl          fail pending/*: nothing fails under the pending row cgh_top:rtl: remove the row
    FAIL  gatesim      fail pending/*: nothing fails under the pending row cgh_top:gatesim: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row cgh_top:drc: remove the row
    OPEN  electrical   fail slew/func/SS: 4 pins over; worst u_part4/scan_in[0] 0.9637 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.053082 ns, u_regs/bist_request$_SDFF_PP0_/QN to
                       u_seq/drop_row[4]$_DFFE_PP_/D; 33 of 9983 endpoints miss
                       fail hold/func/FF: -0.018358 ns, phase_ready to u_phase_out/u_port/phase_data[44]$_DFFE_PP_/D;
                       9 of 9981 endpoints miss
    OPEN  clocks       fail slew/func/TT: 90.276 ps (at most 60), u_regs/write_data[0]$_DFFE_PP_/CLK; 81 of 4433 pins over
                       fail port_skew/func/TT/core_clk: 0.048652 ns (at most 0.04715),
                       u_phase_out/u_port/phase_data[6]$_DFFE_PP_/CLK at 0.6304, mean 0.5818; 33 of 202 port registers over
                       fail port_skew/func/FF/core_clk: 0.053864 ns; 57 of 202 port registers over
    OPEN  ir           fail drop/VDD: 2.0689 % (at most 1.8), 14.5 mV at u_part2 (503.712, 290.788)

Read so far:

- The setup miss crosses from axi_clk to core_clk into the sequencer's deep drop logic (flat
  timing on top-route-4 missed in the same logic).
- The hold miss on ``phase_ready`` and the port skew at TT and FF both sit at the phase port
  registers in the pocket, which arrive late; the leaves that stayed late after the post-tree step
  are the first suspects. At SS the port skew passes.
- ``u_part4/scan_in[0]`` is the scan hop from the spine register ``scan_spine[0]`` to slot 4. Its
  last repeater (``wire7811``, a BUFx12f) stands at x 472 um in the spine, so one net spans the
  spine to slot 4's pins in the west; ``scan_in[1]`` has a BUFx3 at x 274 um.
- The clock slew at the register file's registers is new in this run and not yet read.
- The IR miss is the tool row's: sign-off draws each partition's current at its pin straps'
  centres.

The run's verdict::

    SIGNOFF FAIL cgh_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, drc; open: ir, slack, clocks, electrical

Own checks on the same databases (tests/flat, tests/ir_top, tests/scan, tests/mbist) are in the
table of ``runs/own_checks.rst``.
