.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==============================
Glenboro-LDM integration notes
==============================

1 Instances and clocks
======================

The SoC has four instances of ``ldm``, one for each 100 MHz carrier. Each
instance takes ``core_clk`` at 1.125 GHz and ``apb_clk`` at 200 MHz, which are
asynchronous to each other. The SoC balances its clock tree to the mean
arrival at the block's registers, so the block's port budgets count from that
point and its insertion delay does not enter them.

Table 1 gives the clocks in each mode. Both clock pins are on the north
edge, ``core_clk`` at its middle.

============  ===============  ==========  ===========================
Clock         Function         Shift       Setup and hold uncertainty
============  ===============  ==========  ===========================
``core_clk``  889 ps           10 ns       27 ps and 8 ps
``apb_clk``   5 ns             10 ns       27 ps and 8 ps
============  ===============  ==========  ===========================

The block is timed with 5% OCV on cells and nets. The SRAM views are
typical only, so their arcs carry 10% both ways and their setup and hold
checks 10% more, in both modes and in the hand-off SDC. The insertion delay
from each clock pin to the register that the port budgets count from is
given at each corner by the hand-off views (section 9.2).

2 Reset and start-up
====================

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
synchronously inside the block. Hold each for at least four cycles of its
clock. The clock must run while its reset is asserted, because the reset
reaches the registers through two plain flip-flops after the two
asynchronously cleared ones. After the APB reset the block is disabled.
Software enables it by writing 1 to ``CTRL.enable``, and the core takes the
setting at the next slot boundary (``STATUS.image_taken``). What each reset
does alone, and the first cycle in which a port accepts a transfer after
it, are stated in the specification, section 7.

The equalizer must raise ``eq_valid`` without waiting for ``eq_ready``,
which stays low while the input writer is idle and no beat is offered.

The uplink controller numbers the slots that it schedules on the block,
counting modulo 16 in the order in which the equalizer sends them. It sends
every descriptor of a slot's set with that number on ``desc_slot``, and the
equalizer gives the same number on ``eq_slot`` with the slot's ``eq_first``
beat. The controller must send each slot's set before the slot's first
equalizer beat. A slot whose set is not complete when its ``eq_first``
arrives is discarded, unless a set of an earlier slot is still held and is
dropped first. A late set left held is dropped when the next slot's
``eq_first`` arrives, so every slot is processed with its own set or not at
all (specification, section 2.2). The beats of a discarded slot are counted
in ``CNT_DISCARD`` and set ``ERRORS.discard``. A dropped set is neither
counted nor flagged, and ``CNT_REJECT`` counts only rejected sets.

The controller and the equalizer need not be reset with the block. After a
disable, an APB reset alone or a core reset alone, the block recovers at the
first slot whose set arrives in time.

2.1 Synchronizers
-----------------

Table 2 lists the synchronizers. The configuration image and the counter
snapshot cross by a four-phase handshake, so only the request and
acknowledge bits and the core's reset state pass through synchronizers.
The data that they qualify is held on its own clock until the other side
has taken it.

=============================  ===========  ============  ======================================
Instance                       Clock        From          Function
=============================  ===========  ============  ======================================
``u_core_reset``               core_clk     core_rst_n    core reset, two cleared and two plain
                                                          stages
``u_apb_reset``                apb_clk      apb_rst_n     APB reset, as above
``u_regs.u_cfg_req_sync``      apb_clk      core_clk      configuration image request
``u_regs.u_cfg_ack_sync``      core_clk     apb_clk       configuration image acknowledge
``u_regs.u_snap_req_sync``     core_clk     apb_clk       counter snapshot request
``u_regs.u_snap_ack_sync``     apb_clk      core_clk      counter snapshot acknowledge
``u_regs.u_core_reset_sync``   apb_clk      core_clk      core reset state for ``STATUS``
=============================  ===========  ============  ======================================

The asynchronously cleared stages of the reset synchronizers and the first
stage of each other synchronizer are left out of the scan chains. The
constraints bound each bit into a first stage, and each held word to the
registers that capture it, to one ``core_clk`` period without clock
latency. These paths have no hold check. A SoC that times the block flat must load
these exceptions from the block's SDC (section 9).

3 Port budgets
==============

