Hand-off views of top-route-12
==============================

``make handoff`` ran on the build of sign-off runs 20 and top-9: partition-route-15 and top-route-12
after its three ECOs. It checks its inputs, writes the LEF and the three Liberty views of each level
with ``flow/scripts/write_views.tcl``, one corner an OpenROAD session, the partition first, and then
copies the GDS, netlists, SPEF and SDC and checks and lists every file. The sessions read the
databases in place and keep their logs under ``build/handoff/work``.

.. code-block:: text

   handoff: cgh_partition database and GDS are those of its sign-off run (PASS, signoff 1.6d)
   handoff: cgh_top database and GDS are those of its sign-off run (FAIL, signoff 1.6d, not passed: ir open, record fail)
   handoff: the top's sign-off run was made on the partition's sign-off run
   HANDOFF INPUTS PASS
   write_views: .../build/handoff/cgh_top/cgh_top_slow.lib from 6_final, 154 inputs limited to 320
   write_views: VDD pins on 125 M9 straps
   write_views: VSS pins on 124 M9 straps
   handoff: cgh_partition: 16 views checked
   handoff: cgh_top: 16 views checked
   HANDOFF PASS

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - first whole run
     - pass, 16 views a level
     - 3 min 02 s
   * - second whole run, after the MANIFEST gained the sign-off verdicts
     - pass, the same views
     - 3 min 37 s (135% of one core, machine load about 16)
   * - ``make handoff BUILD=...`` on a build without ``signoff/cgh_top/parasitics/FF.spef``
     - fail before any session: ``missing input .../signoff/cgh_top/parasitics/FF.spef``
     - 0.2 s
   * - the input check on a build whose top GDS is the partition's
     - fail: ``6_final.gds is not the file that the sign-off run of cgh_top judged``
     - 0.5 s
   * - the collection with the top's typical Liberty cut after 100 lines
     - fail: ``cgh_top_typical.lib holds no 'cell ("cgh_top")'``
     - 2.9 s

The two levels' folders hold 345 MB and 316 MB, most of it GDS and SPEF.

Findings
--------

The first abstract of the top gave VDD and VSS pins only where the M7, M8 and M9 straps meet the die
edge, 0.04 um deep, because the top's grid has no pin layer. A chip's bumps would have had nothing to
land on. ``write_views.tcl`` now makes the M9 straps of each rail its pins in the session that writes
the abstract (``VIEW_SUPPLY_LAYER`` in the top's configuration), 125 VDD and 124 VSS straps, 2 um
wide over the full height.

The partition's LEF and its three Liberty views came out byte for byte equal to the views whose
checksums sign-off run top-9 recorded, so the chip team gets the views with which the top was timed.
The collection now fails when they differ.

Sign-off extracts once and copies the result to each corner, since ASAP7 has one set of
interconnect parameters, so the three SPEF files of each level have the same checksum. The SDC
files of one mode differ between corners only in the reference pin that stands at the mean clock
arrival.

The GDS of both levels holds the four SRAM macros as empty cells, since the kit's placeholder
memories have no layout. The check accepts exactly these four empty cells and finds the partition's
layout in the eight slots of the top.

Not checked
-----------

The top's own Liberty and abstract are new, and sign-off judges neither: its macro checks cover the
partition's views as used by the top, not the top's views. No timing of the top through its own
Liberty was compared with sign-off's figures, and no chip-level use of the views was tried.

Hand-off views of top-route-13
------------------------------

``make handoff`` ran again on the databases of sign-off runs 22 and top-11, partition-route-16 with
its cut supply pins and top-route-13 after its ECOs (3 min 31 s)::

   handoff: cgh_partition database and GDS are those of its sign-off run (PASS, signoff 1.6d)
   handoff: cgh_top database and GDS are those of its sign-off run (PASS, signoff 1.6d)
   HANDOFF INPUTS PASS
   handoff: cgh_partition: 16 views checked
   handoff: cgh_top: 16 views checked
   HANDOFF PASS

The partition's fast view is the one with the early path's output delays. The first try stopped
in the top's fast view, where ``s_axi_awready``'s early path was 198.7 ps shorter than its late one,
beyond the 100 ps that the script accepts, so only the partition's fast view is lowered, and the
top's fast view carries its late paths.

The cause was read afterwards on top-route-13 with the views' constraints, without derates, at FF
(``report_checks`` to ``s_axi_awready``, both edges, both path types). The two paths start at
different registers of the AXI4-Lite slave, both on ``axi_clk``: the late path runs from
``u_regs/slave_up`` through an inverter, two placement buffers and two wire buffers into the AND3
that drives the port (768.08 ps at the pin), and the early path runs from ``u_regs/s_axi_bvalid``
straight into the same AND3 (569.39 ps). The difference is 198.69 ps. It is a real spread between
two start points, not a fault of the view writer, so a chip that times hold on ``s_axi_awready``
with the top's fast view is optimistic by up to 198.7 ps there. The integration notes say so.

Release 1.0
-----------

``make release`` ran ``make handoff`` on partition-route-17 and top-route-15, the databases of
sign-off runs 23 and top-12, and it passed in 2 min (runs/release.rst). The views of release 1.0
are those.
