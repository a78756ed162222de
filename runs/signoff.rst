Sign-off
========

Closing run r12
---------------

Run r12 was built from synthesis in a fresh build folder by ``make finish FLOW_VARIANT=r12``
at commit ``bb56805``. Its timing ECO stopped there with a segmentation fault in the new
shift-mode pass (a slack read inside the loop over the found paths let the timer free them),
so the ECO stage and the stages after it ran again at commit ``d9444cc``, the fix. Every stage
before the ECO kept its inputs, and its databases equal those of run r11, which had been
built the same way stage by stage. ``make signoff FLOW_VARIANT=r12 SIGNOFF_ARGS=--record`` at
``d9444cc`` then built the views, ran ``signoff run signoff/vdp.toml`` in both modes
(``func``, ``shift``) at the slow, typical and fast corners, wrote ``runs/signoff.csv``, and
ran the project's own checks. It ended::

   SIGNOFF PASS vdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff

The checks, as that run printed them::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  bench        14 of 14 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  crossings    6 of 6 items passed, 185 s
   PASS  electrical   13 of 13 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  corners      11 of 11 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  macros       15 of 15 items passed, 344 s
   PASS  constrained  19 of 19 items passed, 462 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  exceptions   3 of 3 items passed, 463 s
   PASS  sdc          21 of 21 items passed, 463 s
   PASS  rtl          6 of 6 items passed, 501 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  gatesim      20 of 20 items passed, 623 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  routing      6 of 6 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 706 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

``signoff run signoff/vdp.toml -D variant=r12 --release`` on the same layout then ended
``SIGNOFF PASS vdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
record check passing against the file that the first run wrote.

