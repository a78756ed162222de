=============
vdp interface
=============

The vdp block takes its bitstream and its reference pixels through two
valid/ready inputs on the core clock ``clk`` and delivers reconstructed pixels
through a valid/ready output on the same clock. It is loaded, started and
watched through a four-phase register port on ``reg_clk``, which is
asynchronous to ``clk``. Each clock has its own reset pin.

Ports
=====

============= ========= ===== ==================== =========================
Port          Direction Width Clock                Budget
============= ========= ===== ==================== =========================
``clk``       in        1                          core clock pin
``rst_n``     in        1     asynchronous         none in ``func``
``reg_clk``   in        1                          register-port clock pin
``reg_rst_n`` in        1     asynchronous         none in ``func``
``reg_req``   in        1     ``reg_clk``          2.0 ns
``reg_we``    in        1     ``reg_clk``          2.0 ns
``reg_addr``  in        12    ``reg_clk``          2.0 ns
``reg_wdata`` in        32    ``reg_clk``          2.0 ns
``reg_ack``   out       1     ``reg_clk``          2.0 ns
``reg_rdata`` out       32    ``reg_clk``          2.0 ns
``bs_valid``  in        1     ``clk``              450 ps
``bs_data``   in        32    ``clk``              450 ps
``bs_ready``  out       1     ``clk``              450 ps
``rf_valid``  in        1     ``clk``              560 ps
``rf_data``   in        128   ``clk``              560 ps
``rf_ready``  out       1     ``clk``              560 ps
``px_valid``  out       1     ``clk``              505 ps
``px_data``   out       128   ``clk``              505 ps
``px_ready``  in        1     ``clk``              505 ps
``scan_en``   in        1                          constant by case analysis
``scan_mode`` in        1                          constant by case analysis
``scan_in``   in        8     ``clk``, ``reg_clk`` 30% of the period
``scan_out``  out       8     ``clk``, ``reg_clk`` 30% of the period
============= ========= ===== ==================== =========================

Budgets are the input and output delays of the ``func`` mode, counted from
the mean clock arrival at the registers. In ``shift`` every port takes 30% of
the 10 ns period. Every input other than ``px_ready`` is registered at the
boundary with no logic between the pin and its flop. The reset pins are
asynchronous inputs and are synchronized inside the block. ``scan_en`` and
``scan_mode`` are 0 in ``func`` and 1 in ``shift``.

Valid/ready ports
=================

Transfer rules
--------------

The bitstream, reference fill and pixel output ports follow the same rules:

* A word is transferred at a rising edge of ``clk`` at which valid and ready
  are both high.
* Once the sender has raised valid, it holds valid high and the data
  unchanged until the transfer. The block follows this rule on ``px_`` except
  at a core reset, and it requires the sender on ``bs_`` and ``rf_`` to
  follow it.
* ``bs_ready`` and ``rf_ready`` come from flops and do not depend on
  ``bs_valid`` or ``rf_valid`` in the same cycle. ``px_valid`` and
  ``px_data`` come from flops. ``px_ready`` loads the pixel output register
  directly and may change in every cycle.
* No transfer takes place while the logic behind the port is in reset or in
  the first cycle of reset. The first transfer after a reset is accepted no
  earlier than the cycle after the synchronized reset releases the port. The
  edges at which this holds are given under Resets.
* ``reg_rst_n`` alone has no effect on these ports.

Bitstream
---------

The ``bs_`` port carries the RBSP of the stream, with emulation prevention
bytes already removed, in 32-bit words. Bit 31 of each word is the first bit
in stream order. Words enter a bitstream FIFO of four words, which refills
the 64-bit CAVLC window. With no decode running, the FIFO and the window
together take seven words before ``bs_ready`` falls. ``bs_ready`` is low while
the FIFO has no room. The port accepts one word a cycle while there is room.

A CAVLC decode waits in ID until the window holds the longest code that its
syntax element can have. If the stream has no more words, the host writes 1
to ``BS_END`` after the last word has been transferred. Once ``BS_END`` is set
and every word accepted on the port has entered the window, missing bits read
as zero and a waiting decode goes ahead. ``BS_BITPOS`` counts these zero bits
as consumed. A core reset clears ``BS_END`` and empties the FIFO and the
window, and the next stream starts after it.

