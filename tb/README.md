# Testbench

`vdp_tb` is the self-checking top-level testbench of `vdp`. It drives the block's ports
with models of the host on the register port (`vdp_tb_register_port`), the bitstream
source (`vdp_tb_stream_source`), the frame fetch unit on the reference fill
(`vdp_tb_fill_source`) and the deblocking filter on the pixel output
(`vdp_tb_pixel_sink`). A case is a program with its bitstream, the fetch requests it posts
and the pixel words it pushes, all generated from the reference model by
`tests/gen_cases.py` into `tests/cases/` (`make model`). The bench loads the program
through the register port, starts the core, serves every mailbox request as the host does,
and compares every pixel word and the final register state with the case. Report words,
which carry measured cycle counts, are checked on their first 32 bits. The SRAM models are
in `tb/models/`.

## Runs

Each run is one entry of the bench's plusargs in `design.json`.

| Run | Cases | Stimulus |
|---|---|---|
| `test=workload` | `workload` | sustained decode and reconstruction, with the transform and luma rates |
| `test=hazards` | `hazards` | the stalls and bypasses of the specification's hazard table, with the sink stalling for long stretches |
| `test=resets` | `traffic` | each reset alone and both together in mid-traffic, from a random state, and accesses during a core reset |
| `test=reset_cdc` | `traffic` | a reset started at every step of a register transfer, and a read held over a core release |
| `test=backpressure` | `backpressure` | `px_ready` toggled every cycle, at random and in bursts, with slow stream and fill |
| `test=program_load` | `load_full`, `load_patched`, `load_base` | an odd-length program that fills the memory, a patched pair, a pair lost at a port reset |
| `test=stream_end` | `stream_end` | `BS_END` with a fast, a slow and a late stream |
| `test=ring_wait` | `ring_wait` | a slow fetch unit that starts late, so that ring reads wait for the fill |
| `test=lanes` | `lanes_luma`, `lanes_chroma` | luma partitions 4, 8 and 16 wide and chroma partitions, with the luma rate per width |
| `test=isa` | `isa`, `isa_units` and seven error cases | base instructions, permute functions, unit registers and unimplemented instructions |

## Mutant 111

Mutant 111 of the sign-off sets the term `~ex_pld_q` of `pb_ex` to 1 (`rtl/vdp_core.sv`,
line 426). No run catches it, and no run written from the specification can, for the
reasons below. Line numbers are those of `rtl/vdp_core.sv` unless another file is named.

`pb_ex` tells ID that the instruction in EX writes the `pb` register of the instruction in
ID, so that the permute unit takes its high operand from its own result register. A `pld`
sets `ex_pwrite_q` (lines 296 and 717) but delivers its data only in MEM, and the term
keeps it out of this bypass. The mutant therefore differs from the design in exactly those
cycles in which a `pld` is in EX and bits [22:20] of the instruction in ID equal the
`pld`'s `pd`, whether or not that instruction reads `pb`.

`pb_ex` has one reader, the third branch of `high_select_next` (line 770). Ring reads and
the first operation of a transform take the other branches (lines 762 to 767) and are not
affected. `high_select_q` is loaded from it in every cycle (line 814). In the following
cycle, its bits [1:0] select `result_q[127:0]` instead of `operand_b_q` for the high
operand `pair_high` (`rtl/vdp_permute.sv`, lines 61 and 62). The low operand borrows only
bits [4:2] of the select (line 893), so the one changed signal is `pair_high`, in the
cycle in which the `pld` is in MEM. `pair_high` goes to the data-memory write data through
`operand_high` (line 1125), and through the permute functions to `result_q`, which is
loaded only while `ex_permute_q` is set or the core is in reset (line 908 and
`rtl/vdp_permute.sv`, line 100).

The instruction in EX in that cycle is one of two kinds.

* The instruction that was in ID issued. It does not read `pb`, because the specification's
  one-cycle stall for a packed source written by a `pld` in EX (section Hazards and
  timing) holds every instruction that does (lines 566 and 567, `uses_pb` at line 293). The
  second operation of a transform, which takes `pb` as its DC operand, is in ID only in
  the cycle after its first operation issued (lines 582 and 641), when EX holds that first
  operation and not a `pld`. The remaining instructions that load `result_q` through this
  branch are `pmov` and `pxout`. Both select the move function (lines 775 and 785), so
  `pair_high` reaches only `result_q[255:128]`. That half is read only by the transform
  and the interpolator (`rtl/vdp.sv`, lines 257 and 287), and they sample it only while
  their own operation is in MEM (`rtl/vdp_xform.sv`, lines 101, 172 and 199,
  `rtl/vdp_interp.sv`, line 67). That operation reloaded `result_q` in its own EX cycle.
  Every bypass and the packed write path read `result_q[127:0]` only
  (`rtl/vdp_permute.sv`, lines 56 and 62, line 1147).
* The instruction did not issue (a stall, a taken branch or no valid instruction), and EX
  holds a bubble that loads nothing.

In both cases the instruction in EX is not a `pst`, so the data memory is written in that
cycle only by the read-modify-write of a scalar store, which takes `store_merged` (lines
1123 and 1125). The changed write data reaches the macro pins while no write is made.

The one path to a port opens when a core reset starts in the cycle after a `pld` has
stalled a `ptrn`, `pizz` or `paln` that reads the loaded register. Every clock gate opens
while its domain is in reset, so `result_q` is loaded in the bubble's cycle with the
stalled instruction's function, which moves `pair_high` into the low half. In the
following reset cycles the value passes through `wb_packed_q` (line 1180) into the pixel
output register (`rtl/vdp_pixel_fifo.sv`, line 68), and `px_data` differs for one cycle
while `px_valid` is low. The next reset cycles load these registers again from unchanged
values, because `ex_pwrite_q` is cleared and no bypass is selected, and `rst_n` is held
low for at least 36 cycles. The vdp interface document gives `px_data` no value while
`px_valid` is low, and the word on `px_data` is lost at a core reset (section Ports at a
reset), so the bench does not check `px_data` then. The transform and interpolator
registers that are loaded in those cycles are discarded, because their valid and pipeline
flags are cleared in the same cycle. A high `scan_en` opens every gate in the same way,
but it is low in functional operation and in every run.

The term is therefore redundant with the `pld` stall in operation. Three checks were run
once against a copy of the RTL with the mutant, and none is kept in the repository. A
lockstep simulation over every run and a program that puts `pmov`, `pxout`, `pst`, the
permute functions, transforms and ring reads behind `pld`s of the register that they name
showed no difference at any port. A core reset swept over a loop of `pld` and `ptrn`
showed the one-cycle difference on `px_data` and nothing else. A PDR proof on `vdp_core`
and the mutated copy, from a start of zeros with `scan_en` low and every other input free,
showed that their outputs agree in every cycle except `permute_result` where no transform
or interpolator operation samples it (every reset cycle included), `dmem_write_data` while
no write is made, and `pixel_push_data` without a push. The same proof finds a
counterexample within three cycles when the `pld` stall on `pa` is removed instead.
