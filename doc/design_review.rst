.. ===========================================================================
.. design_review.rst : review findings and their fixes
.. ===========================================================================

==========================
Glenboro-LDM design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and later cases were added by a second reading of
the plan and by the specification work. Each row gives the failing case, its
severity, the fix now in the design and the test or run that covers it. The
bench runs are those of the top-level testbench (``+test=NAME``).

1 Findings on the plan
======================

Table 1 lists the findings of the first review.

=====  ==========================================================  ========  ===========================================================  ==============================
Id     Failing case                                                Severity  Fix                                                          Covered by
=====  ==========================================================  ========  ===========================================================  ==============================
R1     160 PRB, 256QAM, 12 symbols, C = 21: block 0 ends inside    high      C in the descriptor; the deinterleave writer splits a group   ``codeblocks``, ``workload``
       a 16-RE group, so lanes 9 to 15 land in the wrong row.                at a block boundary, each part with its own Qm beats,
                                                                             address and mask.
R2     Power-up with the clock running and reset asserted: units             The synchronized reset is ORed into every gate enable and    four-state reset simulation,
       behind closed gates keep their power-up state, and                    held for at least four cycles.                               gate-level runs
       ``llr_valid`` can start at 1.
R3     A core reset after beat 700: the equalizer resumes at beat  high      ``eq_first`` marks RE 0 of a slot; the writer discards and   ``core_reset_even``,
       701, which is taken as RE 0 of the next slot for ever.                counts beats until a slot starts by the framing rules.       ``core_reset_odd``, ``reject``
R4     Layer 3's MMSE sum is overwritten by the next symbol in     medium    The sum and the input maximum are copied into the layer job  ``workload``
       the same half before its gain is formed.                                 when its stage 1 starts.
R5     Two writes return the toggle to 0, a core reset then        medium    The configuration crosses as a whole image that the core     ``core_reset_even``,
       leaves the core disabled while APB reads enabled.                     requests after its reset and at every slot boundary.         ``apb_reset_odd`` and the
                                                                                                                                          other reset runs
R6     11 data symbols: symbol 10 of slot s and symbol 0 of slot   medium    One running half bit, never cleared at a slot boundary.      ``slots``
       s+1 both use the lower half.
R7     Back-to-back four-layer slots stall at every boundary, or   medium    Eight-entry queue with separate writer and engine pointers;  ``slots``
       the last symbol of slot s is descrambled with slot s+1's              jobs carry their own parameters.
       ``c_init``.
R8     The twiddle generator was missing from the cell estimate.   medium    Phase-step table and two-level sine table with one complex   first synthesis count
                                                                             multiply.
R9     About 1,900 hold buffers on the SRAM inputs at FF.          medium    Each SRAM clock pin is taken about 40 ps ahead of the        hold at FF in the first
                                                                             registers that face it.                                      routed run
R10    Output budgets against a 300 ps insertion delay.            high      Port delays count from the mean clock arrival; port          port-budget and clock checks
                                                                             registers within 30 ps of it.
R11    One ``llr_ready`` stall in eight uses the layer margin.     medium    The bound is stated with ``llr_ready`` high; a separate run  ``workload``, ``backpressure``
                                                                             checks data and order under back-pressure.
R12    P above 2 misses the per-layer bound.                       medium    None at P = 2; P is recorded with the first synthesis.       first synthesis count
R13    A stuck bit gives 960 corrections in 960 cycles; an APB     low       Counters count on ``core_clk``; their values cross.          ``ecc``
       side counter sees about 80.
=====  ==========================================================  ========  ===========================================================  ==============================

2 Cases from the second reading
===============================

Table 2 lists the cases of the second reading of the plan. All four held for
the plan.

=====  ==========================================================  ========  ===========================================================  ==============================
Id     Failing case                                                Severity  Fix                                                          Covered by
=====  ==========================================================  ========  ===========================================================  ==============================
C1     After a core reset, ``eq_first`` of slot 1 arrives one      high      Slot numbers on ``desc_slot`` and ``eq_slot``. Slot 1 is     ``reject`` (case ``late``)
       cycle before its descriptors; slot 1 is discarded and                 discarded, its late set is dropped at the next
       every later slot is paired with the previous slot's set.              ``eq_first``, and slot 2 meets its own set.
