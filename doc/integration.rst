=======================
vdp integration notes
=======================

The vdp block is delivered to the video subsystem as one flat ASAP7 hard
macro of 194.67 x 162.54 um with a single supply pair. It runs from the
subsystem's 891 MHz core clock ``clk`` and from the 200 MHz register-port
clock ``reg_clk``, which is asynchronous to it. Its ports, registers and
reset behaviour are specified in the interface document, and its clock
periods and uncertainties in the specification, section Clocks and modes.

The measured figures below come from one run, which is named in the table
and in the heading of each column that holds them. Its layout was built at
the layout commit by ``make signoff``, which also ran the project's own checks
on it (the clock tree report and the scan shift simulation). The sign-off
commit records the sign-off command's run on the same database.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Run
     - Layout commit
     - Sign-off commit
     - Sign-off
   * - r12
     - ``d9444cc``
     - ``d9444cc``
     - SIGNOFF PASS, 28 checks and the record written, ``func`` and ``shift``
       at the slow, typical and fast corners; the release run SIGNOFF PASS, 29
   * - rel
     - ``0f5391e``
     - ``8b2cb4c``, ``bcf87b8``, ``612fcdc``
     - release 1.0 rebuilt in a fresh clone: SIGNOFF PASS, 28 checks, the
       record compared, figures equal r12's; at ``bcf87b8`` and ``612fcdc``
       again SIGNOFF PASS, 27 checks and the record written
   * - ``rel_syntax``
     - ``bcf87b8``
     - ``bcf87b8``, ``612fcdc``
     - release 1.1, the ECO on the layout of run ``rel``: SIGNOFF PASS, 29
       checks and the record written; the release run SIGNOFF PASS, 30; at
       ``612fcdc`` the whole ``make signoff`` on the same layouts, SIGNOFF
       PASS at both levels
   * - ``rel12``
     - ``e57ad17``
     - ``e57ad17``, ``bfbbd6b``
     - release 1.2, a new layout, built from synthesis in a fresh clone by
       ``make signoff``: SIGNOFF PASS, 28 checks and the record written, and
       every own check passed; with the record committed at ``bfbbd6b``, the
       release run SIGNOFF PASS, 29 checks with the record compared; a fresh
       clone of ``614cb81`` (flow comments changed only) rebuilt the same
       layout, SIGNOFF PASS, records equal; at ``cfd0da2``, with two bench
       cases added, the same layout signed off again: SIGNOFF PASS, 28
       checks, records equal, and the release run SIGNOFF PASS, 29

The figures of this document are those of release 1.2, the current hand-off,
from the run ``rel12``; release 1.1's name the run ``rel_syntax`` (section
Release 1.1), and release 1.0's the run r12 (or ``rel``, where they are equal).

Hand-off views
==============

The views are built from a clean checkout with the installed tools, and none
of them is committed::

    make views FLOW_VARIANT=<variant>
    make signoff FLOW_VARIANT=<variant>

``make views`` runs the flow as far as the GDS wherever its inputs have
changed and writes the views into ``build/views/<variant>/``. ``make
signoff`` builds the same views and then signs the layout off.

======================== ========================================================================
File                     Contents
======================== ========================================================================
``vdp.gds``              layout of the final database, with fill
``vdp.lef``              abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on M9, and an
                         obstruction of M1 to M9 over the whole outline
``vdp_slow.lib``,        timing model of the ``func`` mode at the slow, typical and fast corners
``vdp_typical.lib``,
``vdp_fast.lib``
``vdp.v``                scan-inserted gate-level netlist of the final layout, without tap,
                         filler and decap cells
``vdp.spef``             parasitics extracted from the final layout
``func.sdc``,            stand-alone constraints of each mode, written by the flow without the
``shift.sdc``            sign-off command's helper, with the clocks, case analysis, port budgets
                         and exceptions of the project's constraints