Reference fill
--------------

Each transfer on the ``rf_`` port writes one 16-byte word into the reference
ring at the fill pointer. Byte *i* of the word is ``rf_data[8i+7:8i]``. The
fill pointer then advances by one word, modulo 512, and ``REF_COUNT`` grows by
one. The port accepts one word a cycle except in two cases, in which
``rf_ready`` is low and the word waits:

* The ring is full (``REF_COUNT`` is 512) and the port holds two words, the
  most that it takes beyond the ring. It writes them once words are freed.
  With nothing freed the port takes 514 words, and after a free of *n* words
  it takes *n* more.
* A pipeline read claims the bank that the fill word goes to. The read goes
  first, and the fill word is written a cycle later.

No fill word is lost, duplicated or reordered. A core reset clears the fill
pointer, the tail and the count, so the ring is empty and the next word
written goes to word 0.

Pixel output
------------

``pxout`` pushes a packed register into the pixel FIFO, which holds four
words behind the pixel output register. Byte *i* of the register appears on
``px_data[8i+7:8i]``. Words leave in the order of the pushes, one a cycle
while ``px_ready`` is high. A ``pxout`` waits in ID while the FIFO has no free
entry, counting the pushes in flight, so no push is ever refused.

Register port
=============

Protocol
--------

The register port is a four-phase request/acknowledge port, sampled on the
rising edge of ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we`` (1 for a write, 0 for a
   read), ``reg_addr`` and, for a write, ``reg_wdata``, and holds all of them
   until it samples ``reg_ack`` high.
2. The block raises ``reg_ack`` once the request has completed. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req`` after it samples ``reg_ack`` high. The
   block drops ``reg_ack`` after it samples ``reg_req`` low.
4. The requester raises the next request only after it samples ``reg_ack``
   low.

A request crosses into the ``clk`` domain and its acknowledge crosses back,
each through a two-stage synchronizer, so the latency is not a fixed number
of cycles. With the core out of reset, ``reg_ack`` rises within 16 ``reg_clk``
cycles of the first edge at which ``reg_req`` is high, and falls within 16
cycles of the first edge at which it is low. Requests complete in the core
domain in the order in which they are acknowledged. Read data is captured in
the ``reg_clk`` domain only on the synchronized acknowledge of the current
request.

Register map
------------

The port addresses 32-bit registers by ``reg_addr[11:0]``.

============== ============== ====== =============== ===========================================================
Address        Name           Access After ``rst_n`` Contents
============== ============== ====== =============== ===========================================================
0x000 to 0x3FF IMEM           w      kept            instruction *n* at address *n*, written in pairs
0x400          START          rw     0               write: start address ``[11:0]``, read: address of the last
                                                     write, whether it started the core or not
0x401          STATUS         r      0x1             bit 0 HALTED, bit 1 ERROR, bit 2 BS_END, bit 3 SYNTAX
0x402          BS_END         rw     0               bit 0: the host has sent the last bitstream word
0x404 to 0x407 MBOX0 to MBOX3 r      0               fetch request words written by the program
0x408          MBOX_COUNT     r      0               bits ``[15:0]``: fetch requests posted
0x409          MBOX_DONE      rw     0               bits ``[15:0]``: fetch requests completed by the host
============== ============== ====== =============== ===========================================================

Unlisted addresses read as zero and ignore writes, and unused bits read as
zero. IMEM reads as zero. ``reg_rst_n`` alone changes no register in this
table.

Program load
------------

The host writes a program while the core is halted, one pair of instructions
at a time, even address first. The even write is held in a ``reg_clk``
register of the bridge. The odd write carries both instructions into the core
domain and writes them as one 64-bit word, instruction *2k* in bits
``[31:0]`` of word *k* and instruction *2k + 1* in bits ``[63:32]``. A program
of odd length is padded with a ``nop`` (0x00000013) at the last odd address.
The odd write stores whatever instruction is held, so the two writes of a
pair must follow each other.

