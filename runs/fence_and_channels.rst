Permute fence and channel keep-outs
===================================

The first placement of an intermediate netlist (run stub-1 in the table) stopped in the
first global placement. The permute fence was an exclusive region of 1,147 um2 at the core
center, and the two macro channels carried soft placement blockages. The placer counted both
blockages as fixed area inside the fence, although neither lies near it::

   [INFO GPL-0015] Region area:                  1147.041 um^2
   [INFO GPL-0017] Fixed instances area:         1521.627 um^2
   [INFO GPL-0019] Utilization:                  -201.661 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

Scratch runs of the placer alone on the same floorplan isolated the cause. An inclusive or a
suggested fence failed the same way, and a larger fence only moved the failure to GPL-0301.
With the blockages removed the fence's fixed area fell to 0.

The channels are now empty exclusive regions while global placement runs, which keeps logic
out of them without entering the fence's accounting. After global placement each becomes a
soft blockage again, so that repair buffers and hold buffers can still use it.

.. list-table::
   :header-rows: 1

   * - Channel keep-out
     - Fence fixed area (um2)
     - Result
   * - soft blockage
     - 1,521.6
     - GPL-0305
   * - empty exclusive region
     - 0.0
     - placed, overflow 0.099

A second fault showed in detailed placement of the next run. Buffers that timing-driven
placement and repair add inside the permute unit take its instance path but join no group,
and 36 of them were left straddling the fence edge (DPL-0008). The fence is now snapped to the
row and site grid, and the new cells join it before legalization (112 in run r1).

Not checked: whether the channels fill with repair buffers after the clock tree and hold
repair, which only a routed run will show.
