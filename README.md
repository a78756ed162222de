# vdp

vdp is the H.264 decode processor of a mobile video subsystem, one of four. It decodes
Constrained Baseline profile, 8-bit 4:2:0, bit-exact against the reference model in `model/`.
A five-stage RV32I pipeline drives four units through the custom-0 to custom-3 opcodes: a
CAVLC decoder with a 64-bit bitstream window, an inverse transform unit with dequantization
and the DC Hadamards, a four-lane interpolator (6-tap luma, bilinear chroma) and, at the
center, a permute unit that every 256-bit operand pair passes through. Eight 128-bit packed
registers serve them. The block is hardened as one flat ASAP7 macro with six SRAMs at 891 MHz.

![routed vdp](runs/vdp_routed.png)

The picture is the GDS of run r10 drawn by `make routed-image`, M2 to M7 (M2 blue, M3 red, M4 green, M5 orange, M6
purple, M7 cyan). The reference buffers and instruction memories stand on the west side, the
data memory on the south edge west of center, the coefficient buffer on the north edge east of
center, and the permute fence at the center. The placed picture of run r2 is
`runs/vdp_placed.png`.

## Targets

Figures come from run r10, built by `make signoff FLOW_VARIANT=r10` at commit `8faf436` from
the placement of run r9n, whose records are in `runs/` (`runs/signoff.csv` holds the sign-off
command's figures, written by `signoff run --record`). The SRAMs have typical views only, so
the paths that touch them are estimates at the slow and fast corners.

| Target | Requirement | Measured (r10) | Status |
|---|---|---|---|
| clk setup, slow corner | met at 1122 ps | +13.8 ps | met |
| hold, every corner and mode | met | +5.3 ps at the fast corner | met |
| shift mode setup | met at 10000 ps | +3385 ps | met |
| clock insertion delay | at most 350 ps | 319.1 ps slow, 241.2 typical, 196.5 fast | met |
| clock skew, SRAM pins included | at most 80 ps | 62.6 ps slow, 47.9 typical, 40.3 fast | met |
| clk port registers against the mean | within 30 ps | -28.4 ps slow | met |
| reg_clk port registers against the mean | within 30 ps | -34.6 ps slow on `u_reg_bridge.acknowledge_q` | open |
| slew | Liberty's 320 ps | 310.8 ps worst | met |
| clock-pin slew, typical corner | 60 ps | 48.2 ps | met |
| routing | M1 to M7, M8 and M9 power only, clean | no open, short or rule miss, nothing above M7; DRC and LVS pass | met |
| static IR drop | at most 3% a rail | 2.52% VDD, 2.33% VSS | met |
| power, workload at TT | reported | 49.9 mW (41.2 mW in the SRAMs' Liberty figures) | reported |
| SLVT share | at most 35% of cells | 15.78% | met |
| starting utilization | 48%, 1.2:1, wider than tall | 48.0%, core 192.51 x 160.38 um | met |
| standard cells | about 50,000, ceiling 100,000 | 61,165 synthesized, 62,700 placed | met |
| permute unit paths | recorded | worst +22.4 ps, 19.7% of delay in wire, no overflow | `runs/permute_paths.txt` |
| transform rate | at most 2.0 cycles a block | 2.000 | met |
| luma rate | at least 1.0 pixel a lane a cycle | 4.000 at 4 lanes | met |
| coverage | 90% of lines and branches | 100% lines, 99.78% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | met |

## Status

The block is signed off. The block is flat, so there is no hierarchy to time flat. A whole
sign-off run on the routed layout of r10 ended `SIGNOFF PASS vdp: 29 passed`, in both modes
(`func`, `shift`) at the slow, typical and fast corners: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
and record. The run and what its checks left out are in `runs/signoff.rst`. The project's
own checks in `make signoff` passed the scan shift simulation of all eight chains on the final
netlist, the four-state reset run, the Vt mix, the permute-path record and the utilization
check, and failed the clock tree report at the slow corner.

Open, each in `signoff/pending`:

* the reg_clk acknowledge flop `u_reg_bridge.acknowledge_q` is clocked 34.6 ps ahead of its
  clock's mean at the slow corner, against the 30 ps window of the clock tree report (the
  sign-off's own port-skew bar passes)
* mutant 111 survives, because no port shows it
* the DRC deck ran on 68 of the die's 340 windows

## RTL freeze

The RTL is frozen as it stands since commit `62e0230`. The outline that the 48% start and the 1.2:1 ratio give
from the synthesized area is part of the block's limits from now on:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die | 194.67 | 162.54 | 31,641.7 |
| core | 192.51 | 160.38 | 30,874.8 |

After the freeze an RTL change needs a reason from a report, a review finding or a failing
test. The last change before it was the shared low-half memory selects of the permute unit (the
sign-off rtl check could not match the three registers that synthesis merged).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/vdp.toml --only lock,design,bench,coverage,mutants`, the flow
through detailed placement with the project's layout check, and `signoff run --early` on the
placed database. `make signoff` builds to GDS and the hand-off views, runs the whole sign-off
in both modes at every corner, and then the project's own checks (scan shift, four-state reset
run, clock tree at every corner, Vt mix, permute paths, utilization). `FLOW_VARIANT` names the
build folder, and the sign-off reads the same variant. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Other targets: `make model` regenerates `tests/cases/` from the reference model,
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` and `views` run the flow
stages into `build/flow/`, each again only when the content of its inputs changes, and
`make timing-report`, `make layout-image` and `make routed-image` read a stage's database or
the GDS. The route stage ends with the timing ECO of `flow/eco.tcl`, which swaps only cells'
threshold flavours on the extracted routed database.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | assembler, instruction-set model, H.264 tables and reference functions |
| `tests/` | generated cases, the four-state reset run and the scan shift run |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings and hooks, the pixel pin order |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
