Release 1.2: three repairs, laid out anew
=========================================

Release 1.2 keeps the scalar and packed registers through a core reset, interlocks the second
destination of an ``xldc`` with an odd ``pd``, and drops a word that a sender holds on ``bs_``
or ``rf_`` through a core reset. It also carries ``STATUS.SYNTAX`` of release 1.1. This record
gives why the release was laid out anew rather than made as an ECO, the two flow changes that
its first layout asked for, and the runs.

Not an ECO
----------

The RTL of release 1.0 is locked (``rtl/``, ``tb/``), so the repairs are a patch,
``eco/repair_rtl.patch``, applied after release 1.1's patches to the copy under
``build/eco/src``. A first try applied all of them to ``rtl/`` directly (commit ``f0cd060``),
and the sign-off's lock check failed on it::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 9 of 38 locked files are missing or changed: rtl/vdp.sv, rtl/vdp_bs_fifo.sv, ...

The next commit took the edits back out.

The functional ECO of release 1.1 copies the fan-in cones of the changed registers from the
patched synthesis into the routed database. ``eco/cone.py`` on release 1.0's synthesis and
that of the patched copy (with a list of the 39 register gate enables, which change with no new
element behind them, and a rename of ``u_core.slot_dest_q[18]``, whose inferred type changes)
gave::

   cone: 6 new state elements, 1 renamed, 146 changed inputs, 2544 gates in the patch

Release 1.1's patch was 379 gates. The new destination flops of the ``xldc`` second half
(``u_core.slot_dest_q[21]`` to ``[23]``) feed the core's issue logic, so every register behind
the stall (the fetch and decode registers, every EX control flop, the reference base) is a
changed input with a cone of about 1,450 gates, and the ring's write enable takes the two SRAM
address, enable and write inputs with it. A patch of that size into the core's critical logic,
placed in the gaps of a routed layout, was judged too large for the ECO, so the release is laid
out anew from synthesis of the patched copy, with release 1.0's flow, outline, macros, pin
regions and pin order. The ECO scripts of release 1.1 stay in ``eco/`` and run at commit ``4d08736``.