.. list-table:: Main figures of r12, with r10 for comparison
   :header-rows: 1

   * - Figure
     - r12
     - r10
   * - setup slack, func, SS
     - +9.9 ps
     - +13.8 ps
   * - hold slack, FF, both modes (margin 10 ps)
     - +11.3 ps
     - +5.3 ps
   * - setup slack, shift, SS
     - +3356 ps
     - +3385 ps
   * - worst slew (limit 320 ps)
     - 294.1 ps
     - 310.8 ps
   * - clock latency, clk, SS (sign-off's mean)
     - 278.6 ps
     - 274.3 ps
   * - clock skew (sign-off)
     - 62.7 ps
     - 56.1 ps
   * - port skew (sign-off)
     - 34.9 ps
     - 35.4 ps
   * - power, test=workload, TT
     - 50.0 mW, 41.2 mW of it in the SRAMs
     - 49.9 mW
   * - static IR drop
     - 2.52% (VDD), 2.33% (VSS)
     - the same
   * - cell area and utilization
     - 9,076.8 um2, 53.1% with the macros
     - 8,816.7 um2, 52.2%
   * - placed cells
     - 65,234
     - 62,700
   * - wire
     - 452,779 um, 734,698 vias
     - 447,521 um, 722,384 vias
   * - exceptions
     - 14, covering 4,422 of 35,226 endpoints
     - the same

The figures differ from r10's for the reasons below. Hold is 6 ps better and setup 3.9 ps
worse, because hold was repaired to 16 ps instead of 10 (4,283 hold buffers at the tree stage
against 1,754), which is where the cell area, the placed cells and the wire grew. The ECO then
slowed six cells for hold and one for shift-mode hold, and sped up 42 clock cells. r10 took its
placement from r9n, and r12 rebuilt it from the same synthesis (61,165 cells). The clock latency and skew rose with the second
early-register pass and its buffers, as ``runs/clock_tree.rst`` gives. The worst setup path is
the same kind as in r10, from the instruction memory's read data into the permute unit's
operand register, now ``operand_a_q[2]``, an estimate because the SRAM has a typical view only.

What the checks left out, as their notes say: the DRC deck ran on 68 of the die's 340
windows, a fifth of the 10 um windows as the sign-off defines the check, and 21,571 markers in
18 rules that stock blocks break too were not judged. The kit has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins and no device was extracted. The SRAMs are
black boxes with their LEF pins and typical timing views only, and their power is the Liberty
figure plus the specification's assumed 26 mW. The IR drop is static, fed at the nine M9 pin
shapes of each rail, and the power leaves out glitches. Mutant 111 survives (``tb/README.md``).
The reset crossing of ``rst_n`` in shift mode is listed with a reason and was not verified.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, final netlist
     - PASS, all eight chains flush
   * - four-state reset run
     - PASS, no unknown control output after reset
   * - clock tree, func and shift, slow, typical and fast
     - PASS at all six (``runs/clock_tree.rst``)
   * - Vt mix
     - PASS, 15.27% SLVT, 20.61% LVT, 64.11% RVT
   * - permute paths
     - PASS, worst +9.9 ps, 11.3% of delay in wire, no overflow (``runs/permute_paths.rst``)
   * - exceptions
     - PASS in both modes (``runs/exceptions.txt``)
   * - views read back (``make read-views``)
     - PASS (``runs/views.rst``)
   * - utilization, outline and floorplan
     - PASS

Run r10
-------

Run r10 was taken from the placement of r9n through the clock tree, routing, the timing ECO,
fill, GDS and the hand-off views by ``make signoff FLOW_VARIANT=r10 SIGNOFF_ARGS=--record``
at commit ``8faf436``, which ran ``signoff run signoff/vdp.toml`` in both modes (``func``,
``shift``) at the slow, typical and fast corners and wrote ``runs/signoff.csv``, and then the
project's own checks. That run failed only on the pending row of the slew that r10 had fixed.
With the row removed, a second whole run on the same database ended::

   SIGNOFF PASS vdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks, as that run printed them::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  bench        14 of 14 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  crossings    6 of 6 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   13 of 13 items passed, 198 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  corners      11 of 11 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  macros       15 of 15 items passed, 347 s
   PASS  constrained  19 of 19 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  sdc          21 of 21 items passed, 410 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  gatesim      20 of 20 items passed, 570 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  routing      6 of 6 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  ir           2 of 2 items passed, 696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s

The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +13.8 ps
   * - hold slack, func, FF
     - +5.3 ps
   * - setup slack, shift, SS
     - +3385 ps
   * - worst slew
     - 310.8 ps (limit 320 ps)
   * - clock latency, clk, SS
     - 274.3 ps
   * - clock skew
     - 56.1 ps
   * - power, test=workload, TT
     - 49.9 mW, of which 41.2 mW in the SRAMs
   * - static IR drop
     - 2.52% (VDD), 2.33% (VSS)
   * - die and core
     - 194.67 x 162.54 um and 192.51 x 160.38 um
   * - cell area and utilization
     - 8,816.7 um2 of cells, 52.2% with the macros
   * - wire
     - 447,521 um, 722,384 vias

What the checks left out, as their notes say: the DRC deck ran on 68 of the die's 340
windows, and 21,104 markers in 18 rules that stock blocks break too were not judged. The kit
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
extracted. The SRAMs are black boxes with their LEF pins, have typical timing views only, and
their power is the Liberty figure. The IR drop is static, fed at the nine M9 pin shapes of each
rail, and the power leaves out glitches. Mutant 111 survives (the bench cannot see it at the
ports). The reset crossing of ``rst_n`` in shift mode is listed with a reason and was not
verified.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, final netlist
     - PASS, all eight chains flush (seven of 1,093 or 1,094 flops on clk, one of 121 on reg_clk)
   * - four-state reset run
     - PASS, no unknown control output after reset
   * - clock tree, slow
     - FAIL, ``u_reg_bridge.acknowledge_q`` 34.6 ps ahead of the reg_clk mean
   * - clock tree, typical and fast
     - PASS
   * - Vt mix
     - PASS, 15.78% SLVT
   * - permute paths
     - PASS, recorded in ``runs/permute_paths.txt``
   * - utilization and floorplan
     - PASS

Run r9n
-------

Run r9n was taken from synthesis to GDS and the hand-off views by ``make signoff
FLOW_VARIANT=r9n`` at commit ``360cf38``, which then ran ``signoff run signoff/vdp.toml``
in both modes (``func``, ``shift``) at the slow, typical and fast corners, and the project's
own checks. The verdict::

   SIGNOFF OPEN vdp (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of that run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  crossings    6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  bench        14 of 14 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  macros       15 of 15 items passed, 140 s
   OPEN  electrical   7 of 13 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  corners      11 of 11 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 360 s
   PASS  constrained  19 of 19 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  sdc          21 of 21 items passed, 361 s
   PASS  power        4 of 4 items passed, 375 s
   PASS  rtl          6 of 6 items passed, 409 s
   PASS  gatesim      20 of 20 items passed, 493 s
   PASS  routing      6 of 6 items passed, 570 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  drc          3 of 3 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 644 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   PASS chain 0: 1094 flops, non-inverting, 38 toggles at scan_out
   PASS chain 1: 1093 flops, inverting, 28 toggles at scan_out
   PASS chain 2: 1094 flops, non-inverting, 33 toggles at scan_out
   PASS chain 3: 1093 flops, inverting, 37 toggles at scan_out
   PASS chain 4: 1094 flops, non-inverting, 27 toggles at scan_out

The one open check is the slew of 29 clock-gate SE pins in the transform unit, all on one
``scan_en`` branch of 83 loads that a BUFx8 drives::

   fail slew/func/SS: 29 pins over; worst u_xform.u_hold_gate.u_icg_7/SE 0.3552 ns (at most 0.32)

The branch met the limit at the global-route estimate and not after detailed routing. A
faster flavour of its driver gives 341 ps, so it needs a buffer, and the flow's design repair
should keep a slew margin on it in the next placed run.

A second whole run on the same database with ``--record`` ended ``SIGNOFF OPEN`` with 27
checks passed, the record check having nothing to compare while it writes. Its figures, which
r10 has since replaced in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +8.8 ps
   * - hold slack, func, FF
     - +6.5 ps
   * - setup slack, shift, SS
     - +3399 ps
   * - clock latency, clk, SS
     - 258.6 ps
   * - clock skew
     - 55.4 ps
   * - power, test=workload, TT
     - 49.9 mW, of which 41.2 mW in the SRAMs
   * - static IR drop
     - 2.52% (VDD), 2.33% (VSS)
   * - die and core
     - 194.67 x 162.54 um and 192.51 x 160.38 um
   * - cell area and utilization
     - 8,808.9 um2 of cells, 52.2% with the macros
   * - wire
     - 446,971 um, 722,153 vias

What the checks left out, as their notes say: the DRC deck ran on 68 of the die's 340
windows, and 21,171 markers in 18 rules that stock blocks break too were not judged. The kit
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
extracted. The SRAMs are black boxes with their LEF pins, have typical timing views only, and
their power is the Liberty figure. The IR drop is static, fed at the nine M9 pin shapes of each
rail, and the power leaves out glitches. Mutant 111 survives (the bench cannot see it at the
ports).

A first sign-off of the same run before commit ``360cf38`` failed routing, drc and lvs. The
timing ECO had written the routed database after ``extract_parasitics``, which drops the
router's patch wires::

   fail rules/Min_Area/M2: 22621 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 18098 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 1717 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

The ECO now extracts in a session of its own and makes its swaps on the database as the
router wrote it, and all three checks passed on the second run.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, final netlist
     - PASS, all eight chains flush (seven of 1,093 or 1,094 flops on clk, one of 121 on reg_clk)
   * - four-state reset run
     - PASS, no unknown control output after reset
   * - clock tree, slow
     - FAIL, ``u_reg_bridge.acknowledge_q`` 35.0 ps ahead of the reg_clk mean
   * - clock tree, typical
     - FAIL, 75.1 ps of slew at the first-level clk buffers (own limit 60 ps)
   * - clock tree, fast
     - PASS
   * - Vt mix
     - PASS, 15.85% SLVT
   * - permute paths
     - PASS, recorded in ``runs/permute_paths.txt``
   * - utilization and floorplan
     - PASS
