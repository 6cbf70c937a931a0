==========================
Tilefish-CGH specification
==========================

The design
==========

Tilefish-CGH computes phase-only holograms for an LCoS panel by the Gerchberg-Saxton method.
It refines one tile of 128 by 128 complex samples, which the panel repeats across its face, by
alternating two-dimensional FFTs. The forward transform takes the panel field to the far field,
where every sample takes the amplitude of the target and keeps its own phase. The inverse transform
returns to the panel, where every sample is set to unit modulus and keeps its phase. After the last
iteration of a sub-frame, the phase of every pixel leaves the block as an 8-bit value.

The block runs at 1.06 GHz in ASAP7. The top level, ``cgh_top``, holds eight copies of one hardened
partition, ``cgh_partition``, in slots 0 to 7. Each partition owns 16 lines of the tile and has its
own FFT, CORDICs and memories. The top moves samples between the partitions for the transpose,
sequences the passes, sets the block exponent, and carries the AXI4-Lite registers, the two pixel
streams and the memory BIST controller. The interface specification gives every port and register.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - value
     - note
   * - core clock
     - 1.06 GHz (0.943 ns)
     -
   * - register clock
     - 530 MHz (1.886 ns)
     - core clock divided by two outside the block
   * - tile
     - 128 x 128 samples, 16-bit I and Q
     -
   * - partitions
     - 8, each 16 rows or 16 columns
     -
   * - SRAM macros
     - 64, eight in each partition
     -
   * - iteration
     - 8,606 + 2 x (N - 10) cycles, 8,606 at N = 10
     - N is ``CORDIC_ITERATIONS``, from the RTL's pipeline depths, measured by the bench, goal at
       most 8,800
   * - sub-frame
     - 245,370 cycles
     - 4,320 sub-frames a second
   * - iterations a sub-frame
     - 25 (register default)
     - 1 to 255 can be set
   * - synthesised cells
     - about 38,200 a partition, 11,800 to 13,100 at the top
     - plain Yosys maps of the RTL, before the flow's synthesis

Algorithm and schedule
======================

Passes
------

An iteration is four passes over the tile. In a row pass (P1, P4) partition ``p`` transforms rows
``16p`` to ``16p+15``, and in a column pass (P2, P3) it transforms columns ``16p`` to ``16p+15``. The
partition calls these its local lines 0 to 15. Every pass reads one field buffer of the partition and
writes the other one, either in the same partition or, through the exchange, in the partition that
owns the sample after the transpose.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 24 24

   * - pass
     - reads
     - transform
     - after the transform
     - writes
   * - P1
     - buffer A, or the cold-start field
     - forward FFT of each row
     - output shift
     - buffer B of the owning partition, through the exchange
   * - P2
     - buffer B
     - forward FFT of each column
     - output shift, far-field constraint
     - own buffer A
   * - P3
     - buffer A
     - inverse FFT of each column
     - output shift
     - buffer B of the owning partition, through the exchange
   * - P4
     - buffer B
     - inverse FFT of each row
     - output shift, panel constraint
     - own buffer A, and in the last iteration the phases into the target buffer

The read side of a pass takes 2,048 consecutive cycles in each partition. It reads lines 0 to 15 in
order and the samples of each line in natural order, one sample a cycle.

Stagger and transpose
---------------------

The FFT emits a line in bit-reversed order, so output position ``n`` holds frequency ``bitrev7(n)``.
After the transpose that sample belongs to line ``bitrev7(n)``, which partition ``bitrev3(n mod 8)``
owns. All partitions receive the pass start in the same cycle, and partition ``p`` starts the read
side of every pass ``p`` cycles later than partition 0. In any cycle the eight partitions therefore
emit eight positions that differ by 0 to 7 modulo 8, and their outputs go to eight different
partitions. The exchange is then a permutation in every cycle and never stalls.

The exchange takes exactly six cycles from the output register of the sending partition to the input
register of the receiving partition, for every pair of slots. The path is the sender's port
register, five register stages at the top, and the receiver's port register. The crossbar select is
a 3-bit count ``c``, the number of cycles since partition 0's first valid output of the pass, modulo 8.
Source ``s`` goes to destination ``bitrev3((c - s) mod 8)``. A destination receives sources 0 to 7 in
eight consecutive cycles, and it knows from its own arrival count which sample each word is, so no
address travels with the data.

Pass overlap
------------

The two boundaries without a transpose, P2 to P3 and P4 to P1, overlap. The next pass starts its
read side exactly 2,048 cycles after the previous pass started, while the write side of the previous
pass is still busy. This is safe because the two macros of a field buffer hold lines 0 to 7 and
lines 8 to 15. The new pass reads lines 0 to 7 from one macro while the old pass finishes its last
lines in the other, and it reaches line 8 long after the writes have ended.

The two transposing boundaries, P1 to P2 and P3 to P4, wait until every partition has written all
2,048 samples that arrived through the exchange and every output of the pass has left its output
stage. Each partition reports this with ``stat_done``. Because the write side of one pass and the read
side of the next can be active together, the write side keeps its own copy of the pass kind and
flags in a queue of two entries.

Sub-frame start and end
-----------------------

A sub-frame runs ``ITERATIONS`` iterations of P1 to P4 on one target buffer. The sequencer starts the
first P1 of a sub-frame when all of the following hold:

- ``CTRL.RUN`` is 1,
- the sub-frame's target buffer holds a complete target,
- the core is out of reset (the reset-done flag is set),
- no memory BIST run is pending or running,
- the previous sub-frame has ended.

The first P1 starts, and ``STATUS.BUSY`` rises, within 24 core cycles after the last of these
conditions holds. The last condition matters because the last P4 of the previous sub-frame still
uses the rotation CORDIC and still writes phase words into its target buffer. It costs about 230
cycles a sub-frame at N = 10.
``CTRL.ITERATIONS`` and ``CTRL.WARM`` are sampled in the cycle in which the sequencer issues this
first P1 and hold for the whole sub-frame.

Within a sub-frame, P2 starts when all partitions have reported P1 done, P3 starts exactly 2,048
cycles after P2 starts, P4 starts when all have reported P3 done, and the next P1 starts exactly
2,048 cycles after P4 starts.

The sub-frame ends when every partition has reported ``stat_done`` for its last P4 and the phase
tile of the sub-frame before has left the block. That tile has normally left long before. It can
still be leaving when the panel driver has stalled or when a sub-frame runs only a few iterations,
because a tile takes about 16,500 cycles to read out and an iteration about half that. The end of
the sub-frame then waits for it and comes within 64 core cycles after the panel driver has taken the
tile's last beat. Only then does the target buffer move to PHASES. The pointers, ``SUBFRAME_DONE``
and ``SUBFRAME_COUNT`` change at the same time, and ``STATUS.BUSY`` stays 1 until then. The phase
readout of the new tile begins after that.

