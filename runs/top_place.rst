Top placement
=============

The top was placed on LEF and Liberty views written from the placed partition (one corner a
session, ideal clock, estimated parasitics), so its figures are estimates until the views of the
routed partition replace them.

Hierarchical synthesis keeps every ``cgh_pipe`` instance as its own module, so the copies of the
spine stages that feed each half and each column of the die are not merged: every down stage
keeps its 107 flops in each of its seven copies (749 flops where a merged netlist has 107). The
placed top has 4,364 flops against 3,895 after flat synthesis.

Routability-driven placement ran 4,842 iterations (10.5 minutes) and ended at an estimated
congestion of 1.05, with 4.8% of the tiles overflowed. The partition abstracts block M1 to M6 over
the slots, and all top logic sits in the 40 um spine. Routability-driven placement is now off at
the top, and congestion is to be judged at global route, which this run did not reach.

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - value
   * - cells
     - 16,378 (4,364 flops, 1,708 buffers), 14,780 taps
   * - std-cell area
     - 2,711 um2
   * - WNS
     - +12.4 ps (``phase_ready`` input, 425 ps budget, to the phase FIFO)
   * - TNS
     - 0
   * - worst hold
     - -14.7 ps
   * - die
     - 808.704 x 375.300 um, slot pitch 198.72 um, channels 10.368 um, spine 39.96 um

A second placement used the views of the routed partition, which carry the partition's clock
insertion (about 380 ps at SS) in every arc. Every path met its budget except the five scan outputs.
Each chain ends in ``u_part7`` at the east end, about 750 um from the ``scan_out`` pins on the west
edge, against the 236 ps output budget that the configuration gives the scan ports in the
functional mode. A register for each chain beside the west pins, or the top's own segment placed
last with its final stage there, is needed. That is a change of the scan order of the plan and is
open.

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - early views
     - routed views
   * - WNS
     - +12.4 ps
     - -41.2 ps (``scan_out[7]``)
   * - TNS
     - 0
     - -104.5 ps, 5 endpoints, all ``scan_out``
   * - worst path other than ``scan_out``
     - +12.4 ps
     - +20.0 ps (``phase_ready`` to the phase FIFO)
   * - phase outputs
     - not read
     - +85.9 ps
   * - AXI4-Lite
     - not read
     - inputs +427.8 ps, outputs +497 ps
   * - worst hold
     - -14.7 ps
     - -28.2 ps

.. image:: cgh_top_place.png
   :width: 100%
