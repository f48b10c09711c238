.. ===========================================================================
.. 008_gate_enables.rst : registered gate enables and chains by clock gate
.. ===========================================================================

=====================================================
Run 008: registered gate enables, chains by gate
=====================================================

Run 005's clock tree and run 007 showed two faults of the clock tree stage.
The root gates' enables failed setup by about 190 ps, and hold repair at the
fast corner needed 10,838 buffers and still left -94.3 ps, mostly on scan
shift paths. This run takes the changes made for both through the flow, on
eight threads from the clock tree on (four before), into a build folder of
its own:

- RTL (dc6d062 to 8578503): each root gate's enable comes straight from one
  flop on ``core_clk``, loaded a cycle ahead (design review, table 4). This
  is an RTL change after the proposed freeze; its reason is the clock-tree
  report of run 005 (``u_writer_gate.u_icg/ENA``, -192.1 ps, launched at
  575 ps of latency and captured at 131.5 ps).
- Scan chains (057bb3c): the flops behind one clock gate stay together in a
  chain, and the groups follow each other in placement order.
- Clock tree (bac8a91): the enable flop of each root gate is placed beside
  it before the tree is built.
- Synthesis script (4b4ee54, run 006): flops keep the names and widths of
  their RTL registers.

.. image:: 008_route.png
   :width: 350

Chains by clock gate
====================

On run 007's placement 10,312 of 18,594 chain links joined flops on
different clock nets (258 nets). With each gate's flops kept together, 256
links do, and the chain wire grows from 61 to 94 mm. The chain change alone
was tried on run 007's own placed netlist, through setup repair and the
clock tree (``scan_chains.tcl`` of 057bb3c, four threads). Table 1 compares
it with run 007.

=============================  ==============  ======================
Clock tree stage               Run 007         Chains by gate only
=============================  ==============  ======================
Hold buffers in the database   16,929          6,656
Hold WNS after repair (ps)     -94.3           +6.2
Setup WNS (ps)                 -192.1          -212.3
=============================  ==============  ======================

Hold buffers are counted in the database (instances named ``hold``); the
repair's own message gives only its last pass (10,838 and 3,582).

Stages
======

Table 2 gives the figures of this run at the slow corner, hold at the fast
one, as in run 007.

=======================  ==========  ==========  ==========  ==========================
Stage                    WNS (ps)    TNS (ns)    Hold (ps)   Area (um2, utilization)
=======================  ==========  ==========  ==========  ==========================
Electrical repair        -431.7      -221.3      -           49,954 (50%)
Setup repair             -14.9       -0.25       -           49,969 (50%)
Clock tree, repaired     -49.4       -0.34       +5.6        51,755 (52%)
Global route, before     -53.0       -10.64      -           51,755 (52%)
Global route, after      -34.3       -0.06       -4.8        -
Detailed route           -8.7        -0.01       -21.4       -
Timing ECO               +6.7        0           -           -
Leakage recovery         -1.0        -0.001      -           51,852 (52%)
=======================  ==========  ==========  ==========  ==========================

The registered enables took the root gates off the list of failing paths:
after the tree the enable flop of ``u_back_gate`` launches at 539.9 ps and
its gate samples at 127.9 ps, with the whole period less that difference
to spare. The worst path after the tree was a register-level clock gate's
enable (-49.8 ps), which repair at global route and routing then closed.
Global routing left no overflow (967 mm, 12.0% of resources), detailed
routing no violation (765 mm of wire and 1.14 million vias after the ECO).
The ECO added 955 hold buffers to the tree's 6,866. The congestion map of
a fresh global route on the global-route database
(``scripts/congestion_image.sh``) is below, drawn as in run 007.

.. image:: 008_congestion.png
   :width: 300

Recovery moved 14,722 to 15,731 cells a round toward RVT and ended with
one endpoint at -1.0 ps.

Checks
======

The sign-off command started on the final database of this run (``signoff
run signoff/ldm.toml --record``, from the branch's checkout) and had not
finished when this record was written. Table 3 gives the checks that had
reported, and the project's own checks on the final database.

=========================  ========  ===============================================
Check                      Result    Figure
=========================  ========  ===============================================
lock, design, size         pass      sign-off
bench                      pass      16 of 16 items, with ``+eq_gap=8`` in one run
coverage, mutants          pass      survivors at ldm_idft_partial.sv:78 and
                                     ldm_sram_sb.sv:14
structure, equiv           pass      sign-off
rtl                        pass      7 of 7, the netlist proved against the RTL
grid                       pass      7 of 7
gatesim                    pass      24 of 24
crossings                  pass      8 of 8
drc                        pass      3 of 3
lvs, placement             pass      7 of 7, 4 of 4
parasitics, corners        pass      3 of 3, 11 of 11
power                      pass      4 of 4
slack                      fail      setup -10.5 ps at SS, 5 endpoints (``llr_ready``
                                     to ``u_deinterleave.llr_mask[8]``, TNS -0.04 ns);
                                     hold -2.7 ps at FF, one endpoint (``eq_valid``
                                     to ``eq_enable``), both modes
electrical                 fail      slew 0.64 ns against 0.32 at the root gates' SE
                                     pins, 72 pins at SS
Four-state reset           pass      RTL and synthesized netlist
Butterfly latency          pass      12 cycles
Vt mix                     pass      LVT 18.5%, RVT 79.0%, SLVT 2.5% of 128,049 cells
Utilization                pass      52.4% of the core
Floorplan and chains       pass      16 chains of 1,167 or 1,168 flops, one of 87
Scan shift                 pass      17 of 17 chains
Clock tree                 fail      insertion 419.2 to 596.1 ps at SS, 250.1 to
                                     354.2 ps at FF; 8 of 10 SRAM clocks after
                                     their registers (worst -108.9 ps)
Idle power ratio           pass      4.59% (1.874 against 40.791 mW, TT, extracted)
=========================  ========  ===============================================

Not reported when this record was written: clocks, IR drop, routing,
macros, sdc, constrained, exceptions, goals and record. The
test_mode net was routed without repair in this run as in run 007, hence
the slew misses at the root gates' SE pins (0.64 ns here, 0.44 ns in run
007); e16b874 is the fix, not yet run. The flow read +6.7 ps before
leakage recovery and -1.0 ps after it, so recovery accounts for part of
the setup misses. The hold miss is an input port path into the registered
writer enable.

