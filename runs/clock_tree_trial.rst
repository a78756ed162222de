Clock tree trial
================

Run r2 was taken through a first clock tree to try the constraints as they read once the tree
exists. The tree uses LVT BUFx12 buffers, and its wires are estimated on M5 (19 ohm/um) in
place of the platform's clock estimate of 51 ohm/um. After the tree the flow reads the
constraints again with ``clock_tree_built`` set, so that every port budget counts from the
register nearest the mean clock arrival, and then repairs setup and hold::

   [INFO RSZ-0094] Found 120 endpoints with setup violations.
       final |  1 |  83 |  4 | ... |    0.564 | ... | u_core.u_permute/u_operand_gate.u_icg/ENA
   [INFO RSZ-0046] Found 4242 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5915 hold buffers.

A separate session then read the block in the sign-off view of each mode (``scan_en`` held,
the constraints read once from the source). With the platform's clock estimate it showed
-33.7 ps of hold at the fast corner on 201 endpoints, all scan inputs and short paths fed
from the far side of the tree. With the flow's M5 estimate the session agreed with the flow.

.. list-table::
   :header-rows: 1

   * - Stage and clock estimate
     - clk setup WNS, slow (ps)
     - clk hold WNS, fast (ps)
     - Hold failures
   * - placed, ideal clocks
     - -25.6
     - -12.2
     - 209
   * - tree, platform estimate
     - -10.1
     - -33.7
     - 201
   * - tree, M5 estimate
     - 0.6
     - 4.0
     - 0

The difference is the estimate of the tree's own wires, so the figures after the tree stand
only until the routed clock is extracted. The hold buffers add 2.7% of cell area. The flow repairs the
scan paths between neighbouring flops too, because it leaves ``scan_en`` free, and the worst
hold endpoints before and after repair were scan inputs.

Not done in this trial: the SRAM clock pins still hang on the tree builder's separate macro
tree, insertion delay and skew were not measured, and no run went past the tree.
