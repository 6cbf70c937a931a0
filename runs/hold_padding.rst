Hold padding on the top's port paths
====================================

The top's worst setup path on the release 1.0 database (top-route-15, sign-off run top-12) was a
port path, ``target_valid`` to ``u_target_in/spare_valid``, at +5.8 ps, and it carried seven hold
buffers while its endpoint kept 45.5 ps of hold at FF. ``target_data[32]`` to
``u_target_in/load_data[32]`` was the same (+7.5 ps of setup, 45.9 ps of hold, six buffers).

Where the buffers came from
---------------------------

All seven buffers on ``target_valid`` (``hold8604``, ``hold8587``, ``hold8605``,
``u_target_in/hold8606``, ``u_target_in/hold8588``, ``u_target_in/hold8589``, ``hold8590``) are in
the database that the tree stage writes (``4_1_cts.odb``), so they come from the repair that
``flow/scripts/post_cts.tcl`` runs after the tree: ``repair_timing`` with ``HOLD_SLACK_MARGIN`` =
15 ps, the slow and fast corners loaded in one session, parasitics estimated from placement with
the clock wires as M5. The repair at global route and the hold ECO added none of them.

The tree stage was run again on a copy of the placed database with a probe around the repair
(hold at FF and setup at SS of ``target_valid``'s five registers and ``load_data[32]``, in the
flow's own estimate):

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold at FF before the repair
     - hold at FF after the repair
     - end of the tree stage
     - sign-off top-12
   * - ``spare_valid``
     - -40.1 ps
     - +36.5 ps
     - +38.4 ps
     - +45.5 ps
   * - ``head_valid``
     - -37.7 ps
     - +28.2 ps
     - +30.1 ps
     - +30.5 ps
   * - ``target_ready``
     - -39.5 ps
     - +34.6 ps
     - +36.3 ps
     - +31.8 ps
   * - ``last_pending``
     - -36.3 ps
     - +30.6 ps
     - +32.5 ps
     - +38.9 ps
   * - ``load_data[32]``
     - -24.2 ps
     - +43.9 ps
     - +48.3 ps
     - +45.9 ps

The repair overshoots its 15 ps margin by 13 to 29 ps on these registers. It pads the input's
shared segment, ahead of the fanout, in whole BUFx2 steps of about 12 ps at FF until the tightest
register passes, and the registers with a longer own branch then keep the excess. The SLVT recovery
that follows the repair moved them by 1.7 to 4.4 ps. Each buffer costs about 26 to 45 ps at SS, so
the 231.5 ps of buffers were two thirds of the path's 368.4 ps.

The hold ECO then saw these paths 12.6 ps worse than sign-off. It read the SDC before its SPEF, so
``at_mean_arrival`` picked the ports' reference register on a tree without wires, a register
23 ps earlier at FF than sign-off's. The setup ECO had the same fault the other way round
(runs/eco_extraction.rst).

Fix
---

Both ECOs now read their SPEF first, at each corner, and then the constraints. On the release
database the hold ECO's session then reads the same hold at these registers as sign-off
(+45.5, +30.5, +31.8, +38.9 and +45.9 ps).

The hold ECO (``flow/scripts/eco_fix.tcl``, part of ``make top``) takes out what the ports do not
need. It walks from every functional input port through gates to registers, macros and
partitions, and lists the delay buffers on the way (the repair's ``hold*`` and its own
``eco_hold_*``). For each it times the worst hold path through it to every endpoint. A buffer is
taken out when every endpoint behind it keeps its margin without it (15 ps at registers, 35 ps at
partition pins, the margins that the ECO adds buffers for), and each of those endpoints is charged
with the buffer's delay, plus a tenth and 1 ps for the joined wire. Shared segments go first, since
a buffer there delays every endpoint behind it. A buffer that stays is then swapped to the LVT or
SLVT twin when the endpoints' hold, timed with the swap, still keeps the margin. The buffers are
taken out before the router's first pass, and the joined nets are routed again. The scan ports are
left out, since the session times the functional mode alone.

As a trial, the ECOs were run again on a copy of the release database, on the partition's views
of release 1.0. The hold ECO took out 91 of the 658 delay buffers on port paths and swapped 140.
On ``target_valid`` it took out ``hold8587`` on the shared segment, which ``head_valid``'s 30.5 ps
allowed, and swapped ``hold8590`` to SLVT. The first attempt stopped in the global router
(GRT-0703), since the buffers were taken out between its incremental steps, and the buffers now go
before its first pass. Sign-off's slack and electrical checks on the trial read +10.5 ps of setup
and +4.5 ps of hold at FF, with ``target_*`` at +21.7 ps of setup, and its DRC with seed 2 passed
on 616 windows.

Result
------

The top was built again from synthesis with these ECOs and the partition's measured views
(top-route-16; runs/handoff.rst for the views). The hold ECO took out 32 of the 555 delay buffers
on port paths, swapped 135 to a faster flavour, and added 97 delay buffers before 88 pins short of their
margin, most of them at ``u_regs/s_axi_rdata`` (15), ``u_target_in/spare_data`` (11) and
``g_slot_up[*].u_stat_data`` (10). The setup ECO, with its margin back at 5 ps, swapped 81 cells to SLVT. Sign-off
run top-13 (``scripts/port_slack.py``):

.. list-table::
   :header-rows: 1

   * - port group
     - setup at SS, top-12
     - setup at SS, top-13
     - hold at FF, top-12
     - hold at FF, top-13
   * - ``target_*`` in
     - +5.8 ps
     - +26.7 ps
     - +21.4 ps
     - +14.4 ps
   * - ``target_ready`` out
     - +196.6 ps
     - +216.3 ps
     - +112.9 ps
     - +99.6 ps
   * - ``phase_ready`` in
     - +11.5 ps
     - +7.6 ps
     - +9.8 ps
     - +16.0 ps
   * - ``phase_*`` out
     - +202.6 ps
     - +203.2 ps
     - +73.3 ps
     - +75.3 ps
   * - ``s_axi_*`` in
     - +215.9 ps
     - +322.4 ps
     - +20.6 ps
     - +18.7 ps
   * - ``s_axi_*`` out
     - +410.9 ps
     - +396.8 ps
     - +63.8 ps
     - +51.6 ps
   * - ports to partition pins
     - +234.7 ps
     - +269.5 ps
     - +62.5 ps
     - +35.0 ps

The ``target_*`` inputs gained 20.9 ps of setup and keep 14.4 ps of hold at FF, against the 15 ps
that the ECO aims at. ``phase_ready`` lost 3.9 ps of setup: it fans out to 64 phase registers
through two shared slew buffers, and the hold ECO gave ``phase_data[29]`` a delay buffer of its own
(37.9 ps at SS), since its hold was short at FF. The top's worst setup path is now inside the
top, ``g_slot_up[3].u_stat_data/q[0]`` to ``u_seq/first_sat[35]`` at +7.1 ps, and the worst port
path is ``phase_ready`` to ``u_phase_out/u_port/phase_data[29]`` at +7.6 ps.

The worst port path
-------------------

Sign-off times an input's budget from the clock arrival at a reference register, the one nearest
the core_clk tree's mean arrival (``u_target_in/load_data[1]`` in top-13), and captures at the
register with its own arrival. Both arrivals are derated, 1.05 late on the launch side and 0.95
early on the capture side, and the report credits no clock reconvergence pessimism for the part
of the tree that the two share, since the launch is an input delay. At SS, in ps:

.. list-table::
   :header-rows: 1

   * - part
     - with the derates
     - without
   * - reference register's clock arrival (launch, late)
     - 797.0
     - 759.0
   * - input budget (``set_input_delay -max``)
     - 425.0
     - 425.0
   * - input path: port, 4 delay buffers (137.0 ps with the derates), the input buffer, 3 repeaters, 2 gates
     - 370.4
     - 352.8
   * - arrival at ``phase_data[29]/D``
     - 1592.4
     - 1536.8
   * - capture register's clock arrival (early), after the 943.0 ps period
     - 705.3
     - 742.4
   * - uncertainty and setup time
     - 48.3
     - 48.3
   * - slack
     - +7.6
     - +100.3

The two arrivals share the tree down to ``clkbuf_2_0_0_core_clk_regs``, where the late arrival is
583.4 ps and the early one 518.4 ps at SS, 65.0 ps apart (9.9 ps of it from the early and late
slews, the rest from the derates). The derates take 92.7 ps of this path's slack in all. Release
1.0's worst port path, ``target_valid`` to ``spare_valid``, was the same: a reference arrival of
803.1 ps (764.9 without the derates), 368.4 ps of input path with 231.5 ps of delay buffers, a
capture arrival of 715.8 ps, 66.4 ps apart at ``clkbuf_2_0_0_core_clk_regs``, and +5.8 ps
(+99.2 ps without the derates). This is how a port budget is timed against a register, not a
fault, but it leaves about 93 ps of each input budget to variation.

The tables come from sessions that read sign-off's libraries, SPEF and SDC as its timing step does
and reproduce its slack (+5.75 ps on top-12, +7.56 ps on top-13).

Top-route-19
------------

Top-route-19 (runs/ports.rst) has its port cells beside the pins and a clock buffer at each
partition's clock pin. Hold buffers in the databases of each stage (``hold*`` from the flow's
repair, ``eco_hold_*`` from the hold ECO):

