.. ===========================================================================
.. specification.rst : Glenboro-LDM block specification
.. ===========================================================================

=====================================
Glenboro-LDM layer demapper datasheet
=====================================

1 Overview
==========

Glenboro-LDM is the uplink transform-precoded layer demapper of the NR
base-station baseband SoC. One instance serves one 100 MHz carrier at 30 kHz
subcarrier spacing. It receives equalized resource elements (REs) for up to
four layers, returns each layer symbol to the time domain with a mixed-radix
inverse DFT, computes max-log LLRs on the NR Gray mapping, removes the PUSCH
scrambling and writes the LLRs of each layer's codeword to the HARQ combiner
in rate-matching order.

Each layer is one co-scheduled single-layer UE, so each layer carries its own
codeword. Allocations are 1 to 160 PRBs with sizes of the form
2\ :sup:`a` 3\ :sup:`b` 5\ :sup:`c`, which gives 42 transform sizes from 12
to 1,920 points.

The block is implemented flat as the level ``ldm`` on ASAP7. Table 1 gives the
main figures.

Table 1 lists the main parameters.

=================================  ==============================================================
Parameter                          Value
=================================  ==============================================================
``core_clk``                       1.125 GHz (889 ps), SS corner, 0.63 V, 100 C
``apb_clk``                        200 MHz, asynchronous to ``core_clk``
IDFT points per cycle (P)          2 (``POINTS_PER_CYCLE``)
Layers                             4
Transform sizes                    42, N = 12 x n_prb, 12 to 1,920 points
Butterfly latency                  at most 12 cycles (``BFLY_LATENCY``)
Layer cycle bound                  11,600 / P + 200 = 6,000 engine cycles per layer at N = 1,920
Symbol buffers                     8 x fakeram7_2048x39 (two per layer)
Work buffers                       2 x fakeram7_256x256
LLR format                         8 bits, two's complement, saturated to +/-127
=================================  ==============================================================

2 Data flow
===========

2.1 Normal operation
--------------------

A slot starts with its descriptor set on the north port: one 64-bit beat for
each scheduled layer, the last one marked. The equalizer then streams the
slot's data symbols on the west port, one beat per subcarrier, with
``eq_first`` set on the first beat of the slot. The input writer stores every
layer's REs in that layer's symbol buffer, adds the SECDED code, sums the MMSE
error and records the largest I or Q magnitude of each layer symbol.

When a symbol is complete, the inverse DFT engine transforms each active
layer in ascending layer order. Stage 1 reads the symbol buffers, the later
stages ping-pong between the two work buffers, and the result is drained at
two points per cycle through the weight unit, the demapper and the
deinterleave writer to the LLR port on the east side.

Table 2 lists the units.

=====================  =======================  ==============================================
Unit                   Module                   Function
=====================  =======================  ==============================================
Input writer           ``ldm_input_writer``     ``eq_`` port, SECDED encode, symbol-buffer ports,
                                                MMSE sums, input maxima, slot framing
Sequencer              ``ldm_sequencer``        descriptor queue, slot and symbol schedule,
                                                buffer halves, layer jobs, clock-gate enables
Inverse DFT engine     ``ldm_idft``             Stockham stages, radix 2, 3, 4 and 5, block
                                                floating point, work buffers, drain
Twiddle generator      ``ldm_twiddle``          one 16-bit twiddle per cycle (two instances)
Weight unit            ``ldm_weight``           LLR gain and threshold step per layer symbol
Demapper               ``ldm_demapper``         16 LLR lanes, Gold-sequence descrambling
Deinterleave writer    ``ldm_deinterleave``     corner turn, code-block split, LLR beats
Register file          ``ldm_regs``             APB registers, configuration image, counters
=====================  =======================  ==============================================

2.2 Slot framing
----------------

The uplink controller numbers the slots that it schedules on the block,
counting modulo 16 in the order in which the equalizer sends them. Every
descriptor of a slot's set carries that number on ``desc_slot``, and the
equalizer gives the same number on ``eq_slot`` with the slot's ``eq_first``
beat. ``eq_slot`` is ignored on every other beat. A set takes the number
given with its last descriptor, and it is complete when that descriptor
(``last`` = 1) has been accepted.

