.. ===========================================================================
.. microarchitecture.rst : unit interfaces and pipelines
.. ===========================================================================

================================
Glenboro-LDM microarchitecture
================================

The units and their wiring are those of ``rtl/ldm.sv``. This document gives
the meaning and timing of every signal between units. All signals are on
``core_clk`` behind the unit's clock gate unless stated. A pulse is high for
one cycle. Every reset is the synchronous, active-high ``rst`` from
``ldm_reset_sync``.

1 Clocking and reset
====================

``ldm_reset_sync`` clears two flip-flops asynchronously on ``rst_n_async``
low, releases them through the clock, and passes the result through two
further plain flip-flops. Its output ``rst`` is therefore asserted and
released on clock edges. With ``test_mode`` high the output is the inverted
input, so that the tester controls reset directly.

``ldm_clock_gate`` instantiates ``ICGx1_ASAP7_75t_R`` with ``ENA = enable``
and ``SE = test_mode``. The root gates of the writer, the engine and the back
end take ``enable`` straight from a kept flop on ``core_clk`` in ``ldm``
(``writer_closed``, ``engine_closed`` and ``back_closed``). The flops hold the
inverted enable, so that the QN output of the ASAP7 flop drives ``ENA`` with
no inverter. The gates sit at the root of the clock tree, and an enable formed
from leaf registers would reach them about 440 ps late. Each flop therefore
loads, one cycle ahead, what its unit needs in the next cycle. A unit raises
``busy`` in every cycle in which it holds state that still has to move, so its
gate stays open for one cycle after its last activity.

Table 1 lists the inputs of the enable flops. Each flop also loads
``core_rst``, which opens its gate in every cycle of the unit's reset copy,
one cycle after ``core_rst``.

=========  ==========================================  ==============================================
Gate       Enable flop input                           Term that is a cycle ahead
=========  ==========================================  ==============================================
writer     ``eq_valid``, ``writer_busy``,              ``weight_start``, high in the cycle before
           ``stage1_active``, ``weight_start``         ``stage1_active`` rises
engine     ``job_issue``, ``job_valid``,               ``job_issue``, high in the cycle before
           ``engine_busy``                             ``job_valid`` rises
back       ``engine_busy``, ``back_busy``              ``engine_busy``, high in the cycle before every
                                                       ``weight_start`` and ``drain_valid``
=========  ==========================================  ==============================================

The writer takes an ``eq_`` beat only in a cycle with a writer edge.
``eq_ready`` and the writer's accept are gated by ``eq_enable``, a kept copy
of the writer enable for the west port. While the writer is idle its gate is
closed and ``eq_ready`` is low. A beat offered then opens the gate, and
``eq_ready`` rises in the next cycle. In steady traffic ``eq_valid`` and
``writer_busy`` hold the gate open, so the stream is not slowed. ``ldm``
asserts in simulation that no unit needs an edge while its gate is closed.

``eq_ready``, ``desc_ready`` and ``llr_valid`` are ANDed with the
inverse of their own registered copies of ``core_rst`` (``eq_port_rst``,
``desc_port_rst`` and ``llr_port_rst``), loaded in the same cycle as the
units' copies. They therefore change only on clock edges and are low in
every cycle in which the logic behind them is in reset.

``ldm_sync`` is a two-flip-flop synchronizer for one bit, with synchronous
reset.

1.1 Clock tree
--------------

