Clock tree
==========

The trial tree of r2 left the SRAM clock pins on the tree builder's macro tree and was never
measured. Measured afterwards by ``scripts/clock_tree_report.tcl`` at the slow corner, on
the placement estimate, it gave::

   clock clk sinks 7768 (registers 7654, clock gates 108, srams 6), tree cells 1912, widest net 24 loads
   clock clk insertion min 228.0 (u_interp.u_history_gate.u_icg/CLK) max 491.0 (u_xform.pipe_q[6]$_SDFF_PP0_/CLK) mean 399.1 ps, skew 263.0 ps
   clock clk port registers 445, worst +88.1 ps from the mean (u_pixel_fifo.read_pointer_q[2]$_SDFF_PP0_/CLK)

The script counts every clock gate's own clock pin as a sink, so the delay from a gate to its
flops counts in full against the 80 ps skew cap. In the trial that delay was 70 to 174 ps,
because the tree builder put two to five buffer levels below each gate, even below gates of
12 flops. Synthesis gives one gate to each enable, up to 524 flops on one gate.

Fix
---

The tree is now built in ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl`` around the tree
builder:

* Each clock gate is cloned by location into copies of at most 12 flops and 20 um of
  half-perimeter, and every copy is an ICGx5 that drives its flops directly. The pixel output
  gate, which ``px_ready`` enables, gets copies of 4 flops. Only ``clk`` and ``reg_clk`` are
  given to the tree builder (``-clk_nets``), so no buffer is put below a gate, and
  ``-no_insertion_delay`` balances the gates' clock pins with the flops.
* The SRAM clock pins leave ``clk`` before the tree is built. Afterwards each SRAM gets an
  LVT leaf buffer of its own beside its clock pin, driven from the net above the nearest
  register leaf.
* The root buffer is moved beside the clock pin, so that it and not the port's driver charges
  the wire to the first branch point.
* A port register that arrives more than 28 ps ahead of its clock's mean gets one BUFx2 ahead
  of its clock pin.

Tree buffers are BUFx12 (LVT), their wire is estimated on M5 and the nets above the leaves
route on M5 to M7 (``set_routing_layers -clock``, which the global router applies to every
clock net that drives no register). Leaf nets route on the signal layers.

Runs
----

Figures at the slow corner. The CTS rows use the placement estimate with the platform's clock
wire of 51 ohm/um, and the global-route rows use the global router's layer-aware estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Estimate
     - Insertion max (ps)
     - Skew (ps)
     - Worst port register (ps)
     - Hold buffers
   * - r2
     - stock, SRAMs on a macro tree
     - CTS
     - 491.0
     - 263.0
     - +88.1
     - 5915
   * - r3
     - gates split to 16 flops, SRAMs on the nearest leaf
     - CTS
     - 427.6
     - 139.6
     - +82.7
     - 5117
   * - r4
     - ICGx5 copies of 12 flops, ``-no_insertion_delay``, buffers every 40 um
     - CTS
     - 378.2
     - 78.4
     - -35.1
     - 3326
   * - r4
     -
     - global route
     - 366.4
     - 81.2
     - -35.3
     -
   * - r6
     - r4 with SRAM leaf buffers, root moved, early ports buffered at 20 ps
     - CTS
     - 386.1
     - 87.6
     - +43.8
     - 2743
   * - r7
     - r6 with the pixel output gate split to 4 flops
     - CTS
     - 381.3
     - 86.7
     - +39.3
     - 2789

   * - r8
     - r7 with early ports buffered at 28 ps
     - CTS
     - 372.2
     - 77.6
     - +30.5
     - 2745
   * - r8
     -
     - global route
     - 338.5
     - 80.3
     - +37.1
     -

In r6 and r7 the port buffer was set at 20 ps and put a BUFx2 of 33 ps ahead of every copy of
the pixel output gate, which pushed ``px_data`` to 36 ps after the mean. With copies of 4 flops
the gate's own delay is 31 ps, which fits the window without a buffer, so the threshold was
raised to 28 ps for r8.

Run r8 went on to routing. At the global-route estimate the slow corner reads::

   clock clk insertion min 258.2 (u_core.interp_dx[0]$_DFF_P_/CLK) max 338.5 (u_pixel_fifo.px_data[7]$_DFF_P_/CLK) mean 301.4 ps, skew 80.3 ps
   clock clk port registers 476, worst +37.1 ps from the mean (u_pixel_fifo.px_data[7]$_DFF_P_/CLK)
   clock reg_clk port registers 82, worst -32.5 ps from the mean (u_reg_bridge.acknowledge_q$_SDFF_PP0_/CLK)
   FAIL clock clk slew 99.3 ps at clkbuf_1_0_0_clk/A, over 60 ps