While the writer waits for a slot, every beat without ``eq_first`` is
discarded. A beat with ``eq_first`` and slot number T is held and compared
with the oldest complete set that has been neither used nor dropped. With S
the number of that set, and distances counted modulo 16, these rules apply:

1. If no complete set is held, the slot is discarded at once. A set whose
   last descriptor is accepted on the same edge as the ``eq_first``, or
   later, is not held at that moment.
2. If S is 1 to 7 behind T, the set belongs to an earlier slot. It is
   dropped on the edge on which the ``eq_first`` may leave its input
   register (interface, section 1), and the next complete set is compared
   in the same way. A set whose last descriptor is accepted before that
   edge is compared next.
3. If S equals T, the slot uses the set. If the set was rejected, or the
   block is disabled (``CTRL.enable`` = 0 in the image that the core holds),
   the slot is discarded and the set is dropped with it.
4. If S is 1 to 8 ahead of T, the slot is discarded and the set is kept for
   its own slot.

The rules are the same while the block is disabled, so a slot sent then
drops its own set and any older one and leaves later sets in place. A
discarded slot loses all its beats. ``eq_first`` on a beat inside a slot is
ignored and sets the framing error flag.

Each slot is therefore processed with its own set or not at all. After a
disable, an APB reset alone or a core reset alone, the block recovers at the
first slot whose set is complete before its ``eq_first``. A set that
completes after its slot's ``eq_first`` (design review, case C1) leaves that
slot to be discarded by rule 1, unless a set of an earlier slot is still held
and is dropped first. A set left held is itself dropped by rule 2 when the
next slot's ``eq_first`` arrives, so the next slot meets its own set.

Every discarded beat is counted in ``CNT_DISCARD`` and sets the
``discard`` flag. A dropped set is not counted and sets no flag. A rejected
set is counted in ``CNT_REJECT`` and sets the ``desc_reject`` flag when it
completes, whether its slot arrives or not.

A slot has ``n_sym_slot`` data symbols, the largest ``n_sym`` of its
layers, and each symbol has ``len`` beats, the largest ``(start_prb + n_prb)
x 12`` of its layers. Layer L is active in symbols 0 to ``n_sym`` - 1 of the
slot. On beat b of an active symbol, layer L stores RE ``k = b - 12 x
start_prb`` when ``0 <= k < N``. Lanes outside that range and lanes of
inactive layers are ignored.

2.3 Buffer ownership
--------------------

Each layer has two symbol-buffer SRAMs (banks 0 and 1). RE k is stored in
bank ``k mod 2`` at word ``1024 x half + k div 2``. One running half bit
selects the half for the whole block. It toggles after every stored symbol
and is never cleared at a slot boundary, so slots with an odd number of data
symbols do not collide.

The writer starts a symbol in a half only when that half is free. A half
becomes busy when the writer starts a symbol in it and becomes free when stage
1 of the last active layer of that symbol has finished reading. While stage 1
of any layer is reading the symbol buffers, the writer writes no beat, because
the symbol-buffer SRAMs have a single port. It holds at most two beats in that
time, and ``eq_ready`` is low while it holds two. ``eq_ready`` is also low in
a cycle after one in which the writer was idle and no beat was offered,
because its clock gate is then closed (section 8).

The MMSE sum and input maximum of a layer symbol are copied into the layer
job when its stage 1 starts, so a later symbol in the same half cannot
overwrite them before the weight unit has used them.

The first stage of a layer writes the work buffer that does not hold the
previous layer's result. The last result is drained from its work buffer
while the next layer's stage 1 writes the other one. Stage 2 of the next
layer waits until the drain has finished.

3 Formats
=========

3.1 Equalizer beat
------------------

Layer L of ``eq_data`` occupies bits 40L+39 to 40L.

Table 3 gives the fields of one layer lane.

=========  ==========  ===================================================
Bits       Field       Format
=========  ==========  ===================================================
15:0       I           signed 16-bit, unit signal power at 8,192 (Q2.13)
31:16      Q           signed 16-bit, as I
39:32      err         unsigned 8-bit MMSE error variance, 1.0 at 256
=========  ==========  ===================================================

3.2 Descriptor
--------------

Table 4 gives the descriptor fields.