``core_clk`` enters on the north edge and drives 18,630 register clock
pins and ten SRAM clock pins through four unit root gates. Synthesis adds a
register-level gate for each register enable, 251 in all, below the root
gates. Table 2 gives the branches as placed (run 008's placed database).

===========  ==========  ===============  ===========================================
Root gate    Flops       Register gates   Flops below the register gates
===========  ==========  ===============  ===========================================
writer       92          32               about 8,000 (assembly and symbol registers)
engine       1,619       102              about 2,000
back         2,071       82               about 2,300
sequencer    0           33               about 250
none         15          0                enable flops and reset synchronizers
===========  ==========  ===============  ===========================================

The tree is built by the clock stage of the flow (``flow/scripts/cts.tcl``
with ``flow/ldm/clock.tcl``) from the clock pin down, as the budget of
section 1.2 plans it. Every tree cell is an SLVT cell.

* A ``BUFx12f`` root buffer stands beside the ``core_clk`` pin.
* Each register gate of synthesis is cloned for every group of at most 24
  of its flops within a 25 um tile, sized to the group and placed at its
  centre, so that it drives its flops as a leaf.
* Each unit root gate is cloned for every 60 um square of its loads
  (register gates and flops behind no register gate), and once more for
  each SRAM gate below it, and each clone stands at the centre of its
  loads. A clone takes the unit's registered enable and ``test_mode``
  like the original; sign-off's ``equiv`` check proves the final netlist,
  clones included, equal to the synthesised one, with each register's
  clock. The writer's ``eq_`` port
  registers on the west edge and its registers in the SRAM channels
  therefore hang from root gates of their own.
* Below each root gate, one level of ``BUFx12f`` leaf buffers, each at the
  centre of the loads within 22 um (k-means), drives the register gates and
  flops; register gates and flops have separate leaves. The flops behind no
  gate have one leaf buffer on the root net.
* The trunk: the root buffer drives a chain of ``BUFx12f`` repeaters, at
  most 130 um apart, to each of eight ``BUFx16f`` hubs along the north edge,
  grouped by the root gates' x position, and each hub a chain to each root
  gate of its group, along the edge and then down the channels. The trunk
  nets take a non-default rule of double spacing on M5 to M7 (section 1.2
  gives why not double width). The tree builder builds only the APB
  clock's tree.
* Each branch is then padded with ``BUFx4`` buffers, from the root down, to
  the arrival of the latest register, measured with placement parasitics,
  each pad's delay read from the cells already placed. No pad goes above a
  root gate that feeds an SRAM gate.
* The SRAM clock pins are taken off before the tree is built and then fed
  by a buffer beside the pin from a net below their own root-gate clone,
  chosen for a lead of 25 to 55 ps over the registers that face them; an
  SRAM that is still early takes pads in front of its own clone. The fix
  stage sizes the SRAM gates to ``ICGx4`` and recovery trims a lead outside
  the band in flavour, which needs no new routing.
* After routing, the ECO splits each clock net whose register pins read
  more than 60 ps of slew at SS into leaf buffers of at most 16 flops in a
  20 um tile.
* The ECO then gives each port register or scan head that arrives more
  than 30 ps before the mean at SS ``BUFx4`` pads of its own in front of
  its clock pin, as many as bring it nearest the mean, and removes the hold
  buffers chained from its outputs, which its early clock needed; the
  ECO's hold repair puts back what the new arrival needs (message
  FLW-0054).

The pads balance each branch to its latest register, so a register far from
the rest of its leaf stays early. The flops behind no gate share one leaf
that reaches reset registers beside several edges, and in run 028 six of
them lay 50 to 92 ps before the mean at the ECO, and the leaf's farthest
pins, the core reset synchronizer's, read a clock slew of 60.7 ps at TT
against the limit of 60 ps. The other port registers stay near the mean
arrival: the flow reports them against 30 ps after the tree is built and
again in the ECO (message FLW-0090), and the earlier steps that moved port
registers onto other clock nets are no longer in the flow.

Table 3 gives the tree against run 019's at the clock-tree stage, on one
placement (record of run 023, variant D).

========================================  ================  ================
Figure (SS, placement parasitics)         Run 019's tree    Trunk tree
========================================  ================  ================
Register arrivals (ps)                    386.2 to 493.4    325.5 to 370.0
Port registers over 30 ps (furthest)      274 (47.5 ps)     0 (23.6 ps)
Hold buffers                              3,996             3,464
Clock cells other than register gates     4,858             2,754
========================================  ================  ================

The earlier trees are described in the run records (runs 008 to 021): the
tree builder's tree below root gates at the pin, balanced by delay
buffers, reached 357.5 to 477.6 ps after extraction (run 019), and the
builder's unit trees without delay buffers 313.4 to 411.1 ps at the
clock-tree stage (run 021). Section 1.3 gives the routed figures of the
trunk tree.