A trial of the new RTL to global route (``trial13``, six threads, commit ``f0cd060``'s RTL) read
-0.98 ps of setup and -4.37 ps of total negative slack there with no overflow, against -2.45
and -7.29 ps for release 1.0's own rebuild at the same stage on this machine. The release run
at eight threads gave the same figures at global route.

First layout
------------

``make views FLOW_VARIANT=rel12`` in a fresh clone of commit ``37e8527`` with an empty build
folder ran from synthesis to the views in 55 minutes. ``signoff run signoff/vdp.toml -D
variant=rel12 --only logic,timing,layout`` on it passed every timing check (setup +14.28 ps,
hold +10.76 ps) but failed electrical::

   FAIL  electrical   7 of 13 items passed, 107 s
           fail slew/func/SS: 40 pins over; worst place6843/A 0.4235 ns (at most 0.32), place6855/A 0.4234 ns (at most 0.32)
           fail slew/func/FF: 49 pins over; worst place6843/A 0.4298 ns (at most 0.32), place6855/A 0.4297 ns (at most 0.32)

Every pin over the limit is on one ``scan_en`` branch, ``net6851``, of 99 loads and 180 um of
wire from the ``BUFx10`` ``place6860``. Global route's own report read 403 ps on it after setup
repair, while design repair before setup repair had met every net: setup repair, which can take
buffers out and move cells, undid it. A second design repair on the global routes, in the
``POST_GLOBAL_ROUTE`` hook (``flow/grt_post.tcl``), found 7 nets over the limit in a trial on
the same database and repaired them all with 6 buffers.

The hand-off views of that layout, read in plain OpenSTA with the kit's Liberty and the
hand-off ``shift.sdc`` (``eco/plain_shift_hold.tcl``), gave shift-mode hold under the 10 ps
margin at the fast corner::

   plain_shift_hold:   -5.00 ps reg_rst_n -> u_reg_reset_to_core.stage1_q$_DFF_P_/D
   plain_shift_hold:   5.19 ps rf_valid -> u_ref_fill.valid_q$_DFF_P_/D
   plain_shift_hold:   8.60 ps reg_rst_n -> u_reg_reset_sync.stage1_q$_DFF_P_/D

Release 1.0 read +2.06 ps there, and release 1.1 closed it with two hold cells of the ECO
(+12.38 ps). The kit's clock gate passes no clock while its SE is held at 1, so this reading
clocks only the ungated registers and counts the port budgets from their mean. The flow now
reads the same way right after the clock tree: ``flow/shift_hold.tcl`` reads
``constraints/shift.sdc`` with the kit's fast Liberty on the tree-built database and puts a
delay cell at the loads of each input under 18 ps. On that database it added 16 cells and
raised the worst input from -13.76 to +18.08 ps on placement parasitics. ``make signoff`` now
runs both shift-hold readings of the views as own checks.

Second layout
-------------

The same clone, fast-forwarded to commit ``f1a5155`` (the two flow changes and the views fix),
rebuilt the layout from the clock tree on. ``flow/shift_hold.tcl`` added 16 delay cells, as in
the trial. The second design repair on the global routes found 4 nets over the limit and put 3
buffers on them, and detailed routing ended with no violation. The flow's final report read
+6.98 ps of setup and no hold miss, but 17 ``SE`` pins still over the slew limit, all on one
``scan_en`` branch::

   u_cavlc.g_staging[8].u_gate.u_icg_1/SE  320.00  329.22   -9.22 (VIOLATED)
   u_cavlc.g_staging[6].element_q[3]$_DFF_P_/SE  320.00  329.12   -9.12 (VIOLATED)

The branch (``net6691``, 92 loads, 66.6 um, from the ``BUFx10`` ``place6700``) had met the
second repair's 256 ps (20% of the limit in reserve) on the global routes, so those routes read
it about 30% short. The second repair now keeps 35% in reserve (``flow/grt_post.tcl``), and the
layout was rebuilt from global route at commit ``d4caf0f``. The sign-off was not run on the
second layout.

Third layout
------------

At ``d4caf0f`` the second repair, with 35% in reserve, found 130 nets over 208 ps on the global
routes, resized 57 cells and put 114 buffers on 87 nets. Detailed routing ended clean, and the
flow's final report read +7.54 ps of setup and no hold miss, but 8 pins still over the slew
limit, the ``SE`` pins of the eight packed-register clock gates::

   u_core.u_packed_regs.g_register[2].u_gate.u_icg/SE  320.00  322.18   -2.18 (VIOLATED)

Their net (``net11540``, 92 loads, 196 um, from the ``BUFx24`` ``wire11549``, itself behind two
more ``BUFx24`` on nets of 84 loads and 257 um and of 12 loads) had met 208 ps on the global
routes, so the estimate read it about 35% short. Its driver is already the fastest flavour,
which leaves the flow's flavour-swap ECO nothing to do. The second repair now keeps half of the
limit in reserve, and the layout was rebuilt from global route. The sign-off was not run on
the third layout.

Fourth layout
-------------

At ``b39824c`` the second repair, with half of the limit in reserve, found 980 nets over 160 ps
on the global routes, resized 379 cells and put 1,190 buffers on 632 nets. Detailed routing
ended clean, and the flow's final report read +7.32 ps of setup and no pin over the slew or
capacitance limits, but 4 hold misses, worst -5.88 ps at the fast corner from
``u_core.mem_store_q`` to ``u_dmem.u_macro/wd_in[17]``. The flow's ECO read -11.5 ps of hold on
the routed database and its hold pass reached -3.7 ps with 52 slower cells. The second repair's
resizing had shortened hold paths that the hold repair before it had met, so hold is now
repaired again after it, and the layout was rebuilt from global route. The sign-off was not
run on the fourth layout.

Fifth layout and its sign-off
-----------------------------

At ``ea82cc9`` the second repair did as in the fourth layout, and the hold repair after it
found 88 endpoints under the flow's 16 ps margin and put 58 hold buffers on them. Detailed
routing ended clean; the flow's ECO read -31.3 ps of setup and +6.9 ps of hold on the routed
database and reached +9.5 and +11.0 ps with 275 flavour swaps, and the final report had no
setup, hold, slew or capacitance miss. ``make signoff FLOW_VARIANT=rel12 SIGNOFF_ARGS=--record``
at ``ea82cc9`` then found every stage up to date by the content of its inputs and ran the
sign-off and the own checks in 24 minutes::

   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   FAIL signoff: clock_tree_func_slow clock_tree_shift_slow utilization

.. list-table:: Own checks of the fifth layout
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, chains 0 to 6 of 1094 or 1095 flops on ``clk`` and chain 7 of 121 on ``reg_clk``
   * - four-state reset run
     - PASS
   * - clock tree, typical and fast corners, both modes
     - PASS
   * - clock tree, slow corner
     - FAIL in both modes: ``clk`` skew 80.9 ps against 80 (``u_core.u_packed_regs``
       ``g_register[6].u_gate.u_icg_2/CLK`` at 246.8 ps to ``g_register[4].value_q[113]/CLK``
       at 327.7 ps), and in ``func`` 8 pixel port registers at +30.2 to +31.2 ps from the
       mean (295.2 ps) against 30
   * - Vt mix
     - PASS, 16.37% SLVT
   * - permute paths
     - PASS, worst +9.5 ps, 7.6% of delay in wire, no overflow
   * - exception report
     - PASS in both modes
   * - views read back
     - PASS, no arc on ``scan_en`` or ``scan_mode`` in the models
   * - layout check
     - FAIL: 107 of the 4,404 permute cells are not in the fence's group
   * - equivalence with release 1.0's RTL
     - PASS, only the 46 changed points differ, 3 flops added
   * - shift hold from the views
     - PASS, +12.86 ps with the kit's Liberty, +11.00 ps matched to the sign-off

The skew and the port registers were met by every earlier layout of the same tree (release
1.0 read 68.4 and +27.6 ps; the fifth layout's figures stand beside the sixth's in section
Sixth layout). The causes, traced on this layout's routed database afterwards
(section Sixth layout), lie in the tree hook, not in the repairs after global route; the
fence's missing cells are the repairs' buffers. The run's ``runs/signoff.csv``,
``runs/permute_paths.txt`` and ``runs/exceptions.txt`` were not committed, because the run
failed its own checks, and ``--release`` was not run.

Sixth layout and its sign-off
-----------------------------

Read on the fifth layout's routed database with its extracted parasitics at the slow corner:

* The two earliest sinks, ``u_core.u_packed_regs.g_register[6].u_gate.u_icg_2`` at -48.4 ps
  from the ``clk`` mean and ``g_register[4].u_gate.u_icg`` at -45.8 ps, were the only sinks on
  a net that also drives tree buffers (``clknet_5_16__leaf_clk``). Both gates clock the head of
  a scan chain. The scan inputs' paths to the chain heads are timed in ``func``, so the heads
  are port registers, and the tree hook's late-port step (``flow/cts_post.tcl``) had raised
  their gates a level for them; its undo check read only the flops below the gate, which the
  raise had left near the mean, not the gate's own clock pin.
* The latest sinks were the flops of the LVT packed-register gates (``ICGx5``, eight flops
  each), up to +32.5 ps, out of reach of the ECO's clock step, which sped up only the cells
  behind the hook's delay buffers.
* The eight ``px_data`` registers at +31.2 ps were behind ``clkdelay_final_12``, which the
  hook's second early-port pass had put ahead of the port gate ``u_pixel_fifo.u_output_gate``
  ``u_icg_6``: that gate's pin was 22.8 ps ahead of the mean while its flops were about 3 ps
  after it, so the 28 ps buffer moved them out of the window.
* The 107 permute cells outside the fence were all buffers of the repairs on the global
  routes (``rebuffer``, ``wire`` and ``load_slew`` cells under ``u_core.u_permute``), which
  joined no group.

The mends, each aimed at one of these causes:

* the undo check of a raised clock gate reads the gate's own clock pin too (``e57ad17``; the
  hook then left all 10 late port registers in place);