=========  ============  ======================================================
Bits       Field         Meaning
=========  ============  ======================================================
1:0        layer         layer number, 0 to 3
2          last          last descriptor of the slot's set
10:3       n_prb         allocation size in PRBs, an allowed size (Table 6)
19:11      start_prb     first PRB of the allocation, counted from beat 0
23:20      n_sym         data symbols of the layer in the slot, 1 to 14
25:24      qm_code       modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
31:26      n_cb          code blocks C of the codeword, 1 to 63
62:32      c_init        scrambling initialization, 31 bits
63         reserved      must be 0
=========  ============  ======================================================

The modulation order is Qm = 2m with m = ``qm_code`` + 1. A descriptor is
rejected when ``n_prb`` is not an allowed size, ``start_prb + n_prb`` exceeds
273, ``n_sym`` is 0 or above 14, ``n_cb`` is 0, ``n_cb`` is above 1 and
``floor(n_sym x N / n_cb)`` is below 16, or bit 63 is set. The last rule keeps
a 16-RE group to at most two parts, which one code block never needs. A set is rejected when any of its descriptors is
rejected, when two descriptors name the same layer, or when a fifth
descriptor arrives before ``last``. Such a set still ends at its last
descriptor, and it keeps one queue entry, as every rejected set does. A
rejected set sets the ``desc_reject`` flag and counter.

3.3 Symbol-buffer word
----------------------

A symbol-buffer word holds I in bits 15:0, Q in bits 31:16 and a 7-bit SECDED
code in bits 38:32. Data bit i (0 to 31) has the Hamming position that is the
(i+1)-th integer from 3 upwards that is not a power of two (3, 5, 6, 7, 9,
...). Check bit j (bit 32+j, j = 0 to 5) is the XOR of the data bits whose
position has bit j set. Bit 38 is the XOR of bits 37 to 0.

On a read, the syndrome s is the XOR of the stored and recomputed check bits
and the parity p is the XOR of all 39 bits. Table 5 gives the outcome.

Table 5 lists the decoder outcomes.

==========  =================  =================================================
p           s                  Outcome
==========  =================  =================================================
0           0                  no error
1           0                  bit 38 in error, data used as stored, corrected
1           power of two       check bit in error, data used as stored, corrected
1           a data position    that data bit inverted, corrected
1           any other value    uncorrectable
0           not 0              uncorrectable
==========  =================  =================================================

Each corrected word increments the ``ecc_corr`` counter and each
uncorrectable word the ``ecc_uncorr`` counter. An uncorrectable RE is read as
I = Q = 0.

3.4 Points, twiddles and rounding
---------------------------------

Work-buffer points are signed 16-bit I and Q, I in the low half of each
32-bit point. Point j of a work-buffer word occupies bits 32j+31 to 32j.
Twiddles and butterfly constants are two's complement with 15 fractional bits.

Every rounding in the block is round half away from zero:
``rnd(v, s) = sign(v) x floor((|v| + 2^(s-1)) / 2^s)`` for s >= 1, and
``rnd(v, 0) = v``. ``sat(v, w)`` limits v to +/-(2^(w-1) - 1).

4 Inverse DFT engine
====================

4.1 Transform
-------------

The engine computes, for each layer symbol with input a[k], k < N,

``x[n] = 2^-E x sum over k of a[k] x exp(+j 2 pi k n / N)``

in fixed point, where E is the block exponent. Table 6 gives the radix plan:
N = 2\ :sup:`a` 3\ :sup:`b` 5\ :sup:`c` is transformed by c radix-5 stages,
then b radix-3 stages, then floor(a/2) radix-4 stages, then one radix-2 stage
when a is odd. Because a >= 2, the last stage is always radix 2 or 4.

Table 6 lists the allowed sizes (n_prb) and their radix plans.

=======================================  ======================
n_prb                                    Radix plan
=======================================  ======================
1, 4, 16, 64                             3, then 4 to the end
2, 8, 32, 128                            3, 4 ..., 2
3, 12, 48                                3, 3, 4 ...
6, 24, 96                                3, 3, 4 ..., 2
9, 36, 144                               3, 3, 3, 4 ...
18, 72                                   3, 3, 3, 4 ..., 2
27, 108                                  3, 3, 3, 3, 4 ...
54                                       3, 3, 3, 3, 4, 2
81                                       3, 3, 3, 3, 3, 4
5, 20, 80                                5, 3, 4 ...
10, 40, 160                              5, 3, 4 ..., 2
15, 60                                   5, 3, 3, 4 ...
30, 120                                  5, 3, 3, 4 ..., 2
45                                       5, 3, 3, 3, 4
90                                       5, 3, 3, 3, 4, 2
135                                      5, 3, 3, 3, 3, 4
25, 100                                  5, 5, 3, 4 ...
50, 150                                  5, 5, 3, 4 ..., 2
75                                       5, 5, 3, 3, 4
125                                      5, 5, 5, 3, 4
=======================================  ======================

