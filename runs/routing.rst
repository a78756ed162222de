Routing
=======

Run r9n is the first run of the block to a routed, clean database, and run r10 the one that
was signed off. Run r8 before them stopped in detailed routing, and its record follows below.

Cause of the r8 stall
---------------------

Cell density in 8 um bins of the r8 global-route database showed two kinds of hot spot,
although global routing left every layer at most 35% full. The permute fence, at a density of
0.55, was filled to 87 to 99% along its edges with an empty diamond in its middle, because
its cells are pulled toward the logic around it. In front of the SRAM pins, whose inputs need 50 ps of hold,
hold repair had put chains of BUFx2, up to 99 of them in one bin beside the coefficient
buffer, and those bins stood at 93 to 99%. The platform bars the hold buffers HB1xp67
to HB4xp67 through its ``*xp*`` pattern.

Fix
---

* The permute fence is sized at a density of 0.40, which gives a 40.0 um square, 44.6% full
  in global placement.
* The dont-use list names the platform's weak cells without ``*xp*``, so that HB1xp67 to
  HB4xp67 are free. Hold repair took HB4xp67 (R) and HB3xp67 (L).
* The RTL change that took the low half's memory selects from the high half's registers
  (three flops fewer) went in with the same run.

The densest bin of the r9n global-route database is 79%. Hold repair inserted 1,776 cells after
the tree and 112 after global routing, where r8 had 2,745 and 125 BUFx2.

A trial with one site of placement padding on each side of every cell (run base-pad, same
RTL and settings otherwise) stopped in detailed placement with DPL-0033 on 17 fence cells.
With the fence exempt from padding it placed and routed globally with no overflow and
+1.3 ps of setup, but with 16% more global-route demand than r9n (880,837 against 761,635),
so it was not taken further.

Run r9n
-------

Global routing had no overflow and left M2 at 35.5%, M3 at 31.5% and M4 at 20.1% of
capacity. After repair at the global-route estimate setup was +1.4 ps and hold met its 10 ps
margin. Detailed routing on 8 threads converged in seven passes and 43 minutes, at 24 GB::

   [INFO DRT-0199]   Number of violations = 23252.
   [INFO DRT-0199]   Number of violations = 3370.
   [INFO DRT-0199]   Number of violations = 2256.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 446971 um.

.. list-table::
   :header-rows: 1

   * - Run
     - First pass
     - Second pass
     - Third pass
     - Result
   * - r8
     - 35,775
     - 15,831
     - 14,743
     - stopped at 9,772 after 65 minutes
   * - r9n
     - 23,252
     - 3,370
     - 2,256
     - 0 after seven passes, 43 minutes

Timing ECO
----------

``flow/eco.tcl`` runs between detailed routing and fill. It extracts the routed database with
the platform's rules, reads the parasitics once for each corner, and changes only cells'
threshold flavour on failing paths. The flavours share one footprint and one set of pin
shapes, so no wire is touched. On r9n::

   [INFO FLW-0930] routed: worst setup slack -7.2 ps, worst hold slack 1.5 ps
   [INFO FLW-0930] setup pass 1, 20 cells faster: worst setup slack 8.8 ps, worst hold slack 1.5 ps
   [INFO FLW-0930] hold pass 1, 1 cells slower: worst setup slack 8.8 ps, worst hold slack 5.3 ps
   [INFO FLW-0931] 21 flavour swaps on the routed database

A first version of the ECO inserted 19 hold buffers and resized 3 cells, destroyed the wires of
the 101 nets that changed, and routed them again after ``global_route -start_incremental``. In
a fresh session that global route covered every net, and the detailed router then counted
2,057,466 violations at 80% of its first pass against the old wires, so it was stopped and
replaced by the flavour swap.

Run r10
-------

