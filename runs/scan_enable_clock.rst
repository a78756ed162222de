Scan enable in the flow's constraints
=====================================

The layout flow leaves ``scan_en`` free, so that the shift paths from each flop's output to
the next scan input get hold repair with the functional ones. The first placed run (stub-2)
showed that the free ``scan_en`` was timed from both of its input delays, one on ``clk`` and
one on ``reg_clk``. The ``reg_clk`` launch into the core's scan flops is a crossing, so it
fell under the one-period bound of the asynchronous crossings and failed everywhere::

   Startpoint: scan_en  (reg_clk, input delay 1500 ps)
   Endpoint: u_core.u_permute/operand_a_q[86]$_DFF_P_/SE
   Path Group: path delay
   slack -826.5 ps, 8,515 endpoints failing

In sign-off's modes ``scan_en`` is held by case analysis, so the path does not exist there.
In the flow the constraints now time ``scan_en`` against ``clk`` alone, and the ``reg_clk``
delay is added only where it is held.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path delay slack (ps)
     - Failing path delay endpoints
   * - stub-2
     - -826.5
     - 8,515
   * - r1
     - 262.3
     - 0

The ``clk`` launch of ``scan_en`` into the ``reg_clk`` chain's enables is a crossing too and
keeps its 1,122 ps bound, which r1 meets.