``pixel_pin_order.txt``  order of the east-edge pixel pins, a copy of ``flow/pixel_pin_order.txt``
======================== ========================================================================

The hand-off ``shift.sdc`` read in OpenSTA with the kit's Liberty gives less hold at the
fast corner than the sign-off reads, for two reasons. OpenSTA passes no clock through a
clock gate whose ``SE`` is held at 1, because the kit's ICG timing arcs carry the condition
``when : "(ENA) + (!ENA * SE)"``. And each port budget refers to one register's clock pin,
which ``flow/views.tcl`` chooses in its own session, where the gated registers have no
clock, so its choice differs from the sign-off's. On the views of release 1.0 (run ``rel``)
that reading gives +2.06 ps from ``reg_rst_n`` to ``u_reg_reset_to_core.stage1_q`` and
+3.46 ps from ``rf_valid`` to ``u_ref_fill.valid_q``, below the 10 ps margin, where the
sign-off reads +11.31 ps. In ``func`` the views agree with the sign-off within 0.3 ps.

The reading of ``shift`` that matches the sign-off takes two steps, which
``eco/matched_shift_hold.tcl`` makes:

1. Liberty copies of the corner's files with the ICG condition
   ``when : "(ENA) + (!ENA * SE)";`` deleted, so that the clock passes every gate in
   ``shift``;
2. ``shift.sdc`` with each ``-reference_pin`` replaced by the sign-off's: in release 1.0,
   ``u_xform.final_prediction_q[94]$_DFF_P_/CLK`` for ``clk`` and
   ``u_reg_bridge.reg_rdata[6]$_DFFE_PP_/CLK`` for ``reg_clk``.

Read so, the release 1.0 views give +11.31 ps at the fast corner, the sign-off's figure.
With the copies but the hand-off's reference registers they still give +2.06 ps, so the
reference register is the cause of most of the difference. Release 1.1 closes the two paths
in the layout as well (section Release 1.1). On release 1.2's views (run ``rel12``) the plain
reading gives +12.97 ps and the matched one +11.11 ps at the fast corner (section Release
1.2).

The timing models are written by ``write_timing_model`` from the extracted
layout under the ``func`` constraints as signed off, with ``scan_en`` and
``scan_mode`` held at 0 by case analysis, propagated clocks and no source
latency. Neither pin has a timing arc, and each ``scan_in`` and ``scan_out``
pin has the arcs of its chain's clock. Their constraints leave out
``set_driving_cell``, because the model would count the port's driver into
every arc, so each arc starts or ends at the pin itself. The ``shift`` mode
has no timing model. The clock names of both SDCs equal the port names, and no
other clock is created.

Clock balance
=============

The subsystem balances this block against the other three decoders and the
deblocking filter without buffering of its own. It balances on the ``clk``
insertion delay, the mean arrival of the clock at the block's registers
measured from the ``clk`` pin, with each register taken midway between its
early and late arrival under the 5% derate. The port budgets are counted from
this mean, and those of the register port from the mean arrival of
``reg_clk``, so the subsystem times its side of each interface against a clock
that reaches its own registers at the same mean.