An instruction write is acknowledged in every case. While the core runs, an
odd write is dropped and the instruction memory is unchanged. While the core
is in reset, the acknowledge of an odd write is withheld until the core has
left reset and the word has been written, which it is, because the core
comes out of reset halted. The acknowledge of an even write may come before
or after the core leaves reset.

The held even instruction survives a core reset, so a pair that a core reset
splits is completed by its odd write. It does not survive ``reg_rst_n``, after
which the host reloads the pair from its even address. An odd write with no
even write held since ``reg_rst_n`` is acknowledged and dropped.

Start and status
----------------

A write to ``START`` starts the core at byte address ``reg_wdata[11:0]`` if
the core is halted, and is ignored while the core runs. The address must be a
multiple of 4. A ``STATUS`` read acknowledged after the acknowledge of a
``START`` that started the core shows ``HALTED`` low, unless the program has
already halted again.

``HALTED`` is set by a core reset and when the core halts (``ecall``,
``ebreak`` or an instruction that the core does not implement). ``ERROR`` is
set when the core halts on an instruction that it does not implement. It is
cleared by a core reset and by a ``START`` that starts the core.

``SYNTAX`` (release 1.1, read as 0 in release 1.0) is set when a CAVLC decode
meets a code that no legal stream contains. The specification lists these
codes (CAVLC unit, Syntax errors). The bit does not halt the core. It is set
in the core domain at the end of the decode's EX cycle and stays set through
later decodes until a core reset, or until a ``START`` that starts the core,
at the edge at which ``HALTED`` falls. A ``START`` ignored while the core runs
and ``reg_rst_n`` alone leave it set. A clear wins over a set at the same
edge.

A ``STATUS`` read returns ``SYNTAX`` as the core domain holds it when the read
completes there. Because the port latency is not fixed, the host relies on
this rule: the bit is set at least 3 ``clk`` cycles before a later halt can
raise ``HALTED``, so every ``STATUS`` read that shows the ``HALTED`` of a halt
after the decode also shows ``SYNTAX`` 1. The first ``STATUS`` read
acknowledged after the acknowledge of a ``START`` that started the core shows
``SYNTAX`` 0, unless the new program has set it again.

Fetch requests
==============

Mailbox
-------

Decoded motion vectors reach the frame fetch unit through the mailbox
registers. A request goes through these steps:

1. The program writes ``MBOX0``, ``MBOX1`` and ``MBOX2`` with ``vset``, in any
   order, and then ``MBOX3``. The write of ``MBOX3`` increments
   ``MBOX_COUNT``.
2. The host sees ``MBOX_COUNT`` differ from ``MBOX_DONE``, reads ``MBOX0`` to
   ``MBOX3`` through the register port and has the frame fetch unit send the
   reference block on the ``rf_`` port.
3. After the last word of the block has been transferred, the host writes the
   request's ``MBOX_COUNT`` value to ``MBOX_DONE``.

The mailbox holds one request. The program writes the next one only when
``MBOX_DONE`` equals ``MBOX_COUNT``. The program need not wait for
``MBOX_DONE`` before it reads the block, because a ring read waits in ID until
its words have been filled.

The block does not interpret the four words. The program and the host use
this layout:

===== =========== =========================================================================
Word  Bits        Field
===== =========== =========================================================================
MBOX0 ``[15:0]``  horizontal motion vector component *mvx*, signed, in quarter luma samples
MBOX0 ``[31:16]`` vertical motion vector component *mvy*, signed, in quarter luma samples
MBOX1 ``[7:0]``   component: 0 luma, 1 Cb, 2 Cr
MBOX1 ``[15:8]``  reference index
MBOX1 ``[23:16]`` partition width *W*, in samples of the component
MBOX1 ``[31:24]`` partition height *H*, in samples of the component
MBOX2 ``[15:0]``  *x* of the partition's top-left sample, in samples of the component
MBOX2 ``[31:16]`` *y* of the partition's top-left sample
MBOX3 ``[31:0]``  request tag, chosen by the program
===== =========== =========================================================================

