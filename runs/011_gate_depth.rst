.. ===========================================================================
.. 011_gate_depth.rst : trial of SRAM-facing flops without register gates
.. ===========================================================================

===========================================================
Run 011: SRAM-facing flops at the SRAMs' gate depth (trial)
===========================================================

Runs 009 and 010 clock each SRAM through its unit's root gate alone, and
1,752 of the 1,772 registers that face the SRAMs through the root gate and
a register-level gate that synthesis adds for their enables. The clock
check fails on the unequal depth (``sram_gate_depth``). This trial keeps
the enable multiplexers of the SRAM-facing flops in synthesis instead of
gating them, so that they sit behind the root gate alone, as the SRAMs do.

The change is ``sram_facing_ungated`` in ``flow/ldm/setup.tcl``
(40fd7f0), off on main. The trial set it on a branch of its own (commit
5dc58b9, the same synthesis code) and built synthesis to GDS in a build
folder of its own from an empty one: three threads to detailed routing,
twelve from the ECO. No sign-off run was made on it.

The facing flops are found on a flattened copy of the synthesis netlist:
the flops whose output reaches an SRAM input, or whose input an SRAM
output reaches, through combinational cells alone. There were 1,026 (the
clock check counts a flop once for each SRAM it faces, 1,772 pins).

1 Results by stage
==================

=========================  ===========================  ===========================
Figure                     Run 009 / 010                Run 011
=========================  ===========================  ===========================
Cells at synthesis         111,073                      118,202 (+6.4%)
Cell area at synthesis     47,281 um2                   47,899 um2 (+1.3%)
Register-level gates       256                          174
Clock tree stage, setup    -1.3 ps                      -0.01 ps
Clock tree stage, hold     +7.4 ps                      +7.50 ps
Insertion at the clock     355 to 463 ps                391.6 to 494.3 ps
tree stage (SS, placement
estimate)
SRAM-facing registers      1: 20, 2: 1,752              1: 1,772
by gate depth
SRAM clock pins            1: 10                        1: 10
SRAM leads, clock tree     24.8 to 47.0 ps              28.1 to 59.3 ps
stage
Global route, setup        -0.33 ps                     -2.76 ps
Global route, hold         -2.04 ps                     -0.25 ps
Before the ECO (routed,    +3.8 ps, -23.3 ps            +18.6 ps, -3.0 ps
extracted), setup, hold
ECO hold buffers           718 (run 010)                484
Fix stage                  5 drivers upsized, 9 hold    2 drivers upsized, 7 hold
                           buffers                      buffers
=========================  ===========================  ===========================

The gate depth is equal at the clock-tree stage: every SRAM-facing register
and every SRAM clock pin sits behind one gate. The enable multiplexers cost
7,129 cells and 618 um2, and the insertion delay rose by 31 to 37 ps, since
the facing flops now hang from the root gates' trees directly and the tree
builder balances them against the leaves behind register gates.

2 Final database
================

Table 2 gives the trial's final database against run 010's: the flow's
timing report (one corner per session, extracted) and the clock check at
SS. Neither had a sign-off run; run 010's column is the signed-off one.

=============================  ======================  ======================
Figure                         Run 010                 Run 011 (trial)
=============================  ======================  ======================
Setup, worst at SS             +2.02 ps                +2.04 ps
Hold, worst at FF              +4.61 ps                +4.01 ps
Pins over the slew limit       0                       0
Clock pin slew at TT           54.1 ps, 0 over 60      67.4 ps, 2 over 60
Insertion at SS                325.7 to 439.4 ps       357.2 to 484.3 ps
Skew at SS                     113.6 ps                127.1 ps
SRAM leads at SS               25.5 to 48.4 ps         30.5 to 51.7 ps
Gate depth, SRAMs and facing   fail (1 against 2)      pass, all at 1
registers
=============================  ======================  ======================

The trial closes the gate depth and keeps setup, slews and the SRAM leads,
but opens two misses: the clock slew at TT on two reset-synchronizer flops
(``u_core_reset.release_meta``), which the ECO's leaf buffers do not reach
because it split only the clock nets of scan flops, and a further 45 ps of
insertion delay. A leaf split that takes the plain flops too was tried on
the trial's database and stopped on a NULL terminal before it changed
anything; it is not committed. Hold at FF is 4.01 ps on a scan path, below the
planned 5 ps, although the fix stage ran with a 10 ps margin (section 3).

3 Not checked
=============

- No sign-off run was made on the trial; port-register skew, IR drop, DRC
  and LVS of its database are unknown.
- The trial ran the fix stage with main's 10 ps hold margin (merged into
  its branch from a66523f). It found 53 hold endpoints below the margin
  and added 7 buffers, and hold at FF still ended at 4.01 ps, on the scan
  input of ``writer_rst``; why the repair left the other endpoints was not
  found.
- The power of the enable multiplexers was not measured.
