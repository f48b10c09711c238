.. ===========================================================================
.. verification.rst : test plan and verification results
.. ===========================================================================

================================
Glenboro-LDM verification
================================

1 Approach
==========

The reference model (``model/ldm_model.py``) defines every bit of the data
path in plain integer code. Its self-test compares the inverse DFT with a
floating-point transform for all 42 sizes, the Gold sequence with a
bit-serial recurrence, the SECDED code with every single and double flip, and
the LLRs of a noiseless slot with the transmitted bits. Each of 18 planted
faults made the self-test fail. The model's generator (``model/gen_cases.py``)
writes the test cases in ``tests/cases``.

The top-level testbench (``tb/ldm_tb.sv``) was written from the
specification and the interface document alone, without the units' RTL. It
drives the ports, compares every LLR beat in order with the model's, reads
the counters and flags over APB, and checks the reset rules at the ports.
Each unit also has its own benches under ``tests/unit``, which compare it
with the model's functions.

2 Bench runs
============

Table 1 lists the runs of the top-level testbench. In every run each
descriptor set and each slot carry their slot number, counted from 11 or 12
so that the numbers wrap, and ``eq_ready``, ``desc_ready`` and
``llr_valid`` may change only at a rising edge of ``core_clk``.

======================  =========================================================================
Run                     Content
======================  =========================================================================
``workload``            four 1,920-point 256QAM layers, three symbols, different MMSE errors in
                        every symbol (R4); prints ``layer_cycles``, ``symbol_cycles``,
                        ``points_per_cycle`` and the load and idle windows
``sizes``               all 42 sizes with Qm 2, 4, 6 and 8, then gain shifts from 2 to 34 (case
                        ``gains``): signal levels from 1/256 to 3.5, MMSE errors from 0 to 255,
                        and tones on 12, 36 and 1,920 points
``codeblocks``          boundaries inside 16-RE groups at 64QAM and 256QAM (R1); overlapping
                        allocations with different ``start_prb`` (C4)
``slots``               three back-to-back slots with 3, 1 and 5 symbols and different
                        ``c_init``, Qm and sizes (R6, R7); a stray ``eq_first`` inside a slot
``backpressure``        the slots case with ``llr_ready`` low about 30% of cycles (R11)
``core_reset_even``     a core reset alone in mid-traffic after an even and an odd number of
``core_reset_odd``      configuration writes, APB accesses during the reset, accesses in the
                        first cycle after it, then a checked slot (R3, R5); the odd run
                        leaves random gaps of up to seven cycles after about 30% of the
                        equalizer beats (``+eq_gap=8``), so the writer's gate closes and opens
                        within slots (1,618 closures against 4 without gaps; G1 to G3);
                        a core reset alone with sets lost, late and sent two slots ahead,
                        and a reset asserted between clock edges while an LLR beat waits
                        (cases ``recovery`` and ``numbers``: ``core_alone`` and
                        ``core_ports`` in the even run, ``core_ahead`` and slot numbers at
                        every distance from 1 to 8 across the wrap in the odd run)
``apb_reset_even``      the same for an APB reset alone; the slot in flight completes (R5);
``apb_reset_odd``       a slot sent after the image with ``CTRL.enable`` = 0 is taken drops
                        its own set, and the next slot meets its set after re-enabling, with
                        the queue filled to eight entries (case ``pairing``: ``apb_alone``
                        in the even run, ``disable`` in the odd run)
``reject``              a rejected set, sets rejected for each set-level reason, an accepted
                        1-PRB single-block layer, then the late-descriptor case (R3, C1)
``ecc``                 single and double flips injected, counts checked (R13)
``overflow``            five REs at I = 30,000 in one layer and every I and Q at -32,768 in
                        another (C3), then twiddle products one unit below a rounding step
                        in I and Q on both butterfly cores (case ``rounding``)
======================  =========================================================================

3 Results
=========

On 7e059a6, with the slot numbers and the cases above, ``signoff run
signoff/ldm.toml --only lock,design,bench`` passed all 12 runs, and
``--only mutants,coverage`` caught 29 of 30 mutants over all modules and
20 of 20 in control logic, with coverage passing. The survivor is a symbol
buffer's write enable stuck at 1. The full sign-off run of run 029
(``make record`` on b6015b9, the same RTL) passed the bench, coverage
(99.97% of lines, 99.57% of branches), the mutants with the same
survivor, and the gate-level bench (24 of 24). The rest of this section
gives the figures of earlier commits.

The figures below come from ``signoff run signoff/ldm.toml --only
lock,design,bench,mutants,coverage`` on commit cfca3a2, which holds the
RTL changes of run 005 and the gains case.

Table 2 gives the results.