A core reset clears ``MBOX_COUNT`` and ``MBOX_DONE`` and empties the ring, so
the host drops every request that it has not finished. A ``MBOX_DONE`` write
that meets a core reset completes after it, into the cleared register. The
host therefore writes zero to ``MBOX_DONE`` after every core reset, before it
serves a new request.

Reference block order
---------------------

A luma request covers the columns ``xi - 2`` to ``xi + W + 2`` and the rows
``yi - 2`` to ``yi + H + 2`` of the reference picture, where
``xi = x + (mvx >> 2)`` and ``yi = y + (mvy >> 2)``. A chroma request covers
the columns ``xi`` to ``xi + W`` and the rows ``yi`` to ``yi + H``, where
``xi = x + (mvx >> 3)`` and ``yi = y + (mvy >> 3)``. The shifts are
arithmetic. A sample outside the picture takes the value of the nearest edge
sample, as in the standard's reference sample process, and the frame fetch
unit supplies it.

The frame fetch unit sends the block row by row, top row first. Each row is
sent as a whole number of 16-byte words, starting with the row's left-most
sample in byte 0 of its first word::

    width_bytes   = W + 5 (luma) or W + 1 (chroma)
    words_per_row = ceil(width_bytes / 16)
    rows          = H + 5 (luma) or H + 1 (chroma)
    words         = rows * words_per_row

Bytes past ``width_bytes`` in the last word of a row are not used. The rows
follow each other in the ring without a gap, starting at the fill pointer.
Requests are filled in the order in which they were posted, so the first word
of a request is the number of words of all earlier requests since the core
reset, modulo 512.

The program reads the block through ``REF_BASE`` and ``REF_STRIDE``. It sets
``REF_STRIDE`` to ``16 * words_per_row`` and ``REF_BASE`` to 16 times the
request's first word plus ``s * L`` for lane strip *s*, and sets the first-row
bit on the first row of each strip. Each interpolator instruction then reads
its row and advances ``REF_BASE`` to the next one. When the program has
finished with the block it frees its words through ``REF_FREE``. For example,
a 16x16 luma request has 21 rows of two words, 42 words in all, and is read
with ``REF_STRIDE`` = 32.

Unit registers
==============

The unit registers are written by ``vset`` and read by ``vget``. Their
selectors and widths are given in the specification, section Unit
registers.

====== ============== =============== ================================== ======================================================
sel    Name           After ``rst_n`` ``vset``                           ``vget``
====== ============== =============== ================================== ======================================================
0      REF_BASE       0               sets it to ``rs1[12:0]``           current value
1      REF_STRIDE     0               sets it to ``rs1[12:0]``           current value
2      REF_FREE       tail 0          frees ``rs1[8:0]`` words           ring tail word
3      REF_COUNT      0               ignored                            words filled and not freed, 0 to 512
4      COEF_SEL       0               sets it to ``rs1[0]``              current value
5      QP             0               sets it to ``rs1[5:0]``            current value
6 to 8 MBOX0 to MBOX2 0               sets it to ``rs1``                 current value
9      MBOX3          0               sets it to ``rs1``, MBOX_COUNT + 1 current value
10     MBOX_COUNT     0               ignored                            requests posted, modulo 65536
11     MBOX_DONE      0               ignored                            last value written by the host
12     CYCLE          0               ignored                            ``clk`` cycles since the core reset, modulo 2^32
13     BS_STATUS      0               ignored                            bit 0 BS_END, bits ``[14:8]`` window bits (0 to 64),
                                                                         without the zeros read past the end of the stream
14     BS_BITPOS      0               ignored                            stream bits consumed since the core reset, modulo 2^32
15     PX_LEVEL       0               ignored                            words in the pixel FIFO and output register, 0 to 5
====== ============== =============== ================================== ======================================================