The specification caps the latest clock sink at 350 ps and the skew at 80 ps,
SRAM clock pins included, and keeps every port register within 30 ps of the
mean in ``func`` (sections Clock tree and Timing budgets). The project's
clock tree report checks these from the late arrival at every sink, clock-gate
and SRAM clock pins included, against its own mean of those arrivals. Both
SDCs limit the transition at every pin of both trees with
``set_max_transition -clock_path 80 [all_clocks]``, and the clock tree report
holds the typical corner to 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 12 9 9 9 12 19

   * - Figure
     - Limit (ps)
     - ``rel12`` slow (ps)
     - ``rel12`` typical (ps)
     - ``rel12`` fast (ps)
     - Source
     - Note (``rel12``)
   * - ``clk`` insertion delay, mean register arrival
     - none
     - 280.9
     - 212.3
     - 173.1
     - sign-off
     -
   * - ``clk`` latest sink
     - 350
     - 321.4
     - 243.5
     - 199.0
     - clock tree report
     - ``u_core.u_packed_regs.g_register[1].value_q[10]`` at the slow
       corner, ``g_register[4].value_q[109]`` at the others, in both modes
   * - ``clk`` skew over every sink
     - 80
     - 63.0
     - 47.9
     - 39.9
     - clock tree report
     - earliest ``u_pixel_fifo.g_entry[2].u_entry_gate.u_icg_16`` at every
       corner
   * - ``clk`` worst port register from the mean
     - 30
     - -24.3
     - -17.5
     - +14.7
     - clock tree report
     - the clock pin of the pixel output gate copy
       ``u_pixel_fifo.u_output_gate.u_icg_30`` (slow, typical); the head of
       scan chain 1, ``u_core.u_packed_regs.g_register[4].value_q[100]``
       (fast)
   * - ``reg_clk`` latency, mean register arrival
     - none
     - 93.9
     - 69.8
     - 56.3
     - sign-off
     -
   * - ``reg_clk`` worst port register from the mean
     - 30
     - +9.5
     - +7.3
     - +6.3
     - clock tree report
     - ``u_reg_bridge.write_data_q[18]`` (slow, typical),
       ``u_reg_bridge.even_instruction_q[0]`` (fast)
   * - clock-pin slew, worst pin of the ``clk`` tree
     - 80 (60 typical)
     - 62.6
     - 56.3
     - 53.7
     - clock tree report
     - ``clkbuf_1_1_0_clk/A``
   * - clock-pin slew, worst pin of the ``reg_clk`` tree
     - 80 (60 typical)
     - 42.1
     - 34.9
     - 32.6
     - clock tree report
     - ``u_reg_bridge.u_even_gate.u_icg/CLK``

Port budgets
============

Every budget is an input or output delay counted from the mean register
arrival of the port's clock, and it applies to the inputs and outputs of an
interface alike. The inputs are characterized with a ``BUFx4_ASAP7_75t_L``
driver and the outputs with a 10 fF load. The budget of each port is listed in
the interface document, section Ports.

===================== ===================================================== =========== ==========================
Interface             Ports                                                 Clock       Budget in ``func``
===================== ===================================================== =========== ==========================
bitstream             ``bs_valid``, ``bs_data``, ``bs_ready``               ``clk``     450 ps
reference fill        ``rf_valid``, ``rf_data``, ``rf_ready``               ``clk``     560 ps
pixel output          ``px_valid``, ``px_data``, ``px_ready``               ``clk``     505 ps
register port         ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_clk`` 2.0 ns
                      ``reg_ack``, ``reg_rdata``
scan chains 0 to 6    ``scan_in[6:0]``, ``scan_out[6:0]``                   ``clk``     337 ps (30% of the period)
scan chain 7          ``scan_in[7]``, ``scan_out[7]``                       ``reg_clk`` 1.5 ns (30% of the period)
test control          ``scan_en``, ``scan_mode``                            both        337 ps and 1.5 ns
===================== ===================================================== =========== ==========================

In ``shift`` every port, the reset pins included, takes 3 ns, 30% of the
10 ns period. In ``func`` the reset pins carry no input delay. They are
bounded to 1122 ps into their synchronizers as asynchronous inputs.

``px_ready`` is not registered at the boundary. It drives the load enable of
the 128-bit pixel output register, so the deblocking filter must deliver it
within the 505 ps budget like any registered input.

Resets
======

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous, and the block synchronizes each
of them in both domains, so the subsystem adds no synchronizer. Each pin must
stay low for at least 40 ns, and both clocks must run while either pin is low
(interface document, section Resets).

Pins
====