=========================  ===================================================================
Check                      Result
=========================  ===================================================================
lock, design               pass
bench                      pass, all 12 runs, 9.6 s of simulation in all
layer_cycles               5,875 (bound 6,000)
symbol_cycles              23,516 (bound 40,000)
coverage                   pass (lines and branches at least 90%; 99.7% and 99.4% on 1e605ab)
mutants                    pass, 28 of 30 caught over all modules, 20 of 20 in control logic
=========================  ===================================================================

The gains case was added because every other case gives gain shifts of 15
to 22 only. The workload figures did not change. Table 3 shows the mutants
check before and after it, and before and after the rounding case
(section 4).

========================  ============  =============  ===================================================
Bench on                  All modules   Control logic  Survivors
========================  ============  =============  ===================================================
403cfe3                   27 of 30      19 of 20       the first three below, and bit 3 of lane 3's coarse
                                                       shift select inverted for bit 27 of the shifter
                                                       (``ldm_demapper.sv``, line 415)
1e605ab                   28 of 30      19 of 20       the SRAM, writer and reader mutants below
cfca3a2                   28 of 30      20 of 20       the SRAM and partial-product mutants below
8578503                   28 of 30      20 of 20       the SRAM and partial-product mutants below
8578503, rounding case    29 of 30      20 of 20       the SRAM mutant below
========================  ============  =============  ===================================================

The tool draws its mutants from the RTL, so the draw changed with the RTL
changes of run 005. The last two rows are runs of ``signoff run
signoff/ldm.toml --only mutants`` and ``--only bench,mutants`` on the same
RTL, without and with the rounding case, and drew the same 30 mutants. With
the case, all 12 runs pass in 9.0 s of simulation, and the overflow run
catches the partial-product mutant.

The demapper mutant acts only on a negative result at gain shifts of 24 and
above, which it turns into a large negative value, and on a negative
product of 2\ :sup:`27` or more at shifts below 8. The gains case reaches
both, and the sizes run now fails on it.

4 Surviving mutants
===================

The mutants below survived one of the draws in Table 3. The first three
were traced through the RTL, and none can change an output for any input
that the block accepts, so no test can catch them. The last one can, and
the rounding case now catches it.

``g_sb[7].u_sram.we`` stuck at 1 (``ldm_sram_sb.sv``, line 14)
  The writer raises ``ce`` only for its own writes, which already have
  ``we`` high, and for stage-1 reads. The mutant therefore adds a write only
  in a stage-1 read cycle, to the word being read, and the SRAM model
  returns the old content in that cycle. Stage 1 reads each RE pair of a
  layer symbol exactly once, and only after the writer has stored all N REs
  of that symbol, so every word that it reads was written after any earlier
  write of the mutant to it.

``result_valid[0]`` stuck at 1 in the final-capture select (``ldm_idft_writer.sv``, line 65)
  The select then follows core 0 whenever core 0's block-end tag is high.
  A core's tags are not qualified by its valid. Between results they hold
  the last butterfly's values, and they take the next butterfly's a few
  cycles before its first result. The select can differ only when core 1
  writes a block-end result while core 0 has no result but a block-end tag.
  The cores run in step in every stage but the last. In the last stage they
  take alternate groups, group 7 of each block goes to core 1, and core 0
  carries a block end only on the final group. Core 0's final group follows
  a block end of core 1 only when N / p\ :sub:`n` is 1 mod 8 (N = 36, 324
  and 900), and there the reader's one-group pause keeps core 0's tag low
  until core 1's last result has passed. Neither the reader nor the cores
  stall inside a stage, so this timing depends on N alone. A probe in a copy
  of the RTL for a block-end tag on core 0 without a result while core 1 has
  one never fired in the twelve runs, which cover all 42 sizes.

Bit 4 of the next ``u_idft.u_reader.group`` inverted outside the load (``ldm_idft_reader.sv``, line 106)
  The counter then runs with bit 4 inverted in every other cycle. Only its
  value on the final read of a group matters: there it feeds the last-group
  compare, which ends the stage and sets the block end that the butterfly
  samples with its last input, and the pause compare of a last stage. With an even number of
  reads per group (radix 4), every final read sees the true count. With an
  odd number (radix 3 and 5, and a last radix-2 stage), the final reads of
  even groups see the count with bit 4 inverted, which is still even. Those
  stages have an even number of groups (N / 2p for radix 3 and 5, N / 2 for
  the last radix 2), so their last group is odd and the compare gives the
  same result. The pause compare is made at group 7 of a block, an odd
  group. A radix-4 pause lasts two cycles, which keeps the phase, and a
  last radix-2 stage never pauses, because its group count is even. A probe
  that followed the mutated counter beside the real one in a copy of the
  RTL found it different on 90,641 reads of the sizes run, none of them
  final.