Cold and warm start
-------------------

A sub-frame starts warm from the panel field left in buffer A by the previous sub-frame, or cold from
a pseudo-random unit-modulus field that each partition generates during the first P1. It starts
cold when ``CTRL.WARM`` is 0 or the field is not valid. The field valid flag (``STATUS.FIELD_VALID``)
follows these rules:

- a core reset and the start of a memory BIST run clear it,
- at the end of a sub-frame in which any P3 had a zero peak in all eight partitions (every
  ``stat_peak`` equal to 22), it is cleared,
- at the end of every other sub-frame, it is set.

The second rule is needed for an all-black target. P2 then writes zeros, and P3 and P4 give a flat
panel field whose far field is zero except at DC. A warm start from that field keeps every later
far-field phase at one of two values, and the iterations stagnate. The rule forces the next sub-frame
to start cold.

Cycle budget
------------

An iteration has two passes that follow their predecessor after a fixed 2,048 cycles (P3, P1) and
two that wait for the reports of a transposing pass (P2, P4). A transposing pass takes longer than
its 2,048 reads because its last sample must cross the FFT, the exchange and the spine before the
next pass can start. The table follows that sample through the RTL's pipelines, from the cycle in
which ``seq_start`` is high at the partition pins to the cycle in which the next ``seq_start`` is.

.. list-table:: Transposing pass from start to start
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - ``seq_start`` at the pin to the first exchange output of slot 0, with the lead of N + 1
       cycles before the reads, the FFT's 160 and the output stage's 4
     - 172 + N + 1
   * - stagger of slot 7
     - 7
   * - read side to its last sample
     - 2,047
   * - exchange, register to register
     - 6
   * - last arrival to ``stat_done`` at the pin
     - 2
   * - spine to the sequencer
     - 3
   * - report collection and the next ``seq_start`` register
     - 4
   * - spine to the partition pins
     - 3
   * - total
     - 2,244 + N + 1

Every pass, warm or cold, starts its reads after a lead of N + 1 cycles. A cold P1 starts its
generator at the beginning of the lead, so its first sample reaches the FFT in the cycle in which the
first read of a warm pass would. One iteration then takes 2 x 2,048 + 2 x (2,244 + N + 1) =
8,606 + 2 x (N - 10) cycles, 8,606 at the chosen N = 10, against a goal of 8,800. The bench
measures it (figure ``iteration_cycles``), and the register ``ITERATION_CYCLES`` reports it.

A sub-frame at 4,320 sub-frames a second lasts 1.06 GHz / 4,320 = 245,370 cycles. At the goal,
25 iterations take 25 x 8,800 = 220,000 cycles and leave 25,370 cycles for the sub-frame's own
overhead, which is the wait for the last P4 (see Sub-frame start and end). Every N from 10 to 14
keeps an iteration within the goal, and at each of them the block could run 28 iterations a
sub-frame. The largest count that fits at the panel rate is
``floor((245,370 - overhead) / ITERATION_CYCLES)``.

Arithmetic
==========

The reference model and the RTL agree to the bit on everything in this section.

Number formats
--------------

Samples in the field buffers and on the exchange are 16-bit signed I and Q, packed as ``{I, Q}`` in
32 bits. Inside the FFT they are 23-bit signed. ``sat23`` clamps to the range -2^22 to 2^22-1 and
``sat16`` to -32,768 to 32,767. ``rnd15(p)`` is ``floor((p + 2^14) / 2^15)``, an arithmetic shift of
``p + 2^14`` right by 15.

FFT
---

The FFT is a 128-point radix-2^3 single-path delay-feedback pipeline. It takes one sample a cycle in
natural order and emits positions 0 to 127 of each line in order, position ``a`` holding frequency
``bitrev7(a)``. Its input is the 16-bit sample sign-extended to 23 bits. It runs every cycle, so a
stream either starts a whole multiple of 128 cycles after the previous stream's first sample or after
the previous stream has left. Its latency is fixed at 160 cycles, from the first sample of a line at
the input ports to position 0 of that line at the output ports, for every pass and slot. The FFT
unit states it as ``LATENCY``, and the FFT unit test measures it on every stream that it sends.

The transform is the following sequence of operations on a line. Each acts on all 128 positions,
where ``a`` is the position and ``a6`` to ``a0`` are its bits.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - step
     - operation
     - factor or distance
   * - 1
     - butterfly
     - distance 64
   * - 2
     - trivial rotation
     - (-j) to the power ``a6 & a5``
   * - 3
     - butterfly
     - distance 32
   * - 4
     - W8 constant multiplier
     - W8 to the power ``a4 * (a6 + 2*a5)``
   * - 5
     - butterfly
     - distance 16
   * - 6
     - general twiddle multiplier
     - W128 to the power ``(a mod 16) * (a6 + 2*a5 + 4*a4)``
   * - 7
     - butterfly
     - distance 8
   * - 8
     - trivial rotation
     - (-j) to the power ``a3 & a2``
   * - 9
     - butterfly
     - distance 4
   * - 10
     - W8 constant multiplier
     - W8 to the power ``a1 * (a3 + 2*a2)``
   * - 11
     - butterfly
     - distance 2
   * - 12
     - general twiddle multiplier
     - W16 to the power ``a0 * (a3 + 2*a2 + 4*a1)``
   * - 13
     - butterfly
     - distance 1

A butterfly of distance ``D`` replaces every pair ``x[a]``, ``x[a+D]`` with ``a`` having bit ``D``
clear by ``sat23(x[a] + x[a+D])`` and ``sat23(x[a] - x[a+D])``, on I and Q separately. The butterflies
of distance 64 and 32 keep their delay lines in the two-port macros, and the shorter ones in flops.

Multiplying by -j maps ``(I, Q)`` to ``(Q, sat23(-I))``. The W8 multiplier handles four cases. Power 0
passes the sample. Power 1 gives ``I' = sat23(rnd15((I + Q) * 23170))`` and
``Q' = sat23(rnd15((Q - I) * 23170))``, the sum and difference being exact in 24 bits. Power 2 is a
multiplication by -j, and power 3 is power 1 followed by -j.