.. list-table::
   :header-rows: 1

   * - database
     - top-route-18
     - top-route-19
   * - after the tree and its repair (4_1_cts)
     - 5,254
     - 5,658
   * - after global route and its repair (5_1_grt)
     - 6,262
     - 7,111
   * - final, repair buffers and ECO buffers
     - 6,199 and 98
     - 6,892 and 56

On top-route-19 the tree stage's repair ended at -43.3 ps of hold (against +15.0 ps on
top-route-18), on ``g_slot_up[1].u_bist_fail/stage[21]``, a register fed from a partition's output.
Its timer had kept the old slews at four partitions' clock pins after their buffers went in, so it
saw those partitions' outputs too early and padded their paths, and the repair at global route
ended at +13.3 ps with 1,453 more buffers. Commit d44a437 was to time the new clock nets afresh
before the repair, but its ``sta::network_changed`` dropped the clocks, and commit 1bfcebc took it
out again; the tree stage of the run of commit 1bfcebc ended with 3,033 endpoints short of hold
and 26 buffers from the repair (runs/release.rst). The hold ECO took out 219 of the
repair's buffers on port paths and added 56 before pins short of their margin.

Port paths, worst setup at SS and hold at FF from ``scripts/port_slack.py``, in ps (top-16 on
top-route-18, top-17 on top-route-19, the same netlist and parasitics as top-19):