The pin placer puts west and east pins on M4 or M6 and north and south pins
on M5 or M7. Positions are the pin centers along the edge, measured from the
die's lower-left corner in the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Pins
     - Layers
     - ``rel12`` position (um)
   * - north
     - ``reg_wdata[31:0]``, ``reg_addr[11:0]``, ``reg_req``, ``reg_we``,
       ``reg_rst_n``, ``reg_ack``, ``reg_clk``, ``reg_rdata[31:0]``
     - M5, M7
     - x 48.66 to 79.69
   * - north
     - ``bs_data[31:0]``, ``bs_valid``, ``bs_ready``
     - M7
     - x 83.34 to 87.57
   * - west
     - ``rf_data[127:0]``
     - M4, M6
     - y 87.18 to 96.01
   * - west
     - ``rf_ready``, ``rf_valid``
     - M4
     - y 98.12 and 95.92
   * - east
     - ``px_valid``, ``px_ready``, ``px_data[0]`` to ``px_data[127]``, in
       the pin order
     - M4
     - y 51.56 (``px_valid``) to 39.18 (``px_data[127]``)
   * - south
     - ``scan_en``
     - M5
     - x 7.69
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5, M7
     - x 22.86 to 164.24
   * - south
     - ``rst_n``, ``scan_mode``
     - M7
     - x 57.49 and 60.69
   * - south
     - ``clk``, at the middle of the edge
     - M5
     - x 96.40
   * - supply
     - ``VDD``, nine straps 1.6 um wide at a pitch of 21.6 um
     - M9
     - x 15.08 to 189.48
   * - supply
     - ``VSS``, nine straps interleaved with ``VDD``
     - M9
     - x 4.28 to 178.68

Over the block M1 to M7 carry its signals and M8 and M9 its power mesh, and
the abstract LEF obstructs every layer up to M9, so the subsystem routes no
wire across the block.

The pixel pins follow the deblocking filter's order, which the project keeps
as ``flow/pixel_pin_order.txt`` and hands over as ``pixel_pin_order.txt``. The
file lists the 130 east-edge pins from north to south: ``px_valid``,
``px_ready`` and ``px_data[0]`` to ``px_data[127]``. The pin placement reads
it and stops with an error if it does not name exactly the ``px_`` ports.

Power
=====

The supply pins are the M9 straps of the block's main mesh, and the subsystem
connects its grid to them. The drops of the subsystem's grid and of this block
add, so the subsystem's drop to these pins must fit in what remains of the
chip's budget after the block's 3%, which is 18.9 mV at 0.63 V.

Power and IR drop are read on the testbench's sustained workload
(``test=workload``). It decodes seven macroblocks, six inter macroblocks at
the b, h and j positions and at one quarter-sample position, two of them past
the picture's edges, and one intra 16x16 macroblock. The bitstream and fill
senders are valid in 90% of cycles and the pixel sink is ready in 85%. The
activity comes from a simulation of the final netlist without cell delays, so
glitch power is left out. The IR drop is static, at that power, with each rail
fed at its nine M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 32 18 20 30

   * - Figure
     - Limit
     - ``rel12``
     - Note (``rel12``)
   * - static IR drop, ``VDD``
     - 18.9 mV
     - 17.7 mV
     - at ``g_imem[0].u_imem.u_macro``, 2.53% of the typical corner's 0.7 V
       as the sign-off states it
   * - static IR drop, ``VSS``
     - 18.9 mV
     - 16.3 mV
     - at ``g_imem[1].u_imem.u_macro``, 2.33% of 0.7 V
   * - power, ``func``, typical corner
     -
     - 50.0 mW
     -
   * - power in the six SRAMs
     -
     - 41.2 mW
     - 15.2 mW from their Liberty and 26.0 mW that the sign-off adds at
       the specification's 3 mW or 5 mW a macro
   * - power in standard cells
     -
     - 8.8 mW
     - 5.2 mW in the clock buffers and gates, 1.5 mW in registers, 2.2 mW
       in the other cells, summed from the sign-off's power by instance
   * - length of the workload
     -
     - 70.5 us
     - 62,876 ``clk`` cycles

