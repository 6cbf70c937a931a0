==============================
Tilefish-CGH integration notes
==============================

Tilefish-CGH is delivered as one hardened block, ``cgh_top``, of 808.704 by 376.38 um. It holds
eight copies of the hardened partition ``cgh_partition`` (188.352 by 159.30 um) in two rows around a
horizontal spine, and 64 SRAM macros inside the partitions. You connect two clocks, two resets, an
AXI4-Lite slave, an interrupt, two 64-bit pixel streams, the scan ports and the supply straps on
M9. Every port and register is specified in the interface specification, and the sizes quoted here
are derived in the specification.

This hand-off is main's working build: partition-route-20 with sign-off run 29 and
top-route-22 after its ECOs with sign-off run top-22, at commit 88302db (runs/build_22.rst).
Both end in SIGNOFF PASS, and the project's own checks pass on both databases: flat timing in both
modes, flat IR, the top's IR with the partitions' currents, the port reach, the clock edges, scan,
memory BIST and four-state simulation. ``make handoff`` wrote the views below from these two
databases, and every Liberty view of both levels passes its comparison with its own netlist and
SPEF (worst -0.68 ps). Every figure in these notes comes from those runs unless it names
another. What remains open is listed under Open items.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/cgh_top`` and
``build/handoff/cgh_partition``. It reads the final database of each level and the folder of its
sign-off run, and it stops with an error when an input is missing, when a database is not the one
whose checksum its sign-off run recorded, when the top's run was not made on the partition's run,
or when a view is empty or lacks its design. Each folder holds a ``MANIFEST`` with the size,
SHA-256 checksum and source of every file. It then holds every Liberty view to the timing of its
own netlist and SPEF (Timing views, below).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - files (``LEVEL`` is ``cgh_top`` or ``cgh_partition``)
     - source
   * - GDS
     - ``LEVEL.gds``
     - the final GDS of the level, the top's with the partition's layout merged in its eight slots
   * - LEF
     - ``LEVEL.lef``
     - abstract written by ``flow/scripts/write_views.tcl`` from the final database, with the
       signal and supply pins, and every used layer blocked over the whole outline, so nothing
       can be routed over the block
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, and for scan shift
       ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typical.lib``, ``LEVEL_shift_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one corner and
       mode an OpenROAD session, from the routed database and its parasitics
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - the netlist that sign-off judged, with scan, without and with supply connections
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of the final database
   * - SDC
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - the constraints as sign-off read them in each mode and corner
   * - IR maps
     - ``runs/ir_cgh_top_VDD.png`` and the three others
     - static drop of each rail at 1.25 times peak power, drawn by ``scripts/ir_map.py`` from
       the partition's sign-off run, ``tests/ir_top`` (the top with every crossing loaded by the
       partition's own current) and ``tests/ir_flat`` (runs/ir_runs.rst)

Timing views
------------

A Liberty view gives every output a clock-to-output table over the load at the pin, and every
input a setup and a hold constraint for each clock that captures it. The views hold no derates,
no clock uncertainty and no source latency, so you derate their arcs as those of any other cell
and give the clocks their uncertainty at the chip.

The views hold over the transitions that the specification allows at the pins:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - pins
     - transition
     - ``max_transition``
   * - ``core_clk`` of ``cgh_partition``
     - 5 to 30 ps
     - 30 ps
   * - ``core_clk`` and ``axi_clk`` of ``cgh_top``
     - 5 to 60 ps
     - 60 ps
   * - every data input of both levels
     - 5 to 320 ps
     - 320 ps

Each input check is a table over the clock pin's transition (``related_pin_transition``) and the
data pin's transition (``constrained_pin_transition``). Each clock-to-output table is over the clock
pin's transition and the load, and each clock-tree arc is over the clock pin's transition. Every
table has a point at both bounds of its range, and each pin's ``max_transition`` is the upper bound,
so your timer flags a slower edge instead of extrapolating. A slower data edge needs more setup and
less hold, and a slower clock edge delays the whole tree, which moves clock-to-output, the
clock-tree arcs and the checks together.