* a delay buffer goes in only where it narrows the worst distance from the mean of the pins
  that it moves, a clock gate counted with its flops (the hook logged 67 buffered and 20 kept
  out in its first pass, and 0 and 20 in its second);
* a sink on a net that also drives tree buffers, or more than 40 ps ahead of its clock's mean,
  gets a delay buffer under the same rule (none was found on this tree);
* the flow's ECO gives a faster flavour to every clock gate whose flops are more than 24 ps
  after the mean (23 gates here);
* ``flow/grt_post.tcl`` puts new permute cells into the fence after each of its two repairs,
  before legalization (110 cells joined).

Three commits along the way were run to the tree only and stopped there: ``04baffc`` and
``b982b5d`` found no early sink at 40 ps and no sink on a branch net, because the gates had
not been raised yet when that step ran; ``7a4f221`` took the scan inputs out of the port
registers, which the clock tree report contradicts (it counted 564 port registers against the
hook's 557, and the head of chain 1 was its worst at +28.9 ps on the placement estimate), so
``e57ad17`` took that back and kept only the undo check. On ``e57ad17``'s tree, the clock tree
report read 69.5 ps of skew and +28.9 ps at the worst port register at the placement estimate,
and 72.4 ps and +30.8 ps on the global routes.

``make signoff FLOW_VARIANT=rel12 SIGNOFF_ARGS=--record`` in a fresh clone of ``e57ad17`` with
an empty build folder ran from synthesis to the end of the own checks in 4,769 s (eight
threads; detailed routing 27 minutes at 24 GB). Its tree and placement were identical, by
checksum, to a rebuild of the same commit from the tree in the older clone, which was
stopped at detailed routing. Global route's report read +2.6 ps of setup. The flow's ECO read
-92.2 ps of setup and +8.8 ps of hold on the extracted routed database. Its constraints leave
``scan_en`` free at the ``clk`` period, and 97 of the 107 endpoints under 0 there were
``scan_en`` paths to clock-gate ``SE`` pins; read afterwards in a session of the slow corner
alone with ``constraints/func.sdc``, the same database gave -19.0 ps, 10 endpoints under 0, all
from ``g_imem[0].u_imem.u_macro/rd_out`` into the core (the permute operand registers and
``u_core.rs1_q[2]``). The ECO reached +5.4 and +11.1 ps with 175 flavour swaps (3 behind the delay
buffers, 23 clock gates, 101 for setup and 48 for hold). The sign-off::

   PASS  slack        36 of 36 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 478 s
   PASS  ir           2 of 2 items passed, 508 s
   PASS  routing      6 of 6 items passed, 512 s
   PASS  drc          3 of 3 items passed, 514 s
   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   PASS signoff

.. list-table:: Own checks of the sixth layout
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, chains 0 and 3 of 1095 flops inverting, 1, 2, 4, 5 and 6 of 1094 non-inverting,
       chain 7 of 121 on ``reg_clk`` inverting
   * - four-state reset run
     - PASS
   * - clock tree, every corner, both modes
     - PASS; slow: ``clk`` skew 63.0 ps, latest sink 321.4 ps, worst port register -24.3 ps
       (``u_pixel_fifo.u_output_gate.u_icg_30``), clock-pin slew 62.6 ps
   * - Vt mix
     - PASS, 16.35% SLVT
   * - permute paths
     - PASS, worst +5.4 ps, 10.4% of delay in wire over 100 endpoints, no overflow
   * - exception report
     - PASS in both modes
   * - views read back
     - PASS, no arc on ``scan_en`` or ``scan_mode`` in the models
   * - layout check
     - PASS, all 4,407 permute cells in the fence
   * - equivalence with release 1.0's RTL
     - PASS, only the 46 changed points differ, 3 flops added
   * - shift hold from the views
     - PASS, +12.97 ps with the kit's Liberty, +11.11 ps matched to the sign-off

.. list-table:: Sign-off figures, release 1.1 (``rel_syntax``), the fifth release 1.2 layout and run ``rel12``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fifth layout
     - ``rel12``
   * - setup, slow (ps)
     - +8.4
     - +9.5
     - +5.4
   * - hold, fast, both modes (ps)
     - +11.6
     - +11.0
     - +11.1
   * - ``clk`` latest sink and skew, slow, own report (ps)
     - 329.9, 67.9
     - 327.7, 80.9
     - 321.4, 63.0
   * - ``clk`` port registers from the mean, slow, own report (ps)
     - +27.3
     - +31.2
     - -24.3
   * - IR drop
     - 2.52%
     - 2.53%
     - 2.53%
   * - power (mW)
     - 50.01
     - 50.03
     - 49.97
   * - placed cells
     - 65,604
     - 65,591
     - 65,534

``signoff run signoff/vdp.toml -D variant=rel12 --release --out build/signoff/vdp_release`` on
the same layout, with the run's records committed (``bfbbd6b``): in 573 s::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vdp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Commit ``614cb81`` changed only comments in ``flow/cts_post.tcl``, ``flow/cts.mk`` and
``flow/eco.tcl``. ``make signoff FLOW_VARIANT=rel12 SIGNOFF_ARGS=--record`` in a fresh clone of
it with an empty build folder (4,412 s) ended ``SIGNOFF PASS vdp: 28 passed`` and ``PASS
signoff``, and left ``runs/signoff.csv``, ``runs/permute_paths.txt`` and
``runs/exceptions.txt`` as committed. Its flow ECO logged the same figures, its final netlist
and DEF equal run ``rel12``'s byte for byte, its SPEF differs only in the date line, and
KLayout's layout comparison finds the two GDS files identical (they differ only in the dates
of the cell records).