A general twiddle ``W = exp(-j 2 pi m / M)`` with ``M`` equal to 128 or 16 has 16-bit parts
``wr = clamp16(floor(2^15 * cos(2 pi m / M) + 0.5))`` and ``wi = clamp16(floor(-2^15 * sin(2 pi m / M) + 0.5))``.
The product is ``I' = sat23(rnd15(I*wr - Q*wi))`` and ``Q' = sat23(rnd15(I*wi + Q*wr))``. Every sample
goes through the multiplier, also at power 0, where ``wr`` is 32,767. The twiddle ROM is generated
from the reference model's twiddle function by a committed script.

The inverse transform is ``conj(FFT(conj(x)))`` without a 1/N factor. The input conjugation is exact,
because the 16-bit Q is negated after sign extension. The output conjugation negates the 23-bit Q
with saturation, so -2^22 becomes 2^22-1.

Output stage and block exponent
-------------------------------

Every pass ends in the output stage, which takes the 23-bit FFT output (after the output conjugation
in P3 and P4) and the pass's shift ``s`` from 0 to 8, with a latency of 4 cycles. It computes,
without overflow in 24 bits, ``y = sat16(floor((x + r) / 2^s))`` with ``r = 2^(s-1)`` for ``s``
above 0 and ``r = 0`` for ``s = 0``. A sample counts once as saturated when I, Q or both were
clamped. ``stat_sat`` reports the count of the pass, 0 to 2,048.

The peak of a pass is ``M``, the OR over all samples of the pass of the low 22 bits of
``x XOR (x >>> 22)`` for I and Q, taken on the 23-bit values before the shift. A negative value is
thus taken as its one's complement. ``stat_peak`` is the number of leading zeros of ``M`` in 22 bits, or 22 when ``M`` is zero.

The sequencer sets the shift of each pass before it starts. In the first iteration of a sub-frame
P1 uses shift 8: its input is the unit-modulus panel field at a fixed scale, and no 23-bit value can
overflow it. P3 of the first iteration starts before P2 reports, but its input is bounded by the
sub-frame's target. The target load keeps, for each target buffer, the OR of all 16,384 amplitudes
of the target written into it, whose bit length ``b`` is that of the largest amplitude ``A``. The
far-field constraint writes parts of at most about ``64 A``, below ``2^(6+b)``, and a 128-point
transform grows by at most 7 bits, so the outputs of P3 stay below ``2^(13+b)``. P3 of the first
iteration therefore uses shift ``b - 2``, clamped to 0 to 8, which keeps them within 16 bits. P2 and
P4 start only after all eight partitions have reported the pass that feeds them, so in the first
iteration they use ``7 - P``, where ``P`` is the smallest ``stat_peak`` of the P1 (for P2) or P3 (for
P4) just reported. The parts of that pass are at most about ``2^(14-P)``, a 128-point transform of
them stays below ``2^(21.5-P)``, and shift ``7 - P`` (clamped to 0 to 8) keeps the result within 16
bits. A dim or sparse field thus keeps its angles instead of rounding to zero in every pass of the
first iteration. In later iterations P1 and P3 use
``8 - P``, where ``P`` is the smallest ``stat_peak`` that the eight partitions reported for the same
pass kind in the previous iteration. This keeps one bit of headroom above the last peak. The inputs
of P1 and P3 come from the rotation CORDIC at a fixed scale, but the inputs of P2 and P4 are the
shifted outputs of P1 and P3. When the shift of P1 drops by ``d`` bits, the FFT being linear, the
peak of P2 grows by ``d`` bits too, so P2 uses ``8 - P + d``. P4 follows P3 in the same way.
Every result is clamped to the range 0 to 8. Without the correction the second iteration saturates
thousands of samples. Samples that still overflow saturate and are summed into ``SAT_COUNT``.

Constraints and CORDIC
----------------------

Angles are 16-bit unsigned values, with 2^16 equal to 2 pi. The CORDICs run ``N`` iterations, where
``N`` is ``CORDIC_ITERATIONS``. Their x and y are 18-bit signed and z is 16 bits, computed modulo 2^16.
The angle table is ``atan_i = floor(atan(2^-i) * 2^16 / (2 pi) + 0.5)``.

.. list-table:: Angle table
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - atan_i
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The vectoring CORDIC finds the angle of a 16-bit sample ``(I, Q)``. It starts from
``(x, y, z) = (-I, -Q, 0x8000)`` when I is negative and from ``(I, Q, 0)`` otherwise. In iteration
``i`` it adds ``atan_i`` to z and sets ``x + (y >>> i)``, ``y - (x >>> i)`` when y is 0 or positive,
and otherwise subtracts ``atan_i`` and sets ``x - (y >>> i)``, ``y + (x >>> i)``. Both right-hand sides
use the old x and y. The result ``phi`` is the final z. The panel phase is
``phase8 = ((phi + 128) >> 8) mod 256``. Note that a zero sample gives ``phi`` equal to the sum of
the table, because y = 0 takes the first branch in every iteration.

The rotation CORDIC, written ``rotate(a, theta)`` below, makes a sample of amplitude ``a`` (0 to
256) at angle ``theta``. It starts with
``x0 = (a * KINV) >> 10``, where ``KINV = floor(65536 / K_N + 0.5)`` and ``K_N`` is the product of
``sqrt(1 + 2^-2i)`` for i below N. ``KINV`` is 39,797 for every N from 10 to 14. When bits 15:14
of ``theta`` are 1 or 2 it starts from ``(-x0, 0, theta - 0x8000)``, otherwise from
``(x0, 0, theta)``. z is then read as a signed 16-bit value. In iteration ``i`` it subtracts ``atan_i``
from z and sets ``x - (y >>> i)``, ``y + (x >>> i)`` when z is 0 or positive, and otherwise adds
``atan_i`` and sets ``x + (y >>> i)``, ``y - (x >>> i)``. The output is ``(sat16(x), sat16(y))``.
Amplitude 256 gives a magnitude of about 16,384, and a target amplitude ``a`` about ``64*a``.

The two constraints use these units as follows:

- P2 (far field). The sample at output position ``a`` of local line ``l`` in partition ``p`` is far-field
  sample ``(v, u)`` with ``v = bitrev7(a)`` and ``u = 16p + l``. The partition writes
  ``rotate(T[v][u], phi)``, where ``T[v][u]`` is the target pixel in row ``v`` and column ``u``.
- P4 (panel). The partition writes ``rotate(256, phase8 << 8)``. In the last iteration ``phase8`` is
  also the panel phase of the pixel in row ``16p + l`` and column ``bitrev7(a)``.