.. list-table::
   :header-rows: 1

   * - port group
     - setup, top-16
     - setup, top-17
     - hold, top-16
     - hold, top-17
   * - ``target_*`` in
     - +25.6
     - +62.9
     - +15.5
     - +16.6
   * - ``target_ready`` out
     - +191.2
     - +214.8
     - +113.0
     - +95.7
   * - ``phase_ready`` in
     - +16.4
     - +16.3
     - +18.7
     - +14.0
   * - ``phase_*`` out
     - +221.8
     - +223.4
     - +64.6
     - +70.3
   * - ``s_axi_*`` in
     - +317.7
     - +191.9
     - +16.2
     - +15.3
   * - ``s_axi_*`` out
     - +350.8
     - +12.9
     - +58.8
     - +76.3
   * - ports to partition pins
     - +287.8
     - +268.8
     - +37.3
     - +37.8

The ``target_*`` inputs gained 37 ps of setup. The AXI4-Lite ports lost the most: their input
and output buffers now stand at the west pins, and ``s_axi_arready``'s path from
``u_regs/slave_up`` runs through ten repeaters, two gates and one hold buffer to the buffer at its
pin (+12.9 ps, 997 ps from the register's clock pin to the port at SS). Where the register file's
cells stand against the pins was not read. The idle padding on the
port paths is not the binding cost on this build; the AXI outputs' wire is.
