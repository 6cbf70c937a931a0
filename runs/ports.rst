Port cells and partition clock pins
===================================

The top's timing on the partition's fast view read hold on ``u_part7/scan_out[7]`` 18.1 ps better
than flat timing of the same databases (top-route-18, runs/handoff.rst). A Liberty view lumps the
load at the pin, and that output was driven by a ``BUFx3`` that stood 145.8 um from its pin. The
same review found the top's clock tree reaching the partitions' ``core_clk`` pins through long
wires, two slots a net, while the partition's views assumed an ideal clock edge.

Ports before the fix
--------------------

``scripts/check_floorplan.py`` now lists every port of a level with the distance from its pin to
the cell that drives it (an output) or the first cell that it reaches (an input), and fails beyond
10 um. On release 1.1's databases (partition-route-18, top-route-17):

.. list-table::
   :header-rows: 1

   * - level
     - database
     - ports beyond 10 um
     - worst
   * - partition
     - 3_place
     - 7
     - ``scan_out[7]``, ``place4798`` (``BUFx3``) 144.7 um
   * - partition
     - 6_final
     - 9
     - ``scan_out[7]`` 145.8 um, ``scan_out[2]`` to ``[6]`` 43.5 to 69.7 um, ``core_clk`` 18.9 um,
       ``scan_in[0]`` and ``load_data[52]`` (hold buffers) 14.8 and 10.9 um
   * - top
     - 3_place
     - 156
     - ``core_rst_n`` 13.3 um and the AXI outputs
   * - top
     - 6_final
     - 175
     - ``s_axi_rdata[24]`` 149.7 um (a repair buffer), 64 ``target_data`` hold buffers up to 27.5 um

The output buffers that the flow puts on every port are placed by the global placer wherever the
logic pulls them, and the scan ports have no port register to hold them near. Repair then adds hold
and wire buffers on the ports' nets, which take the first place on the net.

Fix
---

``flow/scripts/port_cells.tcl`` runs after the first global placement with port buffers. It
moves each port's cell to the free site nearest its pin, avoiding fixed cells and hard blockages,
holds it FIRM, and sets dont_touch on the port's net, so repair cannot put a buffer ahead of it.
Clock ports are skipped there and their first buffers moved once the tree is built
(``flow/scripts/post_cts.tcl``). At the top, each partition's ``core_clk`` pin gets a
``BUFx12_ASAP7_75t_L`` of its own, placed beside the pin after the tree is built and held FIRM, so
the long tree wire ends at that buffer's input.

The trial on partition-route-18's global placement moved 279 cells, the farthest 3.65 um from its
pin, in 1 s, and on top-route-18's 239 cells, the farthest 8.29 um, in 6 s.

Working build
-------------

The partition was built again from partition-route-18's floorplan with the port cells
(partition-route-19, 50 min to the routed database), and its views written as tables over the
transitions (runs/handoff.rst). The top was built again from top-route-18's floorplan on those
views (top-route-19, 106 min with its ECOs). Both floorplans were kept, since the RTL, the plan and
the partition's abstract did not change (the LEF is the same but for its date).