An interpolator instruction adds ``REF_STRIDE`` to ``REF_BASE``, modulo 8192,
after it has used it. A ``REF_FREE`` write of *n* advances the ring tail by
*n* words, modulo 512, and lowers ``REF_COUNT`` by *n*. The program frees
only words that it has finished with, and never more than ``REF_COUNT``. A
ring read of a word outside the filled part of the ring, including a word
already freed, waits until the fill has written that word again. ``QP`` takes
values from 0 to 51. ``CYCLE`` counts every ``clk`` cycle after the core
reset, whether the core runs or not, and ``vget`` samples it in EX.

Requests that meet
==================

Every instruction sees the results of all earlier instructions, whatever
their distance. Where two requests can meet on one address or resource, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Fill word and a pipeline read of the same ring bank in one cycle
     - The read is served. The fill word waits a cycle and is written
       after it, and ``rf_ready`` is low for a cycle, so no word is lost.
   * - Ring read of a word that has not been filled
     - The read waits in ID without claiming a bank, so the fill goes on.
       It issues once every word that it uses has been written.
   * - Fill word and a ``REF_FREE`` write in one cycle
     - Both take effect. ``REF_COUNT`` grows by one and falls by the freed
       count.
   * - Fill word with the ring full
     - The port takes words until it holds two. Further words wait with
       ``rf_ready`` low until words are freed.
   * - ``cflush`` in EX and a transform read in ID
     - The flush writes the coefficient buffer. The read waits one cycle in
       ID.
   * - ``cflush`` and a transform on one coefficient word
     - The transform reads the data of the last ``cflush`` to that word
       before it in program order, with ``COEF_SEL`` as each instruction
       sees it.
   * - Store (``sb``, ``sh``, ``sw`` or ``pst``) and a later load (``lb``,
       ``lh``, ``lw``, ``lbu``, ``lhu`` or ``pld``) of one data word
     - The load returns the stored data.
   * - Two stores to one data word
     - The later store in program order wins. The bytes that a scalar
       store does not write keep their values.
   * - ``pxout`` with no free FIFO entry
     - ``pxout`` waits in ID until an entry frees. No word is lost.
   * - ``px_valid`` high and ``px_ready`` low
     - ``px_data`` holds its word until the transfer.
   * - CAVLC decode with fewer bits in the window than its longest code
     - The decode waits in ID until the window holds the longest code, or
       goes ahead with missing bits read as zero once ``BS_END`` is set and
       every accepted word has entered the window.
   * - ``vset`` of a unit register and a later instruction that uses it
     - The later instruction sees the new value.
   * - Instruction write on the register port while the core runs
     - Acknowledged and dropped.
   * - Instruction write on the register port while the core is in reset
     - Acknowledged after the core has left reset and the word has been
       written.
   * - ``START`` while the core runs
     - Acknowledged and ignored. ``SYNTAX`` keeps its value.
   * - ``START`` that reaches the core in the cycle in which the program
       halts
     - It either starts the core, as if it came after the halt, or is
       ignored, as if it came before. The order is free.
   * - Any register-port request during ``rst_n``
     - Completed after the core has left reset, and acknowledged then. A
       read returns the value after the reset, and a write acts on the
       state after the reset.
   * - Any register-port request during ``reg_rst_n``
     - Abandoned and not acknowledged. It may or may not have taken effect
       in the core domain.
   * - ``MBOX0`` to ``MBOX3`` written while a request is outstanding
     - Not allowed. The host may read a mixture of two requests.

Resets
======

Minimum length
--------------

============= ================ =================== ===============
Pin           Minimum low time ``reg_clk`` periods ``clk`` periods
============= ================ =================== ===============
``rst_n``     40 ns            8                   36
``reg_rst_n`` 40 ns            8                   36
============= ================ =================== ===============

Each pin must be held low for at least this time from any start state,
alone or together with the other, and the two may overlap in any way. Both
clocks must run while either pin is low. The specification derives the
length, in section Resets.

State after a reset
-------------------

