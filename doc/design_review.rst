=================
vdp design review
=================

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
     - Every clock gate's enable is forced on while its domain's reset is
       asserted.
     - bench run ``test=resets`` from a randomized state, and the sign-off
       gate-level runs from random starts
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