Table 3 gives the external delays that the SoC must meet at the block's
ports. Each is a maximum that applies to every port of the row in both
directions, and each port's minimum delay is 0 for hold. The budgets
assume a BUFx4 driving each input and 10 fF on each output.

=========================  ======================================  ==========  ==============
Interface                  Ports                                   Clock       External delay
=========================  ======================================  ==========  ==============
Equalizer (west)           ``eq_*``                                core_clk    355 ps
LLR port (east)            ``llr_*``                               core_clk    445 ps
Descriptor (north)         ``desc_*``                              core_clk    445 ps
APB (north)                ``apb_p*``                              apb_clk     2.0 ns
Chains 0 to 15, function   ``scan_in[15:0]``, ``scan_out[15:0]``   core_clk    178 ps
Chain 16, function         ``scan_in[16]``, ``scan_out[16]``       apb_clk     1.0 ns
Chains 0 to 16, shift      ``scan_in``, ``scan_out``               both        2.0 ns
=========================  ======================================  ==========  ==============

In the shift mode the functional interfaces keep their budgets. Each reset
is bounded from its pin by one period of its clock in function, where it
reaches only its synchronizer, and by 10 ns in shift, where through the
``test_mode`` bypass it also reaches the registers that its domain's reset
feeds, without clock latency and without a hold check. ``test_mode`` and
``scan_en`` are constant in each mode (section 7).

The port delays count from the clock pin of one register near the mean
arrival, which ``at_mean_arrival`` of the sign-off tool's SDC library picks
when the constraints are read. The registers on port paths are to sit
within 44.45 ps (5% of the period) of the mean arrival, which sign-off
checks as port skew. The Liberty views were written from these
constraints in one session for each corner, with no driving cell on the
clock ports, and section 9.2 describes how a SoC that times them sets its
port budgets.

3.1 Hold margin
---------------

The flow's timing ECO and its fix stage repair every hold path inside the
block to a margin of 10 ps on their own timing, in which the nets of new
buffers are estimated. After routing and extraction the repaired paths keep
less: the worst hold at FF is 8.66 ps in the delivered layout (run 029),
with the 10% derate on the SRAM hold checks, against the 5 ps that the
block is to keep. Flat timing at the top, with the SoC's port nets and its
own extraction, can read the block's hold paths a few picoseconds worse,
and the Liberty views can read a port's hold slack higher than flat timing
does (section 9.4).

The SoC must therefore close hold on every path through a block port with
a margin of its own of at least 10 ps at SS and FF, and must not count on the
block's margin for it. A hold path inside the block that flat timing reads
below zero is a block fault and is repaired by the block's ECO, not at the
top.

4 HARQ combiner
===============

Each LLR beat writes up to 16 LLRs to consecutive codeword indices from
``llr_addr``, lane l to ``llr_addr + l``, for the lanes set in ``llr_mask``.
Indices are in rate-matching order within the layer's codeword, so the
combiner adds them to its soft buffer without reordering. ``llr_last`` marks
the last beat of a codeword in the slot. The combiner may hold ``llr_ready``
low at any time. At 256QAM the block fills the port, so each cycle of
back-pressure delays the next layer by one cycle.

5 Floorplan and pins
====================

The block is a rectangle of about 1.3:1 with its long sides on the west and
east. The outline was fixed at RTL freeze. Table 4 gives the outline that
the flow builds.

==================  ==============================================
Item                Value
==================  ==============================================
Die                 280.10 x 362.88 um
Core                275.78 x 358.56 um, 5,107 sites x 1,328 rows
Core margin         2.16 um on each side
Signal layers       M1 to M7
Power layers        M8 and M9, supply pins on M9
==================  ==============================================

The abstract in ``views/`` has this outline, 280.098 x 362.88 um, with the
2.16 um margin.

5.1 Orientation
---------------

The block is built in R0. It may be placed in R0, MX, MY or R180, which
keep the M4 pins on the vertical edges, the M5 pins on a horizontal edge
and the M9 straps vertical. The rotations by 90 degrees are not allowed,
because they would turn the pins and the M9 straps across their layers'
preferred directions. In R0 the pins sit on the kit's M4 and M5 tracks
(0.048 um pitch, 0.012 um offset) counted from the block's origin, so the
SoC places the origin where its own tracks line up with them, in
whichever orientation it uses.

5.2 Keep-out
------------