The constraint unit has two fixed latencies. A P2 or P4 sample leaves it ``CONSTRAINT_LATENCY`` =
2N+5 cycles after it enters (25 at N = 10), N+1 in the vectoring CORDIC and N+4 in the rotation
CORDIC. A cold-start request gives its sample after ``COLD_LATENCY`` = N+4 cycles (14 at N = 10).

The cold path and the constraint path share the rotation CORDIC, and a cold request enters it in the
cycle in which it is made. A cold request must therefore not come in the cycle in which a P2 or P4
sample leaves the vectoring stages, which is N+1 cycles after that sample entered. The unit has no
arbitration for this, because the sequencer's schedule keeps the two apart. A cold P1 is the first
pass of a sub-frame, and it starts only after every partition has reported the last P4, which a
partition does only after that pass's last sample has left the rotation CORDIC. If the two ever met,
the cold sample would win and the P2 or P4 sample would be lost.

CORDIC_ITERATIONS
-----------------

``CORDIC_ITERATIONS`` is a package parameter from 10 to 14, and the model reads the same value from
the package. Each CORDIC iteration adds one stage to both CORDICs, and the constraint unit keeps one
sample a cycle at every value. Each CORDIC iteration above 10 adds 2 cycles to an iteration of the
four passes, because it lengthens the lead before the reads in both transposing passes (see Cycle
budget). The parameter is set to bring the placed partition nearest 25,000 cells. At 12 iterations
the flow's first synthesis gave 57,784 cells and the first trial placement 56,964, of which the FFT
alone is about 23,900. No value in the range reaches the planned size, so the parameter is set to
10, the value nearest it, which gave 55,590 cells at synthesis. The sizes in this specification are
the measured ones. Nothing is padded or removed to reach a size.

Cold-start field
----------------