Ports at a reset, late resolution
---------------------------------

Release 1.2's documents first told a sender on ``bs_`` or ``rf_`` to raise valid for a new word
no earlier than the fourth ``clk`` edge after ``rst_n`` rises. That holds only when the reset
synchronizer's first stage takes the rise at the first edge. When it resolves late, the core
leaves reset at the fourth edge, the discard flag is set at that edge, and a word whose valid is
first high there is taken and dropped. The RTL was not changed; the interface document (section
Ports at a reset), the integration notes (section Release 1.2) and the README now give the fifth
edge, and the three cases.

Simulation always takes the rise at the first edge, so the bench sees only the early case. The
release check (``tests/release/vdp_release_tb.sv``, ``make release-check``) runs the patched
copy's RTL in Icarus and makes the late case by holding ``u_core_reset_sync.stage1_q`` at 0
through the first edge after the rise. For each port, with valid from before the rise and from
edges 1 to 7, and each resolution, it checks the edge at which the core leaves reset (3, or 4
late), that ready is first high two edges later and no transfer completes at the first three
edges, and the number of words stored (the bitstream FIFO's writes, the ring's word count).
Since commit ``881ad3a`` it also holds valid through the reset, drops it for edges 5 and 6
without a transfer, which the transfer rules do not allow, and raises it again from edge 7: the
new word is kept, because valid has not been high since the release.
``tests/release/faults.sh`` then runs it on release 1.0's RTL, which has no discard flags, on
the patched copy with each port's discard flag never set (``eco/faults/held_stream_word.patch``,
``eco/faults/held_fill_word.patch``), and, since ``881ad3a``, with the flags cleared only by a
taken word (``tests/release/discard_clear_on_take.patch``); the check must fail on each. ``make
source`` and ``make release-check`` in a fresh clone of commit ``5e92f04`` (output in
``runs/release_check.txt``; a run at ``3b54d08``, before the dropped-valid case and the third
bad input, gave the same lines for the cases that it had)::

   bs_ word, valid from edge 4, early resolution      core leaves reset at edge 3, ready first at edge 5, taken at edge 5, kept
   bs_ word, valid from edge 4, late resolution       core leaves reset at edge 4, ready first at edge 6, taken at edge 6, dropped
   bs_ word, valid from edge 5, late resolution       core leaves reset at edge 4, ready first at edge 6, taken at edge 6, kept
   rf_ word, valid from edge 4, late resolution       core leaves reset at edge 4, ready first at edge 6, taken at edge 6, dropped
   rf_ word, valid from edge 5, late resolution       core leaves reset at edge 4, ready first at edge 6, taken at edge 6, kept
   rf_ word, valid from before the rise, low at edges 5 and 6, late resolution core leaves reset at edge 4, ready first at edge 6, taken at edge 7, kept
   PASS release
   PASS release faults: release_1_0 fails the check (19 FAIL lines)
   PASS release faults: held_stream_word fails the check (10 FAIL lines)
   PASS release faults: held_fill_word fails the check (10 FAIL lines)
   PASS release faults: discard_clear_on_take fails the check (19 FAIL lines)
   PASS release faults