The flow assumes nothing outside the die. Every signal pin is on the die
edge. The block's cells and rows stay inside the core, 2.16 um from the die
edge, but its routes may use the whole die, and the abstract obstructs M1
to M8 over the whole outline, so the SoC routes around the block below M9.
The block's DRC was run on the block alone, and the abstract has not been
through a top-level placement, so the spacing of neighbouring cells and
routes to the block is checked at the SoC.

5.3 Pins
--------

The streams enter on the upper halves of the west and east edges, next to
the input writer and the back end. The north edge holds the descriptor
port and ``core_rst_n`` west of its middle, ``core_clk`` at its middle,
and the APB, test and scan pins east of it. The south edge, along the
symbol-buffer tier, has no pins.

Table 5 gives the pins of the west edge.

=================  =====  =====
Port group         Layer  Count
=================  =====  =====
``eq_data``        M4     160
``eq_valid``       M4     1
``eq_first``       M4     1
``eq_slot``        M4     4
``eq_ready``       M4     1
Total                     167
=================  =====  =====

Table 6 gives the pins of the east edge.

=================  =====  =====
Port group         Layer  Count
=================  =====  =====
``llr_data``       M4     128
``llr_addr``       M4     18
``llr_mask``       M4     16
``llr_layer``      M4     2
``llr_valid``      M4     1
``llr_ready``      M4     1
``llr_last``       M4     1
Total                     167
=================  =====  =====

Table 7 gives the pins of the north edge.

===================================================  =====  =====
Port group                                           Layer  Count
===================================================  =====  =====
``desc_data``                                        M5     64
``desc_slot``                                        M5     4
``desc_valid``, ``desc_ready``                       M5     2
``core_rst_n``                                       M5     1
``core_clk``                                         M5     1
``apb_clk``, ``apb_rst_n``                           M5     2
``apb_paddr``                                        M5     12
``apb_pwdata``                                       M5     32
``apb_prdata``                                       M5     32
``apb_psel``, ``apb_penable``, ``apb_pwrite``        M5     3
``apb_pready``, ``apb_pslverr``                      M5     2
``test_mode``, ``scan_en``                           M5     2
``scan_in``                                          M5     17
``scan_out``                                         M5     17
Total                                                       191
===================================================  =====  =====

``core_clk`` is placed at the middle of the north edge. In the abstract in
``views/`` it is centred at x = 140.049 um and is the only pin off the M5
track grid, by 0.021 um. The supply pins ``VDD`` and ``VSS`` are the M9
straps over the core (section 6).

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps, which run north to south over the core height. The SoC's grid joins
the block on M9 over these straps.

Table 8 gives the block's grid as ``flow/ldm/grid.tcl`` defines it. The
spacing is that between the VDD and VSS straps of a pair, and the pitch is
that of each rail.

=====  ==========  ========  ========  ========  ==========================
Layer  Direction   Width     Spacing   Pitch     Use
=====  ==========  ========  ========  ========  ==========================
M1     horizontal  0.018 um  none      0.54 um   rails along the cell rows
M2     horizontal  0.018 um  none      0.54 um   rails along the cell rows
M5     vertical    0.120 um  0.072 um  5.40 um   straps over the core and
                                                 over each SRAM
M6     horizontal  0.288 um  0.096 um  5.40 um   straps
M7     vertical    0.544 um  0.096 um  10.8 um   straps
M8     horizontal  2.000 um  1.600 um  10.0 um   straps
M9     vertical    1.600 um  1.600 um  12.5 um   straps and supply pins
=====  ==========  ========  ========  ========  ==========================

The SRAMs' own supply stripes are on M4 and are reached by the M5 straps
over each macro. The core's M5 straps stop 0.5 um short of each macro, so
that the rail along the edge of the rows next to a macro has its own vias.
The abstract in ``views/`` carries this grid.

6.1 Feed points and IR drop
---------------------------

The block's static IR drop is analysed with each rail fed at points on its
M9 straps, on a 50 um grid that stands for the SoC's bump array. The VSS
points sit 25 um north of the VDD rows and 21.8 um east of the VDD columns,
on VSS straps. Table 9 gives the points in block coordinates in R0, as the
sign-off configuration holds them. ``scripts/power_sources.tcl`` prints
them from the floorplan database.

