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

Run top-route-3
---------------

The top ran from synthesis on the views of partition-route-11, with a skid register behind the
phase output register, M7 straps every 4.416 um, a slew margin of 30% and the slew ECO stage. The
clock tree put 30 delay buffers ahead of the core_clk register tree, to the partitions' insertion,
and the balancing chain on axi_clk took 25 buffers and left 6.9 ps. After the tree, setup read
-45.8 ps before repair and 4,591 hold buffers went in. Global route had no overflow (M7 carries
0.05% of its capacity in signals) and detailed route ended with no violation. The flow's final
report read setup -36.4 ps and six pins over the slew limit.

The slew ECO stopped in its first step, since the violators' report now named ports::

    Error: eco_slew.tcl, 65 eco_slew: no pin phase_data[30]

It takes ports as well since. Its report, which holds every pin and port to 97% of 320 ps, listed
270 places, worst at the partitions' input pins (828 ps at ``u_part4/bist_inject``) and at the
phase outputs (726 ps at ``phase_data[30]``). The partition's view gave its inputs no slew limit and
the top's SDC gave its outputs none, so repair never saw them.

Sign-off run top-1
~~~~~~~~~~~~~~~~~~

The first whole sign-off run of the top read the database before the slew ECO::

    FAIL  structure    constant_output: s_axi_bresp, s_axi_rresp; unread_input: 22 AXI4-Lite bits;
                       drivers: 8 nets with drivers that can fight: scan_out[0] ...
    FAIL  equiv        macros: 8 of 1184 macro inputs differ from the synthesised netlist: u_part4/scan_in[0] ...
    FAIL  electrical   slew/func/SS: 28 pins over; worst phase_data[30] 0.7263 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.029793 ns, target_data[11] to u_target_in/load_data[11]; 72 of 9977 endpoints
                       output_setup/func/SS: -0.015922 ns, u_phase_out/u_port/phase_data[16] to phase_data[16]; 6 of 113
    FAIL  clocks       slew/func/TT: 79.582 ps (at most 60), g_slot_up[4].u_stat_data/stage[0][8]; 9 of 4430 pins over
    ERROR ir           power.sources: ['M9', 29.352, 27.65] lies on no wire of VDD
    FAIL  gatesim      cgh_partition.sv:361: Assertion failed in cgh_tb.dut.u_u_part0.amplitude_in_time
    FAIL  rtl          registers: 610 of 4393 registers' next states differ from the RTL
    PASS  bench, coverage, mutants, crossings, placement, grid, routing, lvs, corners, constrained,
          exceptions, sdc, power, macros, size, design, parasitics

Hold passed at every corner. The causes, as far as they were read:

- The AXI4-Lite responses are always OKAY and the two low address bits and write data bits 31 to 16
  are not read. These are now listed under ``[[allow]]`` with that reason.
- ``scan_stitch.tcl`` left the net from slot 7 named ``scan_out[i]`` after taking the port off it,
  and the Verilog writer then drove the port from both that net and the chain's last flop. The
  script now renames the net.
- The spine flop between slots 3 and 4 on each chain rewires ``u_part4/scan_in``, which the
  ``[[inserted]]`` entry now names.
- Electrical and the output miss: the stream registers are not beside their pins at the top, so the
  phase outputs and the ``target_data`` inputs cross the south margin. The top now fixes the
  registers of the stream ports beside their pins (``PORT_REGISTER_SKIP`` in its configuration), and
  the SDC holds the outputs to 320 ps.
- Clock slew: as in the partition, the registers over the limit sit on branch nets of the tree.
- IR: pdngen starts a strap pair with VSS unless told and measures its offset to a strap's centre,
  so the M7 and M9 straps of both rails were swapped and the M9 straps 0.8 um west of the bumps.
  The partition's feed points had therefore been taken at the other rail's M7 straps. The top's
  grid now starts with VDD and is centred as planned.