Scan
====

============== ===== ===========================================================
Port           Width Use
============== ===== ===========================================================
``scan_en``    1     shift enable of every scan flop and test enable of every
                     clock gate, 0 in ``func``
``scan_mode``  1     test mode, bypasses the reset synchronizers, 0 in ``func``
``scan_in``    8     chain inputs
``scan_out``   8     chain outputs
============== ===== ===========================================================

In ``shift`` both ``scan_en`` and ``scan_mode`` are held high and both clocks
run at 100 MHz. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``, and no
chain mixes clocks. Every flop is an ASAP7 ``SDFH`` scan flop, which has a QN
output only, so the data inverts at each flop and a chain of odd length
inverts from ``scan_in`` to ``scan_out``. Chains are stitched in placement
order after the first global placement (specification, section Scan and clock
gating), so their lengths and order belong to the layout. The order is in the
netlist, and ``flow/scan_stitch.tcl`` lists it in ``scan_chains.txt`` in the
run's results folder. The polarity below is what the scan shift simulation of
the run's final netlist saw at each ``scan_out``, for release 1.0 (run r12), release 1.1
(the ECO layout ``rel_syntax``) and release 1.2 (run ``rel12``).

===== =========== ========= =================== ========= =================== ========= ===================
Chain Clock       1.0 flops 1.0 at ``scan_out`` 1.1 flops 1.1 at ``scan_out`` 1.2 flops 1.2 at ``scan_out``
===== =========== ========= =================== ========= =================== ========= ===================
0     ``clk``     1094      non-inverting       1094      non-inverting       1095      inverting
1     ``clk``     1093      inverting           1093      inverting           1094      non-inverting
2     ``clk``     1094      non-inverting       1095      inverting           1094      non-inverting
3     ``clk``     1093      inverting           1093      inverting           1095      inverting
4     ``clk``     1094      non-inverting       1094      non-inverting       1094      non-inverting
5     ``clk``     1093      inverting           1093      inverting           1094      non-inverting
6     ``clk``     1093      inverting           1093      inverting           1094      non-inverting
7     ``reg_clk`` 121       inverting           121       inverting           121       inverting
===== =========== ========= =================== ========= =================== ========= ===================

Estimates
=========

The SRAM macros have typical-corner views only (0.7 V, 25 C), and the
constraints derate their cell delays by 10% (1.10 late, 0.90 early). Every
figure that rests on them is an estimate at the slow and fast corners. These
are the slack of every path that starts or ends at an SRAM pin, the tree's
delay to the six SRAM clock pins, which are sinks of the ``clk`` tree and
count in its latest sink and skew, and the SRAM power, which is their typical
Liberty figure plus the assumed one. The IR drop rests on that power. The
block's worst setup path starts at an SRAM, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 32

   * - Sign-off slack
     - Limit
     - ``rel12`` slow (ps)
     - ``rel12`` typical (ps)
     - ``rel12`` fast (ps)
     - Worst path (``rel12``)
   * - setup, ``func``
     - 0
     - +5.4
     - +212.8
     - +289.9
     - slow: ``g_imem[0].u_imem.u_macro/rd_out[20]`` to
       ``u_core.u_permute/operand_b_q[55]``, an estimate
   * - hold, ``func``
     - 10, the margin kept for flat timing
     - +32.1
     - +21.1
     - +11.1
     - fast: ``u_interp.b1_q[183]`` to the scan input of
       ``u_pixel_fifo.px_data[21]``
   * - setup, ``shift``
     - 0
     - +3415.1
     - +3580.0
     - +3671.8
     - slow: ``rst_n`` to ``px_valid``
   * - hold, ``shift``
     - 10
     - +32.1
     - +21.1
     - +11.1
     - fast: as in ``func``

