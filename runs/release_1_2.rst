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
