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

Table 1 lists the runs of the top-level testbench.

======================  =========================================================================
Run                     Content
======================  =========================================================================
``workload``            four 1,920-point 256QAM layers, three symbols, different MMSE errors in
                        every symbol (R4); prints ``layer_cycles``, ``symbol_cycles``,
                        ``points_per_cycle`` and the load and idle windows
``sizes``               all 42 sizes with Qm 2, 4, 6 and 8
``codeblocks``          boundaries inside 16-RE groups at 64QAM and 256QAM (R1); overlapping
                        allocations with different ``start_prb`` (C4)
``slots``               three back-to-back slots with 3, 1 and 5 symbols and different
                        ``c_init``, Qm and sizes (R6, R7); a stray ``eq_first`` inside a slot
``backpressure``        the slots case with ``llr_ready`` low about 30% of cycles (R11)
``core_reset_even``     a core reset alone in mid-traffic after an even and an odd number of
``core_reset_odd``      configuration writes, APB accesses during the reset, accesses in the
                        first cycle after it, then a checked slot (R3, R5)
``apb_reset_even``      the same for an APB reset alone; the slot in flight completes (R5)
``apb_reset_odd``
``reject``              a rejected set, sets rejected for each set-level reason, an accepted
                        1-PRB single-block layer, then the late-descriptor case (R3, C1)
``ecc``                 single and double flips injected, counts checked (R13)
``overflow``            five REs at I = 30,000 in one layer and every I and Q at -32,768 in
                        another (C3)
======================  =========================================================================

3 Results
=========

The figures below come from ``signoff run signoff/ldm.toml --only
lock,design,bench`` and ``--only mutants,coverage`` on commit 46aa927.

Table 2 gives the results.

=========================  ===================================================================
Check                      Result
=========================  ===================================================================
lock, design               pass
bench                      pass, all 12 runs, 3.7 s of simulation in all
layer_cycles               5,875 (bound 6,000)
symbol_cycles              23,500 (bound 40,000)
coverage                   pass (lines and branches at least 90%)
mutants                    pass, 28 of 30 caught over all modules, 19 of 20 in control logic
=========================  ===================================================================

4 Surviving mutants
===================

Three mutants survive. Each was traced through the RTL, and none can change
an output for any input that the block accepts, so no test can catch it.

``g_sb[7].u_sram.we`` stuck at 1
  The mutant adds a write only in cycles where stage 1 reads that SRAM. The
  write goes to the word being read, the SRAM returns the old content in that
  cycle, and stage 1 reads each RE pair of a symbol exactly once. The word is
  written again by the writer before the half is next read, because the half
  stays busy until stage 1 of its last layer has finished.

``u_idft.u_writer.result_valid[0]`` stuck at 1 in the final-capture select
  The select differs only when core 1 ends a block while core 0 has no valid
  result. In every stage but the last both cores are valid in the same
  cycles, and in the last stage core 0 carries the block end only on the
  stage's final group, after which core 1 has no butterfly. A probe for that
  condition in a copy of the RTL never fired in the twelve bench runs.

Bit 4 of ``u_idft.u_reader.group`` inverted at a stage start
  The mutant changes ``read_block_end`` only on reads that are not the last
  input of a butterfly, and the butterfly samples the block end only on its
  last input. A comparison of the original and the mutated reader over every
  stage of all 42 sizes found 157 differing cycles, all of that kind.

5 Four-state reset simulation
============================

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

6 Not yet run
=============

Gate-level simulation and equivalence need the layout of the first full pass
and have not been run.