"4 ..." means floor(a/2) radix-4 stages. No size needs more than six stages;
N = 1,920 uses 5, 3, 4, 4, 4, 2.

4.2 Stage arithmetic
--------------------

Let the stages have radices p\ :sub:`1` to p\ :sub:`n`, with L\ :sub:`0` = 1,
L\ :sub:`q` = L\ :sub:`q-1` p\ :sub:`q` and r\ :sub:`q` = N / L\ :sub:`q`.
After stage q the data is the set of points X\ :sub:`q`\ (k, f) with
k < r\ :sub:`q` and f < L\ :sub:`q`, and X\ :sub:`0`\ (k, 0) = a[k].

Stage q computes, for k < r\ :sub:`q`, l < L\ :sub:`q-1` and t < p\ :sub:`q`
(p = p\ :sub:`q`, r = r\ :sub:`q`):

1. the butterfly inputs x\ :sub:`s` = X\ :sub:`q-1`\ (k + s r, l), s < p;
2. ``acc_t = sum over s of x_s x W(s t mod p)``, exactly, with the constants
   W(m) = (round(32768 cos(2 pi m / p)), round(32768 sin(2 pi m / p))) and the
   complex product (xr Wr - xi Wi, xr Wi + xi Wr);
3. ``y_t = sat(rnd(acc_t, 15 + sh_q), 16)`` for each of I and Q;
4. for q < n, the twiddle ``w = twiddle(e, N)`` with
   ``e = (k div r_(q+1)) x r_(q+1) x f mod N``, f = l + t L\ :sub:`q-1`,
   and ``X_q(k, f) = sat(rnd(y_t x w, 15), 16)`` with the complex product
   above; for q = n, X\ :sub:`n`\ (0, f) = y\ :sub:`t`.

The constants are exact for radix 2 and 4 (0 and +/-32768). For radix 3 they
are (-16384, +/-28378); for radix 5 they are (10126, +/-31164) and (-26510,
+/-19261).

The result is x[f] = X\ :sub:`n`\ (0, f).

4.3 Block floating point
------------------------

Each stage has a right shift sh\ :sub:`q` that is chosen before the stage
starts from B, the largest magnitude of I or Q among its input points:

``sh_q = max(0, bits(B) + h_q - 15)``

where bits(B) is the number of bits of B (0 for B = 0) and the headroom
h\ :sub:`q` is 3 for every stage followed by a twiddle, 1 for a last radix-2
stage and 2 for a last radix-4 stage. For stage 1, B is the input maximum
that the writer recorded for the layer symbol. For later stages, B is the
largest magnitude of I or Q of all N points that the previous stage stored. The block
exponent is E = sh\ :sub:`1` + ... + sh\ :sub:`n`.

The headroom covers the growth of each radix (at most p sqrt(2) in magnitude)
and the twiddle rotation, so ``sat`` never acts on a valid input. It stays in
the definition so that the model and the RTL agree on every input.

4.4 Twiddle definition
----------------------

``twiddle(e, N)`` is formed from a 32-bit phase:

1. ``phase = (e x step_N) mod 2^32``, with ``step_N = round(2^32 / N)``
   from a table of the 42 sizes;
2. ``idx = ((phase + 2^15) mod 2^32) div 2^16``, a 16-bit index of the full
   turn; quadrant ``qd = idx[15:14]``, coarse ``c = idx[13:7]``, fine
   ``f = idx[6:0]``;
3. coarse ``C[c] = (round(32767 cos(2 pi c / 512)), round(32767 sin(2 pi c /
   512)))`` and fine ``F[f] = (round(32767 cos(2 pi f / 65536)), round(32767
   sin(2 pi f / 65536)))``, 128 entries each;