Every port's cell now stands within 10 um of its pin (``make check-floorplan``, which also writes
build/floorplan/*_ports.csv):

.. list-table::
   :header-rows: 1

   * - level
     - database
     - ports judged
     - farthest cell
   * - partition
     - 3_place
     - 279 (``core_clk`` waits for the tree)
     - 3.71 um
   * - partition
     - 6_final
     - 280
     - 3.71 um (``xchg_out_data[14]``); every ``scan_out`` 2.3 um, every ``scan_in`` 2.4 um
   * - top
     - 3_place
     - 239 (22 unused inputs, the clocks wait)
     - 8.58 um
   * - top
     - 6_final
     - 241
     - 8.33 um (``target_data`` input buffers)

CI now places the top as well, on the partition's views written from its placed database, and
runs the check on both placed databases. Dry runs on clean clones passed in 2,097 s (commit
a7b9d9a) and 2,834 s (commit a82cb04, beside the top's sign-off run).

Partition clock pins
--------------------

Flat timing (``tests/flat``) now reads each slot's clock edge at the partition's first cell on
its ``core_clk`` net and the insertion delay from there to the slot's registers. Functional mode,
rising edge, early to late transition, in ps; before is top-route-18 with partition-route-18,
after is top-route-19 with partition-route-19:

.. list-table::
   :header-rows: 1

   * - slot
     - transition at SS, before
     - transition at SS, after
     - transition at FF, before
     - transition at FF, after
     - mean insertion at SS, before
     - mean insertion at SS, after
   * - 0
     - 108.3 to 122.4
     - 21.4 to 31.9
     - 104.3 to 118.9
     - 12.2 to 25.9
     - 323.6
     - 303.7
   * - 1
     - 90.9 to 105.1
     - 21.5 to 32.1
     - 88.3 to 103.0
     - 12.3 to 26.1
     - 321.0
     - 303.7
   * - 2
     - 49.2 to 59.1
     - 21.4 to 31.9
     - 37.6 to 48.8
     - 12.1 to 25.8
     - 312.7
     - 303.6
   * - 3
     - 132.9 to 148.9
     - 21.4 to 31.9
     - 131.6 to 148.0
     - 12.2 to 25.9
     - 327.5
     - 303.7
   * - 4
     - 108.7 to 122.7
     - 21.5 to 32.0
     - 104.7 to 119.3
     - 12.2 to 25.9
     - 323.7
     - 303.7
   * - 5
     - 91.0 to 105.2
     - 21.5 to 32.2
     - 88.5 to 103.1
     - 12.4 to 26.2
     - 321.1
     - 303.7
   * - 6
     - 48.8 to 58.6
     - 21.4 to 31.9
     - 37.1 to 48.3
     - 12.2 to 25.8
     - 312.6
     - 303.7
   * - 7
     - 133.2 to 149.2
     - 21.6 to 32.4
     - 131.9 to 148.3
     - 12.6 to 26.4
     - 327.6
     - 303.8

The slots' insertion inside the partition spread over 15 ps before and over 0.2 ps now (at FF
183.5 to 192.2 ps before, 178.7 to 178.9 ps now). Every slot is within the 5 to 30 ps range at
FF, but the late edge at SS reads 31.9 to 32.4 ps at every slot, so flat timing fails in both
modes (FLAT FAIL, 2 misses). The partition's ``core_clk`` net has two loads: the tree's delay
buffer, which the port cell step put 3.2 um from the pin, and the tree's root, 71 um inside. The
top's buffer drives that wire. Commit 7278767 gives a clock port with several loads one buffer of
its own beside the pin, which takes them all; a trial on partition-route-19's tree database left
the pin's net with that one load, 3.1 um away. It takes a partition and a top build, which this
session did not make.

The tree stage's own timer kept the old pin slews at four slots after the buffers went in (88 ps
at ``u_part1``, where a fresh session reads 21 ps), and its hold repair, seeing those partitions'
outputs too early, stopped at -43.3 ps with 35 buffers; the repair at global route then inserted
the hold buffers and ended at +13.3 ps. Commit d44a437 was to time the changed clock nets afresh in
the tree stage; top-route-19 was built before it. Its ``sta::network_changed`` dropped the
clocks, and commit 1bfcebc took it out again; the stale slews remain (runs/release.rst).

Flat timing of the two netlists otherwise passes: setup +9.2 ps and hold +15.3 ps at SS, hold
+4.9 ps at FF in both modes, no slew or load violation. The hold miss of top-route-18 at FF
(-0.2 ps from ``u_part7/scan_out[7]``) is gone, since that output's buffer now stands at its pin.

Partition checks from a random start
------------------------------------

The top's first sign-off run on top-route-19 (top-17) failed its gate-level runs from one of the
three random starts, in every test, at 4 ns::

    %Error: cgh_partition_ctrl.sv:450: Assertion failed in cgh_tb.dut.u_u_part4.u_ctrl.pass_count_below_limit: 'assert' failed.

The partition's checks armed once the reset had read low at one edge. From a random start the
top's eight-stage reset tree holds random values, so a slot's reset can read low for an edge or two
before any reset has reached it, while the sequencer buses into the slot still carry random
starts. The netlist of top-route-19 gave slot 4 such a start; top-route-18's had passed. Commit
5fcf990 arms the checks after a reset of 12 cycles, the sum of the minimum reset lengths, in the
four partition modules that have them. Only the checks read those flops, and synthesis removes
them. The rerun top-18 passed all 24 gate-level runs, as did top-19 and the partition's run 27.

The top's run top-18 failed its record check, since cell area (3,806.4 against 3,731.6 um2) and
wire length (484,000 against 468,590 um) had moved more than 2% from release 1.1's record: the
port cells at the pins lengthen the AXI4-Lite and stream nets. Run top-19 was therefore made with
``--record``, and runs/signoff.csv now holds top-19's figures for the top. The partition's figures
there are still release 1.1's, which run 27 compared (19 of 19).