In a cold P1 the FFT input of line ``l``, position ``i``, is ``rotate(256, g << 8)``, where ``g`` is the
next byte of the partition's generator, taken in order line 0 positions 0 to 127, then line 1, and so
on. The generator is a 32-bit Fibonacci LFSR with the step ``b = s[31] ^ s[21] ^ s[1] ^ s[0]``,
``s = {s[30:0], b}``. It makes eight steps for each sample, and ``g`` is ``s[7:0]`` after them. It is
loaded with ``0x6A09E667 ^ {slot_id, 29'b0}`` at the start of every cold P1. Every cold start of a
slot therefore gives the same field, and every slot a different one. With one seed for all slots,
row ``16p + j`` would have the same phases for every ``p`` and seven eighths of the first far field
would be zero.

Buffers and layouts
===================

Field buffers
-------------

Buffers A and B each have two 256x128 macros, macro 0 for local lines 0 to 7 and macro 1 for lines 8
to 15. A word holds four samples, lane ``k`` in bits ``32k+31`` to ``32k``. The address of word ``w`` of
line ``l`` is ``(l mod 8) * 32 + w``. Every write is a whole word of four gathered samples, and a read
fetches one word a cycle and selects a lane.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layout
     - written by
     - sample ``i`` of a line is at
   * - D
     - the partition's own P2 and P4 output, position ``n`` to word ``n >> 2``, lane ``n & 3``
     - word ``bitrev7(i) >> 2``, lane ``bitrev7(i) & 3``
   * - X
     - the exchange, arrival ``k`` (0 to 2,047) of the pass to line ``bitrev4(m)``, sample
       ``16*s + j``, with ``j = k >> 7``, ``m = (k >> 3) & 15``, ``s = k & 7``
     - word ``2*(i & 15) + (i >> 6)``, lane ``(i >> 4) & 3``

The arrival count ``k`` counts the cycles with ``xchg_in_valid`` since the write side of the pass
began.

Target and phase buffers
------------------------

Target buffers 0 and 1 are one 256x64 macro each. Target pixel ``(v, u = 16p + l)`` is byte ``l & 7``
of word ``2*v + (l >> 3)``. The partition's load counter addresses the word that the next load beat
fills, counts up by one a beat, wraps from 255 to 0, and returns to 0 on ``load_clear`` and at reset.
If ``load_clear`` comes in the same cycle as a beat, the beat is written at the old count and the
counter then returns to 0. The top never sends the two in one cycle.

The last P4 of a sub-frame writes the phases into the sub-frame's own target buffer, which it no
longer needs. The macro has no write mask, so the phases are packed in output order. Output position
``n`` of line ``l`` goes to byte ``n & 7`` of word ``16*l + (n >> 3)``, one whole word every eight
outputs. Readout builds each raster beat from eight reads. Beat ``b`` (0 to 15) of line ``l`` covers
columns ``8b`` to ``8b+7``, and pixel ``k`` comes from byte ``bitrev7(8b+k) & 7`` of word
``16*l + (bitrev7(8b+k) >> 3)``. A partition therefore sends at most one beat every eight cycles, and
its 256 beats leave in the order line 0 to 15, beat 0 to 15. Its readout counter wraps to beat 0
after beat 255 and is cleared only by a reset. It is not cleared at the start of a last P4, because
that P4 can start while the partition is still sending the previous tile (see Sub-frame start and
end), and a clear would cut that tile.

Target buffer states
--------------------

The top keeps a state for each target buffer, EMPTY, TARGET or PHASES, and three pointers, the load
pointer L, the sub-frame pointer C and the readout pointer R. All reset to EMPTY and 0. A buffer is
loaded only when EMPTY, a sub-frame runs only on a buffer in TARGET, and only a buffer in PHASES is
read out. A complete target moves buffer L to TARGET and flips L. The end of a sub-frame moves buffer
C to PHASES, sets R to C and flips C. The end of readout moves buffer R to EMPTY.

At the end of a memory BIST run both buffers are EMPTY and all three pointers are 0 again, so that
the next two targets are used in the order they arrive. A target that was partly loaded is
discarded, with the beats still held in the input skid buffer, and the partitions' load counters
are cleared, so the next beat offered is beat 0. A target lost this way does not count in
``TARGET_ERRORS``. The interface specification gives the loading, discard
and readout rules seen at the ports.

Units and memories
==================

.. list-table:: Partition units
   :header-rows: 1
   :widths: 18 52 16 14

   * - unit
     - function
     - memory
     - cells
   * - FFT
     - the 13 steps above, two W8 constant multipliers, two general multipliers with their twiddle
       ROMs, conjugation outside the unit
     - 64x64 (delay 64), 32x46 (delay 32)
     - 23,900
   * - constraint
     - vectoring CORDIC, phase quantiser, rotation CORDIC, cold-start generator
     - none
     - 8,050
   * - field buffers
     - buffers A and B, word gather, line address generation for layouts D and X
     - 4 x 256x128
     - 3,000
   * - target and phase
     - two target buffers, load counter, phase packing and readout
     - 2 x 256x64
     - 1,700
   * - output stage
     - shift, saturation, peak and saturation counts
     - none
     - 1,300
   * - control
     - pass counter with the slot delay, write-side pass queue, port registers
     - none
     - 700
   * - partition
     - all of the above, mapped as one
     -
     - about 38,200

The cell counts are plain Yosys maps of the RTL to ASAP7 cells at ``CORDIC_ITERATIONS`` = 12,
before the flow's synthesis, scan insertion, placement and clock tree synthesis. The unit rows add up
to a little more than the partition's own map. The BIST collars are counted in the unit that holds
their macro. The flow's synthesis, hold buffers at the macro inputs, scan
repair and the clock tree will add to these figures, and the run records give the counts at each
stage. Hold repair can add up to five buffers on a macro input, so the macro clock pins hang on the
register clock tree after clock tree synthesis rather than on a tree of their own.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - exchange
     - 8 x 8 crossbar of 32-bit samples with valid, five register stages on every path
   * - sequencer
     - iteration and pass counters, pass starts, block exponent, sub-frame control, buffer states
   * - stream interfaces
     - target-in skid buffer and distribution, phase-out collection, FIFO and credits, output
       register beside the pins
   * - registers
     - AXI4-Lite slave, register file, event handshakes, interrupt
   * - MBIST controller
     - March C- with two backgrounds, broadcast to all slots, fail flag collection
   * - clock and reset
     - reset synchronisers, reset pipelines of equal depth to every slot, reset-done flag
   * - spine
     - register stages of every spine bus, one pipeline a slot for the reports and fail flags

The top's own logic maps to 11,800 cells (3,900 flops) in a plain flat Yosys map, of which the
exchange is about 4,160 and the report and fail pipelines of the slots about 1,360. A flat map
merges the equal copies of the spine stages, which are meant to drive each half and column of the
die separately. With those copies kept, the top maps to about 13,100 cells. Both figures are before
the flow's synthesis, clock tree, hold and repair buffers.

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 16 10 10 12 16 14

   * - macro
     - size (um)
     - a slot
     - total
     - depth x width
     - use
     - IR power each
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - 32
     - 256 x 128
     - field buffers
     - 4 mW
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - 16
     - 256 x 64
     - target and phase
     - 2.5 mW
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 1
     - 8
     - 64 x 64, 46 used
     - FFT delay 64
     - 1.5 mW
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 1
     - 8
     - 32 x 46
     - FFT delay 32
     - 1.5 mW

Each macro sits behind a wrapper that holds its BIST collar. The 64x64 macro keeps its 18 unused
columns masked in function mode, and BIST tests all 64. The two-port macros have only a typical
timing view, so sign-off derates them by 10%, and their read data is registered before the
butterfly. Figures that rest on these views are estimates.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``core_clk``
     - 0.943 ns
     - every flop except the AXI4-Lite slave and the register file, and every partition
   * - ``axi_clk``
     - 1.886 ns
     - AXI4-Lite slave, register file, interrupt

``axi_clk`` is ``core_clk`` divided by two outside the block. Its rising edges coincide with every
second rising edge of ``core_clk``. The divider's skew between the two clock pins is at most 20 ps
either way at every corner. The constraints declare ``axi_clk`` as a clock generated from ``core_clk`` by
division by two, so every path between the domains is timed, and add the 20 ps to the setup and
hold uncertainty of every path between the two clocks. Source latency on the generated clock would
replace the latency that sign-off measures through the tree, so it is not used. The ``axi_clk`` tree is balanced to the ``core_clk``
tree.

Because the paths are timed, a multi-bit level may be sampled directly in the other domain. A pulse
never crosses. A one-cycle core pulse can fall between two ``axi_clk`` edges, and an ``axi_clk`` strobe
lasts two core cycles. Every crossing is therefore a level:

- Settings (``CTRL``, ``BIST_CTRL`` fields) are register levels that the core samples directly,
  except the run bit of ``CTRL``, which the sequencer registers in ``core_clk`` first, for the same
  reason as the BIST request below.
- The BIST start is a four-phase request and acknowledge, the request in the ``axi_clk`` domain and
  the acknowledge in the ``core_clk`` domain. The BIST controller registers the request in
  ``core_clk`` before it uses it, because the sequencer's start and drop logic behind it did not fit
  in one core period from an ``axi_clk`` register (run top-3). Each edge of the handshake takes one
  core cycle more.
- Each event kind (sub-frame done, tile sent, target error, BIST done) has its own four-phase
  handshake. The core sets ``pending`` on the event. The register file sets the status bit and
  ``ack`` when it sees ``pending`` without ``ack``. The core clears ``pending`` when it sees ``ack``,
  and the register file clears ``ack`` when it sees ``pending`` low. A second event of one kind that
  comes before the register file has seen the first merges with it. One that comes after is held in
  the core and reported once the handshake is idle again.
- Core status and counters are levels that the register file samples directly. While the core is in
  reset they read as their reset values.

In shift mode both clock pins run at 10 ns. Every clock gate is the wrapper of the ASAP7 integrated
clock gate, and its test enable is ``scan_en | test_mode``.

The top drives each partition's ``core_clk`` pin from a clock buffer of its own that stands beside
the pin, so every slot sees the same short edge. The transition at a partition's ``core_clk`` pin must
lie between 5 and 30 ps at SS and at FF, which is the range that the partition's timing views are
written for. Flat timing reports it at every slot and fails outside it.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each passes a two-flop
synchroniser in its own domain, which stays off the scan chains, and is then distributed as a
synchronous reset. No flop has an asynchronous reset, because no ASAP7 scan flop has one. Control
state is reset, wide data pipelines are not. Both clocks must run while a reset is asserted.

The core reset tree has the synchroniser (2 stages), one central stage, a spine pipeline of 3 stages
of the same depth to every slot, the partition's port register and one local stage, 8 stages in all.
The reset-done flag comes from a pipeline of the same depth at the top. It holds ``target_ready``,
the first pass start and ``STATUS.CORE_READY`` low until every partition is out of reset. The
``seq_*`` buses have the same depth to every slot too. The ``axi_clk`` tree has the synchroniser and
one central stage.

Every clock gate is forced open while its domain is in reset (its enable is ``enable | in_reset``),
so that the synchronous reset reaches the flops behind it.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - ``core_rst_n`` (core cycles)
     - ``axi_rst_n`` (axi cycles)
     - note
   * - synchroniser and distribution to the deepest flop
     - 8
     - 3
     -
   * - clock gate opens on ``in_reset``
     - 1
     - 1
     -
   * - one edge with reset at every flop
     - 1
     - 1
     -
   * - open event handshakes return to idle
     - 2
     - 1
     - the other domain answers within one axi cycle
   * - sum
     - 12
     - 6
     -
   * - minimum length at the pin
     - 16
     - 8 (16 core cycles)
     - the sum with a margin for the asynchronous pin

A reset of one domain alone has these effects:

- Core reset. Every core flop takes its reset value. Both target buffers become EMPTY and the
  pointers 0, the sequencer is idle, the FIFOs are empty, the field is not valid, BIST is idle with
  its fail flags clear, open events are dropped, and the core counters (``SUBFRAME_COUNT``,
  ``TARGET_ERRORS``, ``SAT_COUNT``, ``ITERATION_CYCLES``) are 0. The register file keeps its values.
  A command level still set there, such as ``CTRL.RUN`` or ``BIST_CTRL.START``, acts again after the
  reset.
- AXI reset. The register file takes its reset values, including ``CTRL`` (``RUN`` 0),
  ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``BIST_CTRL``, and the AXI4-Lite outputs and ``irq`` are low. The
  core keeps running and sees ``CTRL`` at its reset value, so it finishes the running sub-frame and
  starts no new one. A BIST run in progress completes, and a BIST request whose run has not begun is
  withdrawn. An event whose handshake was open is reported after the reset.

Neither reset alone creates an event, because the events travel as levels held until
acknowledged. The interface specification states what the ports do during and after each reset.

Floorplan
=========

The RTL is frozen at commit 8161072, and this outline is the one recorded at the freeze: the
partition's die is 188.352 x 159.30 um (30,004 um2) and the top's die 808.704 x 376.38 um
(304,380 um2). After the freeze an RTL change needs a reason from a report, a review finding or a
failing test.

Partition
---------

The partition's outline follows from its area at 53% utilisation and an aspect of about 1.2 to 1,
the long side along the spine. The macro area is the sum over the eight macros,
4 x 1,404.5 + 2 x 702.2 + 234.1 + 102.1 = 7,360 um2. The floorplan generator (``flow/floorplan.py``)
takes the standard-cell area of the synthesised netlist, adds the growth of every flop into its scan
flop, and sizes the core so that macros and cells fill 53% of it. The figures below are from the
synthesis at ``CORDIC_ITERATIONS`` = 10 (55,590 cells, 7,518 um2 before scan). The plan's first
estimate of 25,000 cells gave a core of about 159 by 133 um. The partition is about 2.2 times that
estimate, and every size below and in the top replaces the plan's.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 55 45

   * - step
     - value
   * - die width on the 1.728 um grid
     - 109 x 1.728 = 188.352 um
   * - die height on the 0.27 um row grid
     - 590 rows = 159.30 um (588 rows, 158.76 um, up to partition-route-12)
   * - aspect
     - 188.352 / 159.30 = 1.18
   * - core
     - 186.192 x 156.06 um, with 1.08 um side margins, a 2.16 um pin band on the spine edge and 1.08 um
       on the outer edge
   * - utilisation at placement
     - 53.2% (routed, after the clock tree and hold repair: 56.3%)

The 1.728 um grid is the least common multiple of the placement site (0.054 um) and the vertical
track pitches of M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um). An even row count keeps the row
orientation right when the partition is mirrored.