Bit 0 of a twiddle partial-product row set (``ldm_idft_partial.sv``, line 78)
  The mutant sets bit 0 of row 4 of the second product (yi x wr) in the Q
  half of core 0's twiddle multiply (``g_core[0].u_butterfly.g_twiddle[1]``).
  Bit 0 of every row above the second is a constant zero, so the mutant adds
  one to the Q part v of every twiddle product of core 0 before
  ``rnd(v, 15)``. The result changes only where v sits one unit below a step
  of the rounding, which is v mod 2\ :sup:`15` = 2\ :sup:`14` - 1 for v >= 0
  and v mod 2\ :sup:`15` = 2\ :sup:`14` for v < 0, about one product in
  2\ :sup:`15`. No earlier case reached that point.

  The rounding case puts a product there on purpose. ``model/gen_cases.py``
  takes the twiddle w of output 1 of a first-stage butterfly, searches for
  the smallest result y whose product y x w sits one unit below a step, and
  sets input 0 of the butterfly so that the model's butterfly gives exactly
  y. It does this for four adjacent butterflies in each layer, two even and
  two odd, and for the Q part in one pair and the I part in the other. In
  the 192-point layer, y = (68, -56) and w = (28377, 16382) give v =
  -475,136, which rounds to -15, and one unit more rounds to -14. The REs are
  small and the MMSE error is 0, so every stage shift is 0, the gain is the
  largest, and a one-unit change in one stage-1 result reaches the LLRs. The
  reference model, with one added to the Q part of every twiddle product of
  the even butterflies, changes 49 LLRs in 27 of the case's 56 beats.

  The mutation was then applied by hand to a scratch copy of the RTL (an OR
  of 1 into bit 0 of that row, in that instance only) and the bench was
  built on it with Verilator. The overflow run passed the overflow case and
  failed the rounding case on LLR beats 0, 1, 4, 5, 12, 13, 16 and 17, the
  first eight of those that the model predicts, and stopped after eight
  errors. The same bench on the real RTL gives ``BENCH PASS``. The same
  copy with the one added to the I half, or to core 1, instead also failed
  on the rounding case. The sign-off command then reported the mutant caught
  by the overflow run (Table 3).

5 Four-state reset simulation
=============================

``scripts/checks/reset_x.sh`` holds both resets for eight cycles of their
clocks with no traffic and checks every control output for 200 cycles after
the release. Its first runs found ``llr_layer``, ``llr_mask`` and
``llr_last`` unknown after reset, and unreset handshake synchronizers that
let the core load an image before the APB side had left reset. Both were
fixed in commit 135856c, and the RTL run now passes.

The first run on the netlist then failed on ``desc_ready``, unknown in 142
of 200 cycles: the core's image-request counter sampled the APB side's
acknowledge before the APB side's synchronous reset had reached it, because
the core reset is released after 7 ns while the APB reset takes two
``apb_clk`` edges (10 ns) to arrive. The core now ignores the acknowledge for
63 cycles after its reset, and both runs pass on the netlist of the current
RTL.

6 Unit benches
==============

Table 4 gives the last results of the unit benches. The back-end and
inverse DFT benches ran on the RTL of 7cbe6de, whose modules under them the
registered gate enables leave unchanged. The front bench ran on the RTL of
8578503.

======================================  ===========  ===================================================
Bench                                   Result       Note
======================================  ===========  ===================================================
``tests/unit/back/run.sh``              pass         weight, demapper, Gold, deinterleave, back end
``tests/unit/idft/idft_unit.py``        4 of 4 pass  engine at 1,920 points: 5,875 cycles per layer
``tests/unit/front`` (``make``)         pass         55 jobs checked, first beat after the core reset
                                                     taken in cycle 3
======================================  ===========  ===================================================

The front bench offers a beat in the first cycle after a core reset and
checks the cycle in which it is taken. It expected cycle 2, which was true
before each unit took a registered copy of the core reset, and failed with
the beat taken in cycle 3. The specification (section 7.2) now fixes cycle 3,
counted from the release of the synchronized core reset. The requirements
forbid a transfer while the logic behind a port is in reset, and the writer
is in reset through cycle 1, so cycle 1 is ruled out and a later cycle is
allowed. The RTL takes the beat in cycle 3 because ``eq_ready`` comes from a
flop that the writer's reset copy clears. The RTL therefore meets the
requirements, and the bench's expectation was corrected to cycle 3. The
check stays in the bench.

The check was seen to fail on a wrong expectation. Built with an expected
cycle of 2 and then of 4, the bench reported ``beat offered after the core
reset taken in cycle 3, not 2`` (and ``not 4``) and ended with ``FAIL
tb_front: 1 errors``. A copy of the bench that delayed the beat by one to
four cycles saw ``eq_ready`` low in cycles 1 and 2, high in cycle 3 and low
in cycle 4. Beats offered in cycles 2 and 3 were taken in cycle 3, and beats
offered in cycles 4 and 5 were taken in cycles 5 and 6, as section 7.2 states.