- gatesim: at the top the partitions are simulated from their RTL, whose assertions fire from a
  random start before the reset has reached them. Guarding them changes the partition's RTL and
  therefore its synthesis, which needs a partition run of its own, and it is open.
- rtl: 574 of the 684 points are unmatched registers of the top's own logic, among them the new
  phase skid register. They were not read further in this run.

Run top-route-4
---------------

The top ran from synthesis on the views of partition-route-12, whose inputs now carry the cells'
slew limit, with the fixes above: the stream ports' registers fixed beside their pins, the outputs
held to 320 ps, the registers moved off the tree's branch nets, the grid's straps started with VDD
and centred on the bumps, and the scan tail nets renamed. ``port_registers.tcl`` fixed the 67
registers of the phase outputs and ``target_ready`` beside their pins, but found none for the 64
``target_data`` inputs and ``phase_ready``, since each feeds more than a register within its
search depth::

    port_registers: 67 registers fixed beside their pins, farthest 1.10 um from the pin column
    port_registers: 67 ports without a port register: phase_ready {target_data[0]} ...
    post_cts: 7 registers moved off branch nets

After the tree, setup read -88.2 ps before repair and 4,555 hold buffers went in. Global route had
no overflow and repair there reached +0.06 ps. Detailed route ended with no violation. The flow's
final report read setup -28.8 ps (``target_data[49]`` to ``u_target_in/load_data[49]``), hold -11.4
ps (from ``u_part3`` to ``u_xchg/g_source[3].u_data``) and five pins over the slew limit. The cells
are 26,598 routed, taps and fill aside.

The make run was stopped before the slew ECO to leave time for sign-off, so this database is the
flow's ``finish`` result.

Sign-off run top-2 (part)
~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that the changes addressed were run on top-route-4 with ``--only`` (no drc, bench,
gatesim, rtl, coverage or mutants)::

    PASS  structure    (failed only on its stale pending row)
    PASS  power        19.13 mW on the run test=workload, mode func, corner TT
    PASS  ir           VDD 1.1496 % (at most 1.8), 8.05 mV at clkbuf_leaf_141_core_clk_regs
                       VSS 1.5759 % (at most 1.8), 11 mV at clkbuf_5_1_0_core_clk_regs
    PASS  lvs, routing, grid, placement
    FAIL  electrical   slew/func/SS: 5 pins over; worst s_axi_awready 0.3616 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.027815 ns, target_data[49] to u_target_in/load_data[49]; 15 of 9977 endpoints
                       hold/func/FF: -0.017524 ns, u_part3/xchg_out_data[27] to u_xchg/g_source[3].u_data/stage[0][27]; 34 endpoints
    FAIL  clocks       port_skew/func/SS/core_clk: 0.062666 ns (at most 0.04715), u_xchg/g_destination[0].u_valid/stage[0][2]; 24 of 210
                       slew/func/TT: 69.648 ps (at most 60), u_reset/u_axi_sync/meta; 2 of 4430 pins over
    FAIL  levels       cgh_partition: no run of its own has judged this GDS
    ERROR equiv        [[inserted]] ports: u_part4/scan_in* matches no port of the final netlist

Against run top-1, the structure check and the grid's feed points are fixed, the slew misses fell
from 28 to 5 and the clock slew misses from 9 to 2, and the phase outputs now meet their budget.
Hold got worse at the partitions' exchange outputs (-17.5 ps at FF, from +1.6 ps) and the exchange's
port registers at the top are now 63 ps from the mean clock arrival against 47. The
``target_data`` inputs still miss, since their registers were not fixed beside the pins.

The IR figures leave out the partitions' own current: the note says that the power of
``cgh_partition`` counts only as its Liberty view states, which is none, because the levels check
did not find a run of the partition that judged this GDS (its run 14 had named the files by another
path). The top's 19 mW alone drops 1.58% at the spine's centre, where the crossbar sits between bump
columns, so the top's grid needs more than this run shows. The maps at 1.25 times are
``runs/ir_cgh_top_VDD.png`` and ``runs/ir_cgh_top_VSS.png``.