Run r10 starts from the placement of r9n and changes the tree and design repair for the open
items of the r9n sign-off (the clock tree record has the tree's part). Design repair at
global route keeps 20% of the slew limit in reserve (``flow/grt_pre.tcl``), because the
``scan_en`` branch that reached 355 ps after routing had met 320 ps on the global-route
estimate. It put 155 buffers on 61 nets. Global routing again had no overflow, and detailed
routing converged in eight passes and 52 minutes::

   [INFO DRT-0199]   Number of violations = 23381.
   [INFO DRT-0199]   Number of violations = 3327.
   [INFO DRT-0199]   Number of violations = 2377.
   [INFO DRT-0199]   Number of violations = 91.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The timing ECO found setup met and made one hold swap::

   [INFO FLW-0930] routed: worst setup slack 6.3 ps, worst hold slack 2.5 ps
   [INFO FLW-0930] hold pass 1, 1 cells slower: worst setup slack 6.3 ps, worst hold slack 5.3 ps

Run r8
------

Run r8 took the r2 placement through the clock tree of the clock tree record, global routing
and part of detailed routing. Signals route on M2 to M7, the nets above the clock leaves on M5
to M7, and M8 and M9 carry only the power grid.

Global route of r8
~~~~~~~~~~~~~~~~~~

Global routing kept the platform's layer adjustment of 0.25 on M2 to M7, because it left
every layer well inside its capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              634094        221829           34.98%             0 /  0 /  0
   M3              864154        283396           32.79%             0 /  0 /  0
   M4              659490        139298           21.12%             0 /  0 /  0
   M5              723362         80131           11.08%             0 /  0 /  0
   M6              552104         77273           14.00%             0 /  0 /  0
   M7              552861         23975            4.34%             0 /  0 /  0
   Total          3986065        825902           20.72%             0 /  0 /  0

The permute region is the one dense place. ``scripts/permute_paths.tcl`` on the global-route
database, with the global router's own estimate written as SPEF, reads (``runs/permute_paths.txt``)::

   cells 4433 matching *u_permute*, region 80.41 64.26 115.07 98.28 um
   worst setup slack 7.4 ps at u_core.u_permute/u_operand_gate.u_icg_30/ENA
   wire share of delay: mean 10.4% over 100 endpoints, worst path 8.4%
   global-route overflow over the region 0 tracks in 0 layer gcells, demand 214976 of capacity 267973 (80.2%)

After repair at the global-route estimate the slowest path missed by 1.0 ps at one endpoint,
hold was met with the 10 ps margin at both corners, and the design area was 16,147 um2
(68,019 standard cells, 52.1% of the core).

Detailed route of r8
~~~~~~~~~~~~~~~~~~~~

Detailed routing on 8 threads was stopped at the time limit, 65 minutes in, during its sixth
pass, so the run has no routed database, fill, final report or GDS. The violation count fell
slowly, with end-of-line keep-out and shorts on M2 to M4 the largest groups::

   [INFO DRT-0199]   Number of violations = 35775.
   [INFO DRT-0199]   Number of violations = 15831.
   [INFO DRT-0199]   Number of violations = 14743.
   [INFO DRT-0199]   Number of violations = 10255.
       Completing 60% with 9772 violations.
   Elapsed time: 1:05:34[h:]min:sec. CPU time: user 24198.01 sys 430.59 (625%). Peak memory: 26334576KB.

The violations after the third pass, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    532      0    465      0     33      0     23      0
   EOL                  0    646      0    470      0    375      0    131      0     25      0      6
   Metal Spacing       30    308      0    621      0    191      0    106      0     23      0      6
   Short                0   1216     91    920     17    591     21    168      3     72      0      5
   eolKeepOut           0   2877      0   1524      0   2081      0    720      0    126      0     18

Each optimization pass over the whole block took 10 to 14 minutes, and at the same time the
machine ran another detailed route of 24 GB, so memory stood at 46 of 47 GB during the first
pass. The low layers carry most of the violations although global routing found them a third
full, so the next attempt should be judged at global route with higher adjustments on M2 and
M3, which move wire to M4 and above, and should start detailed routing with the machine to
itself.

A global route from the same tree with adjustments of 0.5 on M2 and 0.4 on M3 (run r8a,
``GRT_LAYER_ADJUSTMENTS``) moved a quarter of the M2 demand and a tenth of the M3 demand
upward, for 2.4% more wire and no overflow. Its timing came out worse: setup read -6.1 ps after
setup repair (r8: -5.7 ps), but hold repair then stopped short of its margin (RSZ-0064, 6.9 ps
left, no buffer inserted) and the stage ended at -67.3 ps of setup against -1.0 ps in r8.
Whether the adjustments shorten detailed routing was not tried, and the cause of the late
setup loss was not found.

.. list-table::
   :header-rows: 1

   * - Run
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - Wire (um)
     - Overflow
   * - r8, 0.25 on every layer
     - 221,829
     - 283,396
     - 139,298
     - 80,131
     - 600,262
     - 0
   * - r8a, 0.5 on M2 and 0.4 on M3
     - 167,846
     - 250,840
     - 184,650
     - 118,075
     - 614,750
     - 0

Sign-off on the r8 global-route database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no routed database, ``signoff run`` was taken once over the global-route database of r8
to read the checks that do not need wires::

   PASS  design       14 of 14 items passed, 40 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  bench
   PASS  coverage
   PASS  macros       15 of 15 items passed, 635 s
   PASS  gatesim      20 of 20 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  goals        4 of 4 items
   FAIL  grid         6 of 7 items passed, 58 s
           fail pins: 6018 supply pins are on no net of their kind (global_connect ties cells that were added late): hold7474/VDD, ...
   FAIL  crossings    1 of 2 items passed, 261 s
           fail unlisted/func: 954 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_reset_sync.stage1_q (reg_clk), ...
   FAIL  rtl          4 of 6 items passed, 631 s
           fail registers: 256 of 7921 registers' next states differ from the RTL: u_core.u_permute.result[0], ...
           fail macros: 128 of 832 macro inputs differ from the RTL: u_dmem.u_macro/wd_in[0], ...
   FAIL  routing      4 of 6 items passed, 88 s
   ERROR parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, ir
           error run: extraction found no routed net
   ERROR drc, lvs     no GDS
   ERROR record       runs/signoff.csv has no row for vdp-r8-grt
   SIGNOFF FAIL vdp-r8-grt (not signed off): 12 passed; failed: rtl, crossings, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

The clock gate copies pass equivalence with the synthesized netlist, and the bench passes on
both netlists. The grid failure is the hold buffers of global-route repair, which the final
report step connects with ``global_connect``. The crossings need the configuration's
``[[crossing]]`` entries. The ``rtl`` failure compares the synthesized logic of the permute
result register and the data memory's write data with the RTL, and it stands although the
gate-level bench passes, so it must be read from ``rtl/points.txt`` of that run before the
next synthesis. Timing, power, IR drop, DRC and LVS were not measured.

The project's own checks on the same database pass: the scan shift simulation flushed all
eight chains of the netlist written from it (7,775 scan flops, ``PASS scan``), the four-state
reset run passed on the RTL (``PASS xprop``), and ``scripts/vt_mix.tcl`` counted 16.31% SLVT
cells (``PASS vt_mix``). The clock tree's figures at global route are in the clock tree record.
