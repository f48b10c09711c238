.. ===========================================================================
.. 024_recovery_readings.rst : leakage recovery's -475 and -508 ps readings
.. ===========================================================================

==================================================
Run 024: leakage recovery's intermediate readings
==================================================

Leakage recovery logs the setup slack after each threshold round. On
main's flow the rounds at 50 and 35 ps read -474.6 and -508.2 ps, and the
final pass then read 0.0 ps after taking one cell back. Run 024 traces
where those readings come from.

1 What ran
==========

Main's flow (unchanged from f85023b to 749844a) was built at twelve
threads from an empty folder up to ``5_4_recover`` on 2026-12-22, and its
recovery log gives the readings:

.. code-block:: text

   [INFO FLW-0061] threshold 70 ps: 14930 cells to RVT, 125 back, setup slack 0.1 ps, TNS 0.00 ns
   [INFO FLW-0061] threshold 50 ps: 14718 cells to RVT, 146 back, setup slack -474.6 ps, TNS -1.79 ns
   [INFO FLW-0061] threshold 35 ps: 14652 cells to RVT, 266 back, setup slack -508.2 ps, TNS -3.37 ns
   [INFO FLW-0062] final pass: 1 cells back, setup slack -508.2 ps before, 0.0 ps after, TNS 0.00 ns

A copy of the recovery script, run on the same ``5_3_fix`` database,
printed after each round whose reading was below -100 ps the vertex that
the timer's worst slack comes from, that vertex's own slack, a path
report to it, and the worst slack again after a full timing update
(``sta::find_timing_cmd 1``). The copy is not part of the flow.

2 Cause
=======

Both readings come from one vertex each, a scan-data pin of the
transform's plan registers, and neither is a real path:

.. code-block:: text

   TRACE worst vertex u_idft.u_plan.slot_step[9]$_DFFE_PP_/SI slack_max 748.920898
   TRACE after full update: worst slack 0.12312373343092986 ps
   TRACE worst vertex u_idft.u_plan.slot_step[8]$_DFFE_PP_/SI slack_max 709.993958
   TRACE after full update: worst slack -0.41444625509257094 ps

The path report to ``slot_step[9]/SI`` gives a data arrival of 474.6 ps
and a slack of +748.9 ps. The reading of -474.6 ps is the arrival with a
required time of zero. OpenSTA's incremental worst-slack list keeps that
entry for the scan-data pin after the round's cell swaps, while the pin's
own slack and every path report are right. A full timing update clears it:
the true worst slack was +0.12 ps after the 50 ps round and -0.41 ps after
the 35 ps round. The final pass took back the one cell on the -0.41 ps
path, which is what its log line reports.

3 Effect on the flow
====================

Recovery decides each swap and each revert by the cell's own output-pin
slack, which is right. The stale worst slack enters only the log lines
and the final pass's loop condition, where a spurious negative value
costs one more pass over the swapped cells. The swaps and reverts are
therefore not changed by the readings. The log lines still print the
incremental worst slack and TNS, so a round's reading can be this effect
rather than a failing path; the final pass's line after it is the one to
read.

4 Not checked
=============

- Why the list keeps the entry at a scan-data pin (``scan_en`` is held at
  0 by case analysis in the function mode) was not traced into OpenSTA.
- The speed pass after the final pass, which starts from the worst
  endpoints, was not examined for the same effect.
- The flow still logs the incremental value; printing the value after a
  full update would change the final pass's loop condition and was not
  tried on a full run.