The paths through the permute unit are given with the stages of the worst one
in the record Permute paths.

Release 1.2
===========

Release 1.2 is a new layout of the repaired RTL in release 1.0's outline,
with the same ports on the same edges and the same pin order (specification,
section Releases); the pin placer put each port inside its edge region anew
(section Pins). It keeps
``STATUS.SYNTAX`` of release 1.1. For the subsystem it changes:

* a word that a sender holds on ``bs_`` or ``rf_`` with valid high through
  ``rst_n`` is taken after the release and dropped, so a sender raises valid
  for a new word so that the block first samples it high no earlier than the
  fifth ``clk`` edge after ``rst_n`` rises; at the fourth edge the word is
  dropped when the reset synchronizer resolves the rise late, which the
  sender cannot see (interface document, section Ports at a reset);
* the scalar and packed registers keep their values through every reset, and
  MBOX0 to MBOX3 read 0 after ``rst_n`` (interface document, section State
  after a reset);
* every view: the netlist, the SPEF, the chains, the models, the reference
  registers of the hand-off SDCs and the port figures are those of run
  ``rel12`` and differ from release 1.1's;
* the Liberty models carry no arc on ``scan_en`` or ``scan_mode``;
* 16 delay cells (``shift_hold*``), each at the loads of one input, so that
  the hand-off ``shift.sdc`` read with the kit's Liberty meets the 10 ps hold
  margin at the fast corner.

Release 1.2 is signed off on the layout of run ``rel12`` (commit
``e57ad17``). Its main figures, next to release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Limit
   * - setup, ``func``, slow / typical / fast (ps)
     - +8.4 / +227.6 / +321.9
     - +5.4 / +212.8 / +289.9
     - 0
   * - hold, both modes, slow / typical / fast (ps)
     - +28.6 / +18.4 / +11.6
     - +32.1 / +21.1 / +11.1
     - 10 at the fast corner
   * - ``clk`` mean register arrival, slow / typical / fast (ps)
     - 279.3 / 210.8 / 171.5
     - 280.9 / 212.3 / 173.1
     - reported
   * - ``clk`` latest sink, skew, slow (ps)
     - 329.9, 67.9
     - 321.4, 63.0
     - 350, 80
   * - ``clk`` port registers from the mean, slow (ps)
     - +27.3
     - -24.3
     - 30
   * - ``reg_clk`` port registers from the mean, slow (ps)
     - +9.5
     - +9.5
     - 30
   * - shift hold from the views, fast, kit Liberty / matched (ps)
     - +12.38 / +11.56
     - +12.97 / +11.11
     - 10
   * - IR drop, ``VDD``
     - 2.52%
     - 2.53%
     - 3%
   * - power on the workload, typical corner (mW)
     - 50.01
     - 49.97
     - reported
   * - placed cells
     - 65,604
     - 65,534
     - 100,000

The sections above this one give release 1.2's figures (run ``rel12``), with
the scan chains of releases 1.0 and 1.1 beside them. Release 1.0's figures
are in its run records (``runs/signoff.rst``), and those of release 1.1 in
the next section and in the ECO's run record.

Release 1.1
===========

Release 1.1 adds ``STATUS.SYNTAX``, bit 3 of ``STATUS`` at register address
0x401 (interface document, section Registers). It is made as a functional ECO
on the routed layout of release 1.0, so the outline, the pins and their order,
the placement of every release 1.0 cell and the clock tree stay as they are.
For the subsystem it changes:

* the register map: ``STATUS`` bit 3, which release 1.0 reads as 0;
* the views, rebuilt from the ECO database by ``make eco-views`` (or ``make
  signoff``) into ``build/views/<variant>_syntax/``, with the same files as
  release 1.0;
