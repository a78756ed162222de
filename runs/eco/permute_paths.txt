# written by scripts/permute_paths.tcl
design build/flow/results/asap7/vdp/rel_syntax/6_final.odb
corner slow
parasitics build/flow/results/asap7/vdp/rel_syntax/6_final.spef
cells 4425 matching *u_permute*, region 77.44 61.29 117.29 101.25 um
paths found: 100 through the unit, 100 into it, 100 out of it
worst setup slack 8.4 ps from g_imem[0].u_imem.u_macro/rd_out[48] to u_core.u_permute/operand_a_q[2]$_DFF_P_/D
wire share of delay: mean 11.3% over 100 endpoints, worst path 12.4%
global-route overflow over the region 0 tracks in 0 layer gcells, demand 236659 of capacity 363023 (65.2%)
PASS permute_paths
