.. ===========================================================================
.. 003_repair.rst : electrical repair and detailed placement
.. ===========================================================================

=================================================
Run 003: repair and detailed placement at SS
=================================================

The global placement of run 002 was repaired for slew, capacitance and
fanout (``repair_design``) and legalized (``detailed_placement``) at commit
0e89ce0, with the same steps as ``flow/scripts/place.tcl`` up to its
``repair_timing``. Timing is at the slow corner with 5% OCV, the SRAMs' 10%
derate, 27 ps of setup uncertainty and ideal clocks.

A ``make place`` run on the same database went on through
``repair_timing`` and detailed placement and then stopped on the stage
report (``report_worst_slack -corner`` is not a flag of this OpenSTA, fixed
in 0e89ce0), so its database was not written. Its log gives the setup
repair's result:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |   WNS    |  StTNS   |   EnTNS
     0* |       0 |       0 |        0 |      0 |     0 | +0.0% | -1060.882 | -240372.5 | -1172529.4
  5300* |      71 |    4439 |      425 |     46 |   307 | +0.1% |  -117.846 |  -92118.2 |  -262098.9
   [INFO RSZ-0051] Resized 7810 instances: 603 up, 0 up match, 0 down, 7207 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. image:: 003_repair.png
   :width: 350

Table 1 gives the figures.

=========================================  ==================================
Item                                       Value
=========================================  ==================================
Worst setup slack, core_clk                -1,065.6 ps; -117.8 ps after
                                           the setup repair of ``make place``
Total negative slack                       -1,204 ns
Violating endpoints before repair_timing   5,715
Instances                                  178,763 (53,342 um2, 51%)
Repair buffers                             5,140 (4,681 inserted in 1,516 nets)
Scan tie cells                             19,172
Port paths                                 met (llr_valid +1.2 ps, eq_ready
                                           +128 ps, desc_ready +248 ps)
Crossing and reset bounds                  met (576 ps and more)
=========================================  ==================================

Diagnosis
=========

The worst paths end at the sequencer's job register and at the LLR port
register:

::

   Startpoint: _237612_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_sequencer.job[55]$_DFFE_PP_
     ...
     8    9.1   26.2   39.8 1331.9 ^ wire19914/Y (BUFx6f_ASAP7_75t_L)
     5    6.0   25.7   27.8 1359.7 ^ load_slew19911/Y (BUFx3_ASAP7_75t_SL)
     ...
     8    9.1   24.6   31.9 1747.4 ^ load_slew19898/Y (BUFx6f_ASAP7_75t_L)
                            1885.2   data arrival time
                            -1065.6   slack (VIOLATED)
   Startpoint: _131608_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_deinterleave.llr_data[106]$_DFFE_PP_
                            -1033.9   slack (VIOLATED)

About 1,100 ps of the worst path is in fanout trees: the electrical repair
built chains of sixteen buffers in series on the selects that pick a queue
entry and a layer's sum for the job register, and on the deinterleave
writer's bank and row selects that drive 128 data bits. These are the
high-fanout selects of wide multiplexers, which synthesis left as single
nets. The logic itself on these paths is about 10 gates.

Next steps
==========

- Register the queue-entry and layer selects one cycle ahead of the job
  register in the sequencer, and duplicate the deinterleave writer's bank
  and row selects per group of lanes, so that no select drives more than
  about 32 pins.
- The setup repair took the worst slack from -1,066 to -118 ps, mostly by
  moving 7,207 cells to faster threshold flavours, which works against the
  RVT share. After the RTL changes the remaining paths end in the butterfly
  cores' product registers and need their own look.
- The 19,172 scan tie cells go once the chains are stitched.