=====  ==========================  ======================  ======
Rail   x                           y                       Points
=====  ==========================  ======================  ======
VDD    9.36 to 259.36, every 50    25 to 325, every 50     42
VSS    31.16 to 231.16, every 50   50 to 350, every 50     35
=====  ==========================  ======================  ======

The analysis takes the standard-cell activity from the testbench's
workload run while a slot of four layers streams, and the SRAM power from
full-load estimates. Table 10 gives the estimates.

=====================  =====  ==========  ==========
Macro                  Count  Each        Total
=====================  =====  ==========  ==========
``fakeram7_2048x39``   8      3.5 mW      28 mW
``fakeram7_256x256``   2      8.0 mW      16 mW
All SRAMs              10                 44 mW
=====================  =====  ==========  ==========

For the block's own drop, see the README's Table 1 for the signed-off
figure. It rests on the SRAM estimates and assumes feed points no sparser
than those of Table 9. The SoC's drop down to the M9 straps adds to it, so
the 3% limit on each rail is divided between the levels.

7 Test
======

The block has full scan on both clocks. ``test_mode`` bypasses the reset
synchronizers, so that each reset pin acts directly, and opens every clock
gate. ``scan_en`` selects shift. Table 11 gives the test inputs in each
timed mode, as the constraints hold them by case analysis.

=========  =============  ===========  ======================  ==================
Mode       ``test_mode``  ``scan_en``  Clocks                  Constraints
=========  =============  ===========  ======================  ==================
Function   0              0            889 ps and 5 ns         ``ldm_func.sdc``
Shift      1              1            10 ns each              ``ldm_shift.sdc``
=========  =============  ===========  ======================  ==================

The SoC holds both inputs at 0 in function. Capture, with ``test_mode`` at
1 and ``scan_en`` at 0, has no constraint file of its own and is not timed
by the block's sign-off.

Table 12 gives the 17 chains as ``ldm_scan.txt`` in ``views/`` records
them. Each chain shifts on one clock, so no chain needs a lockup latch. A
chain of odd length returns its input inverted (section 9.3).

======================================  ============  ======  ========
Chains                                  Clock         Length  Inverted
======================================  ============  ======  ========
0, 1, 3, 4, 6, 8, 9, 11, 12 and 14      ``core_clk``  1,171   yes
2, 5, 7, 10, 13 and 15                  ``core_clk``  1,172   no
16                                      ``apb_clk``   87      yes
All                                                   18,829
======================================  ============  ======  ========

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are
stitched after placement, so their lengths and order can change with each
run, and the file of the delivered run is the reference for the test
program.

8 Registers
===========

The configuration and status registers, their offsets, reset values and
fields are given in the interface document, section 2, Table 2. They are
word registers on a 12-bit APB byte address, and an access to an unmapped
address completes with ``apb_pslverr``.

9 Hand-off
==========

``make views`` writes the hand-off views from the final database, each
timing view in a session with one corner loaded. The small views are kept in
``views/``. The large ones are rebuilt into ``build/views``, and
``views/ldm_manifest.txt`` records their size and SHA-256. Table 13 lists the
views. The measured Vt mix and idle-power ratio are given with the release.

======================================  =====================================================
File                                    Contents
======================================  =====================================================
``ldm.lef``                             Abstract: signal pins on M4 and M5 at the edges, M1
                                        to M8 obstructed over the outline, VDD and VSS on M9
``ldm_SS.lib`` (TT, FF)                 Timing model of the corner, late clock-to-output
``ldm_SS_min.lib`` (TT, FF)             The same model with the early clock-to-output
``ldm_SS_arrival.tcl`` (TT, FF)         Register that the port delays count from, and its
                                        clock arrival
``ldm_func.sdc``, ``ldm_shift.sdc``     Constraints of each mode
``ldm_scan.txt``                        Scan chains and the test inputs of each mode
``ldm_manifest.txt``                    Size and SHA-256 of the large views
``ldm.gds``                             Layout (large)
``ldm.spef``                            Parasitics at SS, TT and FF (large)
``ldm.v``, ``ldm_power.v``              Netlist without and with supply pins (large)
======================================  =====================================================

9.1 Abstract and layout
-----------------------

Routing fills M1 to M7, and M8 carries the block's own straps under the
supply pins, so the abstract obstructs M1 to M8 over the whole outline. The
SoC grid joins the block on M9 over the VDD and VSS straps. The GDS is the
stream of the final layout with its dates cleared, and the fakeram cells in
it are empty, as the kit ships them.