The macros line the outer edge, opposite the spine. The field buffers stand in two pairs whose pin
sides face a shared routing channel, the target buffers are stacked next to the load and phase pins,
and the two-port macros sit beside the first FFT stages. The logic band runs along the spine edge.
Every pin is on that edge, on M5 and M3, and every port except the scan ports, ``scan_en`` and
``test_mode`` is registered inside next to its pin. At both levels the cell that drives an output
port, and the first cell that an input port reaches, stands within 10 um of the pin (Manhattan
distance from the pin's centre to the cell's pin), so that a view's lumped load at the pin describes
the port. The port registers stand within 10 um too, measured from the pin's column to the register. From the west
corner the pins are grouped as target load, BIST and scan, exchange in, clock and reset, exchange
out, sequencer and status, and phase, each bus in bit order, matching the spine's lanes. The exchange
and the clock are in the middle of the edge, which keeps the farthest exchange route short. The
partition has 280 pins against 3,312 M5 tracks along the edge.

Top
---

The top is four columns by two rows of partitions around a horizontal spine. The north row is placed
R0 with the spine edge facing south, and the south row is placed MX, so every partition sees the
spine at its own spine edge and the pin order along the edge is the same in all slots. Slots 0 to 3
are the north row and slots 4 to 7 the south row, each from west to east. The crossbar and the
sequencer sit at the centre of the spine, between the second and third columns. The register file
and the clock root sit at its west end, where the AXI4-Lite and clock pins are. The streams pass
through the centre channel of the south row, which carries only their wires and repeaters. Their
pin-side stage sits in the south margin at the foot of that channel.

.. list-table:: Top sizes
   :header-rows: 1
   :widths: 40 60

   * - size
     - value
   * - channel between partitions
     - 10.368 um (6 x 1.728), at most 12 um
   * - slot pitch east-west
     - 188.352 + 10.368 = 198.72 um (115 x 1.728)
   * - west and east margins
     - 12.096 um each (7 x 1.728)
   * - die width
     - 2 x 12.096 + 3 x 198.72 + 188.352 = 808.704 um
   * - spine
     - 148 rows = 39.96 um, the 40 um spine
   * - south margin
     - 40 rows = 10.8 um, holding the pin-side stream stage
   * - north margin
     - 26 rows = 7.02 um
   * - die height
     - 10.8 + 159.30 + 39.96 + 159.30 + 7.02 = 376.38 um
   * - slot origins, x
     - 12.096, 210.816, 409.536, 608.256 um
   * - slot origins, y
     - 10.8 um (south row, MX), 209.52 um (north row, R0)

Every x origin is a multiple of 1.728 um, so the pins of every slot lie on the top's M3, M5 and M7
tracks and on the placement sites. Every y origin is an even number of rows.

The spine's height is set by its east-west wiring. The target load and the phase readout are shared
buses along the spine, and the busiest section, beside the crossbar, carries about 550 wires
(264 exchange, 67 load, 67 phase, 80 status, about 50 BIST, 10 sequencer, reset). A 39.96 um spine
has 832 M4 and 624 M6 tracks, about 1,300 after the straps.

