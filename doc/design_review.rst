=================
vdp design review
=================

Release 1.0
===========

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Findings R1 to R14 come from that
review. A second reading of the plan and the requirements, in which nothing
was run, gave the cases S1 to S6. Every fix is part of the specification. A
bench run is named by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The coefficient buffer has one port. A ``cflush`` writing in EX and
       the next transform reading in ID use it at the same edge, and one
       access is lost.
     - high
     - The flush owns the port in EX, and a transform read in ID waits one
       cycle.
     - bench run ``test=hazards``: a flush followed at once by a transform
       of the same half and of the other half
   * - R2
     - A stall after an SRAM read loses the data. When a store's
       read-modify-write or a full pixel FIFO holds a buffer-sourced
       instruction in EX, the macro output is already unknown. The
       write-port reservation also slips, and two writes collide.
     - high
     - Every stall is decided in ID, including the store's extra cycle,
       the pixel FIFO's free-entry check and the CAVLC window check.
     - bench runs ``test=hazards`` and ``test=backpressure``: stores
       followed by buffer-sourced operations, a full pixel FIFO during
       buffer-sourced pushes, with the fill active
   * - R3
     - No write-after-write check. A long-latency interpolator result
       overwrites a later load to the same register.
     - medium
     - An instruction whose destination still has a write in flight waits
       in ID.
     - bench run ``test=hazards``: an interpolator operation and then a
       load to the same destination, result checked
   * - R4
     - The packed ports cannot carry reconstruction. The residual takes two
       writes a block and the addition needs a third operand, so a block
       costs three or four write cycles against the transform's two.
     - high
     - The transform adds its residual to a prediction operand and clips,
       so a block takes one packed write. The DC transforms write two
       registers once a macroblock.
     - bench run ``test=workload``: FIGURE transform_cycles_per_block over
       a burst of ``xrec``, at most 2.0
   * - R5
     - Vertical and centre positions over a whole 16x16 partition give 6.1
       pixels a cycle at 8 lanes, and more than 12 lanes do not fit the
       two-word window.
     - medium
     - A 32-byte window and a five-row history give ``INTERP_LANES`` pixels
       a cycle at every position in steady state. The whole-partition rate
       is stated on its own. The lane count was limited to 4 to 12, and
       later to 4 or 8 (S6).
     - bench run ``test=workload``: FIGURE luma_pixels_per_cycle at
       positions b, h and j, at least 1.0 a lane
   * - R6
     - A synchronous reset misses flops behind a closed clock gate. From a
       random start a gated valid flag survives the reset.
     - high
     - The clock gates of cleared flops are forced on while their domain's
       reset is asserted. The scalar and packed registers, which a reset
       keeps, are clocked only by their writes, because an open gate would
       load them from their data inputs.
     - bench runs ``test=resets`` from a randomized state and
       ``test=reset_state`` (registers kept through each reset), and the
       sign-off gate-level runs from random starts
   * - R7
     - A port completes a handshake in the first cycle of reset, and a
       status read during a core reset returns cleared data.
     - medium
     - Readies and ``px_valid`` are forced low one synchronizer stage ahead
       of the logic reset (the second of three stages since S3). A core
       reset withholds ``reg_ack`` until the request has completed after
       the reset.
     - bench runs ``test=resets`` (each reset in mid-traffic on every port)
       and ``test=reset_cdc`` (a status read during ``rst_n``)
   * - R8
     - A registered ``px_ready`` cannot carry a valid/ready transfer from
       the sending side, so a word is sent twice or dropped.
     - high
     - ``px_ready`` drives the load enable of the pixel output register
       directly.
     - bench run ``test=backpressure``: ``px_ready`` toggled at random in
       every cycle, with duplicate and drop checks
   * - R9
     - The register-port budget also covered ``reg_rst_n`` and ``reg_clk``,
       which clashes with the reset's asynchronous bound (-0.88 ns in
       ``func``).
     - high
     - The port limits name only the register-port handshake pins. The
       reset pins are asynchronous inputs in ``func`` and test inputs in
       ``shift``.
     - ``signoff run --early`` in CI (constraints), then the full sign-off
       run
   * - R10
     - Sign-off holds port registers within 30 ps of the mean at every
       corner, which is tighter than the 80 ps skew cap.
     - medium
     - Port registers arrive within 30 ps of the mean clock arrival at
       every corner.
     - sign-off timing (clock checks) and the project's clock script on
       the final layout
   * - R11
     - Program load writes 32 bits into 64-bit instruction words without a
       write mask, so the second write of a word overwrites the first.
     - medium
     - The bridge pairs the instructions and writes whole words, even
       address first.
     - bench run ``test=program_load``: every loaded word checked by
       execution, including an odd-length program
   * - R12
     - A cell limit of 100,000 lets a netlist far over the 50,000 estimate
       pass the size check.
     - medium
     - None. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The lane count is
       chosen to come nearest 50,000, and the count is tracked.
     - cell count of every synthesis, recorded in ``runs/``
   * - R13
     - Insertion delay and skew are not limits of the sign-off command.
     - medium
     - None in the limits. The command counts only the level's registers
       and not the SRAM clock pins, so the project's script measures every
       sink at every corner, and ``make signoff`` fails on a miss.
     - the project's clock script on the final layout, in ``make signoff``
   * - R14
     - The ID path from the instruction SRAM through decode and the pointer
       adder to the buffer addresses has little margin, with about 280 um
       of wire.
     - risk
     - The instruction memories and the ring banks share the west side,
       and the path is judged at the first placement.
     - placed timing at SS of the trial netlist (the CI flow through global
       placement), recorded in ``runs/``
   * - S1
     - A reference read did not wait for its pixels. A ring read of a word
       that the fill had not yet written returned stale data.
     - high
     - A ring read waits in ID until every word that it uses has been
       filled, and does not claim its bank while it waits, so the fill
       goes on. The fill count is cleared on reset.
     - bench runs ``test=ring_wait`` and ``test=resets``
   * - S2
     - The last syntax elements of a stream stalled forever, because after
       the last word the window never reaches the longest code.
     - high
     - ``BS_END``, a register-port bit that the host sets after the last
       word. With it set and the FIFO empty, missing bits read as zero.
     - bench run ``test=stream_end``
   * - S3
     - With two-stage synchronizers the stage ahead of the logic reset is
       the first one, which can be metastable, and it gated the port
       handshakes.
     - high
     - Three-stage synchronizers. The handshakes are forced low from the
       second stage and the logic is reset from the third. Nothing but the
       second stage reads the first.
     - bench runs ``test=resets`` and ``test=reset_cdc``, and the sign-off
       crossing check
   * - S4
     - Decoded motion vectors had no path to the frame fetch unit, so no
       reference block could be requested.
     - high
     - Mailbox registers (``MBOX0`` to ``MBOX3``, ``MBOX_COUNT``,
       ``MBOX_DONE``) that the host reads and answers through the register
       port, and a specified row order and alignment of the fill.
     - bench runs ``test=workload`` (the bench serves the mailbox as host
       and frame fetch unit) and ``test=ring_wait``
   * - S5
     - A core reset between the two writes of a pair cleared the held even
       instruction after it had been acknowledged, and the odd write then
       stored a corrupt word.
     - medium
     - The even instruction is held in a ``reg_clk`` register that
       ``rst_n`` does not clear, and the odd request carries both halves.
       ``reg_rst_n`` clears it, and the pair is then reloaded.
     - bench runs ``test=program_load`` and ``test=reset_cdc``
   * - S6
     - The lane rule (4 to 12 lanes, nearest 50,000 cells) could choose a
       count that cannot reach its rate on legal partition widths, such as
       12 lanes on a 16-wide partition.
     - medium
     - ``INTERP_LANES`` is restricted to 4 or 8, and the rate is measured
       on legal widths (4, 8 and 16).
     - bench runs ``test=lanes`` and ``test=workload``