* scan chain 2, which gains the flop ``u_cavlc.syntax_error`` of the netlist
  (``syntax_error_q`` in the RTL) after ``u_core.mbox[3]``: 1095 flops, so the
  chain now inverts from ``scan_in[2]`` to ``scan_out[2]`` (the scan shift
  simulation of the release 1.1 netlist saw 1095 flops, inverting); the other
  chains are unchanged;
* two hold cells at the inputs behind ``reg_rst_n`` and ``rf_valid``, which
  close the two paths that the kit's Liberty and the hand-off ``shift.sdc``
  read under the margin.

Release 1.1 is signed off. Its layout is the fifth ECO layout (variant
``rel_syntax``), built at commit ``bcf87b8`` on the release 1.0 layout of run
``rel``, and ``signoff run signoff/vdp_eco.toml`` on it ended ``SIGNOFF PASS
vdp_eco``, also with ``--release``. Its sign-off figures, next to release 1.0's
(run ``rel``, equal to r12's):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit
   * - setup, ``func``, slow / typical / fast (ps)
     - +9.9 / +228.7 / +321.9
     - +8.4 / +227.6 / +321.9
     - 0
   * - hold, both modes, slow / typical / fast (ps)
     - +32.9 / +22.0 / +11.3
     - +28.6 / +18.4 / +11.6
     - 10 at the fast corner
   * - setup, ``shift``, slow (ps)
     - +3356.0
     - +3344.3
     - 0
   * - ``clk`` latest sink, skew, slow (ps)
     - 329.6, 68.4
     - 329.9, 67.9
     - 350, 80
   * - ``clk`` mean register arrival, slow / typical / fast (ps)
     - 278.6 / 210.3 / 171.1
     - 279.3 / 210.8 / 171.5
     - reported
   * - ``clk`` port registers from the mean, slow (ps)
     - +27.6
     - +27.3
     - 30
   * - ``reg_clk`` port registers from the mean, slow (ps)
     - +9.5
     - +9.5
     - 30
   * - IR drop, VDD / VSS
     - 2.52% / 2.33%
     - 2.52% / 2.33%
     - 3%
   * - power on the workload, typical corner (mW)
     - 49.99
     - 50.01
     - reported
   * - placed cells
     - 65,234
     - 65,604
     - 100,000

The worst setup path of release 1.1 is the same as release 1.0's, from
``g_imem[0].u_imem.u_macro/rd_out[48]`` to ``u_core.u_permute/operand_a_q[2]``,
an estimate like every path through an SRAM. The worst hold path at the fast
corner is ``scan_in[0]`` to the scan input of ``u_ref_fill.g_entry[0].word_q[1]``
in both modes, as in release 1.0. The SRAM figures are estimates as described
under Estimates.

.. list-table:: Shift-mode hold at the fast corner from the hand-off views (ps)
   :header-rows: 1

   * - Reading
     - Release 1.0 (run ``rel``)
     - Release 1.1
   * - kit Liberty, hand-off ``shift.sdc`` (``eco/plain_shift_hold.tcl``)
     - +2.06, ``reg_rst_n`` to ``u_reg_reset_to_core.stage1_q``
     - +12.38, ``u_ref_fill.pointer_q[6]`` to ``g_ref[1]`` ``addr_in[5]``
   * - matched to the sign-off (``eco/matched_shift_hold.tcl``)
     - +11.31, ``scan_in[0]`` to ``u_ref_fill.g_entry[0].word_q[1]``
     - +11.56, the same path

The sign-off's reference registers of release 1.1 in ``shift`` are
``u_cavlc.g_level[15].level_q[0]$_DFF_P_/CLK`` for ``clk`` and
``u_reg_bridge.reg_rdata[3]$_DFFE_PP_/CLK`` for ``reg_clk``; a rebuilt layout
gives its own, in the sign-off's ``timing/shift/FF/effective.sdc``. The first
ECO layout read the same two figures, +12.38 and +11.57 ps.