C2     The asynchronous assertion of the reset reaches the         high      ``ldm_reset_sync`` passes the cleared reset through two      reset runs; the timed paths
       synchronous resets and gate enables at different times                further plain flip-flops, so assertion is synchronous and    of the reset tree
       around one edge, so ``llr_valid`` can stay high one cycle             timed.
       while ``llr_addr`` changes.
C3     Stage 1 has no shift source: five REs at I = 30,000 give a  high      The writer records the largest I or Q magnitude of each      ``overflow``
       first radix-5 output of 150,000 in a 16-bit point.                    layer symbol; stage 1's shift is chosen from it and counted
                                                                             in the exponent.
C4     Layers with different allocations: layer 1's REs on beats   high      ``start_prb`` in the descriptor; the symbol has as many      ``codeblocks``
       960 to 1,919 are taken from beat 0.                                   beats as the largest start plus size; lanes outside a
                                                                             layer's range are ignored.
=====  ==========================================================  ========  ===========================================================  ==============================

3 Findings of the specification work
====================================

Table 3 lists what the specification work found.

=====  ==========================================================  ========  ===========================================================  ==============================
Id     Failing case                                                Severity  Fix                                                          Covered by
=====  ==========================================================  ========  ===========================================================  ==============================
S1     The work buffers have no write mask, and for 21 of the 42   high      Each stage writes its p output segments from word            ``sizes``; the model's
       sizes (N = 12, 36, 60, ...) N / p is not a multiple of                boundaries (stride 8 ceil(N / 8p)), so every write is a      self-test for all 42 sizes
       eight, so natural-order stage output cannot be written                whole word of eight consecutive outputs.
       as whole words.
S2     In the last Stockham stage (r = 1) neighbouring             high      The last stage is radix 2 or 4 by the radix order, and each  ``sizes``
       butterflies have no inputs in a common word, so two                   core takes two adjacent inputs of one butterfly per cycle.
       points per cycle cannot be read.
S3     Stage-1 reads pass through the writer's SRAM ports, whose   high      The writer's gate also opens on ``stage1_active``.           every bench run
       clock gate opens only on equalizer traffic, so reads
       return nothing while the equalizer is idle.
S4     The core's image request crosses into ``apb_clk``, whose    medium    The register file's root gate is always enabled, as the      ``apb_reset_even``,
       gate opened only on APB traffic, so a request was never               plan's idle state already keeps it clocked.                  ``core_reset_even``
       seen while software was idle.
S5     Layers of one slot can have different numbers of data       low       The slot has as many symbols as its largest ``n_sym``; a     ``slots``
       symbols, and the plan did not say which symbols a layer               layer is active in its first ``n_sym`` symbols.
       uses.
=====  ==========================================================  ========  ===========================================================  ==============================

4 Findings on the registered gate enables
=========================================

The root gates' enables were moved into flops, because after the clock tree
the combinational enables arrived at the gates about 190 ps late. The change
was read against the requirements and the plan, and its cases were
simulated with random gaps in ``eq_valid`` (960 to 1,490 gate closures in
each run). Table 4 lists what that found. Power-up with the clock running,
a core reset in mid-traffic, a job issued as the engine's gate closes,
stage-1 reads under the writer's gate, back-to-back slots, the APB reset,
scan and the layer bound held.

=====  ==========================================================  ========  ===========================================================  ==============================
Id     Failing case                                                Severity  Fix                                                          Covered by
=====  ==========================================================  ========  ===========================================================  ==============================
G1     An equalizer that raises ``eq_valid`` only after it sees    medium    The interface and integration documents require a source     ``eq_valid`` gaps in every
       ``eq_ready`` never sends, because an idle writer now                  to raise valid without waiting for ready.                    run (the bench's source never
       keeps ``eq_ready`` low until a beat is offered.                                                                                    waits for ready)
G2     The interface document put the first beat after a core      low       The document gives the figure at the port: the seventh       ``core_reset_even``,
       reset one cycle early.                                                rising edge after ``core_rst_n`` rises.                      ``core_reset_odd``
G3     The interface document said ``eq_ready`` is high while      low       Both documents now state the idle case.                      ``core_reset_even``,
       the writer discards beats, and the specification gave                                                                              ``reject``
       two held beats as its only cause of a low.
=====  ==========================================================  ========  ===========================================================  ==============================

``writer_closed`` and ``eq_enable`` capture ``eq_valid``, so they are port
registers and must sit within 30 ps of the mean clock arrival, although the
first is placed beside its gate at the root. The clock check of the first
routed run with the change covers this.