7 Netlists
==========

The sign-off command ran the bench on the synthesized and final netlists
of runs 007 and 008, from three random starts and from all ones (24 of 24
runs pass in each), and proved each final netlist equal to its synthesized
one. The comparison of the final netlist with the RTL failed on run 007,
whose synthesis renamed and merged registers (run 006), and passes on run
008 (7 of 7 items). On run 006's netlist it proved 18,942 of 18,960
registers and took the rest over 64 random runs of 20,000 cycles. The scan shift simulation passes through all 17 chains
of both final netlists, and the four-state reset simulation passes on both
synthesized netlists.

8 Symbol-buffer port check
==========================

The specification (section 2.3, Buffer ownership) states that the writer
writes no beat while stage 1 reads the symbol buffers. The RTL gives a
stage-1 read the port over a store to the same buffer in the same cycle, and
the store is then dropped with no sign at the ports. ``tb/ldm_sb_port_check.sv`` is bound into the
input writer and checks, at every rising edge of the writer's clock outside
the writer's reset, that no buffer has a read hit and a write hit together.
A collision stops the simulation with ``$error``, and the message names the
buffer, its layer and bank, and the time.

The sign-off command's design check counts a ``bind`` in the testbench as a
place where the bench reaches inside the design, so the check is not among
the bench files in ``design.json``. With it listed there, ``signoff run
signoff/ldm.toml --only design`` failed with this line::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/ldm_sb_port_check.sv:27 bind ldm_input_writer

and ``--only bench`` passed all 16 items with the check built in. The check
therefore runs from ``make check-sb-ports``, which builds the top-level
testbench and the check with Verilator on the RTL that ``design.json``
lists, the kit's SRAM models with each write replacing the word, and the
clock-gate model of the front unit bench. It runs the twelve runs of the
bench side by side and passes when each ends with ``BENCH PASS`` and no
error. On the current RTL all twelve pass in about 70 s, build included, and
the check prints nothing. ``make ci`` runs it and its fault case, and ``make
signoff`` runs it with the project's other checks. Verilator drops a
``bind`` whose target module is missing without a warning, so the fault case
is also what shows that the check is in place.

The fault case, ``make check-sb-ports-fault``, copies the RTL into
``build/sb_ports/reading`` and passes the writer's registered copy of
``stage1_active`` through one more flop, so that the writer sees stage 1 a
cycle late and can store a beat in the first read cycle. The workload run
must fail with the check's message. It printed::

    [2308000] %Error: ldm_sb_port_check.sv:18: Assertion failed in ldm_tb.dut.u_writer.u_sb_port_check.unnamedblk1: symbol buffer 1 (layer 0, bank 1) read and written in one cycle at 2308.289 ns, store dropped
    sb_ports: test=workload fails, see build/sb_ports/reading/run.test=workload.log
    sb_ports: FAIL: 1 of 1 runs failed

The same damaged copy was also run through ``signoff run signoff/ldm.toml
--only bench``, once with the check listed in the bench files and once
without it. Table 5 compares the first failure of each run.

==========================  ====================================  ===========================================
Run                         With the check                        Without the check
==========================  ====================================  ===========================================
``workload``                buffer 1 at 2,308.289 ns              LLR beat 3,904 wrong at 28,461.557 ns
``sizes``                   buffer 1 at 1,205.040 ns              LLR beat 352 wrong at 3,340.195 ns
``codeblocks``              buffer 1 at 2,307.400 ns              LLR beat 1,642 wrong at 16,901.001 ns
``slots``                   buffer 0 at 1,238.822 ns              LLR beat 313 wrong at 4,272.756 ns
``backpressure``            buffer 0 at 1,238.822 ns              LLR beat 313 wrong at 4,289.647 ns
``core_reset_even``         buffer 0 at 2,275.396 ns              LLR beat 60 wrong at 9,226.264 ns
``core_reset_odd``          buffer 3 at 6,884.861 ns              pass
``apb_reset_even``          buffer 0 at 539.179 ns                LLR beat 60 wrong at 1,044.797 ns
``apb_reset_odd``           buffer 0 at 569.405 ns                LLR beat 60 wrong at 1,075.023 ns
``reject``                  buffer 5 at 939.229 ns                LLR beat 46 wrong at 1,821.783 ns
``ecc``                     buffer 0 at 714.312 ns                LLR beat 60 wrong at 1,219.930 ns
``overflow``                pass                                  pass
==========================  ====================================  ===========================================

The LLR compare alone catches this fault in ten runs, but later and without
naming the cycle. In the ``core_reset_odd`` run only four LLR beats of the
traffic slot are compared before the core reset, and only the check fails
it. In the ``overflow`` run no store meets a read even with the fault.
