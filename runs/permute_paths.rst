Permute paths
=============

The permute unit ``u_core.u_permute`` holds the two 128-bit operand registers, which are
loaded at the end of ID, the operand-pair multiplexers, the transpose, zigzag and byte-align
logic and the 256-bit result register, one cycle from register to register. Its cells stand
in a 40 um fence at the center of the block. The specification (section Macros) asks for its
worst slack, the share of its delay spent in wire and the global-routing overflow over its
region at sign-off.

Measurement
-----------

``make signoff`` runs ``scripts/permute_paths.tcl`` on the final database with the flow's
extracted parasitics, the ``func`` constraints and the slow-corner libraries, and the script
writes ``runs/permute_paths.txt``. The unit is every cell whose instance name contains
``u_permute``. Three queries find the setup paths that count, each of the 100 worst
endpoints:

* through the unit, where a path passes a timing arc of one of its cells, such as the paths
  from the operand registers into the result register and from the result register out to the
  packed write port, the transform unit, the interpolator, the data memory and the pixel FIFO
* into the unit, where a path ends on an input pin of one of its cells, which takes in the
  paths from the packed register file, the bypass network, the transform unit, the
  interpolator and the load path into the operand registers and the enables of their clock
  gates
* out of the unit, where a path starts at one of its registers

The worst path of each endpoint is kept, and the 100 worst endpoints over the three queries
are read. The wire share of a path is the sum of its net delays, each from a driver to the
next input pin on the path, over the delay from the startpoint's output to the endpoint. The
overflow is read from the global route stored in the database, over every gcell that overlaps
the bounding box of the unit's cells, on every routing layer.

The first version of the script had the through query alone. On r10 it reported +22.4 ps,
while the block's worst path, +13.8 ps, ended on an operand register from outside the unit and
was missed. The into and out-of queries were added for the closing run.

Closing run r12
---------------

Run r12, at commit ``d9444cc``. The record reads::

   cells 4425 matching *u_permute*, region 77.44 61.29 117.29 101.25 um
   paths found: 100 through the unit, 100 into it, 100 out of it
   worst setup slack 9.9 ps from g_imem[0].u_imem.u_macro/rd_out[48] to u_core.u_permute/operand_a_q[2]$_DFF_P_/D
   wire share of delay: mean 11.3% over 100 endpoints, worst path 12.4%
   global-route overflow over the region 0 tracks in 0 layer gcells, demand 236659 of capacity 363023 (65.2%)
   PASS permute_paths

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - r12
   * - unit cells
     - 4,425
   * - region, bounding box of the unit's cells
     - 77.44, 61.29 to 117.29, 101.25 um (39.9 x 40.0 um)
   * - worst setup slack, slow corner
     - +9.9 ps, ``g_imem[0].u_imem.u_macro/rd_out[48]`` to ``operand_a_q[2]``
   * - wire share, mean over the 100 endpoints
     - 11.3%
   * - wire share, worst path
     - 12.4%
   * - global-route overflow over the region
     - 0 tracks in 0 layer gcells
   * - global-route demand over the region
     - 236,659 of a capacity of 363,023 (65.2%)

The worst path into the unit is the block's worst setup path, as the sign-off reports it too.

Worst path of r12
-----------------

The path starts at the read data of the instruction memory, forms the packed source register
number in the decode logic of ID, and selects the operand through two buffers that each drive
a register-select net of 31 and 32 loads across the packed register file. It enters the unit
only at the operand register. The SRAM's clock arrives 16.4 ps after the operand register's,
which costs the path that much. From ``report_checks`` on the final database with its SPEF and
the slow libraries (ps)::

   Fanout    Cap   Slew  Delay   Time   Description
                      285.2  285.2   clock network delay (propagated)
                28.1    0.0  285.2 ^ g_imem[0].u_imem.u_macro/clk (fakeram_256x64)
     1    5.6    9.3  239.8  525.0 v g_imem[0].u_imem.u_macro/rd_out[48] (fakeram_256x64)
     1    0.6   13.6   31.4  556.4 v _081060_/Y (AND2x2_ASAP7_75t_R)
     1    2.8   37.0   47.4  603.8 v _081061_/Y (AO21x1_ASAP7_75t_R)
     2    2.9   62.0   29.3  633.0 ^ _081064_/Y (AOI22x1_ASAP7_75t_SL)
    16   25.0  142.2   76.3  709.3 ^ _081065_/Y (OA21x2_ASAP7_75t_SL)
    31   28.2  127.2   89.2  798.5 ^ place5103/Y (BUFx3_ASAP7_75t_L)
     1    0.6   16.9   97.1  895.6 v _083566_/Y (XNOR2x2_ASAP7_75t_R)
     2    1.8   21.4   32.0  927.7 v _083572_/Y (OR3x1_ASAP7_75t_SL)
     6   19.6   89.2   49.8  977.5 v _084285_/Y (OR2x2_ASAP7_75t_SL)
    32   45.8  152.9   89.5 1067.0 v place4815/Y (BUFx3_ASAP7_75t_L)
     1    0.8   27.3  173.1 1240.2 v _087135_/Y (OA211x2_ASAP7_75t_R)
     1    9.2  100.6   49.4 1289.6 ^ _087136_/Y (INVx1_ASAP7_75t_SL)
     1    2.4   28.4   35.8 1325.4 ^ _087137_/Y (OA21x2_ASAP7_75t_SL)
                28.4    0.7 1326.1 ^ u_core.u_permute/operand_a_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      268.8 1390.8   clock network delay (propagated)
                      -35.0 1355.8   clock uncertainty
                        7.3 1363.1   clock reconvergence pessimism
                      -27.1 1336.1   library setup time
                              9.9   slack (MET)

The two gates behind the select buffers take 97.1 and 173.1 ps, the wire to their inputs
included, against 30 to 50 ps for most other gates, so the long select nets set the path.

Not measured
------------

* Hold, the typical and fast corners and the ``shift`` mode.
* The cell delay that a wire adds through its load and slew, which counts as cell delay. The
  launch clock and the startpoint's clock-to-output delay are not part of the data-path delay
  either, so the share understates the weight of the wires.
* The detailed router's use of the region. The overflow is the global route's, summed over
  the layers, and it covers gcells that reach past the fence.
* Exact SRAM timing. The worst path starts at the instruction memory, whose typical-only view
  is derated by 10%, so it is an estimate.
