.. ===========================================================================
.. 028_slot_numbers.rst : layout of the slot-number RTL
.. ===========================================================================

=====================================================
Run 028: layout of the slot-number RTL
=====================================================

Run 028 lays out the RTL of ec3fab0, which pairs slots and descriptor
sets by slot number (ports ``eq_slot`` and ``desc_slot``), holds
``eq_ready``, ``desc_ready`` and ``llr_valid`` low with port copies of
the synchronized core reset instead of the ``core_rst_n`` pin, and adds
the 10% derate to the SRAM hold checks in both modes. The flow scripts
and settings are release 1.1's. ``THREADS=12 make build/ldm/6_final.gds``
ran in the main checkout with a new, empty build folder, and every
stage ran from synthesis on.

.. image:: 028_route.png
   :width: 300

The picture shows the routed database before fill (recovery's output).

1 What ran
==========

On 2026-12-23 and 24, at twelve threads:

- 18:55 to 23:47: synthesis to GDS (4 h 52 min, against 2 h 2 min for
  release 1.1 on the same scripts). Stage outputs: floorplan 19:01,
  resize 19:44, placement 20:26, clock tree 21:20, global route 21:40,
  detailed route 22:20, ECO 23:16, fix stage about 23:45, recovery, fill
  and GDS 23:47. Testbench simulations ran beside it on two or three
  cores. The cause of the slower stages was not looked into.
- 23:47 to 23:51: the hand-off views (``make -j3 views``), copied to
  ``views/``.
- From 23:47: ``signoff run signoff/ldm.toml --only timing,layout -j 10``
  with an output folder of its own, and the project's checks beside it.

No full sign-off run was made on this database: ``make record`` (which
writes ``runs/signoff.csv``) and ``signoff run --release`` take about
76 minutes each and were not started. ``runs/signoff.csv`` still holds run
025's record.

2 Flow
======

The fix stage found 116 endpoints with hold violations on the ECO's
extracted database, the worst at -15.57 ps, where release 1.1 had none
there, and inserted 115 hold buffers. The SRAM hold checks now read 55 ps
at FF in place of 50 ps. Recovery ended at +2.06 ps setup at SS (flow
estimate) with no hold violation.

The clock-tree stage's log gives the balance and the port registers:

::

  [INFO FLW-0097] core_clk: 18746 registers, arrival 250.6 to 385.4 ps, mean 367.7 ps
  [INFO FLW-0091] regs_core_rst$_DFF_P_ at -70.6 ps from the mean
  [INFO FLW-0091] engine_rst$_DFF_P_ at -108.1 ps from the mean
  [INFO FLW-0091] desc_port_rst$_DFF_P_ at -58.1 ps from the mean
  [INFO FLW-0090] 656 port registers and scan heads on core_clk (70 on no core_clk tree),
                  mean arrival 342.6 ps at slow, furthest 108.1 ps, 6 over 30.0 ps

Release 1.1 read 325.5 to 370.0 ps and 0 port registers over 30 ps. The
six far registers are the reset synchronizer and reset copies on the leaf
of the flops behind no gate, which the pads left about 60 to 110 ps
early in this run.

3 Project checks
================

Table 1 gives the project's checks on the final database.

====================================  ==========================================================  ======
Check                                 Figure                                                      Result
====================================  ==========================================================  ======
SRAM hold derate                      55.00 against 50.00 on each SRAM type, both modes           pass
Four-state reset                      RTL and netlist, no control output unknown after reset      pass
Symbol-buffer port                    12 runs                                                     pass
Butterfly latency                     12 cycles at radix 5                                        pass
Vt mix                                LVT 15.3%, RVT 79.5%, SLVT 5.2% of 125,170 cells            pass
Utilization                           52.1% (cells 18,824.2 um2, macros 32,681.8 um2)             pass
Floorplan                             core 275.78 x 358.56 um, 50.0% at placement                 pass
Scan shift                            17 chains, 18,829 flops                                     pass
Clock tree at SS                      core_clk 237.7 to 377.7 ps, mean 339.5, limit 300;          FAIL
                                      SRAM leads 42.5 to 53.9 ps
Clock tree at FF                      core_clk 157.5 to 252.1 ps, mean 218.4; SRAM leads 36.4     pass
                                      to 46.6 ps
====================================  ==========================================================  ======
