Hand-off views of run r10
=========================

The hand-off views of run r10 were rebuilt with the views recipe that writes stand-alone
constraints, and then read back in fresh sessions as the subsystem will read them. The views
went to a scratch folder, so that the views of record in ``build/views/r10`` stayed as they
were. The ``-o`` options keep make from restamping or rebuilding the r10 results, and
``LOGS`` and ``LOG_DIR`` keep the sessions' logs out of r10's log folder::

   make views FLOW_VARIANT=r10 VIEWS=$SCRATCH/r10 NUM_CORES=1 LOGS=$SCRATCH/logs LOG_DIR=$SCRATCH/logs \
     -o $PWD/build/flow/results/asap7/vdp/r10/views.inputs -o $PWD/build/flow/results/asap7/vdp/r10/6_final.gds
   make read-views FLOW_VARIANT=r10 VIEWS=$SCRATCH/r10

``make views`` took 5 min 25 s on one thread and ``make read-views`` 2 min 19 s. The LEF, the
Liberty models, the netlist and the SPEF are the same files as before, and only the two SDC
files are new.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` are written from a session of each mode and corner on
``6_final.odb`` with ``6_final.spef``, the corner's Liberty and the routed tree, with the
sign-off's mode and corner variables and without the layout flow's ``SCAN_EN_FREE``. Each
command of the mode's SDC is run as ``read_sdc`` runs it and written with the arguments that
the timer received, under its original comments. The sign-off's clock arrival helper, its
variables and the conditions are resolved away, so the files contain plain SDC and name the
register clock pin that each port delay refers to. The last corner's session writes the file
only if every comment of the original is kept, the count of each exception and case-analysis
command and of ``create_clock`` is unchanged, and no ``/opt/signoff``, ``source``, ``set``
or ``if`` is left.

The helper picks the register nearest the mean clock arrival in each corner's session, and
in r10 the three corners pick different registers. The first version took the slow corner's
picks, and at the fast corner the hand-off then read up to 1.05 ps more setup slack than the
flow's own session, over the 1 ps allowed::

   FAIL shift fast worst setup slack 3677.9377468457305 ps differs from the original's 3676.892 ps by more than 1 ps

The recipe now takes, for each clock, the register whose largest distance from the mean over
the three corners is least, which is the helper's own rule for a session of several corners.

.. list-table:: Hand-off worst setup slack less the flow session's (ps)
   :header-rows: 1

   * - Mode and corner
     - Slow corner's register
     - Register nearest at every corner
   * - func typical
     - 0.43
     - -0.03
   * - func fast
     - 0.89
     - 0.05
   * - shift typical
     - 0.88
     - 0.13
   * - shift fast
     - 1.05
     - 0.00

.. list-table:: Reference registers in the hand-off
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Largest distance from the mean
   * - func
     - ``u_interp.b1_q[40]$_DFF_P_``
     - ``u_reg_bridge.reg_rdata[3]$_DFFE_PP_``
     - 0.02 ps and 0.34 ps
   * - shift
     - ``u_cavlc.block_type_q[0]$_SDFFE_PP0P_``
     - ``u_core_reset_to_reg.stage3_q$_DFF_P_``
     - 0.11 ps and 7.22 ps

Timing from the views
---------------------

Each mode was timed at each corner in OpenSTA from ``vdp.v``, ``vdp.spef``, the hand-off SDC
and the kit's Liberty. The netlist, the SPEF and the SDC were read without a warning. The
constraints that OpenSTA held (``write_sdc``, 1,207 commands in ``func`` and 1,213 in
``shift``) equal those of the flow's session line for line, once the reference pins are left
out. The worst slack is within 0.13 ps of the flow's session everywhere, and the flow
session's ``func`` figures equal those of the sign-off record. The SRAM macros have
typical-corner models only, so every figure here on a path through them is an estimate.

.. list-table:: Worst slack (ps), hand-off SDC in OpenSTA against the original in the flow's session
   :header-rows: 1

   * - Mode and corner
     - Setup, hand-off
     - Setup, original
     - Hold, hand-off
     - Hold, original
   * - func slow
     - 13.82
     - 13.82
     - 24.49
     - 24.49
   * - func typical
     - 218.65
     - 218.68
     - 14.35
     - 14.35
   * - func fast
     - 307.93
     - 307.88
     - 5.34
     - 5.34
   * - shift slow
     - 3418.40
     - 3418.41
     - 3.39
     - 3.39
   * - shift typical
     - 3584.53
     - 3584.40
     - -0.79
     - -0.79
   * - shift fast
     - 3676.89
     - 3676.89
     - -6.05
     - -6.05

Abstract and models
-------------------

OpenROAD read ``vdp.lef`` over the kit's technology LEF and the three Liberty models without
a warning::

   vdp: 194.67 x 162.54 um
   VSS: GROUND, 9 straps on M9
   VDD: POWER, 9 straps on M9
   395 signal pins
   east pins: 130 in the order of pixel_pin_order.txt

Every signal pin touches the edge that the pin table gives it, on M4 or M6 on the west and
east edges and on M5 or M7 on the north and south edges (``IO_PLACER_H`` and
``IO_PLACER_V``). The models hold the same pins as the LEF. Every input of the four
interfaces has one setup and one hold arc and every output one delay arc, all against the
interface's clock. The model constraints beside each Liberty file hold no
``set_driving_cell``, so no driver is counted into the arcs. Each arc leaves slack against the
internal margin of the timing budgets, counted from the midpoint of the model's early and late
clock tree paths (265.2 ps for ``clk`` and 76.0 ps for ``reg_clk`` at the slow corner):

.. list-table:: Least slack against the internal margin at the slow corner (ps), model and flat timing
   :header-rows: 1

   * - Interface
     - Input setup
     - Input hold
     - Output, 10 fF
   * - bitstream
     - 399.0 / 344.8
     - 108.7 / 77.6
     - 200.2 / 271.8
   * - reference fill
     - 256.3 / 197.8
     - 44.4 / 29.2
     - 223.7 / 233.1
   * - pixel output
     - 144.4 / 60.7
     - 146.0 / 135.1
     - 127.2 / 190.5
   * - register port
     - 2671.3 / 2630.0
     - 29.4 / 30.3
     - 2472.7 / 2556.8

The flat figures are lower on inputs, because they include the ``BUFx4_ASAP7_75t_L`` driver
and its edge (``px_ready`` spends 23.9 ps at the port and meets its first buffer with a
46 ps edge), and count from the reference register's late arrival (293.9 ps) rather than
from the midpoint. The typical and fast models pass the same way.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``func.sdc`` source copy with the reset pins' hold false path and its comment under
       ``if {0}``
     - ``hand-off func constraints lost the comment '# an asynchronous reset pin has no hold
       check'``, and ``make`` stops
   * - the same with the comment left outside
     - ``hand-off func constraints hold 2 set_false_path where the original has 3``
   * - hand-off ``func.sdc`` without ``set_false_path -hold -from [get_ports {rst_n
       reg_rst_n}]``
     - ``func.sdc lacks: set_false_path -hold -from [list [get_ports {reg_rst_n}] [get_ports
       {rst_n}]]`` at every corner, with the worst slack unchanged
   * - ``vdp.lef`` with ``bs_ready`` moved to the south edge
     - ``pin bs_ready touches {south}, not the north edge``

The last two were read together and ended ``FAIL read-views: abstract timing_func_slow
timing_func_typical timing_func_fast``.

Open and not checked
--------------------

In ``shift`` the kit's clock-gate Liberty disagrees with the sign-off's reading. Its
``CLK`` to ``GCLK`` arc carries the condition ``(ENA) + (!ENA * SE)``, and with ``scan_en``
held at 1 the helper finds the clock arrival of only 744 of the 7,654 ``clk`` registers and
12 of the 121 ``reg_clk`` registers. The sign-off reads a copy of the SEQ Liberty without that
condition, and a session with that copy counted every register and gave the sign-off's
``shift`` figures at the slow corner (3384.57 ps setup, 24.49 ps hold against 3418.40 ps and
3.39 ps). So ``shift.sdc`` refers to other registers than the sign-off's ``shift`` sessions did
(``u_xform.coef_now_q[126]$_DFF_P_`` and ``u_reg_bridge.even_instruction_q[13]$_DFF_P_`` at
the fast corner), and ``shift`` read from the views with the kit's Liberty shows hold of
-0.79 ps and -6.05 ps at the typical and fast corners, where the sign-off passed. Both are
input paths measured from the ``reg_clk`` register 7.22 ps off the mean (``reg_req`` into
``u_reg_bridge.request_q$_DFF_P_``, and at the fast corner also ``reg_rst_n`` into
``u_reg_reset_to_core.stage1_q$_DFF_P_`` at -5.60 ps). Every project script that times
``shift`` with the kit's Liberty sees the same.

The model's arcs are checked against an estimate of the mean clock arrival, and the output
hold is not checked from the model, which holds one delay table for each output arc. The
``func`` model was written with the layout flow's ``SCAN_EN_FREE``, so ``scan_en`` had arcs in
it (section Models with scan_en held). The GDS is copied and not read back. Each OpenSTA
session reports 312 drivers without parasitics (292 clock-tree load cells, 12 clock-tree delay
buffers and 8 tie cells) in the flow's own SPEF. Run r11 has not been read.

Hand-off views of run r12
-------------------------

``make signoff FLOW_VARIANT=r12 SIGNOFF_ARGS=--record`` at commit ``d9444cc`` built the
views of the closing run with the same recipe and ran ``make read-views`` on them, which
ended ``PASS read-views``. The constraints that OpenSTA held equal those of the flow's session
in every mode and corner, once the reference pins are set aside. Worst slack from the views in
plain OpenSTA (ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Sign-off hold of r12
   * - func slow
     - 9.93
     - 32.91
     - 32.91
   * - func typical
     - 228.73
     - 21.98
     - 21.99
   * - func fast
     - 322.05
     - 11.57
     - 11.31
   * - shift slow
     - 3384.61
     - 30.77
     - 32.91
   * - shift typical
     - 3563.79
     - 14.87
     - 21.99
   * - shift fast
     - 3663.79
     - 2.06
     - 11.31

In ``func`` the views agree with the sign-off within 0.3 ps. In ``shift`` they read less
hold at the typical and fast corners. OpenSTA with the kit's Liberty passes no clock through
a clock gate whose SE is held at 1, so the helper measures only the ungated registers for the
mean there, the hand-off ``shift.sdc`` names a reference register near that mean, and the
register-port inputs read up to 9.3 ps less hold than in the sign-off, which reads the gates'
arcs without their condition. The ``shift`` figures from the views are therefore not those of
the sign-off, and the hold margin of 10 ps holds for them at the slow and typical corners but
not at the fast one (2.06 ps). This is
left open. The abstract and the three models passed as in r10, with the least input hold
against the internal margin at 88.2 ps on the reference fill at the slow corner.

Models with scan_en held
------------------------

The layout flow exports ``SCAN_EN_FREE = 1`` into every flow call, the views stage included,
and ``func.sdc`` holds ``scan_en`` at 0, and gives it its ``reg_clk`` input delay, only when
that variable is unset. ``flow/views.tcl`` unset it for the hand-off SDCs but not before
``write_timing_model``, so every model carried setup and hold arcs on ``scan_en`` against
``clk`` and ``reg_clk`` and was characterized with every scan-flop and clock-gate ``SE`` path
live. The sign-off never times these pins in ``func``.

The script now unsets the variable once, ahead of both branches, so the models are written
under the ``func`` constraints as signed off. ``scripts/read_views.tcl`` fails on any model
arc whose pin or related pin is ``scan_en`` or ``scan_mode``, and on a ``scan_in`` or
``scan_out`` arc against another clock than its chain's (``reg_clk`` for chain 7, ``clk`` for
the others).

Both were tried on the first routed layout of run ``rel12`` (commit ``37e8527``, section First
layout of the release 1.2 record). The views written there by the
previous script, read back with the new check, failed at every corner::

   FAIL vdp_slow.lib: scan_en has a hold_rising arc against clk, but func holds scan_en at 0
   FAIL vdp_slow.lib: scan_en has a setup_rising arc against clk, but func holds scan_en at 0
   FAIL vdp_slow.lib: scan_en has a hold_rising arc against reg_clk, but func holds scan_en at 0
   FAIL vdp_slow.lib: scan_en has a setup_rising arc against reg_clk, but func holds scan_en at 0
   slow: 4 arcs on scan_en or scan_mode, 24 on the scan chain ports
   FAIL read-views: abstract

The views recipe's commands then wrote the views of the same layout with the fixed script
into a scratch folder, one corner at a time on four threads (3 min 47 s), and ``make
read-views`` on them ended ``PASS read-views``, with ``0 arcs on scan_en or scan_mode, 24 on
the scan chain ports`` at each corner. A copy of the fixed slow model with a hold arc added
on ``scan_mode`` and one ``scan_in[0]`` arc moved to ``reg_clk`` failed on both.

.. list-table:: Models of the first rel12 layout from the previous and the fixed script
   :header-rows: 1

   * - Corner
     - Arcs, previous / fixed
     - ``scan_en`` setup against ``clk``, previous (ps)
     - ``scan_en`` hold against ``clk``, previous (ps)
     - ``scan_en`` arcs, fixed
   * - slow
     - 618 / 614
     - 363.4 rise, 393.1 fall
     - 171.6 rise, 179.6 fall
     - 0
   * - typical
     - 618 / 614
     - 319.9 rise, 364.3 fall
     - 119.1 rise, 120.6 fall
     - 0
   * - fast
     - 618 / 614
     - 303.9 rise, 352.2 fall
     - 89.6 rise, 92.2 fall
     - 0

The four ``scan_en`` arcs are the only change in the models, and every other arc's table is
the same to the last digit. The LEF, the netlist and both hand-off SDCs are the same files.
The check was not run through ``make views`` or ``make eco-views`` themselves, because the
layout's results were read from another build folder, and the models were not timed in a
subsystem.

On release 1.2's layout (run ``rel12``, ``make signoff`` in a fresh clone of ``e57ad17``), the
views were written by ``make views`` with the fixed script, one corner in each session, and
``make read-views`` ended ``PASS read-views`` with ``0 arcs on scan_en or scan_mode, 24 on the
scan chain ports`` at the slow, typical and fast corners. Both shift-hold readings of those
views passed at the fast corner: +12.97 ps with the kit's Liberty and +11.11 ps matched to the
sign-off.