The worst exchange route runs from an outer-column partition to the crossbar and back to the
partition of the same column in the other row. With the exchange pins in the middle of the edge it is
about 2 x 300 um along the spine plus about 40 um across it, 640 um, in six hops of about 107 um. One
reach figure, the distance a buffered spine wire covers in one cycle at SS, sets the stages of every
spine bus, and every such bus has the same depth to every slot. The first estimate is 130 um a
cycle. The other spine buses (``seq_*``, ``stat_*``, ``load_*``, ``phase_*``, ``bist_*``, reset)
have three stages at the top and the partition's port register, four hops over at most about 400 um.
The longest stream hop is the centre channel, about 140 um from the spine to the pin-side stage. It
is routed on M7 and is the hop that the top's timing must confirm first.

The partition's port budgets count from the mean clock arrival at its registers. The outside has
60% of the period, 566 ps, on every input and output, and every output holds its value 40 ps past
the mean arrival, since the top's registers that take it may be clocked up to 5% of the period
before their mean. With no such hold budget the top's sign-off missed hold by 17.5 ps on the
exchange outputs (run top-2).

Phase output timing
-------------------

The phase outputs have an output delay of 470 ps, so 943 - 470 - 30 = 443 ps remain from the mean
clock arrival at the registers to the pins. The phase output register with its skid register and
the target skid buffer therefore sit in the south margin beside the pins, and the four-entry phase
FIFO stands in the spine above the centre channel. Soft placement blockages keep every other cell
out of the channels and margins, so the centre channel carries only the streams' wires and
repeaters; with the FIFO in the channel the clock tree's root was built there and global routing
overflowed (runs top-route-5 and top-route-6). ``phase_ready``
has 943 - 425 - 30 = 488 ps, less OCV on the clock latency, and it reaches only the enables of the
output register. The FIFO pops whenever the skid register is empty, so no FIFO logic waits for
``phase_ready``. The first layout, with ``phase_ready`` popping the FIFO in the same cycle, had 350
ps of logic on this input and missed by 54 ps (run top-route-2). Their leaves are moved up the register tree after it is built until they arrive within 20 ps of
the mean arrival at the core registers at SS (estimate); sign-off run top-3 found the phase port
registers within the 47.2 ps port limit at SS but up to 48.7 ps late at TT and 53.9 ps at FF, which
is open. With these registers at the spine's centre and a tree balanced from the west end, the path
to the pins was estimated at about 505 ps before OCV, more than the 443 ps available.

Power grid
==========

The package has bumps on a 50 um pitch over the whole die, on M9, with columns alternating between
VDD and VSS. For sign-off each bump feeds the M9 straps of its rail under the bump's pad, taken as
20 um across.
On the 808.704 by 376.38 um die the bumps form 16 columns and 7 rows centred on the die (112 bumps,
56 a rail), the westmost column being VDD.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - level
     - layers
     - structure
   * - partition
     - M1, M2
     - standard cell rails
   * - partition
     - M5, M6
     - vertical M5 and horizontal M6 straps, both every 2.16 um, the M6 straps being the supply
       pins, with gaps in the pin band of the spine edge sized from the pin count
   * - top
     - M1 to M6
     - rails and straps in the spine, channels and margins
   * - top
     - M7
     - vertical VDD and VSS straps over the whole die on a 4.416 um pitch (69 M7 tracks), which
       divides the slot pitch 45 times, so every slot gets the same feed points
   * - top
     - M8, M9
     - horizontal M8 and vertical M9 straps, 2 um wide and 1 um apart, the deck's widest straps at
       its spacing of wide metal, since M8 and M9 have the sheet resistance of M7. M9 alternates
       VDD and VSS (6.0 um pitch). M8 repeats VSS, VDD, VSS, VDD, VSS every 15 um, since it carries
       the current across from the bump columns and the register files' crossings draw more on VSS
   * - top
     - V6
     - 3 x 7 cuts at each crossing of an M7 strap with a partition's M6 pin, 48 nm apart both ways,
       since a crossing over a partition's register file carries up to 1.25 mA

The M7 pitch sets how far a partition's current runs along its M6 pins to a feed point. The two-port
register files draw 1.5 mW each from a 6 um wide footprint. On a 13.248 um pitch the nearest VSS
strap was up to 6 um away and the drop at the 32x46 register file was 1.38% on VSS. On the 4.416 um
pitch it is 0.49% on VSS and 0.56% on VDD with the partition's M6 straps every 4.32 um, and sign-off
run 16 read 0.601% on VDD against 0.6% there. With M6 every 2.16 um a trial gave 0.44% on VDD and 0.36%
on VSS, and the partition has that pitch (runs in runs/partition_route.rst).

The partition's supply pins are its M6 straps, cut into one rectangle for each crossing of a top
M7 strap of the same rail. Each cut lies halfway between two crossings, so every piece holds exactly
one crossing, and the metal itself is continuous. The cut is needed because a hardened block's
current enters the top's grid at its pin shapes. With a whole strap as one pin, each partition's
current would enter the top at the middle of every strap, on one column, where the silicon takes it
in at every crossing along the strap (2.78% against 0.49% on VDD on the same routed top, run
top-route-4). The cut is made on the partition's database after its last ECO (stage
``flow/scripts/pin_cut.py``), so the database, the abstract and the GDS carry the same pieces. The
top's M7 straps must land on every piece: the top's floorplan generator stops when its strap
centres over a slot differ from the crossings that the pins are cut at, which are the partition's
sign-off feed points.

The IR limit is 3% of the supply on each rail at 1.25 times peak power, at each level and flat.
Static drop is linear in the load current, so the limits at peak power are the same figures divided
by 1.25. The drops of the two levels add, so the 3% is shared out between them.

.. list-table:: IR drop limits on each rail
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - at 1.25 x peak
     - at peak
     - fed from
   * - partition
     - 0.75%
     - 0.6%
     - the crossings of the top's M7 straps with its M6 pins
   * - top
     - 2.25%
     - 1.8%
     - the bumps
   * - flat
     - 3.0%
     - 2.4%
     - the bumps

Peak power is that of the sustained-iteration workload on a random-phase target, with every FFT,
CORDIC and macro busy, between the testbench figures ``busy_start_ns`` and ``busy_end_ns``. Each macro
counts with its IR power from the memory table. A rough estimate is 190 mW of macros and 150 mW of
logic, about 2 W/mm2 at 1.25 times peak.

The sum of the two levels' drops bounds the flat drop only when the top's run draws the partition's
real currents. A partition draws 24 mW in 7,360 um2 of macros and about 19 mW in the other
13,700 um2, that is 3.3 against 1.4 W/mm2, and the macros form a band along the die's outer edges.
The top's IR run is therefore loaded, at every M7 to M6 crossing, with the current that the
partition's own IR run draws there, mirrored for the south row. A flat IR run of both rails is also
required for sign-off, and its figures are the ones reported.