9.2 Timing views
----------------

The Liberty views are written by OpenROAD's ``write_timing_model`` from the
functional constraints. Every arc counts from the clock edge at the block's
clock pin, where the SoC's tree ends. The clock ports have no driving cell
in the model's constraints, so the SoC's own tree delay to the pin is not
in any arc. The input constraints start at the pin and are characterized at
the slew that the BUFx4 driver of section 3 gives on each port net, so the
SoC adds the delay of its own driver. The clock-to-output tables are
indexed by the external load.

A Liberty arc holds one delay, and the tool writes the late clock-to-output.
The min view holds the early one, moved by the difference of the early and
late arrivals at each output, and is read with ``read_liberty -min`` so that
hold at the SoC registers that the block drives is not hidden. The views hold
no OCV derate, because ``write_timing_model`` takes none. The SoC applies the
block's 5% to the clock-to-output arcs by its own derate, but the input
constraints stay without it.

``ldm_SS_arrival.tcl`` names the register that the port delays count from
(section 3) and gives its early and late arrival without derates. A SoC
that times the Liberty views sets its port budgets at that arrival, as
``scripts/checks/views_wrapper.sdc`` does. Each reset's bound to its
synchronizer is a maximum delay that ignores clock latency, which no
Liberty arc holds, so it is checked in flat timing only.

ASAP7 has one set of extraction rules, so the one SPEF serves all three
corners.

9.3 Scan chains
---------------

``ldm_scan.txt`` gives the case analysis of ``test_mode`` and ``scan_en`` in
each mode, and, for each chain, its scan input and output, clock, length and
the number of inversions between the two ports. It then lists the flops of
each chain from the scan input on. The chains are traced in the final
database, with the hold buffers of the shift paths. SDFH has only QN, so
every flop inverts the shifted bit.

9.4 Check of the timing views
-----------------------------

``make check-views`` times each Liberty view in a wrapper with the port
constraints of the functional SDC and compares the worst setup and hold
slack at each port with flat timing of the view netlist and SPEF, at each
corner, without derates on either side and without a driver on the clock
ports, because the views start from an ideal clock edge at the pin. A port
passes when the two agree within 5 ps, or when neither has a path. ``make
check-views-fault`` shows it failing on a copy of the SS views in which one
clock-to-output arc is 20 ps slower.

A Liberty pin carries its port net as one capacitance, where flat timing
sees the net's resistance too, so the driver of a long port net differs
between the two, so the ECO moves every port buffer further than 25 um
from its pin next to it. On the delivered layout (run 029), whose views
``views/`` holds, every port agrees within 5 ps at SS, TT and FF: the
views read setup slack from 0.70 ps less to 3.05 ps more than flat timing,
and hold slack from 2.39 ps less to 0.93 ps more, the widest at SS (``make
check-views``).

9.5 Clock insertion delay
-------------------------

The SoC balances its tree against the arrival that the views give. Table
14 gives the ``core_clk`` arrival at the register that the port delays
count from (``ldm_*_arrival.tcl``, late, without derates) and the spread
of all register arrivals from the project's clock check, on the final
database of the delivered layout (run 029), whose views ``views/`` holds.
The clock check reads SS and FF only.

======  ===============  ==================
Corner  Views' register  Register arrivals
======  ===============  ==================
SS      313.5 ps         301.0 to 379.0 ps
TT      242.3 ps         -
FF      203.4 ps         199.3 to 253.7 ps
======  ===============  ==================

10 Open items
=============

The README's status section gives the state of the latest runs, and
``signoff/pending`` lists every open miss with its figure, its cause and
the run that measured it. In the delivered layout (run 029) two of the
project's targets are open.

* The insertion delay of ``core_clk`` (``clock_insertion``) is above the
  planned 300 ps at SS (section 9.5), and the SoC's tree must balance it.
* The hold buffers (``hold_buffers``), 5,436, are above the planned
  2,296. They cost area and leakage only, and most of them lie on scan
  shift paths, input ports and SRAM inputs.

The SRAM clock pins and every facing register sit behind two clock gates.
Hold at FF inside the block keeps the 5 ps of section 3.1, and the IR
drop, 1.58% on VDD and 1.72% on VSS, is within the planned 2.7% (section
6.1).