4. ``P = (rnd(Cr Fr - Ci Fi, 15), rnd(Cr Fi + Ci Fr, 15))``;
5. the quadrant rotates P: qd = 0 gives (Pr, Pi), 1 gives (-Pi, Pr), 2 gives
   (-Pr, -Pi) and 3 gives (Pi, -Pr).

The error of a twiddle is below 3 LSB. A direct table is not used, because the
42 sizes need about 11,800 distinct roots of unity.

4.5 Storage order
-----------------

Stage q stores point X\ :sub:`q`\ (k, f) at work-buffer point address
``t x S_q + m``, where t = f div L\ :sub:`q-1`, m = k + (f mod
L\ :sub:`q-1`) r\ :sub:`q` and S\ :sub:`q` = 8 ceil(N / (8 p\ :sub:`q`)).
Each of the p\ :sub:`q` output segments therefore starts on a word boundary,
point address a is point ``a mod 8`` of word ``a div 8``, and no stage uses
more than 244 words. The drain reads x[f] at ``(f div G) x S_n + (f mod G)``
with G = N / p\ :sub:`n`.

A stage processes blocks of eight consecutive m for all t, so that every
write is a whole word. Two butterfly cores each take one butterfly in turn.
In stage 1 and in every stage but the last, r\ :sub:`q` is even and the two
cores take butterflies m and m + 1, whose inputs are adjacent points of one
word (or of the two banks of the symbol buffer in stage 1). In the last stage
r\ :sub:`n` = 1 and p\ :sub:`n` is 2 or 4, and each core takes two adjacent
inputs of one butterfly per cycle. Either way every stage reads one word per
cycle and moves two points per cycle. This order was checked for all 42 sizes
against a floating-point inverse DFT by the reference model's self-test.

4.6 Timing
----------

A stage of N points takes N / 2 cycles plus its fill and drain, about 20
cycles. A 1,920-point layer takes 6 x 960 + 6 x 20 = 5,880 cycles, within the
bound of 6,000. The bound counts the engine's cycles per layer with
``llr_ready`` high, from the start of one layer's stage 1 to the start of the
next layer's. The drain of a layer's result, N / 2 cycles, overlaps the next
layer and adds to the layer's latency. With the engine idle, the last LLR
beat of a 1,920-point layer with one code block comes 6,882 cycles after
the symbol's last equalizer beat at 256QAM, and four cycles fewer for each
lower modulation (6,870 at QPSK).

The butterfly and twiddle datapath takes ``BFLY_LATENCY`` cycles (at most 12)
from the butterfly input registers to the rounded, twiddled result, and the
RTL asserts the bound.

5 Weight unit and demapper
==========================

5.1 Gain and threshold step
---------------------------

The weight unit computes, for each layer symbol, a gain (gm, gs) and a
threshold step D from the MMSE sum ``esum``, taken as 1 when it is 0, the
size N (table index s), m and the block exponent E:

1. ``k = bits(esum) - 1``, ``u = esum x 2^(18-k)``, ``i = u[17:12]``,
   ``fr = u[11:0]``;
2. ``T0[i] = round(2^22 / (64 + i))`` for i < 64, T0[64] = 32768,
   ``R = T0[i] - rnd((T0[i] - T0[i+1]) x fr, 12)`` (a table seed and one
   multiply, about 1/u in units of 2^34);
3. ``prod = R x SQ[s] x AQ[m]`` with ``SQ[s] = round(4096 sqrt(N))`` and
   AQ = 11585, 5181, 2528, 1257 for m = 1 to 4 (``round(16384 A_m)``, A\
   :sub:`m` the constellation unit 1/sqrt(2), 1/sqrt(10), 1/sqrt(42),
   1/sqrt(170));
4. ``b = bits(prod)``, ``gm = prod div 2^(b-16)``,
   ``gs = min(47, max(0, 44 + k + 16 - b - E))``;
5. ``D = min(16383, rnd(N x DA[m] x R, 22 + k))`` with DA = 65536, 13107,
   3121, 771 (``round(131072 A_m^2)``).

The gain is that of an LLR scale of two LSB per nat for a unit-power
constellation (section 3.1) after the transform's growth of sqrt(N) 2^-E.
Everything but the final shift is independent of E, so the unit computes it
while the layer is being transformed.

5.2 LLRs
--------

