Clock edges in shift mode
=========================

Until now both levels' constraints held ``scan_en`` and ``test_mode`` at 1 on the ports in the
``shift`` and ``shift_views`` modes. Every clock gate takes ``scan_en | test_mode`` as its test
enable, so the ICG's ``SE`` pin became constant 1. The ICG's Liberty gives ``CLK`` to ``GCLK`` a
conditional falling arc (``when : "(ENA) + (!ENA * SE)"``) beside its unconditional arc, and with
that condition true OpenSTA disables the unconditional one, so no rising edge passes the gate.
On the partition's placement of commit 7948924, with the stock cell library::

   u_datapath_gate/u_icg CLK GCLK constant SE=1
   u_datapath_gate/u_icg CLK GCLK when: !ENA*!SE constant SE=1

Every register behind a gate then had no active clock edge in shift. This hit the timing that
reads the stock library: the flow's own reports, the shift views written by
``write_timing_model`` and flat timing, which skipped those registers. Sign-off times the clock
gates with a library in which that arc has no condition ('signoff help closing', asap7). With the
same change made to a copy of the cell library, the old shift constraints clocked all 7,483 clock
pins of the partition, so sign-off's own shift timing was complete before this change.

Fix
---

The shift modes of both SDC files now hold the ``SE`` pin of every scan flop at 1, found by
query (cells whose ``ref_name`` matches ``SDF*``, pin ``SE``), and leave both ports free.
``test_mode`` reaches nothing but the clock gates' test enables in the RTL (the partition's
``u_datapath_gate`` and the BIST sequencer's ``u_clock_gate``). No reset bypass or BIST collar
reads it, so it needs no value of its own. With the ports free, the gates are timed as gates, and
the shift mode gains the gating checks from ``scan_en`` and ``test_mode`` to each gate's ``SE``.
The ``flow``, ``func`` and ``views`` modes are unchanged. ``write_sdc`` gave the same file before and
after in each of the three, on the partition's floorplan and on the top's scan copy below.

Flat timing (``tests/flat``) now holds the partitions' scan flops in shift the same way, since the
top's constraints as sign-off wrote them name only the top's own ``SE`` pins. It counts the clock
pins without an edge in every mode and fails on any, where it skipped them before. A new check,
``tests/clocked`` (``make check-clocked``, and in CI on both placements), reads one level's
database or netlist with the slow corner's Liberty and its SDC in each of the five modes. It
fails when any register or macro clock pin has no arrival at the edge that clocks it. It counts
the macros' write clocks, which have checks and no output arc, and lists the clock gates whose
clock arc is disabled.

Clock pins without an edge
--------------------------

The partition is the build of commit 7948924 (floorplan, placement and tree give the same counts).
The top is its synthesised netlist with the partitions as a stub view, and a copy with every flop
outside the reset synchronisers swapped to ``SDFH`` on ``scan_en``, as the flow does after the
floorplan. Flat is a trial of ``tests/flat/flat.tcl`` in shift at SS with eight copies of the
partition's tree netlist in that scan copy of the top, with no parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - clock pins
     - flow, func, views
     - shift, shift_views before
     - shift, shift_views after
   * - partition
     - 7,483
     - 0
     - 6,458 (6,454 flops, both register files' two clocks)
     - 0
   * - top, synthesised and scan copy
     - 4,444
     - 0
     - 45 (the BIST sequencer)
     - 0
   * - flat, shift
     - 64,300
     - not run
     - 51,709
     - 0

``tests/clocked/run.sh`` on the partition's floorplan with the old constraints::

   clocked: shift: 7483 clock pins, 1025 with a clock edge, 6458 without, 2 clock gate arcs disabled
   clocked: 6458 of 7483 clock pins have no clock edge in shift
   CLOCKED FAIL

and with the new ones::

   clocked: shift: 7483 clock pins, 7483 with a clock edge, 0 without, 0 clock gate arcs disabled
   clocked: shift_views: 7483 clock pins, 7483 with a clock edge, 0 without, 0 clock gate arcs disabled
   CLOCKED PASS

No ICG clock arc is disabled in either mode after the change.

Shift paths
-----------

On the partition's tree database with placement parasitics, every one of the 7,472 scan inputs is
timed in shift, against 852 before. The scan input of ``u_constraint/u_cold/state[0]``, a flop
behind the datapath gate, had no path before ("No paths found"). Now its hold path runs from
``u_fft/u_w128/u_real/result[1]`` through ``u_datapath_gate/u_icg/GCLK`` on both sides. These
figures come before routing and show only the order of the margins.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
     - scan inputs timed
     - gated scan input, setup and hold
   * - SS, func
     - +35.8 ps
     - +21.3 ps
     - 7,472
     -
   * - SS, shift before
     - +3,680.1 ps
     - +36.8 ps
     - 852
     - no path
   * - SS, shift after
     - +2,897.4 ps
     - +21.3 ps
     - 7,472
     - +9,852.9 ps, +50.7 ps
   * - FF, func
     - +189.4 ps
     - +8.2 ps
     - 7,472
     -
   * - FF, shift before
     - +3,813.7 ps
     - +8.2 ps
     - 852
     - no path
   * - FF, shift after
     - +3,474.8 ps
     - +8.2 ps
     - 7,472
     - +9,910.4 ps, +18.8 ps

The worst shift setup is now the gating check from ``scan_en`` (6 ns input budget) through the
gate's test enable OR to ``u_datapath_gate/u_icg/SE``. Shift hold is the functional hold, since the
ASAP7 scan flops' data arcs have no condition on ``SE``. ``signoff run --early`` passes on the
partition's floorplan and placement and on the top's synthesised netlist with the new constraints.

Not checked
-----------

- Neither level was routed or signed off with the new constraints, and ``make check-flat`` did not
  run, since no routed top exists. The flat trial had no parasitics and an unbuffered top, so its
  slack means nothing. Only its count of clock pins was read.
- The top was not placed. Its counts come from the synthesised netlist and a scan copy made by
  text substitution, read with ``sta``.
- The top's shift timing now checks ``scan_en`` at the partitions' pins against the functional
  views' arcs, which no earlier run judged. A slow view written from the partition's tree database
  gives that pin a setup of about 1.5 ns and a hold of about 0.1 ns.