and the typical corner 254.4 ps of insertion, 56.7 ps of skew and +24.7 ps at the worst port
register. Twelve ``px_data`` flops behind buffered copies of the pixel output gate are 32 to
37 ps late at the slow corner, because the buffers were chosen on the placement estimate, on
which those copies were early. The two first-level buffers see 93 to 99 ps of slew, because
the root buffer beside the pin now drives the whole 97 um wire to them. Neither is fixed in
this run. The next tree should choose the port buffers on the global-route estimate and let
``repair_clock_nets`` split the root wire.

Routed tree of r9n
------------------

Run r9n kept the tree of r8 and added one step. A port register clocked more than 22 ps after
the mean takes its clock one level up the tree, the flop from its leaf buffer or the clock
gate copy that drives it. At the tree stage 42 early port registers got a buffer and 80 late
ones were raised, none undone. ``scripts/clock_tree_report.tcl`` on the final database with
the extracted parasitics, slow corner::

   clock clk sinks 8713 (registers 7654, clock gates 1053, srams 6), tree cells 741, widest net 17 loads
   clock clk insertion min 240.8 (u_xform.u_odd_gate.u_icg_7/CLK) max 301.5 (u_core.u_permute/result[125]$_DFF_P_/CLK) mean 274.0 ps, skew 60.7 ps
   clock clk port registers 476, worst -29.7 ps from the mean (u_cavlc.u_fifo.data_q[29]$_DFF_P_/CLK)
   clock reg_clk insertion min 64.3 (u_reg_bridge.cross_request_q$_SDFF_PP0_/CLK) max 110.4 (u_reg_bridge.write_data_q[2]$_DFF_P_/CLK) mean 100.9 ps, skew 46.1 ps
   FAIL clock reg_clk port register u_reg_bridge.acknowledge_q$_SDFF_PP0_/CLK at 65.9 ps, -35.0 ps from the mean

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion max (ps)
     - clk skew (ps)
     - Worst clk port register (ps)
     - Worst reg_clk port register (ps)
     - Worst clock-pin slew (ps)
   * - slow
     - 301.5
     - 60.7
     - -29.7
     - -35.0 (open)
     - 79.8
   * - typical
     - 229.8
     - 46.3
     - -21.2
     - -26.2
     - 75.1 (open against the own 60 ps)
   * - fast
     - 188.6
     - 38.5
     - -17.0
     - -21.4
     - 73.6

Insertion and skew meet 350 and 80 ps at every corner, SRAM clock pins included, and every
``clk`` port register lies within 30 ps of the mean. Two items stay open. The register-port
acknowledge flop ``u_reg_bridge.acknowledge_q`` is clocked 35.0 ps ahead of the ``reg_clk``
mean at the slow corner. It was inside the window on the tree stage's estimate, so it got no
delay buffer, and the routed leaf is shorter than estimated. The two first-level ``clk``
buffers see 75.1 ps of slew at the typical corner, because the root buffer beside the pin
drives the 97 um wire to them alone. Sign-off's own clock check passes on the same database.

Routed tree of r10
------------------

Run r10 changed two things for the open items of r9n. The root buffer beside the ``clk`` pin
drove 89.8 um of wire to its loads, and a BUFx12 now stands halfway along any root wire of
more than 60 um (``ROOT_SPLIT_UM``). The early bound for port registers went from 28 to
20 ps, which put a buffer ahead of 81 port registers instead of 42, and 77 late ones were
raised. ``scripts/clock_tree_report.tcl`` on the final database of r10::

   clock clk insertion min 256.6 (u_xform.u_odd_gate.u_icg_7/CLK) max 319.1 (u_core.u_permute/result[81]$_DFF_P_/CLK) mean 290.4 ps, skew 62.6 ps
   clock clk port registers 476, worst -28.4 ps from the mean (u_pixel_fifo.u_output_gate.u_icg_29/CLK)
   clock clk slew worst 54.3 ps (clkbuf_1_0_0_clk/A) over 11275 pins, limit 320 ps
   FAIL clock reg_clk port register u_reg_bridge.acknowledge_q$_SDFF_PP0_/CLK at 66.1 ps, -34.6 ps from the mean

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion max (ps)
     - clk skew (ps)
     - Worst clk port register (ps)
     - Worst reg_clk port register (ps)
     - Worst clock-pin slew (ps)
   * - slow
     - 319.1
     - 62.6
     - -28.4
     - -34.6 (open)
     - 54.3
   * - typical
     - 241.2
     - 47.9
     - -21.0
     - -25.8
     - 48.2
   * - fast
     - 196.5
     - 40.3
     - -17.0
     - -21.0
     - 45.6

