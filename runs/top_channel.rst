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