The check reads only the RTL and changes no input of the layout or the sign-off, so run
``rel12``'s records stand. It was not part of that run's ``make signoff``; ``make
signoff-checks`` calls it since, and so does ``make ci``, and the sign-off at ``cfd0da2``
(section Bench of release 1.2: a second mutant draw) ran it in its form before ``881ad3a``. It
names a flop and two counters of the RTL, so it does not run on the netlist.

Bench of release 1.2: a second mutant draw
------------------------------------------

``signoff run signoff/vdp.toml --only mutants --seed 2`` draws 50 mutants other than the
sign-off's. On release 1.2's bench five survived, all in release 1.0 logic: 21 (a bit of the
third scale term in dequantizer lane 4), 25 (bit 3 of the odd input of a Hadamard butterfly), 23
(``u_reg_reset_to_core.stage3_q`` stuck at 1), 90 (``id_valid_q`` loaded with 1 outside a
redirect) and 92 (the permute unit's operand gate held open). Read from the RTL: 21 shows only
in an ``xldc`` at a qP under 6, where nothing is shifted; 25 only where a DC transform's
dequantized input has bit 3 set, which needs qP / 6 of 3 or less (of exactly 3, an odd scale
factor), and no case ran a DC transform at such a qP; 90 lets the instructions behind an
``ecall`` or ``ebreak`` issue while the halt drains, and no case looked at what they change.

Commit ``cfd0da2`` adds two cases to the bench patch, both in ``test=isa``, from the patched
generator: ``xform_values`` decodes a luma DC, a chroma DC and a 4x4 block at 20 qPs (every qP %
6, qP / 6 from 0 to 8) and sends out ``xldc``, ``xcdc`` and ``xrec``; ``halt_shadow`` ends each
of three steps in an ``ecall`` or ``ebreak`` with two register writes, a store, a ``pxout`` and
a jump behind it, and the next step sends the registers and the memory word out. The other cases
are generated unchanged. The same draw on the patched copy then caught 21, 25 and 90 in
``test=isa``; 23 and 92 survive. The bench notes of the patched copy (``tb/README.md``, section
Mutants 23 and 92 of a second draw) give why no run written from the specification can catch
them: 23 changes only whether a register-port request abandoned by ``reg_rst_n`` takes effect,
which the interface document leaves open, and 92 loads operands in cycles in which no state
takes them. Those reasons were read from the RTL; no proof or lockstep simulation of the two was
run.

The bench is an input of the sign-off, so ``make signoff FLOW_VARIANT=rel12
SIGNOFF_ARGS="--record -j 8"`` ran in the clone of run ``rel12-r`` fast-forwarded to
``cfd0da2``. No stage input had changed, so the flow rebuilt nothing and the sign-off and every
own check ran on release 1.2's layout (1,567 s)::

   PASS  bench        16 of 16 items passed, 511 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  gatesim      24 of 24 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 813 s
   PASS  faults       10 of 10 items passed, 180 s
   SIGNOFF PASS vdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   ...
   PASS signoff

The records it wrote (``runs/signoff.csv``, ``runs/permute_paths.txt``, ``runs/exceptions.txt``)
equal the committed ones: coverage stays at 100% of lines and 99.79% of branches, and the
sign-off's own draw at 30 of 30 and 19 of 20. A first try of the same run with the sign-off on
all 15 cores was killed by the kernel for want of memory during the faults check, which builds
a bench for each planted fault at once (about 3.7 GB each); the Makefile now gives the sign-off
eight cores (``SIGNOFF_JOBS``).

``signoff run signoff/vdp.toml -D variant=rel12 --release -j 8 --out build/signoff/vdp_release``
on the same layout at ``cfd0da2`` (932 s)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vdp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