The split buffer took the first-level slew at the typical corner from 75.1 to 48.2 ps and
added about 17 ps of insertion. The register-port acknowledge flop is still 34.6 ps ahead of
the ``reg_clk`` mean at the slow corner. The lower early bound did not reach it, so the tree
stage's estimate must have put it within 20 ps of the mean, and the cause was not read
further in this run.

Port registers and clock-pin slew, runs r11 and r12
---------------------------------------------------

The acknowledge flop ``u_reg_bridge.acknowledge_q`` drives ``reg_ack`` through an AND gate
with ``reg_ports_enabled``. The tree hook counted as port registers only the startpoint of the
worst path to each output, which is the other input of that gate, so the flop was never a
port register to the hook and got no delay buffer. It hangs on a ``reg_clk`` leaf net beside
twelve clock gates, one gate delay ahead of the gated flops that make up most of the mean.
The clock tree report counts every register in the fan-in of an output. The hook now counts
port registers the same way (560, as the report finds), and counts each sink once in the
mean, where a clock gate's pin had counted twice. At the tree stage of r11 the flop then read
+8.1 ps from the mean on the report's estimate, where r10 had read -33.3 ps.

A second change came from the same run. After the late-register raises, repair and
legalization, the copies of the pixel output gate read 28 to 31 ps ahead of the ``clk`` mean
on the flow's estimate, though the first pass had found them within 15 ps. A second early
pass on the legalized tree put a BUFx2 ahead of 22 of them. Routed, the gated ``px_data``
flops behind those buffers came out late instead, because the gate and its flops lie a gate
delay apart and the buffer moves both::

   FAIL clock clk port register u_pixel_fifo.px_data[82]$_DFF_P_/CLK at 333.4 ps, +38.2 ps from the mean
   clock clk port registers 476, worst +39.2 ps from the mean (u_pixel_fifo.px_data[108]$_DFF_P_/CLK)

The timing ECO now gives a delay buffer, and then the clock gates that it drives, a faster
flavour while any sink below it lies more than 24 ps after the mean (``ECO_CLOCK_LATE_PS``).
The swaps keep every wire. In r11 it changed 42 clock cells, and the worst ``clk`` port
register went from +39.2 to +27.6 ps at the slow corner.

The report now runs in both modes at every corner, reads the clock-path transition limit from
each mode's SDC (80 ps, and 60 ps at the typical corner), and holds every pin of both trees to
it. In ``shift`` the port window is 100 ps, because every register behind the reset pins is a
port register there. OpenSTA passes no clock through a clock gate whose SE is held at 1 while
the gate's arcs carry the condition ``(ENA) + (!ENA * SE)``. In ``shift`` the report first
found no arrival at 7,019 of the 8,846 sinks, so it reads run-time copies of the libraries without
that condition, in both modes. With a 40 ps limit on r10 the slew check failed at 78 pins, as
it should. ``scripts/clock_tree_report.tcl`` on the final database of r12 (``func``, slow)::

   clock clk insertion min 261.3 (u_cavlc.g_staging[4].u_gate.u_icg_1/CLK) max 329.6 (u_core.u_permute/result[81]$_DFF_P_/CLK) mean 295.0 ps, skew 68.4 ps
   clock clk port registers 476, worst +27.6 ps from the mean (u_pixel_fifo.px_data[108]$_DFF_P_/CLK)
   clock clk slew worst 57.9 ps (clkbuf_1_0_0_clk/A) over 11307 pins, limit 80 ps
   clock reg_clk port registers 82, worst +9.5 ps from the mean (u_reg_bridge.reg_rdata[21]$_DFFE_PP_/CLK)
   PASS clock_tree corner slow

.. list-table:: Clock trees of r12 (``func``; ``shift`` has the same insertion, skew and slew)
   :header-rows: 1

   * - Corner
     - clk insertion max (ps)
     - clk skew (ps)
     - Worst clk port register (ps)
     - Worst reg_clk port register (ps)
     - Worst pin slew, clk / reg_clk (ps)
     - Slew limit (ps)
   * - slow
     - 329.6
     - 68.4
     - +27.6
     - +9.5
     - 57.9 / 42.6
     - 80
   * - typical
     - 249.8
     - 52.4
     - +20.5
     - +8.1
     - 51.6 / 35.4
     - 60
   * - fast
     - 204.3
     - 44.1
     - +16.8
     - +7.4
     - 49.1 / 33.1
     - 80

In ``shift`` the worst port registers are +27.6 ps (``clk``) and -35.5 ps (``reg_clk``,
``u_reg_bridge.cross_request_q``) at the slow corner, inside the 100 ps window. Every figure
meets the specification at every corner in both modes. Against r10 the slow corner's latest
sink, the same permute result register, is 10.5 ps later (329.6 against 319.1 ps) and the skew
5.8 ps wider. The cause of that was not read.