Release 1.1
===========

Release 1.1 adds ``STATUS.SYNTAX`` as a functional ECO on the routed layout of
release 1.0. Because the change alters the architecture, its plan was
reviewed before it was built. A first reading of the plan gave E1 to E6,
which were fixed in the plan. A second review worked concrete cases through
the corrected plan, the function and the release 1.0 RTL, model and flow,
and gave R1 to R11, which are numbered apart from the findings above. It ran
nothing but a count of the code tables in the RTL and the model. Every fix
is part of the specification, the interface document or the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A total_zeros above maxNumCoeff - TotalCoeff was not a syntax
       error. Release 1.0 places its level on the DC slot of an AC block
       (TotalCoeff 1, total_zeros 15), and the bit stayed clear.
     - high
     - Such a total_zeros sets ``SYNTAX``, judged with the latched type.
     - bench run ``test=syntax`` (total_zeros above maxNumCoeff -
       TotalCoeff, one case per block type) and the case table in
       ``tests/cases`` of the patched copy
   * - E2
     - maxNumCoeff was taken from the type latched by the block before, so
       a legal 16-coefficient luma block after an AC block set the bit.
     - high
     - ``ctok`` judges TotalCoeff against the type in its own instruction.
     - bench run ``test=syntax``: a legal 16-coefficient luma block after
       an AC block
   * - E3
     - The detailed router moves untouched neighbours and clock trunks.
       Release 1.0 has 1.3 ps of hold above the 10 ps margin and a ``clk``
       port register at +27.6 ps of its 30 ps window.
     - high
     - Every untouched net, clock nets included, is held while the changed
       nets are routed, and the ECO stage checks hold and the clock tree
       itself before its database is used.
     - the ECO stage's held-net routing (``eco/held_route.py``), its hold
       and clock tree checks (``eco/check.tcl``,
       ``scripts/clock_tree_report.tcl``) and the ``[frozen]`` figures of
       ``signoff/vdp_eco.toml``
   * - E4
     - A cells-added goal from a by-name difference of two syntheses
       measures nothing, because gate and net names move between
       syntheses.
     - medium
     - The goal is the fan-in cones of the changed registers in the patched
       synthesis, dead gates swept, counted before the first ECO run.
     - the cone count of ``eco/cone.py`` from the patched synthesis
       against the ``[frozen]`` cells_added (goals in
       ``signoff/vdp_eco.toml``)
   * - E5
     - A new flop behind a CAVLC clock gate is not cleared by ``START``,
       since those gates are closed while the core is halted.
     - high
     - The flop hangs on an ungated ``clk`` leaf.
     - bench run ``test=syntax`` (set, halt, ``START``, read ``STATUS``)
       and the sign-off equivalence check against the patched synthesis
   * - E6
     - CI ran mutants and coverage only on the base, whose RTL and bench
       are locked, so the patched RTL, the only RTL that can change, had
       none.
     - medium
     - CI also runs the ECO configuration on the patched copy.
     - CI: the ECO configuration with design, bench, coverage and mutants
       on the patched copy
   * - R1
     - The result after a syntax error was undefined, and the model stopped
       on each. A ``ctok`` on 16 zero bits at nC 0 consumes no bits in the
       RTL, so a later ``cue`` reads the same zeros and no case could
       decode past an error.
     - high
     - The model sets the bit and goes on under a stated guess of the
       result. Each case realigns on the stream after the corrupt decode,
       and the generator replays it under four guesses of what the decode
       consumes and returns, so that no checked output depends on it. The
       specification keeps the result undefined, and the equivalence check
       of the two releases' RTL holds the block to release 1.0 there.
     - bench run ``test=syntax``: every corrupt step decodes a legal block
       after the error; ``tests/gen_cases.py`` replay; ``eco/equivalence.sh``
   * - R2
     - The start database has fillers in every row, so there are no free
       sites, and the ``[frozen]`` placement check fails on any start cell
       removed.
     - high
     - The fillers and decaps under the new cells are taken out and their
       gaps refilled, and the ``[frozen]`` except list names them with its
       reason.
     - ``eco/functional.py`` and the ``[frozen]`` except list
   * - R3
     - Extraction in the session that writes the database drops the
       router's patch wires, and estimated wires cannot resolve 1.3 ps of
       hold.
     - high
     - The database is written as routed. Extraction runs in a session of
       its own, and hold and the clock tree are timed on its parasitics.
     - ``eco/check.tcl``: extraction in a session of its own, the database
       written as routed
   * - R4
     - The 1.0 decoder accepts ``000010`` and ``000111`` in the nC 8 to 16
       table, so a detector that taps a decoder length of 0 misses them.
     - medium
     - The detection terms list the missing codes of each table, as the
       specification does.
     - bench run ``test=syntax``, cases ``syntax_tables``, one for each
       table
   * - R5
     - The function contradicted itself on a ``clvl`` past TotalCoeff and a
       ``crun`` past TotalCoeff - 1 that read a corrupt code.
     - medium
     - An element read by any instruction sets the bit. Decoding past the
       block does not set it by itself.
     - specification rule only; no bench case reads a corrupt code past
       the block (listed as open in the README)
   * - R6
     - The rule in core cycles cannot be checked at the ports, and the plan
       allowed a set one or more cycles after EX.
     - medium
     - The set stays at the end of EX. The specification and the interface
       give the host-visible rule: set at least 3 ``clk`` cycles before a
       later halt can raise ``HALTED``.
     - bench run ``test=syntax``: ``HALTED`` polled after a corrupt decode
       that is followed by a halt
   * - R7
     - The new hold paths (the capture behind the bridge's read-data clock
       gate, a scan hop with no logic) and the clock leaf were not in the
       cells-added goal.
     - medium
     - The new flop takes the clock leaf of its scan neighbour and is
       stitched after it. The two input hold cells have a goal line of
       their own.
     - hold in ``eco/check.tcl``, and the goal lines of
       ``signoff/vdp_eco.toml``
   * - R8
     - No check held the patched RTL to release 1.0. A patch that sets bit
       3 of every register read while ``SYNTAX`` is set passes every other
       check.
     - medium
     - An equivalence check of the release 1.0 RTL against the patched RTL.
     - ``eco/equivalence.sh``, run in ``make signoff`` for the ECO
   * - R9
     - The mutant draw and the line coverage bar seldom reach the new
       terms. A set that wins over the core-reset clear survives.
     - medium
     - A fault entry for the terms that the ports can show, each of which
       must fail the bench: the ``START`` clear, total_zeros in AC blocks,
       the type of ``ctok``, the flop's clock, ue(v) and se(v), and the nC 8
       to 16 codes. A set that wins over the core-reset clear cannot be
       seen at the ports, because the core reset lasts three cycles and
       clears the bit on the next edge.
     - ``[[fault]]`` entries in ``signoff/vdp_eco.toml``, all six caught
       by the bench
   * - R10
     - No case wrote ``START`` while the core runs, so a clear on any
       ``START`` passed every case.
     - medium
     - None in the design, which clears only on a ``START`` that meets a
       halted core. A bench case was added.
     - bench run ``test=syntax``: ``START`` while the core runs keeps
       ``SYNTAX``
   * - R11
     - The documents would keep the release 1.0 counts of scan-flop
       ``SE`` pins and chain lengths, because the exception report fails on
       classes and not on counts.
     - low
     - The exception report and the scan shift are run on the ECO
       database, and the counts are given for release 1.1.
     - the ECO's exception report and scan shift run on the release 1.1
       layout (``make eco-signoff``); the counts in the specification,
       section Timing exceptions, and the chain table of the integration
       notes, section Scan
