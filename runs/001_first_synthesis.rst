.. ===========================================================================
.. 001_first_synthesis.rst : first synthesis of the full design
.. ===========================================================================

====================================
Run 001: first synthesis, cell count
====================================

The whole RTL at commit 46aa927 was synthesized with ``make synth`` (Yosys,
slow-corner libraries, LVT, RVT and SLVT allowed, flops restricted to
DFFHQNx1 and x2). Three variants of the mapping step were then run on the
same RTL to see where the cells come from: ABC without its own buffering
and sizing, the same with register-level clock gating (``clockgate`` with
ICGx1 ahead of flop mapping), and an area-oriented map.

Table 1 gives the count by unit against the plan's estimate.

=====================================  ========  =========  =====================
Unit                                   Plan      Run 001    With clock gating
=====================================  ========  =========  =====================
Input writer and SECDED                5,500     9,443      6,636
Sequencer, queue and contexts          2,500     10,222     6,702
Inverse DFT datapath (two cores)       14,000    62,066     57,640
Work-buffer words and point routing    6,000     17,592     13,294
Twiddle generators (two)               8,000     20,257     20,147
Weight unit                            1,500     2,812      2,147
Demapper and descrambler               5,000     26,443     20,826
Deinterleave writer                    6,000     16,402     10,225
Register file and crossings            1,500     1,712      1,376
Total (with top level and resets)      50,000    169,068    139,862
=====================================  ========  =========  =====================

The work-buffer row holds the engine's control, reader, writer, drain, plan
and index logic. The area-oriented map gave 129,098 cells, and buffering
and sizing inside ABC account for about 5,000.

Diagnosis
=========

The count is more than three times the plan. The netlist holds 16,116
flip-flops, so the excess is structure, not mapping: two butterfly cores,
each with its own twiddle multiplier, radix-5 constant multipliers and deep
pipeline registers (31,000 cells a core), four 16 x 16 gain multipliers in
the demapper, and 2,048 bits of deinterleave banks. Register-level clock
gating removes the enable multiplexers of about 10,000 flops and saves
29,000 cells.

P stays at 2. At P = 1 only three layers fit in a symbol, which misses the
throughput requirement, so the plan's fallback of correcting P does not
apply. The planned size is corrected to the measured count instead, and
area reduction of the butterfly cores and the demapper is open work.

Decision
========

The flow maps with register-level clock gating and without ABC's own
buffering, which leaves buffering to placement repair. The size check of
the sign-off tool allows 150,000 cells in the synthesized netlist, and
139,862 is within it.
