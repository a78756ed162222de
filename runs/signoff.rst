Sign-off
========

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
