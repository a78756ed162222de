# vdp

vdp is the H.264 decode processor of a mobile video subsystem, one of four. It decodes
Constrained Baseline profile, 8-bit 4:2:0, bit-exact against the reference model in `model/`.
A five-stage RV32I pipeline drives four units through the custom-0 to custom-3 opcodes: a
CAVLC decoder with a 64-bit bitstream window, an inverse transform unit with dequantization
and the DC Hadamards, a four-lane interpolator (6-tap luma, bilinear chroma) and, at the
center, a permute unit that every 256-bit operand pair passes through. Eight 128-bit packed
registers serve them. The block is hardened as one flat ASAP7 macro with six SRAMs at 891 MHz.

<img src="runs/rel12_routed.png" alt="routed vdp" width="600">

The picture is the signed-off GDS of release 1.2 (run `rel12`, commit `e57ad17`), drawn by
`make routed-image` on M2 to M7 (M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan).
The reference buffers and instruction memories stand on the west side, the data memory on the
south edge west of center, the coefficient buffer on the north edge east of center, and the
permute fence at the center. `runs/vdp_routed.png` is release 1.0's GDS (run r12), drawn the
same way, with the same macros in the same places. `runs/vdp_placed.png` (`make layout-image`
on the final database of r12) shows the cells by unit: permute red, the rest of the core blue,
CAVLC green, transform purple, interpolator orange, reference fill brown, pixel FIFO pink,
register-port bridge cyan, and the fence outlined. Gates that synthesis named by number take
the unit of most of their neighbours.

## Targets

Figures come from run `rel12`, release 1.2: `make signoff FLOW_VARIANT=rel12
SIGNOFF_ARGS=--record` in a fresh clone of commit `e57ad17` with an empty build folder, which
built the layout from synthesis, ran the whole sign-off and the own checks, and wrote
`runs/signoff.csv`, `runs/permute_paths.txt` and `runs/exceptions.txt`, committed at `bfbbd6b`
(`runs/release_1_2.rst`, section Sixth layout). The SRAMs have typical views only, so the paths
that touch them are estimates at the slow and fast corners.

| Target | Requirement | Measured (release 1.2, `rel12`) | Status |
|---|---|---|---|
| clk setup, slow corner | met at 1122 ps | +5.4 ps | met |
| hold, every corner and mode | at least 10 ps, the integration margin | +11.1 ps at the fast corner in both modes (+32.1 slow, +21.1 typical) | met |
| shift mode setup | met at 10000 ps | +3415 ps | met |
| clk insertion delay, mean register arrival | reported for the subsystem | 280.9 ps slow, 212.3 typical, 173.1 fast | reported |
| latest clk sink | at most 350 ps | 321.4 ps slow, 243.5 typical, 199.0 fast | met |
| clk skew, SRAM pins included | at most 80 ps | 63.0 ps slow, 47.9 typical, 39.9 fast | met |
| clk port registers against the mean | within 30 ps | -24.3 ps slow (`u_pixel_fifo.u_output_gate.u_icg_30`), -17.5 typical, +14.7 fast | met |
| reg_clk port registers against the mean | within 30 ps | +9.5 ps slow (`u_reg_bridge.write_data_q[18]`), +7.3 typical, +6.3 fast | met |
| clock-pin slew, every pin of both trees | 80 ps, 60 ps at the typical corner | 62.6 ps slow, 56.3 typical, 53.7 fast (`clkbuf_1_1_0_clk/A`) | met |
| slew, every net | Liberty's 320 ps | no pin over the limit (sign-off electrical check) | met |
| routing | M1 to M7, M8 and M9 power only, clean | no open, short or rule miss, nothing above M7; DRC and LVS pass | met |
| static IR drop | at most 3% a rail | 2.53% (17.7 mV) | met |
| power, workload at TT | reported | 50.0 mW, of which 41.2 mW in the SRAMs | reported |
| SLVT share | at most 35% of cells | 16.35% | met |
| die, pins, pin order | 194.67 x 162.54 um, fixed at RTL freeze | 194.67 x 162.54 um; every port on its planned edge and layer, the pixel pins in the order of `flow/pixel_pin_order.txt` (layout check) | met |
| standard cells | ceiling 100,000 | 60,517 synthesized, 65,534 placed | within the ceiling |
| permute unit paths | recorded | worst +5.4 ps, 10.4% of delay in wire, no overflow (`runs/permute_paths.txt`) | recorded |
| transform rate, luma rate | at most 2.0 cycles a block, at least 1.0 pixel a lane a cycle | 2.000, 4.000 at 4 lanes | met |
| coverage | 90% of lines and branches | 100% lines, 99.79% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | met |