For each of I and Q of a point z, the demapper computes
``Y = sat(rnd(z x gm, gs), 18)`` and the nested values ``L_0 = Y`` and
``L_i = 2^(m-i) x D - |L_(i-1)|`` for i = 1 to m - 1, in at least 20 bits.
The LLRs of one RE, in NR bit order, are
``b_(2i) = sat(L_i(I), 8)`` and ``b_(2i+1) = sat(L_i(Q), 8)``. This is the
simplified max-log rule on the Gray mapping of TS 38.211, clause 5.1, with a
positive LLR for a bit of 0.

5.3 Descrambling
----------------

The Gold sequence c(j) is that of TS 38.211, clause 5.2.1, with
x\ :sub:`2` initialized by ``c_init`` and N\ :sub:`C` = 1,600. LLR j of the
codeword, j = Qm x (sym x N + n) + b for bit b of point n of data symbol
``sym``, is negated where c(j) = 1. Each layer keeps its own sequence state
between its symbols. The state is loaded from ``c_init`` at the layer's first
drain in a slot, using a fixed 31 x 31 matrix for the first 1,600 steps.

6 Deinterleave writer
=====================

6.1 Code blocks
---------------

A layer's codeword has ``Gre = n_sym x N`` REs and C code blocks. With
``Rlo = floor(Gre / C)`` and ``X = Gre mod C``, blocks 0 to C - X - 1 have
Rlo REs and the last X blocks have Rlo + 1 (TS 38.212, clause 5.4.2.1).
Block r starts at RE ``cb_r = r x Rlo + max(0, r - (C - X))`` and has
``R_r`` REs.

Within block r, bit i of RE ``c`` goes to LLR index
``Qm x cb_r + i x R_r + (c - cb_r)`` of the codeword (clauses 5.4.2.2 and 5.5).

6.2 Beats
---------

The writer collects 16 consecutive points of a layer symbol, points 16g to
16g + 15, into one of two banks. A group that is cut by a code-block boundary
or by the end of the symbol is split into parts. For each part, in order, it
writes Qm beats, one for each i from 0 to Qm - 1. Lane l of a beat carries
the LLR of bit i of point 16g + l, at codeword index ``llr_addr + l``, where
``llr_addr = Qm x cb_r + i x R_r + (c_0 - cb_r)`` and ``c_0 = sym x N + 16g``.
``llr_mask`` bit l is set for the lanes of the part. Lanes outside the part
carry 0. Because ``Rlo >= 16``, a group has at most two parts.

``llr_layer`` carries the layer, and ``llr_last`` marks the last beat of the
layer's codeword in the slot. The LLR beats of a symbol come out layer by
layer in ascending order, and symbols come out in order.

7 Configuration and reset
=========================

7.1 Configuration image
-----------------------

The APB registers on ``apb_clk`` hold the configuration. The core takes a copy
of the whole image by a four-phase request and acknowledge handshake through
``ldm_sync``. It requests the image after its own reset ends and whenever the
writer waits for a slot, so a change takes effect at the next slot boundary.
Both ends of the handshake return to idle when either domain is reset.
Counters count on ``core_clk``, and their snapshots cross back by the same
kind of handshake.

7.2 Core reset alone
--------------------

``eq_ready``, ``desc_ready`` and ``llr_valid`` come from flops on
``core_clk`` and change only on its rising edges. Counting the rising edges
of ``core_clk`` after ``core_rst_n`` falls from 1, the synchronized reset
``core_rst`` is asserted after edge 2 and the units' registered copies after
edge 3. The three outputs are low after edge 3 and in every cycle in which the
units are in reset. A beat can still transfer on edges 1 to 3, because the
logic behind each port is not yet in reset, and whatever that logic holds is
then cleared with the rest.

The reset clears every core register: the queue, the contexts, the halves and
the slot in flight. The APB side keeps its registers, reports
``STATUS.core_reset`` and completes an access to a core register (``STATUS``,
``ERRORS`` and the counters) with ``apb_pslverr``. A read of ``STATUS`` in
that state still returns bit 0 set. After the release the core requests the
image and discards ``eq_`` beats until a slot starts by the framing rules. The
release passes the two asynchronously cleared flip-flops of ``ldm_reset_sync``
and two further plain flip-flops, so that it is synchronous and timed.