1.2 Clock distribution budget
-----------------------------

The distribution is planned from the clock pin down, for the farthest
register: 388 um (Manhattan) from the pin in run 019's placement, of which
338 um are trunk and 50 um local wire. The trunk is ungated and runs on M6
and M7 with repeaters. The unit root gates stand at its branch points, and
below each one level of local buffers drives the register gates. Table 4
gives the budget of that path at SS with SLVT tree cells.

=====================================================  ==============  =====================================
Stage                                                  Delay ps        Source
=====================================================  ==============  =====================================
Root buffer at the clock pin                           29.9            run 021, measured cell
Trunk, 338 um at 0.24 to 0.26 ps/um                    81 to 88        run 022, routed and extracted
Root gate at the branch point                          38.3            run 021, measured cell
One local buffer level                                 29 to 34        run 021, measured cells
Local wire, 50 um at 0.50 to 0.69 ps/um                25 to 35        run 021, cells included
Register gate into its flops                           55              run 021, measured cell and leaf
Total                                                  258 to 280
=====================================================  ==============  =====================================

The trunk rate comes from a routed trial segment (run 022). Chains of
``BUFx12f`` SLVT repeaters 140 um apart, routed on M6 and M7 and
extracted with the platform's rules, take 0.24 ps a micron along M6 and
0.24 along M7 with their cells, and ``BUFx16f`` repeaters 0.25 to 0.26.
At 100 um the rate is 0.26 to 0.28 ps a micron, and at 180 um the slew at
a repeater reaches 60 ps. The local wire keeps run 021's figure, which
includes that trial's buffers, so the local stage is counted twice over
rather than under.

The sum is 258 to 280 ps, so the 300 ps of the clock plan can be reached
on this outline with the clock pin at the middle of the north edge, and it
stays the target. The 20 to 42 ps that are left cover what the segment
does not hold: the branch buffers that split the trunk, bends and detours
around the SRAMs, and neighbouring wires.

