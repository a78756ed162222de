=======================
vdp integration notes
=======================

The vdp block is delivered to the video subsystem as one flat ASAP7 hard
macro with a single supply pair. It runs from the subsystem's 891 MHz core
clock and from a 200 MHz register-port clock that is asynchronous to it. Its
ports, registers and reset behaviour are specified in the interface document.

Hand-off views
==============

The repository's Makefile builds every view from a clean checkout and the
installed tools. No view is committed.

====================== ==========================================================
View                   Contents
====================== ==========================================================
GDS                    layout of the block
abstract LEF           outline, pins, routing obstructions and the M9 supply pins
scan-inserted netlist  gate-level Verilog of the final layout, with its chains
constraints            one SDC for each mode, ``func`` and ``shift``
pin order              the east-edge order of the pixel pins
Liberty                timing model of the block at the slow and fast corners
SPEF                   parasitics extracted from the final layout
====================== ==========================================================

The constraints name the clocks after their ports (``clk`` and
``reg_clk``) and create no other clock. The pin order is the deblocking
filter's, kept as ``flow/pixel_pin_order.txt`` and listed from north to
south.

Clocks
======

``clk`` runs at 891 MHz (1122 ps), six times the 148.5 MHz pixel clock, from
the subsystem's PLL. ``reg_clk`` runs at 200 MHz and needs no phase relation
to ``clk``. Both clocks must run whenever either reset pin is low, because the
resets act through clock edges in both domains. In ``shift`` the tester
drives both clocks at 100 MHz.

The subsystem balances this block against the other three decoders and the
deblocking filter and adds no buffering of its own. It balances on the
block's core insertion delay, the mean clock arrival at the block's registers
measured from the ``clk`` pin. The limit is 350 ps at every corner, with a
skew of at most 80 ps including the SRAM clock pins. The measured insertion
delay and skew at each corner will be recorded in ``runs/`` by the sign-off
run, and this document gives no figure for them until then.

The port budgets are counted from the mean clock arrival at the registers,
and every register on a port path arrives within 30 ps of that mean. The
subsystem can therefore time its side of each interface against the block's
mean insertion delay:

================ =============== ===================
Interface        Clock           Input and output
================ =============== ===================
bitstream        ``clk``         450 ps
reference fill   ``clk``         560 ps
pixel output     ``clk``         505 ps
register port    ``reg_clk``     2.0 ns
scan             both            30% of the period
================ =============== ===================

The inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and the
outputs with a 10 fF load. ``px_ready`` is not registered at the boundary. It
drives the load enable of the 128-bit pixel output register, so the
deblocking filter must deliver it within its 505 ps budget like any other
input.

Resets
======

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous, and each is synchronized inside
the block by three-stage synchronizers in both domains, so the subsystem
adds no synchronizer. Each pin must stay low for at least 40 ns, alone or
together with the other and in either order. The pins carry no input delay
in ``func`` and are test inputs in ``shift``, where ``scan_mode`` bypasses the
synchronizers so that the tester controls the reset directly.

A core reset halts the core and empties the FIFOs and the reference ring but
keeps the instruction memory. The register port goes on accepting requests
during a core reset and acknowledges them once the core has left reset. A
register-port reset abandons the transfer in progress and the half-loaded
instruction pair. The host must drop ``reg_req`` while ``reg_rst_n`` is low.

Pins
====

======== ====================================================================================
Edge     Pins
======== ====================================================================================
north    ``bs_valid``, ``bs_data[31:0]``, ``bs_ready``, ``reg_req``, ``reg_we``,
         ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
         ``reg_clk``, ``reg_rst_n``
west     ``rf_valid``, ``rf_data[127:0]``, ``rf_ready``
east     ``px_valid``, ``px_data[127:0]``, ``px_ready``, in the deblocking filter's pin order
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
======== ====================================================================================

Pins on the west and east edges are placed on M4 and M6, and pins on the
north and south edges on M5 and M7. The clock pin ``clk`` is at the middle of
the south edge. Over the block, M1 to M7 carry its signals and M8 and M9 its
power mesh, so no routing tracks are left for the subsystem across it.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its main mesh, and the subsystem connects its grid to them. The
strap width, pitch and offsets are those of the block's power grid script and
appear in the abstract LEF.

Static IR drop inside the block is at most 3% on each rail, 18.9 mV at
0.63 V, measured from the M9 supply pins. The drops of the subsystem's grid
and of this block add, so the subsystem's own drop to these pins must fit in
what remains of the chip's budget after the block's 3%. The block's analysis
takes 3 mW for each 256x64 macro and 5 mW for each 256x128 or 64x256 macro,
26 mW for the six, and the standard-cell power from the activity of the
sustained workload. The measured drop and power will be recorded in
``runs/``.

Scan
====

============== ===== ==========================================================
Port           Width Use
============== ===== ==========================================================
``scan_en``    1     shift enable of every scan flop and test enable of every
                     clock gate, 0 in function
``scan_mode``  1     test mode, bypasses the reset synchronizers, 0 in function
``scan_in``    8     chain inputs
``scan_out``   8     chain outputs
============== ===== ==========================================================

There are eight chains. Chains 0 to 6 run on ``clk`` and chain 7 on
``reg_clk``, and no chain mixes clocks. Every flop is an ASAP7 ``SDFH`` scan
flop, which has only a QN output, so the data inverts at each flop of a
chain. The order, length and clock of each chain come with the
scan-inserted netlist. In ``shift`` both ``scan_en`` and ``scan_mode`` are
held high and both clocks run at 100 MHz.

Estimates and open figures
==========================

The SRAM macros have typical-corner Liberty only (tt, 0.7 V, 25 C), and the
constraints derate their timing by 10% at the slow and fast corners. Every
figure that rests on them is an estimate: the slack of the SRAM paths, the
arcs of the block's Liberty model that pass through them, and the SRAM
clock-pin loads on the tree. The macro power figures used for IR drop are
assumed values, not figures from the macro models.

The outline, the cell count and the lane count (4 or 8) follow from the
first synthesis. The measured figures below come from runs that have not
happened yet. Each will be recorded in ``runs/`` by the run that produces
it:

========================================= ==================================
Figure                                    Limit
========================================= ==================================
setup and hold, both modes, SS and FF     met with 5% OCV
core insertion delay                      at most 350 ps
core skew, SRAM clock pins included       at most 80 ps
port registers from the mean arrival      within 30 ps
static IR drop on each rail               at most 3%
SLVT share of cells                       at most 35%
standard-cell count                       about 50,000, ceiling 100,000
outline and utilization                   1.2:1, 48% starting utilization
========================================= ==================================
