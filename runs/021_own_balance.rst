.. ===========================================================================
.. 021_own_balance.rst : clock tree balanced by measured arrival (trial)
.. ===========================================================================

==========================================================
Run 021: a clock tree balanced by measured arrival (trial)
==========================================================

The clock plan gives ``core_clk`` at most 300 ps of insertion delay at SS.
Run 019, the signed-off database, has 357.5 to 477.6 ps after
extraction (386.2 to 493.4 ps at the clock-tree stage). Runs 013 and 017
traced the excess to the tree builder's delay buffers: it balances the
gated branches against each other by its own delay estimates and pads
them 57 to 85 ps past the deepest path, which is about 406 ps at the
clock-tree stage without them (record of runs 015 to 017, section 5.2).
Two attempts had not closed the target: SLVT tree cells with cloned
register gates and a root buffer (the microarchitecture, section 1.1,
Table 3), and removing the delay buffers where
no register fell under the earliest arrival (run 017's clock-tree
database, setup -41.5 ps, rejected).

Run 021 is the third attempt: the builder builds only inside each unit,
and the flow balances the branches itself from measured arrivals. It was
judged at the clock-tree stage, as the clock plan asks, and is not routed,
because it does not meet the 300 ps there. The change is kept as
``runs/021_own_balance.patch`` (against f85023b, ``flow/ldm/clock.tcl``
and ``flow/scripts/cts.tcl``); main's flow is unchanged.

.. image:: 021_clock_tree.png
   :width: 350

The picture shows the trial's tree at the clock-tree stage, each driver's
lines coloured by its arrival from blue (early) to red (late), SRAM clock
pins as black squares.

1 Changes
=========

In the clock step, against main's flow:

- The builder is given the outputs of the five unit root gates and the
  APB clock as its only nets (``-clk_nets``), with no delay buffers
  (``-delay_buffer_derate 0``) and no dummy loads. The root gates are held
  at the clock pin while it runs, since the builder otherwise moves a gate
  that drives a listed net to the centre of its loads (a first trial read
  its gates 150 um south of the pin).
- The root buffer drives the four ``core_clk`` root gates and one new
  leaf buffer for the 15 flops behind no gate.
- Each register-gate clone drives its flops directly, with no tree below
  it, and is sized to them: ``ICGx2`` up to 8 flops, ``ICGx3`` up to 16,
  ``ICGx4`` above (all SLVT).
- The register gates, which the builder treats as macros, are grouped ten
  to a leaf within 50 um. With its defaults (four within 333 um) a leaf
  buffer drove gates 100 um away, and the deepest path of a trial took
  35 to 53 ps in that leaf's wire and cell.
- ``pad_clock_tree`` then balances the tree. It reads every register's
  arrival at SS with placement parasitics, takes the latest as the
  target, and from the root down puts ``BUFx4`` SLVT pad buffers in front
  of each clock cell whose latest register is a pad's delay or more under
  the target, less the pads already above it. It runs three rounds and
  measures the pads' delay after the first.
- Nets inside a pad chain feed no SRAM and take no moved port register.
  In a first full trial, a chain net that fed two SRAM buffers and took
  moved port registers put 45 ps on the writer's registers below it
  (latest register 456.6 ps).

2 What ran
==========

The clock step of the trial flow ran on run 019's placed database
(``3_place.odb``, byte-equal to run 020's, from an empty folder) at four
threads: from 03:02 to 03:18 for the figures below, after shorter trials
from 02:10 that stopped after the builder to read its tree. Nothing after
the clock-tree stage was run. Arrivals are at SS with placement
parasitics, read by an own script that walks the tree from the port to
every register clock pin. The TT slew count was read with the typical
libraries in a session of its own.

3 Results
=========

Table 1 gives the clock-tree stage of run 021 against run 019's (the
same placed database).

=============================================  =====================  =====================
Figure (clock-tree stage, SS, placement RC)    Run 019 (main)         Run 021 (trial)
=============================================  =====================  =====================
Register arrivals before balancing             -                      96.3 to 395.4 ps
Register arrivals, final                       386.2 to 493.4 ps      313.4 to 411.1 ps
Mean arrival                                   439.9 ps               380.7 ps
Median, 99th and 99.9th percentile             438.8, 485.7, 490.1    380.8, 399.6, 404.8
Delay or pad buffers                           383                    828
Tree buffers (area)                            5,683 (1,310 um2)      870 (169 um2)
Port registers over 30 ps from the mean        274 (furthest 47.5)    0 (furthest 22.5)
SRAM leads                                     27.0 to 60.8 ps        35.7 to 63.3 ps
Setup after repair (worst, total)              -1.29 ps, -1.95 ps     +0.59 ps, 0
Hold after repair (worst)                      +8.33 ps               +4.89 ps
Hold buffers                                   3,996                  2,293
Register clock pins over 60 ps at TT           56                     71
Cells, design area                             140,447, 52,236 um2    135,495, 51,124 um2
=============================================  =====================  =====================