Wider trunk wires earn nothing here. The kit allows M6 and M7 widths of
0.032, 0.16 and 0.288 um and more (the technology's width table), and its
rule deck forbids even multiples of 0.032 um, so a double-width wire
breaks the rules. On the routed segment, wires of 0.064 and 0.16 um
extracted to the same resistance as the default width (698 ohm over
60 um of M6) and the same delay. The trunk's non-default rule therefore
doubles the spacing on M5 to M7 and keeps the default width.

1.3 Routed tree
---------------

On run 025's final database, extracted at SS, the trunk tree reaches the
registers in 292.8 to 370.2 ps (mean 324.1 ps) and the SRAM clock pins in
262.6 to 295.0 ps; at FF in 188.0 to 248.0 ps. The SRAM leads are 41.5 to
54.8 ps at SS and the gate depth is equal. The register that the port
budgets count from arrives at 298.0 ps at SS (run 019: 381.2 ps).

Without the pads above it, every register reaches its clock within
297.4 ps, so the tree itself meets the 300 ps of section 1.2, and the
pads take it past: they are sized at the clock-tree stage on estimated
parasitics, each branch to the latest register there, and routing speeds
the branches unequally. A clock-wire estimate from M6 in place of M5
moved the latest routed register by only 1.6 ps (run 026), so the pads
are to be balanced on the extracted database, with the SRAM leads held. The latest register at the final database, a flop behind
no gate, also gains a leaf-split buffer that the ECO adds for slew after
the pads are sized. The 300 ps target was therefore missed by
70.2 ps in run 025.

On run 029's final database, the layout of the slot-number RTL with the
ECO's pads for early port registers, the tree reaches the registers in
301.0 to 379.0 ps at SS (mean 339.6 ps) and in 199.3 to 253.7 ps at FF,
with SRAM leads of 42.2 to 54.7 ps at SS and equal gate depth; the
register that the port budgets count from arrives at 313.5 ps at SS.
``signoff/pending`` keeps the miss with these figures (record of run
029).

2 Sequencer and input writer
============================

Table 5 lists the signals between the sequencer and the writer.

=================  ======  ==================================================================
Signal             From    Meaning
=================  ======  ==================================================================
``set_valid``      seq     A complete descriptor set that the writer has neither used nor
                           dropped is held. Level, from a flop.
``set_reject``     seq     The oldest such set was rejected. Valid with ``set_valid``.
``set_info``       seq     Active layers, start PRB, N, ``n_sym``, ``n_sym_slot``, ``len``
                           and slot number of that set. Valid with ``set_valid`` once
                           ``active`` or ``set_reject`` is set.
``set_take``       writer  Pulse: the held ``eq_first`` has the set's number, the set was
                           not rejected and the block is enabled, so a slot starts with
                           the set. The sequencer moves its writer pointer and marks the
                           set in use.
``set_drop``       writer  Pulse: the set belongs to an earlier slot than the held
                           ``eq_first``, or it is that slot's own set and was rejected or
                           the block is disabled. The sequencer moves its writer pointer
                           and marks the set finished.
``half_next``      seq     Half for the next symbol the writer starts.
``half_free``      seq     Bit h: half h may be written.
``sym_start``      writer  Pulse with the first stored beat of a symbol. The sequencer marks
                           ``half_next`` busy and toggles it.
``sym_done``       writer  Pulse after the last beat of a symbol has been written. Valid
                           with ``sym_err_sum`` and ``sym_in_max`` per layer.
``slot_done``      writer  Pulse with ``sym_done`` of the slot's last symbol.
``cfg_request``    writer  Level to the register file: the writer waits for a slot and may
                           take a new image.
``cfg_taken``      regs    Pulse on ``core_clk``: ``cfg`` now holds a new image.
=================  ======  ==================================================================

The writer takes a beat from its input register only when it can store it:
in a slot, for the first beat of a symbol, ``half_free[half_next]`` must be
high, and no beat is taken while ``stage1_active`` is high. Outside a slot
it takes every beat but an ``eq_first`` that waits for a set (below). It
sums ``err`` and takes the largest magnitude of I and Q (17 bits, so that
-32,768 gives 32,768) over the stored REs of each active layer of the
symbol.

Table 6 lists the stages of the writer. A beat that is taken moves one stage
per cycle. ``eq_ready`` is a flop, low while both the input and the spill
register hold a beat, and gated by ``eq_enable`` (section 1). The decision to take a beat uses registered terms only,
and ``stage1_active`` and ``half_free[half_next]`` are registered one cycle
late for it. The late copy of ``stage1_active`` still stops the writes in
time, because the engine raises it a cycle before its first read, and it also
holds the placement and write stages. The half is stale only in the cycle
after the writer's own ``sym_start``, and the next symbol starts at least 12
beats later.

=============  =========================================  =======================================
Stage          Registers                                  Work
=============  =========================================  =======================================
Port           ``ready``, spill register                  holds a beat and its slot number while
                                                          the input register is full
Input          input register, slot number, framing       takes the beat or holds it, slot and
               counters                                   symbol position, RE index per layer
Placement      ``w1_`` registers                          SECDED encode, magnitudes of I and Q
Write          ``sb_ce``, ``sb_we``, ``sb_addr``,         symbol-buffer port, error injection
               ``sb_wdata``
Sums           ``sum_`` registers                         I against Q magnitudes
Symbol         ``sym_err_sum``, ``sym_in_max``            sums and maximum, then ``sym_done``
=============  =========================================  =======================================

``sym_done`` is high three cycles after the last beat of a symbol is taken,
in the cycle after its SRAM write.

An ``eq_first`` that arrives while the writer waits for a slot is examined
while stage 1 is not reading. With ``set_valid`` low it is discarded at once.
Otherwise it waits in the input register for the oldest set's fields and
number, and then raises ``set_take`` or ``set_drop``, or is discarded and the
set kept when the set belongs to a later slot. After a ``set_drop`` for an
earlier slot's set it stays and is compared with the next set. The writer
registers the difference of the two slot numbers in every cycle, so that the
compare starts from registers, and the difference is stale in the cycle after
the input register loads. An ``eq_first`` with a set held is therefore
taken on the second edge after it loads at the earliest. ``set_take`` only
starts a slot, and only when the half for its first symbol is free. A slot that is discarded with
its own set raises ``set_drop``.

The descriptor queue reads ``set_reject`` and ``set_info`` through two
registers, the set record first and then its entries, so they show the queue
two cycles late. For two cycles after the writer pointer moves, ``active`` and
``set_reject`` read as 0. The writer therefore waits up to two cycles longer
for a set after its checks end or after the pointer moves, and never takes or
drops a set on the flags or number of the set before it. A dropped set is
finished at once, and its entries are released in queue order like those of
a used set.

The sequencer keeps two symbol records (one per half), filled by ``sym_done``.
From the oldest record it issues one job per active layer, in ascending layer
order, each with that record's sum and maximum. When the engine reports
``stage1_done`` for the last job of a record, the half of that record is
freed. The sequencer frees a slot's queue entries after it has issued the
slot's last job.

A job is issued over three cycles, so that the wide multiplexers in front of
the job register are selected straight from registers. The first cycle picks
the record and the layer and registers them, with one-hot copies of the sum
select. The second registers the one-hot select of the layer's queue entry,
and the third loads the job register and raises ``job_valid``. The third
cycle is flagged by ``job_issue``, which opens the engine's gate in time for
the hand-over. The next job
is picked in the cycle after the engine takes one, so the issue is hidden
behind stage 1 and adds two cycles only where the engine waits for a symbol.

3 Symbol-buffer read port
=========================

The engine reads the symbol buffers through the writer, which owns the SRAM
ports and the channel registers. ``sb_rd_en`` with ``sb_rd_layer``,
``sb_rd_half`` and ``sb_rd_pair`` (RE pair k div 2) reads RE 2k' from bank 0
and RE 2k' + 1 from bank 1 of that layer at word ``1024 x half + pair``.
Exactly ``SB_RD_LATENCY`` (3) cycles later ``sb_rd_valid`` is high with the
two decoded REs on ``sb_rd_re0`` and ``sb_rd_re1``. The engine holds
``stage1_active`` high from one cycle before its first read until its last
read has returned. The writer counts corrected and uncorrectable words on
``ev_ecc_corr`` and ``ev_ecc_uncorr`` (0 to 2 each cycle), one cycle after
``sb_rd_valid``, from syndromes registered in the decode cycle.

4 Engine
========

``job_valid`` and ``job_ready`` hand over one layer symbol (``job_t``). The
engine accepts a job when stage 1 can start: no other stage 1 is running and
the work buffer that stage 1 writes is free. ``weight_start`` pulses with
``weight_job`` when stage 1 of a job starts. ``stage1_done`` pulses when its
last symbol-buffer read has returned.

The drain presents two points per transfer (``drain_re0`` is the even point)
in natural order, N / 2 transfers per job, with ``drain_first`` on the first
and ``drain_last`` on the last, and ``drain_job`` and ``drain_exp`` (the block
exponent E) stable through the job. The engine does not depend on
``drain_ready`` for anything but the drain itself.

Inside the engine, the butterfly cores, the twiddle multipliers and the
block-floating-point shift form one pipeline of ``BFLY_LATENCY`` cycles from
the butterfly input registers to the stored result.

4.1 Butterfly pipeline
----------------------

A core takes the inputs of one butterfly on consecutive cycles and returns
one output slot per cycle. Table 7 gives the work of each cycle for a radix-5
butterfly, counted from the cycle in which its last input (x0) is on
``in_points``. Radix 3, 4 and 2 use the same slot cycles with fewer slots.

=============  ================================================================
Cycle          Work
=============  ================================================================
-4 to 0        Inputs latched in the order 1, 4, 2, 3, 0. x1 + x4 and x1 - x4
               at cycle -3, the four input sums at cycle -1.
-2, 0, 1, 2    Constant multiplies for Q2, Q1, P and Q3, each reduced to two
               rows.
-1 to 3        Each set of rows added into its product register one cycle
               after its multiply.
1              Common term 32768 x0 - 8192 S plus the rounding constant.
2 and 4        Rotation V = Q1 + Q2, then V = Q1 - Q3.
2 + i          Slot i summed from three terms, low 17 bits added.
3 + i          High 17 bits added, shifted right by 15 + shift.
4 + i          Rounded and saturated to 16 bits. Twiddle digits registered.
5 + i          Twiddle multiply reduced to three rows.
6 + i          Rows added, once with and once without the round-up.
7 + i          Result clamped to +/-32767 and stored in the assembly buffer.
=============  ================================================================

Both multiplies of a core end their cycle with carry-save rows and leave the
carry-propagate add to the next cycle, so that no cycle holds both a full
reduction tree and a wide adder. The twiddle multiply keeps three rows,
because its tree has sixteen rows. The twiddle generator takes six cycles:
phase multiply to three rows, phase add, sine tables, coarse times fine to
two rows, rounding add and quadrant.

The constant 50425 of Q3 is the only one that needs more than 16 bits. The
multiplier forms -15111 B2 instead, and the rotation adds the remaining
-65536 B2 through its third input, so that every constant has eight Booth
digits.

The stage settings (radix, last stage and shift) are registered once more
in each core, several cycles before the first input of a stage, and copied
so that no copy drives more than about 32 inputs. The operand, term, digit
and subtract selects of the cores, and the setup and load strobes and the
read-data, input and word selects of the engine, are registers copied in
the same way. Yosys merges equal registers, so every copy is written in its
own block with the ``keep`` attribute.

5 Back end
==========

``ldm_weight`` starts on ``weight_start`` and pushes one result per job into a
two-entry queue: ``gain_mant`` (gm), ``gain_shift`` (44 + k + 16 - b, before E
and the clamp) and ``gain_step`` (D). ``gain_valid`` is high while the queue
holds a result. The demapper pops it with ``gain_pop`` on the transfer that
carries ``drain_first`` and uses it for the whole job, with
``gs = min(47, max(0, gain_shift - drain_exp))``. Results come out in job
order, because jobs start and drain in order. The weight unit reads the seed
table for i and i + 1 in one state and the size table into registers, and
holds its state one-hot as well, so no table lookup or state decode lies in
front of the multiplier operands.

The demapper gives 16 LLR lanes per transfer: lanes 0 to 7 hold bits 0 to
Qm - 1 of the even point, lanes 8 to 15 those of the odd point, and unused
lanes are 0. LLRs are already descrambled. ``out_first``, ``out_last`` and
``out_job`` follow the drain's.

The gain and the shift are registered once for each of the four arithmetic
lanes (I and Q of the two points) on ``gain_pop``, and the threshold step
follows the transfers down the pipeline. The product z gm is kept in
carry-save form for two stages and then added, and the shift is applied from
one-hot copies before the clamp to 18 bits, so the pipeline has nine stages.
The output queue holds eleven transfers and is read through a one-hot select,
with a copy for each quarter of the LLRs. ``ldm_gold`` takes the layer, the
restart and Qm of a job with ``c_init`` on ``gain_pop`` and holds them itself.

The deinterleave writer turns eight such transfers (16 points) into the LLR
beats of the specification, section 6.2, and keeps a code-block context for
each layer, reset at the job with ``sym`` = 0. The setup of a group takes
five cycles, and 23 at the first group of a layer in a slot, which divides
by C one bit per cycle.

A beat is emitted in one cycle and read from its bank in the next, through a
registered one-hot bank and row select with a copy for each group of four
lanes. It then goes to the port registers, or to a two-entry queue while the
port is held. Emission keeps a credit for each beat until ``llr_valid`` and
``llr_ready`` pass it, with at most three out, so ``llr_ready`` enables only
the port registers. With the queue empty, a beat reaches the port registers
two cycles after it is emitted.
