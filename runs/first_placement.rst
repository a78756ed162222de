First placement of the full RTL
===============================

Run r1 took the first netlist in which every unit was written (8 interpolator lanes) through
detailed placement at 891 MHz. Synthesis at the slow corner gave 71,195 standard cells of
9,037 um2, of which 8,553 became scan flops, and the 48% outline came to a core of
201.3 x 167.7 um. Placement met the floorplan checks, and all eight chains flushed in the
scan shift simulation.

Timing is read at the slow corner with ideal clocks, the 5% derate, 35 ps of setup
uncertainty and the SRAMs' 10% derate (clock to output 239.8 ps). Hold is shown before any
hold repair.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
     - Hold WNS, fast (ps)
   * - clk
     - -35.2
     - -141.5
     - 10
     - -12.2
   * - reg_clk
     - 2638.3
     - 0
     - 0
     - -0.1
   * - crossings and resets (path delay)
     - 262.3
     - 0
     - 0
     -

Every failing path starts at the instruction memory's read data in ID. The worst runs through
decode and the pointer adder to a reference buffer's address, the path that the plan marks
as the tightest SRAM path::

   239.80  239.80 v g_imem[0].u_imem.u_macro/rd_out[37] (fakeram_256x64)
    41.07  280.87 v _063604_/Y (AND2x2_ASAP7_75t_R)
   ...
    33.34  552.34 v _098562_/Y (OA21x2_ASAP7_75t_R)
    33.32  585.66 v _098563_/Y (MAJx2_ASAP7_75t_SL)
   ...
    41.06 1071.35 v place5227/Y (BUFx6f_ASAP7_75t_L)
     0.89 1072.25 v g_ref[0].u_ref.u_macro/addr_in[5] (fakeram_256x128)
   -35.25   slack (VIOLATED)

.. list-table:: Worst core-clock paths by unit
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Logic depth
     - Wire share
     - Wire (um)
   * - instruction memory
     - reference buffer 0 address
     - -35
     - 20
     - 3%
     - 146
   * - instruction memory
     - permute operand register
     - -22
     - 14
     - 7%
     - 251
   * - instruction memory
     - reference buffer 1 address
     - 10
     - 19
     - 3%
     - 119
   * - instruction memory
     - reference fill
     - 17
     - 20
     - 3%
     - 148
   * - instruction memory
     - core pointer registers
     - 28
     - 21
     - 2%
     - 82
   * - cavlc window
     - cavlc window
     - 86
     - 21
     - 2%
     - 89

The wire share counts interconnect delay only, so it leaves out the cell delay that wire load
adds. The second path fans the decoded operand selects out through buffers of fanout 29 and
45 before the permute operand multiplexer. No path inside the permute unit is among the 300
worst. In r2 its own paths, from the operand registers to the result register, have 528 ps
of slack at 7 levels, with 4% of the delay and 131 um in wire, and its worst input is the
operand path from the instruction word at 39 ps. The fix for the first two lies in ID: fewer levels between the instruction word and
the buffer address, or the selects registered one stage earlier.

Run r2 repeated the placement after the interpolator went to 4 lanes. The netlist fell to
61,083 cells of 7,700 um2 with 7,775 scan flops, the core to 192.8 x 160.7 um, and the same
path stayed worst.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Core (um)
     - clk WNS (ps)
     - clk TNS (ps)
     - Failing
   * - r1, 8 lanes
     - 71,195
     - 201.3 x 167.7
     - -35.2
     - -141.5
     - 10
   * - r2, 4 lanes
     - 61,083
     - 192.8 x 160.7
     - -25.6
     - -176.8
     - 10

The placement picture beside this record is drawn from r2 by ``make layout-image``. Cells are
coloured by unit where synthesis kept their names: permute red, core blue, CAVLC green,
transform purple, interpolator orange, reference fill brown, pixel FIFO pink and
register-port bridge cyan. Grey cells are logic whose names flat synthesis dropped. The
permute cells crowd the edges of their fence and leave its middle empty, which the routed
run must judge.

Not checked here: timing with a built clock tree, hold after repair, and routing overflow.
