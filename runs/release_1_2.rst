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
out anew from synthesis of the patched copy, with release 1.0's flow, outline, macros, pins and
pin order. The ECO scripts of release 1.1 stay in ``eco/`` and run at commit ``4d08736``.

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
