Top clock tree and route
========================

Run top-route-1
---------------

The first top run to GDS used the views of partition-route-9. Global route had no overflow on any
layer and detailed route ended with no violation, so the spine's estimated congestion at placement
did not carry into routing. Timing did not close, for two causes that the clock tree report showed::

    worst slack max -205.64   (g_slot_up[7].u_bist_fail/stage[0][17] to u_regs/s_axi_rdata[25], core_clk to axi_clk)
    worst slack min -7941.64  (scan_en to u_regs/read_address[6], axi_clk)

- The tree builder balances the core_clk register tree against the partitions' own insertion,
  which their views carry, and put 15 delay buffers (about 360 ps at SS) ahead of the register
  tree's root. The axi_clk tree, built from its own pin, had no such delay, so every crossing from
  the core to the register file lost about 600 ps.
- The flow mode gave ``scan_en`` and ``test_mode`` a multicycle of 10 setup and 9 hold cycles
  without naming the capturing clock. At axi_clk registers the hold count was taken in core_clk
  cycles against a setup edge in axi_clk cycles, a hold requirement of 8.5 ns.

The final report read setup -72.2 ps, 300 slew violations and a setup clock skew of 505 ps.

The fixes: the post-tree script delays the axi_clk tree by a chain of BUFx12 at its pin until its
registers' mean arrival at SS matches the core_clk registers' (``CLOCK_BALANCE``), and the flow
mode's multicycles name the capturing clock, 10 and 9 cycles of core_clk, 5 and 4 of axi_clk.

Clock-tree trial
----------------

A clock tree on the same placement with the balancing chain took 26 buffers and left the two
means 1.0 ps apart. Repair after the tree reached -4.6 ps (``u_phase_out/fill[3]``, behind
``phase_ready``) with 3,391 hold buffers. Global route then showed the partitions' scan pins::

    final | ... |  -43.674 | ... | u_part4/scan_in[2]

Slot 3 ends the north row in the east and slot 4 starts the south row in the west. The views time
the 600 um hop between their scan pins at the functional period, in the flow and in the functional
sign-off mode alike. Each chain now passes a top flop halfway along that hop, and the top's
segment runs from slot 7 westward to its pin.

Run top-route-2
---------------

The top ran from synthesis on the views of partition-route-10 (before its slew ECO) with the
balancing chain, the corrected multicycles and the new scan order. The chain took 26 buffers and
left the means 10.4 ps apart. Repair after the tree reached +0.6 ps with 4,464 hold buffers. Global
route had no overflow and detailed route ended with no violation. At global route the worst path
was ``phase_ready`` to ``u_phase_out/fill[3]`` at -33.1 ps, and the flow's final report read setup
-54.4 ps (TNS -540 ps), hold -15.0 ps and 172 pins over the slew limit.

The ``phase_ready`` path has 350 ps of logic, most of it the fanout of the ready signal to 68
enables, against 518 ps. On a clock latency of about 900 ps the 5% OCV derate between the input
delay's reference register and the capturing register costs about 90 ps more, which the estimate at
placement did not show. It is open.

The GDS merge failed once on a missing partition layout, since the top's configuration named no
``ADDITIONAL_GDS``. It now names the partition's final GDS, and the merge with the ECO'd partition
layout passed. No sign-off run has read this database.
