# vdp

vdp is the H.264 decode processor of a mobile video subsystem, one of four. It decodes
Constrained Baseline profile, 8-bit 4:2:0, bit-exact against the reference model in `model/`.
A five-stage RV32I pipeline drives four units through the custom-0 to custom-3 opcodes: a
CAVLC decoder with a 64-bit bitstream window, an inverse transform unit with dequantization
and the DC Hadamards, a four-lane interpolator (6-tap luma, bilinear chroma) and, at the
center, a permute unit that every 256-bit operand pair passes through. Eight 128-bit packed
registers serve them. The block is hardened as one flat ASAP7 macro with six SRAMs at 891 MHz.

![placed vdp](runs/vdp_placed.png)

The picture is run r2 after detailed placement: the reference buffers and instruction
memories on the west side, the data memory on the south edge, the coefficient buffer on the
north edge, and the permute fence at the center (red).

## Targets

Figures come from commit `d50052e` and the runs named, whose records are in `runs/`. No run
has reached a routed database yet, so every timing figure is an estimate before extraction,
and those that rest on the SRAMs' typical-only views are estimates as well.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk setup at SS, 5% OCV | met at 1122 ps | -1.0 ps at one endpoint, global-route estimate | r8 |
| placed clk WNS (trial netlist bar) | no worse than -56 ps | -25.6 ps, ideal clocks | r2 |
| reg_clk setup | met at 5000 ps | +2638 ps placed | r2 |
| hold at SS and FF | met | met at both corners with a 10 ps margin, global-route estimate | r8 |
| core insertion delay | at most 350 ps | 338.5 ps slow, 254.4 ps typical | r8 |
| clock skew, SRAM pins included | at most 80 ps | 80.3 ps slow (open), 56.7 ps typical | r8 |
| port registers against the mean | within 30 ps | +37.1 ps slow on px_data (open), +24.7 ps typical | r8 |
| port budgets | bs 450, rf 560, px 505, reg 2000 ps | in the SDC from the mean clock arrival; `--early` passes | CI |
| SLVT share | at most 35% of cells | 16.3% | r8 |
| starting utilization | 48%, 1.2:1, wider than tall | 48.0%, core 192.8 x 160.7 um (1.200) | r2 |
| standard cells | about 50,000, ceiling 100,000 | 61,083 synthesized (71,195 at 8 lanes) | r2, r1 |
| routing | signals M1 to M7, M8 and M9 power, no overflow | no global-route overflow; detailed route stopped at 9,772 violations (open) | r8 |
| static IR drop | at most 3% a rail | not measured (open) | |
| transform rate | at most 2.0 cycles a block | 2.000 | bench test=workload |
| luma rate | at least 1.0 pixel a lane a cycle | 4.000 at 4 lanes (1.0 a lane) | bench test=workload |

## Status

Closed: the specification (`doc/`), the reference model, the RTL of every unit, the
testbench (ten runs, all passing, with coverage at 99.85% of lines and 99.34% of branches,
and 28 of 30 and 19 of 20 mutants caught), the constraints for both modes, and the flow
through placement with the floorplan, grid, scan chains and pin order. The clock tree and
global routing are built.

Open: detailed routing, GDS, the hand-off views, and a whole sign-off run on a routed
layout. A sign-off run on the global-route database of r8 passed design, size, structure,
placement, equiv, bench, coverage, mutants, macros, gatesim and goals, and failed rtl,
crossings and grid, which stand in `signoff/pending` with every check that a routed
database must measure. The block is not signed off, and the RTL is not frozen.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/vdp.toml --only lock,design,bench,coverage,mutants`, the flow
through detailed placement with the project's layout check, and `signoff run --early` on the
placed database. `make signoff` builds to GDS and runs the whole sign-off and the project's
own checks (scan shift, four-state reset run, clock tree at every corner, Vt mix, permute
paths, utilization); it has not yet run end to end.

Other targets: `make model` regenerates `tests/cases/` from the reference model,
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` and `views` run the flow
stages into `build/flow/`, each again only when the content of its inputs changes, and
`make timing-report` and `make layout-image` read a stage's database.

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