Scan
====

Scan uses mux-D flops, swapped in after the floorplan and stitched after global placement by the
project's own script. Each level has eight chains. A partition's chains have 934 flops each (run
partition-route-8). Chain ``i`` of the top runs from ``scan_in[i]`` through chain ``i`` of the
partitions in slot order 0 to 7 and then through the top's own segment ``i`` to ``scan_out[i]``. The
partitions' timing views time their scan pins at the functional period, so two hops get a top flop.
One top flop stands in the spine halfway between slot 3, which ends the north row in the east, and
slot 4, which starts the south row in the west. The segment takes its share of the top's
``core_clk`` flops from slot 7 in the east to the west edge, then its share of the ``axi_clk``
flops in the same direction, and ends on the ``axi_clk`` flop nearest the ``scan_out[i]`` pin, so
each chain crosses between the two clocks once. The flops beside the south pins count as standing
at their mean x, so each segment visits them once, down the centre channel and back. In the
functional mode the last flop is a functional register and ``scan_out`` has the functional output
budget; the register file stands near the spine's centre, so that path is about 400 um long. A top chain held 8,017 flops at the top's
placement (run top-place-2), about 80 us of shift at 100 MHz. The reset synchronisers are kept off
the chains, and no chain
ends on a synchroniser's first stage. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clock
pins run at 10 ns in phase.

Memory BIST
===========

The MBIST controller runs at speed on ``core_clk`` and tests all 64 macros at once, every slot and
every macro of a slot in parallel. It runs March C- with two data backgrounds, all zeros and then a
checkerboard in which bit ``i`` at address ``a`` is ``i[0] ^ a[0]``:

``{up w0} {up r0,w1} {up r1,w0} {down r0,w1} {down r1,w0} {up r0}``

Each element steps over addresses 0 to 255 (down from 255), one operation a cycle, so a read and a
write at one address take two cycles. A macro ignores the addresses at or above its own depth
(256, 256, 64 and 32), neither writing nor comparing, because wrapping would revisit cells that the
element has already written and fail every good two-port macro. The two-port macros write through
the write port and read through the read port. A run takes 2 backgrounds x 10 operations x 256
addresses = 5,120 cycles of operations, plus its start and a drain of 32 cycles for the last
compares. The interface specification gives the length of a run at the ports (Memory BIST).

Each macro has a sticky fail flag, cleared at the start of a run and by a core reset. The registers
start a run and read the 64 flags. For a test of the test, the inject setting flips write-data bit 0
of one chosen macro during BIST writes, and that macro's flag alone must then be set. A run gives
the same result and length with ``test_mode`` at 1, where the clock gates stay open, and the
controller then stays idle after the run as it does behind its closed gate. MBIST is
simulated on the final netlists of both levels and must pass on all 64 macros. Its interaction with
the streams and the sub-frames is in the interface specification.

Testbench figures
=================

The self-checking top-level testbench prints these figures, and sign-off reads them as
``bench_`` followed by the name.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - meaning
   * - ``iteration_cycles``
     - cycles from one P1 start to the next in steady state, goal at most 8,800
   * - ``subframe_overhead_cycles``
     - cycles of a sub-frame beyond its iterations, with the next target already loaded
   * - ``busy_start_ns``, ``busy_end_ns``
     - the window of sustained iterations that sets the peak power

Hologram quality
================

The bench proves that the RTL's phase tiles equal the model's to the bit, and a second check holds
those tiles to the quality of floating-point Gerchberg-Saxton. For a phase tile ``phi`` (0 to 255)
and its target ``T``, the far field is ``F = |FFT2(exp(j 2 pi phi / 256))|`` and the correlation is
``sum(F T) / sqrt(sum(F^2) sum(T^2))``. The reference starts from the field that the engine started
from, which is the cold-start field or, in a warm sub-frame, the panel field that the last P4 of the
previous sub-frame left in buffer A. It then runs the sub-frame's iterations in floating point. Each
iteration takes the 2D FFT of the field, gives every far-field sample the target's amplitude at its
own phase, takes the inverse 2D FFT and sets every panel sample to unit modulus. The reference
holds both start fields as the phase tile is laid out, with sample ``i`` of local line ``l`` of
partition ``p`` in row ``16p + l`` and column ``i``.

A tile must reach a correlation at most 0.05 below that of the reference. After a single iteration
the two tiles must also hold nearly the same phases. The magnitude of the mean of
``exp(j (phi_tile - phi_reference))``, with both phases in radians, must be at least 0.95. A
reference laid out differently from the tile, transposed for example, gives below 0.03 there.

.. list-table:: Bench cases judged for quality
   :header-rows: 1
   :widths: 20 50 30

   * - case
     - sub-frames
     - what it covers
   * - ``single``
     - rings, 1 iteration
     - a bright target
   * - ``uniform``
     - every pixel 1, 4 iterations
     - the dimmest lit target
   * - ``uniform_long``
     - every pixel 1, 25 iterations (the register default)
     - the shifts of later iterations
   * - ``uniform_two``
     - every pixel 2, 4 iterations
     - a dim target
   * - ``warm_uniform``
     - random amplitudes 128 to 255, 1 iteration, then every pixel 1, 4 iterations, warm
     - a dim sub-frame that starts from a bright one's field
   * - ``one_point``
     - one lit pixel on black, 1 iteration
     - a sparse target
   * - ``three_points``
     - three lit pixels on black, 1 iteration
     - a sparse target
   * - ``dim_points``
     - one pixel (row 5, column 7) on black at amplitude 1, 2, 3 and 4, 1 iteration each, cold
     - a dim sparse target in P3 of the first iteration
   * - ``dim_sparse``
     - the same pixel at amplitude 8, then twenty pixels of amplitude 1, 1 iteration each, cold
     - a dim sparse target
   * - ``warm_dim_one``
     - the same pixel at amplitude 1, three sub-frames of 1 iteration, warm
     - a dim sparse target refined warm at one iteration a sub-frame
   * - ``warm_dim_two``
     - the same pixel at amplitude 2, three sub-frames of 1 iteration, warm
     - a dim sparse target refined warm at one iteration a sub-frame

Every case runs after both resets with ``CTRL.RUN`` at 1 and ``phase_ready`` held high. You run them
on the RTL with ``make quality``, which runs the bench under each case's name and then the check,
and ``make test`` runs the check alone on the expected tiles.
