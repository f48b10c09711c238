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
derate, 27 ps of setup uncertainty and ideal clocks. The setup repair of
``make place`` was stopped after 25 minutes in its first pass over 5,715
violating endpoints, so this run has no timing repair.

.. image:: 003_repair.png
   :width: 350

Table 1 gives the figures.

=========================================  ==================================
Item                                       Value
=========================================  ==================================
Worst setup slack, core_clk                -1,065.6 ps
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
- Run the setup repair with a bounded number of passes after those
  changes; the fanout trees it rebuilds are the first thing to look at.
- The 19,172 scan tie cells go once the chains are stitched.
