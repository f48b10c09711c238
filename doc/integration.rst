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

The hand-off views are the GDS, the LEF abstract, Liberty at SS, TT and FF,
the netlist, SPEF and the SDC of each mode. Each Liberty view is written in a
session with its own corner loaded. The measured Vt mix and idle-power ratio
are given with the release.