## Status

Release 1.2 is signed off. Its layout is run `rel12`, built at commit `e57ad17`; its records
are committed at `bfbbd6b`. On that layout the whole `signoff run signoff/vdp.toml` ended
`SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`,
in both modes at the slow, typical and fast corners, and every own check of the same `make
signoff` passed: scan shift of all eight chains, the four-state reset run, the clock tree in
both modes at every corner, the Vt mix, the permute paths, the exception report, the views read
back, the layout check, the equivalence with release 1.0's RTL and both shift-hold readings of
the views (+12.97 ps plain, +11.11 ps matched). With those records committed, `signoff run
signoff/vdp.toml -D variant=rel12 --release` on the same layout ended
`SIGNOFF PASS vdp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels`, with the
record compared (22 of 22 items). Commit `614cb81` changed only comments in the flow; the same
`make signoff` in a fresh clone of it, from an empty build folder, ended `PASS signoff` again,
wrote records equal to the committed ones, and gave the same netlist, DEF and extracted
parasitics byte for byte (dates aside) and a GDS that KLayout's layout comparison finds
identical. Release 1.2 replaces the layouts of releases 1.0 and 1.1 (section Releases 1.0 and 1.1).
The runs are in `runs/release_1_2.rst`. The release check (`make release-check`: the first
`bs_` and `rf_` word after a core reset, with the reset synchronizer resolving early and late)
came after that sign-off with the corrected sender rule of Ports at a reset; it reads only the
RTL, changes no input of the layout or the sign-off, and passed, failing as it must on each of
its bad inputs (`runs/release_check.txt`). The bench of release 1.2 then gained two cases,
`xform_values` and `halt_shadow` (commit `cfd0da2`). The bench is an input of the sign-off, so
`make signoff FLOW_VARIANT=rel12 SIGNOFF_ARGS="--record -j 8"` ran again at `cfd0da2` on run
`rel12`'s layout, which it left unchanged: `SIGNOFF PASS vdp: 28 passed`, `PASS signoff` with
every own check, and records equal to the committed ones; `signoff run signoff/vdp.toml -D
variant=rel12 --release` then ended `SIGNOFF PASS vdp: 29 passed`, with the record compared
(22 of 22). The figures above hold for that commit too.

Open, in `signoff/pending`:

* mutant 111 survives. The pld stall keeps every reader of the changed operand out of EX, and
  the only port that the mutant reaches is `px_data` for one cycle inside a core reset, with
  `px_valid` low, where the interface gives no value (`tb/README.md`, section Mutant 111).

Weaknesses found and not mended:

* a second mutant draw (`--seed 2`) had left five survivors in release 1.0 logic; the bench's
  cases `xform_values` (the transform at every qP % 6 and at qP / 6 from 0 to 8) and
  `halt_shadow` (instructions behind an `ecall` or `ebreak`) now catch 21, 25 and 90, and two
  survive: 23 (`u_reg_reset_to_core.stage3_q` stuck at 1, which changes only whether a request
  abandoned by `reg_rst_n` takes effect, which the interface document leaves open) and 92 (the
  permute unit's operand gate held open, which loads operands that no state then takes). The
  bench notes of the patched copy (`tb/README.md`, section Mutants 23 and 92 of a second draw)
  give the reasons, read from the RTL; no proof or lockstep simulation of the two was run. The
  sign-off's own draw passes its bars
* the discard flag of each port is also cleared when valid falls, which only a sender that
  breaks the transfer rule can reach; only the release check runs that case (valid held through
  the reset, dropped without a transfer and raised again for a word that is kept), on the RTL
* MBOX0 to MBOX3 after a reset are checked at the register port, not with `vget`
* the bench sweeps the first valid edge after the release (edges 2 and 3 dropped, 4 and 5
  taken) with the reset synchronizer resolving early, since simulation always takes the rise at
  the first edge; the late case is run only by the release check (`make release-check`), which
  holds the synchronizer's first stage at 0 through the first edge by its RTL name, so it runs
  on the RTL and not on the netlist, and reads the stored words inside the block
* `eco/equivalence.sh` proves the three added flops only tied to 0 and to 1, and leaves their
  set and clear logic to the bench
* the model constraints written next to each Liberty model (`func_CORNER.model.sdc` in the
  views' `flow/` folder) still hold the branch on `SCAN_EN_FREE`
* `scripts/read_views.tcl` names the held ports and the register-port chain itself, so a change
  to `func.sdc` needs one there too
* the tree hook's step for sinks on a net above the leaves, or more than 40 ps ahead of the
  mean, found none on release 1.2's tree; its test for such a net was run only on the fifth
  layout's routed database, by a scratch script that found the two raised gates there
* the tree hook judges a delay buffer by a fixed 24 ps for its delay, the mean of the fifth
  layout's delay cells at the slow corner

Left out by the checks, and not signed off by them:

* the SRAMs have typical-corner views only, so every path through them is an estimate at the
  slow and fast corners, and their power is their Liberty figure plus the specification's
  assumed 26 mW
* the kit's DRC deck runs on a fifth of the die's 10 um windows (68 of 340), as the sign-off
  defines the check, and the markers in rules that stock blocks also break were not judged
* the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins, and no
  device was extracted
* the IR drop is static, with each rail fed at its nine M9 pins
* CYCLE is not modelled, and the workload fills 1016 of the 1024 instruction words
* the reset crossing of `rst_n` in shift mode is listed with a reason, and the crossings check
  does not verify it

## Release 1.2

Release 1.2 mends three faults of release 1.1 and keeps its `STATUS.SYNTAX`
(`doc/spec.rst`, section Releases):

* a core reset no longer loads one value into every scalar register: the clock gates of the
  scalar and packed registers open only for their writes, so both keep their values through
  any reset, as the interface document's State after a reset gives
* `xldc` with an odd `pd` interlocks its second destination, `(pd + 1) mod 8`, for readers and
  later writers, and `pd` may be odd
* a word that a sender holds on `bs_` or `rf_` with valid high through a core reset is taken
  after the release and dropped, so the first request posted after the reset starts at ring
  word 0 and the next stream's first bit is the first that a decode reads (interface document,
  Ports at a reset)

The RTL and the bench of release 1.0 are locked, so the three mends are the patch
`eco/repair_rtl.patch`, applied after release 1.1's `eco/rtl.patch` to the copy that `make
source` lays under `build/eco/src`, with the bench patch `eco/repair_bench.patch`. Copied into
the routed database as release 1.1 was, the changed cones came to 2,544 gates, against 379 for
release 1.1, because the new destination flops feed the core's issue logic. Release 1.2 is
therefore laid out anew from synthesis of the patched copy, with release 1.0's flow, outline,
macros, pin regions and pin order, and the flow changes that its layouts asked for
(`runs/release_1_2.rst`): a second design repair after setup repair on the global routes, with
half of the slew limit in reserve and hold repaired again after it, which cleared `scan_en`
branches at up to 423 ps of slew, with new permute cells put into the fence after each repair;
delay cells after the clock tree at the inputs that shift mode reads short in OpenSTA with the
kit's Liberty; and in the clock tree hook, a raised clock gate's own pin in the undo check and
delay buffers only where they bring a sink nearer the mean, with faster clock gates for late
flops in the routed ECO, which took the slow-corner `clk` skew from 80.9 to 63.0 ps. `eco/equivalence.sh`
proves the patched RTL equal to release 1.0's everywhere but the 46 points that the two
releases change, with three added flops.

For the integrator:

* no port, edge, pin order, outline or register address changes; the pin positions inside
  each edge moved with the new placement (`doc/integration.rst`, section Pins, now gives
  release 1.2's)
* a word held on `bs_` or `rf_` through `rst_n` is lost; a sender offers a new word so that the
  block first samples its valid high no earlier than the fifth `clk` edge after `rst_n` rises,
  since at the fourth edge the word is dropped when the reset synchronizer resolves the rise
  late (interface document, Ports at a reset)
* the interface document now gives MBOX0 to MBOX3 as cleared by a core reset, as the block has
  always done, and closes six cases that it had left open
* every view is new: the layout is rebuilt, so the netlist, the SPEF, the chains, the models and
  the port figures all differ from release 1.1's (`doc/integration.rst`, section Release 1.2)
* the Liberty models are written under `func.sdc` as signed off, with `scan_en` held at 0, so
  they no longer carry arcs on `scan_en`, and `make read-views` fails a model that does

Open for release 1.2:

* the second design repair keeps half of the slew limit in reserve and put 1,172 buffers on
  623 nets in run `rel12` (and 67 hold buffers after it), because the global routes read the
  long `scan_en` branches up to 35% short; a `scan_en` distribution built for it would cost
  fewer cells
* the shift-mode delay cells are sized on placement parasitics with 8 ps over the margin
* the setup margin at the slow corner is +5.4 ps, reached by the routed ECO's flavour swaps
  from -19.0 ps in `func` on the extracted routed database (10 endpoints under 0, all from the
  instruction memory's read data into the core); the worst path is an SRAM read into the
  permute unit, which the SRAMs' typical-only views make an estimate
* the flow's ECO reads setup under the flow's constraints, in which `scan_en` is free at the
  `clk` period: it read -92.2 ps on the routed database, where 97 of its 107 endpoints
  under 0 were `scan_en` paths to clock-gate `SE` pins, which the sign-off times only in `shift` at 10 ns,
  and its setup passes swapped cells on those paths too

## Releases 1.0 and 1.1

Release 1.0 is the signed-off layout of run r12, built at commit `d9444cc`, with the documents
and records of commit `e3f7ba2` (`runs/signoff.rst`); a fresh clone of `e3f7ba2` rebuilt it from
synthesis with equal figures. Release 1.1 added `STATUS.SYNTAX` as a functional ECO on the
routed layout of release 1.0 (run `rel_syntax`), signed off at commit `612fcdc`
(`runs/eco/syntax.rst`). The ECO scripts, `eco/eco.mk` and `signoff/vdp_eco.toml` stay in the
tree, outside the build and CI: `make signoff FLOW_VARIANT=rel` at commit `4d08736` builds
release 1.0 and then the release 1.1 ECO on it. Release 1.2 replaces both layouts. Their models carry `scan_en` arcs, and their bench lacks the tests of the three mends
above.

## RTL freeze

The RTL of release 1.0 is frozen as it stands since commit `62e0230` and locked (`rtl/`, `tb/`);
later releases change it only by the patches in `eco/`. The outline was derived once from the
48% start and the 1.2:1 ratio over the frozen RTL's synthesized area, and the floorplan takes
it as constants since then:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 194.67 | 162.54 | 31,641.7 |
| core | 192.51 | 160.38 | 30,874.8 |

Each change after the freeze has a reason from a report, a review finding or a failing test:
release 1.1's syntax-error status and release 1.2's three repairs.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3.

The test command, which `.ci/run` calls:

    make ci

It lays the patched copy into `build/eco/src/` (`make source`), runs `signoff run
signoff/vdp.toml --only lock,design,bench,coverage,mutants` on it, the release check (`make
release-check`), and then the flow through detailed placement with the project's layout check
and `signoff run --early` on the placed database. `make signoff FLOW_VARIANT=NAME` lays the copy, builds it to GDS and its hand-off
views in `build/views/NAME/`, runs the whole sign-off with `signoff/vdp.toml` in both modes at
every corner, and then the project's own checks: scan shift of every chain, four-state reset
run, the release check, clock tree in both modes at every corner, Vt mix, permute paths
(`runs/permute_paths.txt`), exceptions (`runs/exceptions.txt`), the views read back (`make
read-views`), the layout check, the equivalence with release 1.0's RTL (`make equivalence`)
and both readings of shift-mode hold from the views (`make shift-hold`).
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make ci` and `make signoff` give `signoff
run` eight cores (`SIGNOFF_JOBS`), since on all 15 its faults check ran this 48 GB machine out
of memory.

Other targets: `make model` regenerates release 1.0's `tests/cases/` from the reference model
(the cases of the patches are in the patches, from the patched generator), `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `finish` and `views` run the flow stages into
`build/flow/`, each again only when the content of its inputs changes, and `make
timing-report`, `make layout-image` and `make routed-image` read a stage's database or the
GDS. The route stage ends with the timing ECO of `flow/eco.tcl`, which swaps only cells'
threshold flavours on the extracted routed database, so that no wire moves.

| Folder | Contents |
|---|---|
| `rtl/` | release 1.0's SystemVerilog, one module per file, locked |
| `tb/` | release 1.0's self-checking testbench, its notes and the SRAM models, locked |
| `model/` | assembler, instruction-set model, H.264 tables and reference functions |
| `tests/` | generated cases, the four-state reset run, the release check and the scan shift run |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and hooks, the pixel pin order |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items; `vdp_eco.toml` of release 1.1 |
| `eco/` | the patches of releases 1.1 and 1.2, their faults, the equivalence check and the shift-hold readings; release 1.1's ECO scripts, which run at `4d08736` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