The cycles after a core reset are counted on ``core_clk`` from the release as
the core sees it. Cycle 1 is the first cycle in which the synchronized reset
``core_rst`` is low, and it begins on the fourth rising edge of ``core_clk``
after ``core_rst_n`` rises. The first ``eq_`` beat after a core reset is taken in
cycle 3. ``eq_ready`` is low in cycles 1 and 2 and high in cycle 3, so a beat
offered in any of cycles 1 to 3 transfers in cycle 3, on the seventh rising
edge after ``core_rst_n`` rises. A beat first offered after cycle 3 transfers
in the cycle after it is offered, because the writer's clock gate has closed
(section 2.3).

Cycle 3 follows from the reset path. The units' registered copies of
``core_rst`` fall at the end of cycle 1 (section 8), so the writer is in reset
through cycle 1 and may not accept a beat then. ``eq_ready`` is the AND of a
flop that the writer's reset clears, the writer's registered clock enable,
which stays open while that flop is low, and the inverse of the port's own
reset copy, which falls with the units' copies. The flop is first loaded out
of reset at the end of cycle 2.

``desc_ready`` rises only once the core has taken an image with
``CTRL.enable`` set. With ``apb_clk`` at 200 MHz, the first descriptor after a
core reset transfers on the 116th to 121st rising edge of ``core_clk`` after
``core_rst_n`` rises at the earliest, depending on the phase of the two
clocks.

7.3 APB reset alone
-------------------

``apb_pready`` is a flop, and the reset reaches it through ``ldm_reset_sync``.
It is low after the third rising edge of ``apb_clk`` after ``apb_rst_n``
falls and stays low until the reset ends. A transfer can still complete on
edges 1 to 3, and the reset then undoes what it wrote, as it undoes every
earlier write. The APB registers return to their reset values. The first
transfer after an APB reset completes on the sixth rising edge of
``apb_clk`` after ``apb_rst_n`` rises at the earliest, and a transfer begun
earlier waits for it.

The core keeps its image, finishes the slot in flight and takes the reset
values at the next slot boundary, which disable the block until software
enables it again.

8 Clocks, test and power
========================

Each domain has its own asynchronously asserted reset, released through
``ldm_reset_sync``. All other registers have a synchronous reset or none.
Every unit has a root clock gate, an ``ldm_clock_gate``. The gates of the
writer, the engine and the back end take their enable from a flop, which
loads the synchronized reset ORed with the unit's activity in the next cycle.
A gate therefore stays open for one cycle after its unit goes idle. With no
symbols in flight only the sequencer, the descriptor queue and the register
file are clocked.

``test_mode`` bypasses the reset synchronizers and opens every clock gate.
``scan_en`` selects shift. Scan chains are inserted by the flow: 16 chains on
``core_clk`` and one on ``apb_clk``. Until then ``scan_out`` is driven low.
The flow stitches them after placement, in placement order, with lengths
that differ by at most one flop. The first stage of each synchronizer stays
out of the chains. The scan flops have only an inverted output, so a chain
of odd length returns its input inverted.

Each unit takes its own registered copy of the synchronized core reset, so
every unit enters and leaves reset one cycle after the synchronizer's
output, all in the same cycle. ``eq_ready``, ``desc_ready`` and
``llr_valid`` are held low by three more copies taken in that cycle.

9 Size
======

The block was planned at about 50,000 cells and 7,000 um2 of standard cells.
Synthesis of the frozen RTL at P = 2 gives 111,073 cells and 14,777 um2,
besides the ten SRAMs of 32,682 um2. P = 2 is the lowest value that fits
four layers in a symbol, so the planned size is corrected to about 111,000
cells. No logic was added to reach that figure and no function was
removed. The outline was fixed at that size (48% utilization at the start
of placement): a core of 275.78 x 358.56 um and a die of 280.10 x 362.88 um.

Table 7 gives the cells of each unit after synthesis (RTL of 8578503).

===============================================  ==========
Unit                                             Cells
===============================================  ==========
Butterfly cores, two                             38,002
Demapper and descrambler                         20,530
Twiddle generators, two                          13,822
Transform control, writer, drain and index       13,249
Deinterleave writer                              9,428
Input writer                                     6,852
Sequencer and descriptor queue                   5,614
Weight unit                                      2,044
Register file and synchronizers                  1,440
Reset synchronizers, clock gates and top level   87
Total                                            111,073
===============================================  ==========
