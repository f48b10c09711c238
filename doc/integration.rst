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
point and its insertion delay does not enter them. Registers on port paths sit
within 30 ps of the mean arrival.

Table 1 gives the port budgets that the SoC must meet, as external delays
relative to the mean clock arrival.

===================  ===========  ===============  ==========================
Interface            Clock        External delay   Driver and load
===================  ===========  ===============  ==========================
Equalizer (west)     core_clk     355 ps           BUFx4 driver, 10 fF load
LLR port (east)      core_clk     445 ps           BUFx4 driver, 10 fF load
Descriptor (north)   core_clk     445 ps           BUFx4 driver, 10 fF load
APB (north)          apb_clk      2.0 ns           BUFx4 driver, 10 fF load
===================  ===========  ===============  ==========================

2 Reset and start-up
====================

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
synchronously inside the block. Hold each for at least four cycles of its
clock. After the APB reset the block is disabled. Software enables it by
writing 1 to ``CTRL.enable``, and the core takes the setting at the next slot
boundary (``STATUS.image_taken``).

The equalizer must raise ``eq_valid`` without waiting for ``eq_ready``,
which stays low while the input writer is idle and no beat is offered.

The uplink controller sends each slot's descriptor set before the slot's
first equalizer beat. A slot whose ``eq_first`` comes before its set is
complete is discarded, and the late set is dropped, so later slots stay
paired with their own sets (specification, section 2.2). The ``CNT_DISCARD``
and ``CNT_REJECT`` counters show such slots.

3 HARQ combiner
===============

Each LLR beat writes up to 16 LLRs to consecutive codeword indices from
``llr_addr``, lane l to ``llr_addr + l``, for the lanes set in ``llr_mask``.
Indices are in rate-matching order within the layer's codeword, so the
combiner adds them to its soft buffer without reordering. ``llr_last`` marks
the last beat of a codeword in the slot. The combiner may hold ``llr_ready``
low at any time. At 256QAM the block fills the port, so each cycle of
back-pressure delays the next layer by one cycle.

4 Floorplan and power
=====================

The block is a rectangle of about 1.3:1 with its long sides on the west and
east. The equalizer pins are on the upper half of the west edge, the LLR pins
on the upper half of the east edge, and the descriptor, APB, clock, reset and
test pins on the north edge, with ``core_clk`` at its middle. Signals use M1
to M7. M8 and M9 carry power, and the supply pins are on M9.

The block's static IR drop is analysed with feed points on a 50 um grid on
M9, which stands for the SoC's bump array. The SoC's own drop adds to it, so
the 3% limit is shared between the levels.

5 Hand-off
==========

``make views`` writes the hand-off views from the signed-off database, each
timing view in a session with one corner loaded. The small views are kept in
``views/``. The large ones are rebuilt into ``build/views``, and
``views/ldm_manifest.txt`` records their size and SHA-256. Table 2 lists the
views. The measured Vt mix and idle-power ratio are given with the release.

Table 2. Hand-off views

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

5.1 Abstract and layout
-----------------------

Routing fills M1 to M7, and M8 carries the block's own straps under the
supply pins, so the abstract obstructs M1 to M8 over the whole outline. The
SoC grid joins the block on M9 over the VDD and VSS straps. The GDS is the
stream of the final layout with its dates cleared, and the fakeram cells in
it are empty, as the kit ships them.

5.2 Timing views
----------------

The Liberty views are written by OpenROAD's ``write_timing_model`` from the
functional constraints. Every arc counts from the clock edge at the block's
clock pin, where the SoC's tree ends. The input constraints start at the pin
and are characterized at the slew that the BUFx4 driver of Table 1 gives on
each port net, so the SoC adds the delay of its own driver. The
clock-to-output tables are indexed by the external load.

A Liberty arc holds one delay, and the tool writes the late clock-to-output.
The min view holds the early one, moved by the difference of the early and
late arrivals at each output, and is read with ``read_liberty -min`` so that
hold at the SoC registers that the block drives is not hidden. The views hold
no OCV derate, because ``write_timing_model`` takes none. The SoC applies the
block's 5% to the clock-to-output arcs by its own derate, but the input
constraints stay without it.

The port delays of the SDC count from the clock pin of one register near
the mean arrival, which ``at_mean_arrival`` of the sign-off tool picks.
``ldm_SS_arrival.tcl`` names that register and gives its early and late
arrival without derates. A SoC that times the Liberty views sets its port
budgets at that arrival, as ``scripts/checks/views_wrapper.sdc`` does. Each
reset's bound to its synchronizer is a maximum delay that ignores clock
latency, which no Liberty arc holds, so it is checked in flat timing only.

ASAP7 has one set of extraction rules, so the one SPEF serves all three
corners.

5.3 Scan chains
---------------

``ldm_scan.txt`` gives the case analysis of ``test_mode`` and ``scan_en`` in
each mode, and, for each chain, its scan input and output, clock, length and
the number of inversions between the two ports. It then lists the flops of
each chain from the scan input on. The chains are traced in the final
database, with the hold buffers of the shift paths. SDFH has only QN, so
every flop inverts the shifted bit.

5.4 Check of the timing views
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
sees the net's resistance too, so the driver of a long or heavily loaded
port net differs between the two. On run 008's database every other port
agrees within 5 ps at all three corners, and two do not. ``llr_ready``,
whose port net holds 14.5 fF, reads 9.6 ps pessimistic in setup and 8.6 ps
optimistic in hold at SS. ``llr_mask[3]``, whose driver sits behind 1.7
kohm of wire, reads 5.6 ps optimistic in setup and 5.9 ps pessimistic in
hold at FF.