The 60 ps slew misses at TT are before the fix stage, which splits slow
leaves; both trees have the same worst pin (``u_writer.read_select[7]``,
169.4 ps). The SRAM lead over 55 ps would be retuned in the ECO. Both are
left as they are, since the tree is not routed.

Balancing by measured arrival takes 82 ps off the latest register and
59 ps off the mean, and the spread from the median to the latest from
54.6 to 30.3 ps. It does not reach the plan. The deepest register before balancing is already at
395.4 ps. Its path (a deinterleaver bank flop at the east edge, 325 um
from the clock pin):

=======================================================  ==========
Stage                                                    Arrival
=======================================================  ==========
Root buffer at the pin                                   29.9 ps
Back-end root gate beside it                             68.2 ps
Repair buffer, 145 um of wire to the unit tree's root    156.2 ps
Two levels of the builder's H-tree                       204.7 ps
Repair buffer on the wire to the east edge               242.2 ps
Leaf buffer: 45.1 ps of wire and 53.4 ps of cell         340.7 ps
Register-gate clone (``ICGx4``) into 24 flops            389.2 ps
Leaf wire                                                395.4 ps
=======================================================  ==========

By its log, the builder's H-tree stops dividing a region once it holds
15 sinks or fewer, and the leaves of that region are wired from its
branch point, so leaf wires run up to 100 um; and the wire from a root gate at the north-edge pin
to its unit tree's root is long: 145 um and 88 ps for the back end,
190 um and 104 ps for the writer. After balancing, the latest register is a
writer flop at 411.1 ps behind two pads that the first round took as
21.5 ps each (their cells measured 40.3 and 30.8 ps).

Run 019's tree read 16 ps less at its latest register and 29 ps less at
its earliest after extraction than at this stage. With the same
difference, the trial tree would read about 380 to 395 ps at its latest
after extraction. That is an estimate; it was not routed.

A floor for a tree with clock wires of the default width can be
estimated from the trial's own segments. The repair buffers and tree roots on the writer's
and back end's trunks (``BUFx16f`` and ``BUFx12f`` SLVT, 70 to 104 um
apart) took 0.50 to 0.69 ps a micron, cell included. The registers lie
up to 388 um (Manhattan) from the clock pin, 369 um at the 99.9th
percentile (run 019's placement), and the root buffer, root gate and a
register gate into its flops take about 117 ps on the deepest path. At
0.55 ps a micron that gives about 330 ps at the clock-tree stage for the
farthest register with no leaf wire and no balancing loss, or about
315 ps with run 019's 16 ps from this stage to extraction. This is an
estimate from placement parasitics, not a built tree: with the clock
pin on the north edge, two gate levels and default-width wires it puts
the 300 ps plan below reach. Wider trunk wires (a non-default rule of
double width) would lower the delay a micron; they were not estimated
or tried.

4 Outcome
=========

The third attempt does not close the insertion target: 404.8 ps at the
99.9th percentile and 411.1 ps at the latest at the clock-tree stage,
against 300 ps. It is better than main's tree at that stage in
insertion, spread, port registers, setup, hold buffers and area, and
worse in the TT slew count, the worst hold slack, the highest SRAM lead
and the number of balancing cells. By the clock plan a tree that
misses its targets at the clock-tree stage is not routed, so main keeps run 019's tree. What limits it is
the unit trees that the builder makes below the root gates; a tree of
the project's own down to each leaf (trunk, branch points and leaves
placed by the flow) is the structure that remains untried. By the estimate in
section 3, such a tree with default-width wires would still read about
315 ps after extraction at the farthest register, so it would need wider
trunk wires too.

5 Not checked
=============

- Nothing after the clock-tree stage: no routing, extraction, sign-off
  or own checks of the trial tree.
- The pads' delay was measured only as a mean over all pads; single
  pads ran 26 to 42 ps.
- The earliest register at 313.4 ps (a back-end flop behind no register
  gate) was not traced.
