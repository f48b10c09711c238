.. ===========================================================================
.. 004_first_full_pass.rst : first pass through every stage to GDS
.. ===========================================================================

===========================================
Run 004: first full pass to GDS
===========================================

The trial netlist of commit 25c1aed (141,203 cells, run 001 with clock
gating) was taken through every stage of the flow to find the work ahead.
The stages after global placement ran one by one from the flow scripts at
commits 706459c to 94cbff2 (scan chains, electrical repair and placement
on eight threads, clock tree on eight, routing and later stages on twelve),
into ``build/ldm``. The RTL changes of run 005 came after this netlist, so
the layout is the trial design's.

The pass reached global routing. Detailed routing, the timing ECO,
leakage recovery, fill, the GDS and the full sign-off run were written as
flow stages but not reached in this run, so the design has no sign-off
result yet.

.. image:: 004_clock_tree.png
   :width: 350

Stages
======

Table 1 gives the figures of each stage at the slow corner. Before the
tree the clocks are ideal; from the tree on they are propagated, with the
port budgets counted from the mean arrival at the registers.

=====================  ==========  ==========  ==========  ========  ==========================
Stage                  WNS (ps)    TNS (ns)    Hold (ps)   Overflow  Area (um2, utilization)
=====================  ==========  ==========  ==========  ========  ==========================
Electrical repair      -1,136.7    -1,174.1    -           -         52,573 (51%)
Setup repair           -233.6      -157.7      -           -         52,595 (50.7%)
Clock tree, repaired   -189.6      -118.6      -109.8      -         54,909 (53%)
Global route, before   -219.9      -325.2      -           0         54,909 (53%)
Global route, after    -152.4      -100.2      -122.5      0         54,973 (53%)
=====================  ==========  ==========  ==========  ========  ==========================

Global routing on M2 to M7 left no overflow, with 1.04 m of wire and
11.9% of the derated resources in use (M2 25.9%, M3 29.7%, M4 8.7%, M5
6.7%, M6 4.6%, M7 0.2%), so the block is not congested at this size.

Placement
=========

Scan stitching put 16,030 ``core_clk`` flops into 16 chains of 1,002 or
1,003 and 87 ``apb_clk`` flops into chain 16, in placement order, and
removed 16,133 scan tie cells. Five synchronizer first stages stay out of
the chains. Electrical repair inserted 4,683 buffers; the setup repair that
followed took the worst slack from -1,136.7 ps to -233.6 ps, mostly by 5,412
moves to a faster flavour. The remaining paths are those of runs 003 and
005: the RTL, not the placement, sets them.

Clock tree
==========

Each unit's root gate was sized to ICGx4 and placed at its clock pin, and
the SRAM clock pins were taken off the tree before it was built and hung on
it after. Table 2 gives the clock arrival at the register sinks below each
root gate, from ``report`` scripts on the tree's database with placement
parasitics.

=====================  ======  =========  =========  =========  ==============
Root gate              Sinks   Min (ps)   Mean (ps)  Max (ps)   Gate input (ps)
=====================  ======  =========  =========  =========  ==============
``u_back_gate``        6,388   467.1      521.6      571.3      185.6
``u_engine_gate``      6,444   449.4      515.5      579.1      124.0
``u_seq_gate``         1,823   462.5      507.0      535.8      143.5
``u_writer_gate``      1,380   450.1      477.4      638.4      160.3
``u_regs_gate``        88      196.8      198.2      199.9      60.4
=====================  ======  =========  =========  =========  ==============

The insertion delay of ``core_clk`` is about 500 ps against the planned 300,
and the register arrivals spread over 190 ps. The root gates sit behind a
port, a root buffer and a delay buffer (125 to 185 ps), and below them the
tree builder added chains of delay buffers to balance the register-level
gates against the plain flops. With that spread, the repair of hold at the
fast corner inserted 15,716 hold buffers and still left -109.8 ps; most
failing hold paths are scan shift paths (QN to SI) between neighbouring
flops on different branches.

Routing
=======

Global routing's own repair took 4,115 failing endpoints through setup
repair, and its hold repair then found 1,150 failing hold endpoints (worst
-122.5 ps). That hold repair showed no progress for over 45 minutes and was
stopped, and the stage was run again without it (hold is left to the clock
tree stage and the ECO). The second run routed again without overflow,
and its setup repair took the worst slack from -223.6 ps (TNS -255.5 ns,
4,115 failing endpoints) to -152.4 ps (TNS -100.2 ns), with hold at
-122.5 ps left to the ECO, in 54,973 um2 (53%). Detailed routing from that
database first stopped at once on layer flags that this OpenROAD no
longer takes (DRT-0509, fixed in a81bd91), and then started again on ten
threads. It was in its first iteration (60% done, 5,933 markers, as usual
before the repair iterations) when this record was written.

Findings and next steps
=======================

- Clock tree: the root gates' enables are launched by registers deep in
  the tree (512 ps) and captured at the gate (140 ps), so the writer
  gate's enable fails by 189.6 ps after repair, the worst setup path of
  the stage. An enable registered next to its gate, from terms computed a
  cycle ahead, and a port handshake that waits for the gate, would remove
  this. The insertion delay (500 ps against 300) and the 190 ps spread
  need the root subtrees balanced by the flow rather than by the tree
  builder's delay chains.
- Hold: most of the 15,716 hold buffers sit on scan shift paths between
  neighbouring flops on different branches. Chains ordered by clock branch
  before placement order would remove most of them.
- The trial netlist's own paths (runs 003 and 005) set the worst setup
  slack at every stage; the RTL of run 005 is the one to take through the
  next pass.
- Detailed routing, ECO, recovery, GDS and sign-off were not reached, and
  neither were IR drop, DRC, LVS, power or the worst paths at FF after
  extraction.