Each level's output tables hold the level's own timing at each load point of the table: the late
path in the slow and typical views and the early path in the fast view, which serves hold, counted
from the clock's edge at its pin. An input constraint is the data delay from the pin less the
capture clock's delay from its pin, plus the register's own check, the worst over that clock's
registers. ``make handoff`` times each level's netlist and SPEF under these conditions, at both
bounds of each transition range and at a point inside, and fails when a view is optimistic by more
than 1 ps anywhere (runs/handoff.rst). ``s_axi_awready`` is one case that this settles: its early
path starts at another register than its late path and is about 200 ps shorter, and the top's fast
view carries the early one.

In the slow and typical views each output's transition table holds the transition at the pin on the
late path at the same points, wire included. The fast view keeps the output cell's own transition
over the load alone, which is the faster and so the safe side for hold. Each clock pin's two
clock-tree arcs hold the shortest and the longest insertion delay from the pin to the registers and
macros that it clocks, for each edge; at the top they run through the partitions' own trees. The
hand-off's check holds both too: a transition may not be more than 1 ps faster than measured in the
slow and typical views or slower in the fast view, and a clock-tree arc must match within 1 ps
either way.

Every table lumps its load at the pin, which describes a port only when the cell behind it stands
at the pin. At both levels the cell that drives an output port, and the first cell that an input
port reaches, stands within 10 um of the pin, scan ports included, and the floorplan check lists
every port and fails beyond that (``build/floorplan/*_ports.csv``).

The partition's LEF and Liberty of the hand-off are the views with which the top was built and
signed off, byte for byte, and the top's own Liberty is made through them. Every table of both
levels is measured on the level's own netlist and SPEF.

Both levels' timing models are written from the constraints without driving cells on the inputs,
because the model writer would count a driving cell into every arc (25 ps on ASAP7). The functional
views are made at the functional periods, with ``scan_en`` and ``test_mode`` free and given ten
core cycles. The shift views are made from the shift constraints, a 10 ns period on both clocks
with the ``SE`` pin of every scan flop held at 1, and you use them in place of the functional views
when you time scan shift at the chip. ``scan_en`` and ``test_mode`` stay free in the shift
constraints, because both also drive the test enable of every clock gate, and OpenSTA passes no
rising edge through an ASAP7 clock gate whose ``SE`` is held at 1. The shift views therefore carry
the clock gates' checks on both pins. A view contains no clock gate, so you can hold the two pins
at 1 at the chip. The top's shift views are made through the partition's shift views, and the
top's own flow reads only the functional ones.

ASAP7 has one set of interconnect parameters, so the three SPEF files of a level hold one
extraction (OpenRCX with the platform's rules and sign-off's via resistances) and have the same
checksum. The SDC files are written out by sign-off's timing sessions. Their port budgets refer to
one register clock pin that stands at the mean clock arrival of the corner, so the files of one
mode differ between corners only in that pin.

The top's Liberty has no arcs on the 22 AXI4-Lite address, data and strobe inputs that the design
does not use, nor on ``s_axi_bresp`` and ``s_axi_rresp``, which are constant 0 (OKAY).

For timing across both levels you read ``cgh_top.v`` and ``cgh_partition.v``, link ``cgh_top``,
read ``cgh_top_CORNER.spef`` and ``cgh_partition_CORNER.spef`` once for each copy with ``-path
u_part0`` to ``-path u_part7``, and read the top's SDC of the mode and corner. The project's own
run of this kind (``make check-flat``) passes in both modes at SS and FF, with setup +8.0 ps
and hold +6.3 ps at FF.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - pin
     - period
     - requirement
   * - ``core_clk``
     - 0.943 ns
     - 1.06 GHz, 50% duty cycle
   * - ``axi_clk``
     - 1.886 ns
     - ``core_clk`` divided by two, each rising edge within 20 ps of the coinciding ``core_clk``
       rising edge at the pins, at every corner

The divider is yours, outside the block. The block treats the two clocks as synchronous and times
every path between them, so ``axi_clk`` must stay in phase with ``core_clk``. The constraints
declare ``axi_clk`` as generated from ``core_clk`` by division by two and add the divider's 20 ps
to the setup and hold uncertainty of every path between the clocks (50 ps setup, 30 ps hold). A
larger skew between the pins is not covered by sign-off. Inside the block, a chain of buffers
delays the ``axi_clk`` tree to the ``core_clk`` registers' mean arrival (833.2 ps against
757.4 ps at SS), so the two pins need only be in phase with each other.

In shift mode you drive both clock pins with the same 100 MHz clock, in phase, because every chain
holds flops of both domains.

Resets
======

``core_rst_n`` resets the engine, the streams and the eight partitions. ``axi_rst_n`` resets the
register file and the AXI4-Lite slave. Both are active low and asynchronous at the pins, and the
block synchronises each in its own domain. Both clocks must run while either reset is low. The
constraints bound each reset pin to the first synchroniser stage by one core period (0.943 ns in
function mode), with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pin
     - minimum low time
     - ready after the rising edge
   * - ``core_rst_n``
     - 16 core cycles (15.1 ns)
     - ``STATUS.CORE_READY`` and ``target_ready`` within 16 core cycles
   * - ``axi_rst_n``
     - 8 axi cycles (15.1 ns)
     - AXI4-Lite ready outputs within 8 axi cycles

The order of assertion and release is free. At power-up you can assert both together for at least
16 core cycles and release them in either order, then poll ``STATUS.CORE_READY``. A reset of one
domain alone is allowed in operation. A core reset keeps the register settings, so a set
``CTRL.RUN`` restarts sub-frames once a target has been loaded. An AXI reset stops new sub-frames
until the host writes ``CTRL`` again. Reset the host's AXI4-Lite master together with
``axi_rst_n``, because a transfer open at the reset gets no response. Reset the video pipeline and
the panel driver together with ``core_rst_n``. If they are not, the block discards the rest of a
target that the reset cut (one target error), and the panel driver must drop a phase tile that ended
without ``phase_last``.

Ports
=====

Budgets
-------

A budget is the external delay of a port, counted from the mean clock arrival at the block's
registers, with a minimum of 0 ps. Sign-off drives every input through a ``BUFx2_ASAP7_75t_R`` and
loads every output with 10 fF, and it holds the outputs to a slew of 320 ps. If your drivers or
loads differ, time the ports with the Liberty of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - pins
     - clock
     - budget
     - note
   * - ``target_valid``, ``target_data``, ``target_last``, ``phase_ready``
     - ``core_clk``
     - 425 ps input
     - ``phase_ready`` acts at the edge at which it is sampled
   * - ``target_ready``, ``phase_valid``, ``phase_data``, ``phase_last``
     - ``core_clk``
     - 470 ps output
     - from registers beside the pins
   * - AXI4-Lite inputs
     - ``axi_clk``
     - 850 ps input
     -
   * - AXI4-Lite outputs, ``irq``
     - ``axi_clk``
     - 850 ps output
     - ``irq`` is a level from a register
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - shift, 10 ns
     - 2.5 ns input
     - held at 0 in function mode
   * - ``scan_out``
     - shift, 10 ns
     - 2.5 ns output
     -

The port registers of ``core_clk`` are clocked within 31.1 ps of the mean arrival at SS,
25.5 ps at TT and 21.6 ps at FF, and those of ``axi_clk`` within 26.8 ps, against
limits of 47.2 ps and 94.3 ps.

Streams and interrupt
---------------------

The target stream may run at one beat a cycle within a target, with a pause of a few cycles after
each beat with ``target_last`` (the interface specification, Target loading and discard rules). The
phase stream gives one beat every eight cycles on average and may give beats back to back after a
stall. A phase tile takes about 16,500 cycles and a target at least 2,048. The panel driver must
take phases without waiting for the video pipeline, because the block accepts the target after next
only after the phase tile has left. At 25 iterations the two streams together may stall for up to
about 186,250 cycles in each sub-frame without delaying the iterations (the interface specification
derives this bound).

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_ENABLE``,
and you clear it by writing 1 to the status bits. Two events of one kind a few cycles apart may set
their bit only once, so count sub-frames and discarded targets with ``SUBFRAME_COUNT`` and
``TARGET_ERRORS``.

Pin order
---------

The clocks, resets, AXI4-Lite ports, ``irq`` and the scan ports are on the west edge, between
y = 177.7 um and 202.3 um, alternately on M4 and M6. From south to north they run ``core_clk``,
``axi_clk``, ``core_rst_n``, ``axi_rst_n``, then the AXI4-Lite ports in alphabetical order with each
bus from bit 0, then ``irq``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]`` and
``scan_out[0]`` to ``scan_out[7]``.

The streams are on the south edge, between x = 385.1 um and 423.4 um at the foot of the centre
channel of the south row, alternately on M3 and M5. From west to east they run ``target_valid``,
``target_last``, ``target_ready``, the 64 ``target_data`` pins, ``phase_valid``, ``phase_last``,
``phase_ready`` and the 64 ``phase_data`` pins. Each data bus is ordered bit 0 of every pixel first,
pixel 0 to 7, then bit 1 of every pixel, and so on (``target_data[0]``, ``target_data[8]``, ...,
``target_data[56]``, ``target_data[1]``, ...), so the eight pixels of a beat stay side by side at
every bit. The positions are those of the hand-off abstract.

Power
=====

Bumps and the M9 feed
---------------------

The block's supplies are VDD and VSS at 0.7 V, and its pins are the M9 straps of both rails. M9
carries vertical straps 2 um wide, a VDD and a VSS strap every 6.0 um (VDD from x = 7.048 um,
VSS from x = 10.048 um), 133 of VDD and 132 of VSS over the full height of the block. M8 carries
horizontal straps of the same size, three of VSS and two of VDD in every 15 um. M8 and M9 carry
power only.

The grid was designed and signed off for bumps on a 50 um pitch over the whole block, in columns
alternating between VDD and VSS, the westmost column VDD. On this outline that is 16 columns by 7
rows centred on the block (columns from x = 29.352 um, rows from y = 38.19 um), 56 bumps a rail.
Each bump is taken to feed every M9 strap of its rail under its pad, taken as 20 um across. Your
package must feed the M9 straps at these points or more densely. A sparser pattern, or a feed that
reaches the straps at the die edge only, is not covered by any IR run.

IR drop
-------

The static drop limit is 3% of the supply on each rail at 1.25 times the power of the
sustained-iteration workload, flat. The drops of the two levels add, so the limit is shared out
between them. Peak power is taken over the workload's busy window (``busy_start_ns`` to
``busy_end_ns``), and reads 95.18 mW a partition and 783.6 mW for the whole block (the
workload at TT).

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - level
     - at peak
     - at 1.25 times
     - measured at peak
   * - partition
     - 0.6%
     - 0.75%
     - VDD 0.529% and VSS 0.433% by sign-off
   * - top
     - 1.8%
     - 2.25%
     - VDD 0.465% and VSS 0.396% by sign-off. VDD 1.70% and VSS 1.66%
       by ``tests/ir_top``, which loads every crossing with the partition's own current
   * - flat
     - 2.4%
     - 3.0%
     - VDD 1.50% and VSS 1.50% (1.88% at 1.25 times) by
       ``tests/ir_flat`` on the top and eight copies of the partition

Partition supply pins
---------------------

A partition's supply pins are its horizontal M6 straps of both rails, and the top's vertical M7
straps, a VDD and a VSS strap every 4.416 um, land on them. Each pin strap is cut into one M6
rectangle for each crossing with a top M7 strap of the same rail, cut halfway between crossings,
so that each piece holds exactly one crossing (3,024 VDD and 3,096 VSS pieces). The metal is
continuous. The top's M7 straps must land on every piece, and each crossing carries 3 x 7 V6
cuts, 48 nm apart both ways. The reason is that a hardened block's
current enters the top's grid at its pin shapes. With whole straps as pins, each partition would
be fed at the middle of every strap, one column at the centre of the block, while its own grid is
fed at every crossing: sign-off read 2.07% on VDD with whole straps (top-9) and 0.445% with the
cut pins (top-11, on the grid before the present one). The M7 pitch divides the slot pitch of 198.72 um, so every slot, mirrored or
not, sees its crossings at the same places.

Scan
====

Each level has eight chains of mux-D scan flops. Chain ``i`` runs from ``scan_in[i]`` through chain
``i`` of partitions 0 to 7 in slot order (934 flops each), with one top flop in the spine between
slots 3 and 4, and then through the top's own segment, which ends beside the west pins. The reset
synchronisers are not on the chains. To shift, you hold ``scan_en`` and ``test_mode`` at 1 and
drive both clock pins with the same 100 MHz clock.

.. list-table:: Chains (``make check-scan``)
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 3, 4
     - 8,030
     - inverted
   * - 5
     - 8,029
     - not inverted
   * - 6, 7
     - 8,028
     - inverted

A load of the longest chain takes 8,030 cycles, 80.3 us at 100 MHz. In function mode ``scan_en``
and ``test_mode`` must be 0, and ``scan_out`` then follows the last register of each chain.

Memory BIST
===========

The BIST tests all 64 SRAM macros in parallel with March C- and two data backgrounds. The interface
specification gives the length of a run at the ports (Memory BIST). A run takes the same number of
cycles on the RTL (the bench in sign-off) and on the final netlists of both levels (``make
check-mbist``). You run it as follows:

#. Stop the target stream or let it finish, because every target taken before the end of the run
   is discarded, also one taken while the run waits.
#. Write ``BIST_CTRL`` (0x020) with ``START`` (bit 0) set and ``INJECT`` (bit 1) clear.
#. Wait for ``STATUS.BIST_DONE`` (0x008, bit 8) or the BIST_DONE interrupt (``IRQ_STATUS`` bit 3).
#. Read ``BIST_FAIL_LO`` (0x024) and ``BIST_FAIL_HI`` (0x028). ``STATUS.BIST_FAIL`` (bit 9) is the
   OR of all 64 flags.

The run waits for a running sub-frame and its readout, and no sub-frame starts from your write
until the run ends. After a run the panel field is not valid, so the next sub-frame starts cold.
You can hold ``test_mode`` at 1 through the run, and the result and length are the same.

.. list-table:: Result bits
   :header-rows: 1
   :widths: 30 70

   * - register
     - bit
   * - ``BIST_FAIL_LO``
     - ``8*p + m`` for macro ``m`` of slot ``p``, slots 0 to 3
   * - ``BIST_FAIL_HI``
     - ``8*(p - 4) + m``, slots 4 to 7

The macro index ``m`` is 0 and 1 for field buffer A (256x128), 2 and 3 for field buffer B
(256x128), 4 and 5 for target buffers 0 and 1 (256x64), 6 for the FFT delay 64 (64x64) and 7 for
the FFT delay 32 (32x46). To check the BIST itself, run it once more with ``INJECT`` set and
``INJECT_MACRO`` (bits 9:4) naming one macro as ``8*p + m``, and only that macro's bit must be set.

SRAM macros
===========

The 64 macros are the ASAP7 kit's placeholder memories (``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_64x64`` and ``fakeregfile_32x46``). They have an abstract and a typical Liberty
view only, and no layout, so they are empty cells in both GDS files. Sign-off derates them by 10%
at every corner. Every timing figure on a path through a macro, among them the FFT's delay loops
through the two-port macros, and every power and IR figure, which counts each macro at 4, 2.5 or
1.5 mW, is therefore an estimate. Before tape-out you must put in macros with the same footprint
and pins and their own corner views, and time and solve the grid again.

Open items
==========

This list is taken from the README. This hand-off is not a release: ``make release``, which
builds both levels from an empty folder and adds sign-off's ``--release`` runs, has not run on it.
Release 1.1 (commit f9203da) is the last release, and its databases and views are not this
hand-off: its first iteration rounds the tiles of dim or sparse targets to a flat field, and its
views fail the comparison above, with output transitions up to 846 ps low on the partition's
``scan_out[7]`` at 92 fF and clock-tree arcs that stop at the partitions' clock pins
(runs/release.rst). What the chip team should know:

- The SRAM timing and power views are typical only, so every figure on a path through a macro and
  every power and IR figure is an estimate (SRAM macros, above).
- The top's margins are thin: setup +8.0 ps at SS and hold +6.3 ps at FF. Sign-off
  derates both clock arrivals of a port path and credits no reconvergence pessimism, which takes
  about 93 ps of each input budget.
- The top's drop with the partitions' currents is 1.70% on VDD and 1.66% on VSS
  against 1.8%, and M8 and M9 already carry the deck's widest straps at its wide-metal spacing, so
  a partition that draws more at its register files needs a new share of M8 (runs/ir_runs.rst).