=================================================== ============================ =================== ====================
State                                               ``rst_n`` alone              ``reg_rst_n`` alone Both
=================================================== ============================ =================== ====================
core pipeline                                       cleared, halted              runs on             cleared, halted
bitstream FIFO and window, BS_END, BS_BITPOS        emptied, cleared             kept                emptied, cleared
ring fill pointer, tail and count                   cleared (ring empty)         kept                cleared (ring empty)
pixel FIFO                                          emptied                      kept                emptied
REF_BASE, REF_STRIDE, COEF_SEL, QP, CYCLE, START    cleared                      kept                cleared
MBOX0 to MBOX3, MBOX_COUNT, MBOX_DONE, STATUS       cleared (HALTED set)         kept                cleared (HALTED set)
scalar and packed registers                         kept                         kept                kept
instruction memory, data memory, coefficient buffer kept                         kept                kept
held even instruction of a pair                     kept                         lost                lost
register-port transfer in progress                  acknowledged after the reset abandoned           abandoned
``bs_``, ``rf_`` and ``px_`` ports                  no transfer                  unaffected          no transfer
register port                                       acknowledges delayed         no transfer         no transfer
=================================================== ============================ =================== ====================

An instruction in flight when a core reset acts may or may not complete its
register and memory writes. Memory contents are kept, but the ring, the FIFOs
and the CAVLC window are empty after a core reset. After both resets the core
is halted, the FIFOs and the ring are empty and the bridge is idle. Registers
and memories that a reset keeps are undefined until they are first written
after power-up.

Ports at a reset
----------------

The handshakes of a domain are forced low from the second stage of its
reset synchronizer, and the logic leaves reset one cycle after the handshakes
are released. Counted in rising edges of the port's clock at the pins:

* After the pin falls, a transfer can still complete at the first three
  edges. From the fourth edge on, none completes until the release.
* After the pin rises, no transfer completes at the first three edges. The
  first transfer can complete at the fourth edge or later.

A word that the block accepts in the edges before the reset acts is
discarded by the reset. A core reset can drop ``px_valid`` without a
transfer, and the word on ``px_data`` is then lost with the rest of the pixel
FIFO.

A sender on ``bs_`` or ``rf_`` that holds its word through a core reset
loses it. Each of the two ports on its own discards the first word that it
takes after the release if valid has been high since the edge at which the
core leaves reset. That is the third edge after ``rst_n`` rises when the
synchronizer's first stage takes the rise at the first edge, and the fourth
when the first stage resolves late, taking the rise one edge later. A sender
cannot tell which of the two happened. The word is taken as any other but is
not written to the FIFO or the ring. Counted at the edge at which the block
first samples valid high for the word:

* the fifth edge or later: the word is taken normally, whichever way the
  synchronizer resolves;
* the fourth edge: the word is taken normally when the synchronizer resolves
  early, and taken and dropped when it resolves late;
* the third edge or earlier, or valid high while ``rst_n`` is low: the word is
  taken and dropped.

A sender that starts a new stream or fill after a core reset therefore raises
valid for its first word so that the block first samples it high no earlier
than the fifth ``clk`` edge after ``rst_n`` rises. This costs no transfer: on
both ports ready is first high at the fifth edge, or the sixth when the
synchronizer resolves late, so no word is taken earlier. The first request
posted after the reset then starts at ring word 0, and the first bit of the
next stream is the first bit that a decode reads.

On the register port the same counts apply to ``reg_rst_n`` in ``reg_clk``
edges. From the fourth edge after ``reg_rst_n`` falls, ``reg_ack`` is low and
``reg_req`` is ignored until the fourth edge after it rises. The requester
must drop ``reg_req`` while ``reg_rst_n`` is low, as it is normally reset
with the port. A request that is still high when the port leaves reset is
taken as a new request. A request acknowledged in the first three ``reg_clk``
edges after ``rst_n`` falls (four when the synchronizer resolves late) carries
its result from before the reset, because the reset has not yet reached the
port's clock domain. A core reset does not stop the register port. It only delays the
acknowledge, as the table above shows. Counted in ``reg_clk`` edges, ``reg_ack`` does not rise
from the fifth edge after ``rst_n`` falls to the third edge after it rises, and the first
acknowledge after a core reset comes at the fourth edge after the release or later.
