Top grid, scan spine, RTL comparison and top-route-5
=====================================================

Partition-route-13
------------------

The partition's assertions now wait until a reset has been low before they judge anything, so a
gate-level run from a random start no longer stops on ``amplitude_in_time``. The guard is plain
code that only the assertions read, since sign-off's design check refuses a tool switch
(``ifndef SYNTHESIS``) around anything but assertions. Synthesis removes it, but the netlist still
changed, so the partition was built again from synthesis (partition-route-13, build of this
commit's partition flow). The flow's final report reads setup +35.9 ps after the slew ECO, and the
views were written one corner a session. The partition has had no sign-off run on this database.
The top's gate-level simulation passed with the same flag under ``ifndef SYNTHESIS`` (all 24
runs, on top-route-4's netlist); the final form has not run there. The partition's bench and
mutants pass with it.

Top supply grid
---------------

With the partitions' own current counted (86.68 mW each, from the partition's run), the top's IR
check on top-route-4 read:

.. code-block:: text

   FAIL  ir   drop/VDD: 11.453 % (at most 1.8), 80.2 mV at u_part3 (702.432, 289.168)
              drop/VSS: 18.825 % (at most 1.8), 132 mV at u_part4 (106.272, 90.296)

M8 and M9 have the same sheet resistance as M7 in sign-off (0.401 ohm a square), so single 1.6 um
straps every 50 um could not spread about 1 A from the bumps. The largest current, 26 mA, ran
along 25 um of M9 from each VSS bump to the nearest VSS M8 strap. The grid now has straps of both
rails on M8 and on M9 every 6.4 um, 2 um wide (the deck's widest), and each bump feeds the M9
straps of its rail under its pad. The same routed database with only the grid rebuilt read:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - 1.6 um M8 and M9 straps every 50 um
     - 11.45%
     - 18.83%
   * - 2 um M8 and M9 straps of both rails every 6.4 um
     - 2.78%
     - 2.14%
   * - the same, in sign-off on a copy whose partition pins are cut at the top's M7 crossings
     - 0.49%
     - 0.51%
   * - the same, by tests/ir_top
     - 0.49% (3.41 mV)
     - 0.49% (3.40 mV)

The remaining drop sits at the partitions' centres (u_part2 at 503.7, 289.2). The IR check places
a hardened block's current on its pin shapes, and the partition's pins are 37 M6 straps per rail
that run across the whole block, so all 124 mA of a partition enter the top's grid at the middle of
those straps, on one column. The partition's own grid spreads that current over every M7 crossing.
With the abstract's straps cut at the crossings (the same metal, 3,060 rectangles), the drop is
0.49% and 0.51%. The top's IR row is therefore open with a tool reason, and tests/ir_top/run.sh
stands in: it cuts the abstract's pins in a copy, sets the sign-off run's instance power and the
partitions' own power, and solves each rail from the configured bumps. It was seen to fail on a
configuration whose feed points missed the new straps (PSM-0069, 140 unconnected feed shapes).

RTL comparison of the top
-------------------------

The check failed on 626 of 4,354 registers. Yosys read every unpacked register array as a memory
and widened it, so flops were named after wide words (``select[0][10]``, ``stage[0][k]``), and once
the scan chains were stitched the check could no longer pair them. Synthesis of the top now infers
no memories (``--no-implicit-memories``), and the one-bit array ``fifo_last`` is a packed vector,
since without memories an unpacked array's element 0 lands in its top bit. On a stitched test
database the registers then passed, 4,401 of 4,401. The only difference left was
``u_part4/scan_in``, rewired by the spine's scan flop.

Scan spine
----------

The register between slot 3 and slot 4 on every chain is now ``scan_spine`` in the top's RTL, and
the flow joins its scan input to its data input, so ``u_part4/scan_in`` is driven as the RTL says.
The top's bench, coverage and mutants pass with it.

Other top changes
-----------------

- The target skid buffer's registers are fixed beside the ``target_data`` pins: synthesis gives the
  head register three gates from each pin, and the port-register step now follows three at the top
  (200 registers fixed, against 72).
- The reset synchronisers' first stages are placed beside their second stages before the clock tree,
  since the tree reached one 77 um from its buffer with 70 ps of slew.

Clock tree trials
-----------------

Two clock tree trials on top-route-4's placement measured the spread of the core_clk registers'
arrival at SS with estimated parasitics (4,319 registers, mean about 905 ps):

.. list-table::
   :header-rows: 1

   * - settings
     - latest arrival
     - registers over 47.2 ps from the mean
   * - stock clusters (top-route-4)
     - 1,036 ps
     - 870
   * - CTS_BUF_DISTANCE 60, clusters of 10 within 30 um
     - 1,066 ps
     - 1,204
   * - CTS_BUF_DISTANCE 60
     - 1,042 ps
     - 1,186

Neither helped. The latest registers sit at the spine's ends (slots 0, 3 and 7), so the exchange's
port skew stays open.

Top-route-5
-----------

The top was built again on partition-route-13 with all of the above and a hold margin of 45 ps (to
cover the 32 ps that the exchange paths lost between global route and sign-off in top-route-4).
Hold repair after the clock tree stopped at -71 ps with 7,104 endpoints (RSZ-0064, 2,494 buffers,
mostly scan inputs), and global routing then ended with congestion (GRT-0116). The margin is back
at the flow's 15 ps. Which change caused the congestion was not found; the margin's extra
buffers are the first suspect, and the 200 registers now beside the south pins the second.
