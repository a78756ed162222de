====================
vdp decode processor
====================

The vdp block is one of the four H.264 decode processors of the video
subsystem. It decodes Constrained Baseline profile streams, 8-bit 4:2:0, and
its results are bit-exact against the reference model in ``model/``. Program
code runs on a five-stage RV32I pipeline. The custom-0 to custom-3 opcodes
drive four execution units (CAVLC, transform, interpolator, permute) that share
eight 128-bit packed registers. The block is hardened as one flat ASAP7 macro
(top module ``vdp``) for 891 MHz at SS, 0.63 V, 100 C.

Block overview
==============

Units
-----

============================ ========== ============================================================
Unit                         Opcode     Function
============================ ========== ============================================================
front end                    RV32I      fetch, decode, scalar register file, hazard and scoreboard
                                        checks, register-port bridge
scalar ALU                   RV32I      arithmetic, branch resolution, data-memory address
load and store unit          RV32I,     scalar loads and stores, ``pld`` and ``pst``, the data memory
                             custom-3
packed register file                    ``p0`` to ``p7``, two read ports and one write port, built
                                        from clock-gated flops
permute unit                 custom-3   transpose, inverse zigzag scan, byte alignment, pass-through,
                                        packed moves, ring loads, pixel output, unit registers
CAVLC unit                   custom-0   bitstream FIFO, 64-bit window, syntax element decode,
                                        coefficient staging and flush
transform unit               custom-1   dequantization, inverse 4x4 and Hadamard transforms,
                                        reconstruction
interpolator                 custom-2   6-tap luma and bilinear chroma filters, ``INTERP_LANES``
                                        lanes
reference fill                          writes the reference ring from the ``rf_`` port
pixel FIFO                              holds reconstructed words for the ``px_`` port
============================ ========== ============================================================

Every packed operand passes through the permute unit. Its input is a 256-bit
operand pair taken from the two packed read ports, the bypass network, the
reference ring or the coefficient buffer, and it is one cycle, register to
register. Its result register feeds the packed write port, the transform unit,
the interpolator, the data memory and the pixel FIFO.

Data flow
---------

Residual data enters at the ``bs_`` port and passes through the bitstream
FIFO into the CAVLC window. Each decode places a coefficient in a 256-bit
staging register at its scan index, and ``cflush`` writes the staged block to
one word of the coefficient buffer. The transform unit reads the word back
through the permute unit, which applies the inverse zigzag scan. It
dequantizes and inverse-transforms the block, adds the prediction operand and
clips to 8 bits, so a reconstructed 4x4 block costs one packed write and the
residual never passes through the register file.

Prediction data is fetched on request. The program posts each request in the
mailbox registers, and the host reads it through the register port and has
the frame fetch unit send the reference block to the ``rf_`` port, which
writes it into the reference ring. An interpolator instruction reads one
reference row from the ring, the permute unit aligns it, and the interpolator
writes its filtered pixels into a packed register. That register is the
prediction operand of the following ``xrec``.

Reconstructed blocks leave through ``pxout``, which pushes a packed register
into the pixel FIFO. The FIFO drives the ``px_`` port to the deblocking
filter.

Pipeline
--------

======= ============================================ ====================================================
Stage   Scalar work                                  Packed work
======= ============================================ ====================================================
IF      PC to the instruction SRAMs
ID      decode, scalar register file read, hazard    packed register file read, operand select,
        and scoreboard checks                        coefficient and ring addresses to their SRAMs
EX      ALU, branch resolution, data-memory address  permute unit, CAVLC decode
MEM     data-memory access                           first stage of the transform and interpolator
WB      scalar register write                        packed register write of one- and two-cycle
                                                     operations
======= ============================================ ====================================================

The scalar register file has 31 registers of 32 bits. Branches resolve in EX.
Scalar ALU and permute results return to the EX operand registers in the
following cycle, and this single-cycle bypass loop sets the clock frequency.
Operands in ID are selected from the register file, the EX result, the MEM
result (load data) and the data being written. A scalar load reads the data
SRAM in MEM and reaches a dependent instruction two cycles after issue, with
one stall cycle.

Packed accesses to the ring and the coefficient buffer take their address in
ID from a pointer register of the load unit plus the instruction's
immediate. No scalar operand lies on an SRAM address path. Their data leaves
the synchronous SRAM output in EX and enters the permute unit directly.

Units whose latency is longer than the pipeline write through the one packed
write port at a fixed cycle after EX. The issue logic keeps a reservation of
that port by cycle and a scoreboard of pending packed destinations. Every
stall is decided in ID, and an instruction that has left ID completes with
fixed timing, so no instruction is held after its SRAM read has been issued.

Programming model
=================

Registers
---------

================= ===== ========================================
Register          Width Contents
================= ===== ========================================
``x0``            32    reads as zero
``x1`` to ``x31`` 32    scalar registers
``p0`` to ``p7``  128   packed registers
``pc``            12    byte address into the instruction memory
================= ===== ========================================

Byte *i* of a packed register is bits ``[8i+7:8i]``. A 16-bit element *k* is
bits ``[16k+15:16k]`` and is signed where it holds a coefficient. A 4x4 pixel
block is held in raster order, pixel (row *r*, column *c*) in byte ``4r+c``.
A 4x4 block of 16-bit elements spans a register pair. The lower register of
the pair holds rows 0 and 1 (elements 0 to 7), and the upper one rows 2 and 3.

The two operands of a packed operation form a 256-bit pair ``X = {pb, pa}``,
in which ``pa`` is bytes 0 to 15 and elements 0 to 7, and ``pb`` is bytes 16
to 31 and elements 8 to 15.

Memories
--------

==================== ============ ======================= ==================================================
Memory               Size         Macros                  Access
==================== ============ ======================= ==================================================
instruction memory   1024 x 32    two fakeram_256x64      fetch, written from the register port while halted
data memory          256 x 128    one fakeram_256x128     scalar loads and stores, packed ``pld`` and ``pst``
coefficient buffer   64 x 256     one fakeram7_64x256     CAVLC ``cflush`` writes, transform reads
reference ring       512 x 128    two fakeram_256x128     reference fill writes, ``rld`` and interpolator
                                                          reads
==================== ============ ======================= ==================================================

Every macro is instantiated through a wrapper (``vdp_sram_imem``,
``vdp_sram_word``, ``vdp_sram_coef``). The macros are single-port and
synchronous, and none has a write mask. Read data is valid in the cycle after
the address, and it is unknown after a cycle with the chip enable low.

The instruction memory holds two instructions in each 64-bit word, and the
word address selects the macro by its top bit. Instruction *n* is in word
``n / 2``, in bits ``[31:0]`` for even *n* and ``[63:32]`` for odd *n*.
Because the register port writes 32 bits at a time, programs are loaded in
pairs (see the interface document, section Program load).

Scalar addresses select a byte of the 4 KB data memory by bits ``[11:0]``.
Higher bits are ignored. Memory is little-endian. A halfword or word access
whose address is not aligned to its size is aligned down to that size. The
instruction memory cannot be read by loads. A scalar store is a
read-modify-write of the 128-bit word and takes one stall cycle. A load that
follows a store to the same word receives the stored data.

The coefficient buffer has two halves of 32 words. Each word holds the 16
coefficients of one 4x4 block in scan order, coefficient *k* in element *k*.
The unit register ``COEF_SEL`` chooses the half that the transform reads. The
CAVLC unit writes the other half, so the buffer is double-buffered per
macroblock.

The reference ring holds 8 KB of reference pixels as 512 words of 16 bytes. A
ring byte address is 13 bits wide and wraps. Word *w* lies at bytes ``16w`` to
``16w+15``, in bank ``w[0]`` at address ``w[8:1]``. An unaligned 16-byte row
therefore takes one word from each bank in the same cycle, and the permute
unit aligns it.

The macros have typical-corner Liberty only, so their timing is derated by 10%
at the slow and fast corners. Every timing figure that rests on them is an
estimate.

Halt and start
--------------

After a core reset the core is halted. A write to the ``START`` register of
the register port starts it at the given byte address, if it is halted. The
core halts on ``ecall`` or ``ebreak``, and on an instruction that it does not
implement, which also sets ``STATUS.ERROR``. Instructions ahead of the one that
halts complete. ``fence`` and ``fence.i`` execute as no-ops.

``STATUS.SYNTAX`` reports a corrupt CAVLC code (CAVLC unit, Syntax errors) and
does not halt the core. A core reset and a ``START`` that starts the core
clear ``ERROR`` and ``SYNTAX``. A ``START`` that is ignored because the core
runs clears neither.

Instruction set
===============

Every RV32I instruction other than the system instructions above executes as
the base ISA defines it. Taken branches and jumps cost two cycles, because
branches resolve in EX. Jump targets are aligned down to 4 bytes, and the
program counter wraps at 4 KB.

Encodings
---------

The custom instructions keep the base fields: ``opcode[6:0]``, ``rd[11:7]``,
``funct3[14:12]``, ``rs1[19:15]``, ``rs2[24:20]`` and ``funct7[31:25]``. A
packed register is named by the low three bits of a register field: ``pd`` by
``inst[9:7]``, ``pa`` by ``inst[17:15]`` and ``pb`` by ``inst[22:20]``. The
upper two bits of such a field are written as zero and are ignored. A field
that an instruction does not use is written as zero.

====== ========= ====== ============================================
Opcode Name      Value  Unit
====== ========= ====== ============================================
0x0B   custom-0  CAVLC  bitstream and residual decode
0x2B   custom-1  XFORM  dequantization, inverse transforms, reconstruction
0x5B   custom-2  INTERP luma and chroma interpolation
0x7B   custom-3  PERM   permute, packed memory, pixel output, unit registers
====== ========= ====== ============================================

CAVLC unit (custom-0)
---------------------

====== ================ ============================================================
funct3 Syntax           Operation
====== ================ ============================================================
0      ``ctok rd, rs1`` coeff_token, block type ``t = inst[26:25]``, nC in ``rs1``
1      ``clvl rd``      next level
2      ``ctz rd``       total_zeros, places the first level
3      ``crun rd``      run_before, places the next level
4      ``cflush w``     writes the staged block to coefficient word ``w = inst[24:20]``
5      ``cue rd``       ue(v)
6      ``cse rd``       se(v)
7      ``cu rd, n``     u(n), ``n = inst[24:20]``, 0 to 31 bits
====== ================ ============================================================

The bitstream enters the ``bs_`` port as RBSP, with emulation prevention bytes
already removed. Bit 31 of each word is the first bit in stream order. Every
decode reads its bits from the front of a 64-bit window and removes them.

``ctok`` selects the coeff_token table from the block type and nC, as the
H.264 standard's CAVLC residual syntax defines it:

==== ======================= ============= ===========
t    Block                   maxNumCoeff   startIdx
==== ======================= ============= ===========
0    luma 4x4                16            0
1    AC (Intra16x16, chroma) 15            1
2    chroma DC, 4:2:0        4             0
3    Intra16x16 luma DC      16            0
==== ======================= ============= ===========

For t = 2 the nC = -1 table is used and ``rs1`` is ignored. Otherwise ``rs1``
holds nC from 0 to 16. ``rd`` receives ``TotalCoeff | TrailingOnes << 8``.
``ctok`` clears the staging register and sets the level index to 0 and
suffixLength to 1 if TotalCoeff is over 10 and TrailingOnes is under 3, else
to 0.

``clvl`` decodes level *i*, where *i* is the level index, and increments it.
For *i* below TrailingOnes it reads one sign bit and gives +1 or -1. Otherwise
it reads level_prefix and level_suffix and updates suffixLength exactly as
the standard's level decoding process does, including the +2 adjustment of the
first level after fewer than three trailing ones. level_prefix is at most 15
in this profile. ``rd`` receives the level, sign-extended. The unit keeps the
levels for placement.

``ctz`` reads total_zeros from the 4x4 tables (t = 0, 1, 3) or the chroma DC
4:2:0 table (t = 2). If TotalCoeff is 0 or equals maxNumCoeff it reads no bits
and gives 0. It sets zerosLeft to total_zeros and places level 0 at scan index
``startIdx + TotalCoeff + total_zeros - 1``.

``crun`` reads run_before from the table for ``min(zerosLeft, 7)``, or reads no
bits and gives 0 when zerosLeft is 0. It subtracts the run from zerosLeft and
places the next level ``run + 1`` scan positions below the last one placed.
A block of TotalCoeff levels takes ``TotalCoeff - 1`` ``crun`` instructions.

``cflush`` writes the 16 staged coefficients, each truncated to 16 bits, to
word ``{~COEF_SEL, w}`` of the coefficient buffer and clears the staging
register.

``cue`` reads ue(v) with at most 31 leading zero bits. ``cse`` reads se(v).
``cu`` reads *n* bits, most significant first, zero-extended.

A decode waits in ID until the window holds the longest code that the element
can have (coeff_token 16 bits, level 28, total_zeros 9, run_before 11, ue(v)
and se(v) 63, u(n) *n*). When ``BS_END`` is set and the bitstream FIFO is
empty, missing bits read as zero and the decode goes ahead.

CAVLC results reach a dependent instruction one cycle later than ALU results,
as load data does.

Syntax errors
~~~~~~~~~~~~~

A CAVLC decode that meets a code which no legal stream contains sets
``STATUS.SYNTAX``, bit 3 of the register port's ``STATUS`` (release 1.1). The
host reads it to conceal a corrupt slice. The bit does not halt the core and
changes no other result (the values written, the bits consumed, the decode
wait or any port). A decode is judged in its EX cycle on the window front as
it reads it, with missing bits read as zero after ``BS_END``:

================ ==================================================================
Instruction      Sets ``SYNTAX`` when
================ ==================================================================
``ctok``         the front begins with no code of the table that the instruction's
                 own t and nC select, or the code gives a TotalCoeff above
                 maxNumCoeff of that t
``clvl``         it reads level_prefix (level index at or above TrailingOnes) and
                 the first 16 bits are zero, which is a level_prefix above 15
``ctz``          it reads total_zeros and the front begins with no code of the
                 table for its TotalCoeff, or the code gives a total_zeros above
                 maxNumCoeff - TotalCoeff
``crun``         it reads run_before and the front begins with no code of the
                 table for ``min(zerosLeft, 7)``, or the code gives a run above
                 zerosLeft
``cue``, ``cse`` the first 32 bits are zero, which is more than 31 leading zeros
================ ==================================================================

``ctok`` checks TotalCoeff against the type t in its own instruction and not
against the type latched from the block before. ``ctz`` and ``crun`` use the
type and TotalCoeff latched by the last ``ctok``, as their decode does. The
codes that the tables lack are:

============================== ===============================================
Table                          Codes that set ``SYNTAX``
============================== ===============================================
coeff_token, nC 0 and 1        15 leading zeros
coeff_token, nC 2 and 3        13 leading zeros
coeff_token, nC 4 to 7         10 leading zeros
coeff_token, nC 8 to 16        ``000010`` and ``000111``
coeff_token, chroma DC         none
total_zeros, TotalCoeff 1      9 leading zeros
total_zeros, other tables      none
run_before, zerosLeft over 6   11 leading zeros
run_before, zerosLeft 1 to 6   none
============================== ===============================================

The values over the limits occur only as follows. A TotalCoeff above
maxNumCoeff is a TotalCoeff 16 code in an AC block (t = 1). A total_zeros above
maxNumCoeff - TotalCoeff is the last code of a table in an AC block, for
example TotalCoeff 1 and total_zeros 15, and every ``ctz`` after a TotalCoeff
of 16 in an AC block, for which no table exists. A run above zerosLeft occurs
with zerosLeft 7 to 13. A ``ctok`` with t = 2, a ``ctz`` with t = 2 and a
``crun`` with zerosLeft 1 to 6 therefore never set the bit.

Every element that an instruction reads is judged, including a level_prefix
read by a ``clvl`` past TotalCoeff and a run_before read by a ``crun`` past
TotalCoeff - 1. Decoding past the block does not set the bit by itself, and
neither do more than 16 levels, a ``REF_FREE`` of words never filled or any
other instruction. Legal streams never set it.

``SYNTAX`` is a register of the ``clk`` domain (``u_cavlc.syntax_error_q``).
It is set at the clock edge that ends the decode's EX cycle, so a ``STATUS``
read that takes its data in the core domain in that EX cycle returns
``SYNTAX`` 0, and one that takes it in any later cycle returns 1 until the
bit is cleared. The bit is sticky, and later legal decodes leave it set. It is
cleared by a core reset and at the edge at which a ``START`` write starts the
core, which is the edge at which ``HALTED`` falls. A ``START`` that is ignored
because the core runs leaves it set, and so does ``reg_rst_n`` alone. If a
clear and a set fall on the same edge, the clear wins. Only a core reset can
meet a set, because a halted core has no decode in EX.

``HALTED`` rises no earlier than the WB cycle of the halting instruction, so
``SYNTAX`` is set at least 3 ``clk`` cycles before a later halt can raise
``HALTED``. Every ``STATUS`` read that shows the ``HALTED`` of a halt after the
decode therefore shows ``SYNTAX`` 1. This is the rule that the host can rely
on, because the latency of the register port is not fixed.

Transform unit (custom-1)
-------------------------

====== ==================== ========================================================
funct3 Syntax               Operation
====== ==================== ========================================================
0      ``xrec pd, pa, pb``  dequantize, inverse 4x4 transform, add prediction, clip
1      ``xldc pd``          Intra16x16 luma DC: Hadamard and DC dequantization
2      ``xcdc pd``          chroma DC 4:2:0: 2x2 Hadamard and DC dequantization
====== ==================== ========================================================

Every transform instruction reads coefficient word ``{COEF_SEL, w}``, with
``w = inst[31:27]``. It issues as two operations in consecutive cycles, since
the permute unit carries 256 bits a cycle: the first carries the coefficient
word, the second the packed operands. The quantization parameter qP is the
unit register ``QP``, from 0 to 51. The program writes QP'Y or QP'C there
before the blocks that use it.

The scaling table is the standard's normAdjust4x4 with flat weights:

=========== ===== ===== =====
qP % 6      v0    v1    v2
=========== ===== ===== =====
0           10    16    13
1           11    18    14
2           13    20    16
3           14    23    18
4           16    25    20
5           18    29    23
=========== ===== ===== =====

Position (i, j) uses v0 when i and j are both even, v1 when both are odd, and
v2 otherwise.

``xrec`` takes the word in scan order to a 4x4 matrix c by the inverse
zigzag scan. Each coefficient becomes ``d = (c * v) << (qP / 6)``, truncated to
16 bits signed. With flat weights this equals the standard's formula at every
qP. If ``inst[26]`` is set, d(0,0) is instead element ``w % 8`` of ``pb``, a DC
value from ``xldc`` or ``xcdc``. The standard's 4x4 inverse transform follows
(rows, then columns, then ``(x + 32) >> 6``), and the residual is added to the
prediction block in ``pa`` and clipped to 0 to 255. ``pd`` receives the
reconstructed block.

``xldc`` takes the word to a 4x4 matrix by the inverse zigzag scan, applies the
4x4 Hadamard transform on both sides and scales each result f by
``LS = 16 * v0(qP % 6)``: ``(f * LS) << (qP/6 - 6)`` if qP is 36 or more, else
``(f * LS + 2^(5 - qP/6)) >> (6 - qP/6)``. The results, truncated to 16 bits,
go in raster order to ``pd`` (rows 0 and 1) and ``pd + 1`` (rows 2 and 3).

``xcdc`` takes elements 0 to 3 as the 2x2 matrix ``[[e0, e1], [e2, e3]]``,
applies the 2x2 Hadamard transform on both sides and scales each result f to
``((f * LS) << (qP / 6)) >> 5``. The four results, truncated to 16 bits, go to
elements 0 to 3 of ``pd`` if ``inst[26]`` is clear, or elements 4 to 7 if it is
set. The other elements of ``pd`` keep their values.

By convention a macroblock's luma blocks lie in words 0 to 15 in raster order
of 4x4 blocks, Cb in words 16 to 19 and Cr in words 20 to 23, so that ``w % 8``
selects a block's DC value.

Interpolator (custom-2)
-----------------------

====== ========================= ================================================
funct3 Syntax                    Operation
====== ========================= ================================================
0      ``iluma pd, g, dx, dy``   6-tap luma row, quarter-sample position
1      ``ichroma pd, g, dx, dy`` bilinear chroma row, eighth-sample position
====== ========================= ================================================

Fields: lane group ``g = inst[11:10]``, first row ``inst[15]``, ``dx =
inst[18:16]``, ``dy = inst[21:19]``, ring offset ``inst[31:22]`` (signed). Luma
uses the low two bits of dx and dy.

Each instruction reads the 32-byte window at ring byte address ``REF_BASE +
offset`` (the bytes of two ring words, aligned by the permute unit) as one
reference row, and then adds ``REF_STRIDE`` to ``REF_BASE``. The unit has
``INTERP_LANES`` lanes (L, 4 or 8). It keeps the last five rows of samples and
horizontal intermediates. An instruction with the first-row bit set starts a
partition. The rows of a partition are numbered from 0.

For luma, window byte 0 is column x0 - 2 and the row fed as number *k*
completes output row ``k - 5``, from rows ``k - 5`` to ``k``. Rows 0 to 4
produce no result and leave ``pd`` unchanged. Lane *i* gives the sample at
column ``x0 + i`` and the position (dx, dy), by the standard's fractional
luma sample process, including its rounding and clipping of b, h, j and the
averaged quarter positions. A row uses ``L + 5`` window bytes.

For chroma, window byte 0 is column x0 and the row fed as number *k* completes
output row ``k - 1``. Row 0 produces no result. Lane *i* gives ``((8-dx)(8-dy)A
+ dx(8-dy)B + (8-dx)dy C + dx dy D + 32) >> 6`` at column ``x0 + i``. A row uses
``L + 1`` window bytes.

A result goes to bytes ``g*L`` to ``g*L + L - 1`` of ``pd``. The other bytes
keep their values.

Permute unit (custom-3)
-----------------------

====== ========================= ===================================================
funct3 Syntax                    Operation
====== ========================= ===================================================
0      ``perm pd, pa, pb, f, q`` permute, function ``f = inst[31:29]``, parameter
                                 ``q = inst[28:25]``, see below
1      ``rld pd, imm``           16 bytes at ring byte address ``REF_BASE + imm``
2      ``pld pd, imm(rs1)``      data-memory word at ``(rs1 + imm)[11:4]``
3      ``pst pb, imm(rs1)``      stores ``pb`` at ``(rs1 + imm)[11:4]``, S-type immediate
4      ``pxout pa``              pushes ``pa`` to the pixel output FIFO
5      ``vset sel, rs1``         writes ``rs1`` to unit register ``sel = inst[31:20]``
6      ``vget rd, sel``          reads unit register ``sel`` into ``rd``
====== ========================= ===================================================

``perm`` functions, ``f = inst[31:29]`` and ``q = inst[28:25]``:

=== ========= ===================================================================
f   Name      Result
=== ========= ===================================================================
0   pmov      ``pa``
1   ptrn      the 4x4 matrix of 16-bit elements in X, transposed; half ``q[0]``
2   pizz      X in scan order taken to raster order by the inverse zigzag scan; half ``q[0]``
3   paln      bytes ``q`` to ``q + 15`` of X
=== ========= ===================================================================

Half 0 is elements 0 to 7 of the result, half 1 elements 8 to 15. The inverse
zigzag scan places scan index k at raster position ``ZZ[k]``, with ZZ = 0, 1,
4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15.

Unit registers
--------------

=== ============== ===== ====== ==============================================
sel Name           Bits  Access Contents
=== ============== ===== ====== ==============================================
0   REF_BASE       13    rw     ring byte address of ``rld`` and interpolator reads
1   REF_STRIDE     13    rw     added to REF_BASE by each interpolator instruction
2   REF_FREE       9     w      frees this many ring words; reads the ring tail word
3   REF_COUNT      10    r      ring words filled and not freed
4   COEF_SEL       1     rw     coefficient half read by the transform
5   QP             6     rw     transform quantization parameter
6   MBOX0          32    rw     fetch request word 0
7   MBOX1          32    rw     fetch request word 1
8   MBOX2          32    rw     fetch request word 2
9   MBOX3          32    rw     fetch request word 3; a write increments MBOX_COUNT
10  MBOX_COUNT     16    r      fetch requests posted since reset
11  MBOX_DONE      16    r      fetch requests completed, written by the host
12  CYCLE          32    r      core clock cycles since reset
13  BS_STATUS      32    r      bit 0 BS_END, bits [14:8] bits in the window
14  BS_BITPOS      32    r      bits consumed from the stream since reset
15  PX_LEVEL       3     r      words in the pixel FIFO and output register
=== ============== ===== ====== ==============================================

Writes to read-only unit registers and to unlisted ones are ignored, and
unlisted ones read as zero. BS_STATUS bits [14:8] give the bits now in the
window, 0 to 64. The window refills bit by bit, so the count reaches 64 once
the bitstream port has caught up, and its value before that depends on the
port's timing. REF_COUNT counts a fill word from the cycle after it is
written. PX_LEVEL counts the FIFO entries and the output register, 0 to 5.

Defined cases
-------------

The following cases are settled so that the model and the RTL agree:

* ``ctz`` with TotalCoeff 0 places nothing. ``clvl``, ``ctz`` and ``crun`` use
  the block type latched by ``ctok``, and their bits [26:25] are zero.
* nC is the unsigned value of ``rs1``, limited to 16.
* The decode wait depends only on the instruction (a trailing-ones sign of
  ``clvl`` may issue with one bit). ``ctz`` and ``crun`` wait for their full
  codes even where they read none.
* ``clvl`` past TotalCoeff still decodes. ``crun`` past TotalCoeff - 1 places
  the stored level, which is zero unless one was decoded. A ``crun`` with no
  level placed since the ``ctok`` (no ``ctz``, or a ``ctz`` with TotalCoeff
  0), or whose position falls below startIdx, leaves the staged block
  undefined. ``cu`` with n = 0 reads nothing and returns 0. BS_BITPOS also
  counts the zero bits read past the end of the stream.
* A decode that sets ``SYNTAX`` (CAVLC unit, Syntax errors) leaves its result,
  the bits that it consumes and the block state undefined, and so every later
  decode until the program has found its place in the stream again. The block
  behaves there exactly as release 1.0 did, which the equivalence check of the
  two releases' RTL holds it to, but the bench and the model do not depend on
  it. More than 16 levels and a REF_FREE of words never filled are program
  errors with an undefined result.
* The ``rld`` and ``pld`` immediates are I-type, ``inst[31:20]``, signed.
* ``perm`` with f of 4 to 7, a SYSTEM instruction other than the exact
  ``ecall`` and ``ebreak`` words, MISC-MEM with funct3 over 1 and a
  nonstandard funct7 on a shift or register operation halt with ERROR.
  ``fence`` and ``fence.i`` with other fields are no-ops.
* The link address ``pc + 4`` wraps at 4 KB, ``auipc`` adds the 12-bit pc, and
  branch targets are aligned down to 4 bytes like jump targets.
* ``xldc`` with an odd ``pd`` writes ``pd`` and ``(pd + 1) mod 8``. ``xcdc``
  takes scan elements 0 to 3 of the word.
* With 8 lanes, lane groups 2 and 3 write nothing.
* After reset the first interpolator instruction is row 0, with or without
  the first-row bit. The row history is shared across lane groups, positions
  and offsets, and the instruction that completes a row gives its position.
  An output that would mix luma and chroma rows is undefined.
* Only d and the DC results are truncated to 16 bits. The transform's
  intermediate values are exact (18 bits after the rows, 20 after the
  columns). QP from 52 to 63 uses the same formulas.
* A core reset sets REF_BASE, REF_STRIDE, COEF_SEL, QP, MBOX0 to MBOX3 and
  the ring to zero. The scalar and packed registers and the memories keep
  their values.

Hazards and timing
==================

Every instruction sees the results of all earlier ones. All stalls are decided
in ID. Once an instruction leaves ID it completes with fixed timing.

======================================================== ===================================================
Condition in ID                                          Stall
======================================================== ===================================================
scalar source from a load or CAVLC result in EX          one cycle
packed source written by a ``pld`` in EX                 one cycle
packed source with a transform or interpolator write     until that write is presented, from which it is
pending                                                  bypassed
destination with a pending write that would land later   until the earlier write lands
write-port slot taken                                    until the slot of the instruction is free
scalar store in EX                                       one cycle for any instruction (read-modify-write)
transform read while a ``cflush`` or a ``vset COEF_SEL`` one cycle
is in EX
ring read while a ``vset`` of REF_BASE, REF_STRIDE or    one cycle
REF_FREE is in EX
ring word not yet filled                                 until the fill has written every word the read uses
pixel FIFO without a free entry                          until an entry frees, counting pushes in EX, MEM
                                                         and WB
CAVLC window short                                       until the window holds the longest code
======================================================== ===================================================

Results of ``perm`` and ``rld`` and of the scalar ALU reach the next
instruction with no stall, through the single-cycle EX bypass. ``pst`` writes
the data memory in EX and needs no stall.

A ring read uses word ``w`` of its start address, and word ``w + 1`` only if
its bytes reach past word ``w``: ``rld`` with a nonzero offset, a luma row if
the offset exceeds ``16 - (L + 5)``, a chroma row if it exceeds ``16 - (L +
1)``. A stalled read does not claim its bank, so the fill can proceed.

The packed register file has one write port. Writes are made at a fixed cycle
after the instruction's (last) EX cycle:

========================================== ============
Instruction                                Write cycle
========================================== ============
``perm``, ``rld``, ``pld``                 EX + 2 (WB)
``xrec``, ``xcdc``, ``xldc`` first half    EX + 6
``xldc`` second half, ``(pd + 1) mod 8``   EX + 7
``iluma``, ``ichroma``                     EX + 6
========================================== ============


Throughput
==========

Transform
---------

A transform instruction issues as two operations in consecutive cycles. The
next transform can issue in the cycle after the second operation, so the
unit finishes one 4x4 block every two cycles, and a burst of ``xrec``
instructions writes one reconstructed block every two cycles through the one
packed write port. The 24 residual blocks of a macroblock take 48 issue
cycles, plus two for each DC transform.

Interpolator
------------

The interpolator keeps five rows of samples and horizontal intermediates, so
every position, including the vertical, centre and quarter-sample ones,
produces ``L`` pixels a cycle in steady state, one row instruction a cycle.
The first five rows fed for a luma partition, and the first row for a chroma
partition, fill the history and produce no result. This lowers the rate over
a whole partition.

A partition of width *W* and height *H* is filtered in ``ceil(W / L)``
strips of ``L`` columns. Each strip starts with the first-row bit set, so it
fills the history again, and takes one row instruction for each row::

    luma cycles   = ceil(W / L) * (H + 5)
    chroma cycles = ceil(W / L) * (H + 1)
    rate          = W * H / cycles

For example, a 16x16 luma partition at ``L = 8`` takes two strips of 21 rows,
or 42 cycles, which gives 256 / 42 = 6.1 pixels a cycle. The luma rates are:

========= ====== ============ ====== ============== ================
Partition L      Strips       Cycles Pixels a cycle Pixels a lane
========= ====== ============ ====== ============== ================
16x16     8      2 of 21 rows 42     6.1            0.76
8x8       8      1 of 13 rows 13     4.9            0.62
4x4       8      1 of 9 rows  9      1.8            0.22
16x16     4      4 of 21 rows 84     3.0            0.76
8x8       4      2 of 13 rows 26     2.5            0.62
4x4       4      1 of 9 rows  9      1.8            0.44
========= ====== ============ ====== ============== ================

Lane count
----------

``INTERP_LANES`` is 4 or 8. A luma row of ``L + 5`` samples must fit in the
17 bytes that the 32-byte window guarantees at any offset, which allows at
most 12 lanes. The steady-state rate of ``L`` pixels a cycle is reached only
on partitions whose width is a multiple of ``L``, and the legal luma widths
are 4, 8 and 16. A count of 12, for example, would fill only 16 of 24 lanes
on a 16-wide partition. Counts of 4 and 8 reach the full rate on the 8- and
16-wide partitions, and 4 also on the 4-wide ones. The rate is measured on
legal widths.

The count is set in ``vdp_pkg`` after the first synthesis, to the value of the
two that brings the cell count nearest 50,000. That synthesis gave 71,201
cells at 8 lanes and 61,089 at 4, so ``INTERP_LANES`` is 4. The run is
recorded in ``runs/``. The planned size of the block is the frozen RTL's
synthesized count at 4 lanes, 61,165 standard cells, which is 22% over the
early estimate of about 50,000 and inside the ceiling of 100,000.

Interfaces
==========

================ ====================================== ====== =========== ==========================
Interface        Ports                                  Edge   Clock       Transfer
================ ====================================== ====== =========== ==========================
bitstream        ``bs_valid``, ``bs_data[31:0]``,       north  ``clk``     valid/ready, into the
                 ``bs_ready``                                              block
register port    ``reg_req``, ``reg_we``,               north  ``reg_clk`` four-phase
                 ``reg_addr[11:0]``,                                       request/acknowledge
                 ``reg_wdata[31:0]``, ``reg_ack``,
                 ``reg_rdata[31:0]``
reference fill   ``rf_valid``, ``rf_data[127:0]``,      west   ``clk``     valid/ready, into the
                 ``rf_ready``                                              block
pixel output     ``px_valid``, ``px_data[127:0]``,      east   ``clk``     valid/ready, out of the
                 ``px_ready``                                              block
scan             ``scan_en``, ``scan_mode``,            south  both        scan shift
                 ``scan_in[7:0]``, ``scan_out[7:0]``
================ ====================================== ====== =========== ==========================

Every input is registered at the boundary with no logic between the pin and
its flop. ``bs_ready`` and ``rf_ready`` are driven from flops through skid
buffers. ``px_ready`` is the one input that is not registered first, because
a registered ready cannot carry a valid/ready transfer from the sending side.
It drives the load enable of the pixel output register directly.

The register port loads the program, starts the core, reports its status,
carries ``BS_END`` from the host and serves the fetch request mailbox. The
ports, the register map, the transfer rules and the outcome of every pair of
requests that can meet are specified in the interface document.

Clocks and modes
================

=========== =========== ================= ========== ================= ================
Clock       Port        Functional        Scan shift Setup uncertainty Hold uncertainty
=========== =========== ================= ========== ================= ================
``clk``     ``clk``     1122 ps (891 MHz) 10 ns      35 ps             8 ps
``reg_clk`` ``reg_clk`` 5000 ps (200 MHz) 10 ns      150 ps            8 ps
=========== =========== ================= ========== ================= ================

The core clock is six times the 148.5 MHz pixel clock, so the subsystem runs
all its blocks from one PLL. The register-port clock is asynchronous to it.
The SDC clock names equal the port names, and no other clock is created.

There are two modes, each with its own SDC:

* ``func``, in which ``scan_en`` and ``scan_mode`` are held at 0 by case
  analysis.
* ``shift``, in which both are held at 1 and both clocks run at 100 MHz.

The uncertainties apply in both modes. Setup is checked at SS with a 5% OCV
derate, and hold at SS and FF.

Every pin of both clock trees (buffers, clock gates, SRAM and register clock
pins) has a transition of at most 80 ps at every corner and in both modes.
The typical corner is held to 60 ps. The slow corner's tree delays are 1.32
times the typical ones (319.1 and 241.2 ps of insertion delay in run r10),
which scales 60 ps to 79 ps, and 80 ps is a point of the clock cells'
characterized tables (5 to 320 ps), so no clock edge is read from the coarse
160 to 320 ps segment. At 7% of the 1122 ps period this keeps the edge short
against the setup and hold windows of the subsystem, which balances the block
against four others. Both SDCs set it with ``set_max_transition
-clock_path``.

Hold slack is at least 10 ps at every corner in both modes. The subsystem
times this block flat, and flat hold inside an ASAP7 block has read 4 to 6 ps
worse than the block timed alone. The margin takes the upper figure, 6 ps,
and 4 ps more for the wires at the ports, which the subsystem extracts
itself. Layout repairs hold to 16 ps on estimated wires, and the timing ECO
on the routed database closes the rest by threshold-flavour swaps.

In ``func``, paths between ``clk`` and ``reg_clk`` and from the reset pins
into their synchronizers are bounded by ``set_max_delay`` of 1122 ps with
``-ignore_clock_latency``, and their hold checks are removed. Every such path
ends on the first stage of a synchronizer. No multicycle path is planned. Any
that is added needs a proof or a testbench assertion.

Timing exceptions
-----------------

Each mode's SDC holds its own exceptions, and every exception has its written reason in a
comment beside it. They are of three kinds: the bounds on the crossings between ``clk`` and
``reg_clk``, the bounds on the reset pins, and the case analysis that sets the mode. Each covers
endpoints of the classes below and of no other. The counts are from the closing run r12 at the slow corner, as ``runs/exceptions.txt`` records them.

.. list-table::
   :header-rows: 1

   * - Class
     - Startpoint
     - Endpoint
   * - synchronizer first stage
     - ``u_reg_bridge.cross_request_q`` or ``u_reg_bridge.core_acknowledge_q``
     - ``stage1_q`` of ``u_reg_bridge.u_request_sync`` or ``u_reg_bridge.u_acknowledge_sync``,
       the one that the level feeds
   * - qualified bridge register
     - ``write_q``, ``address_q``, ``write_data_q``, ``even_instruction_q``, ``even_valid_q`` or
       ``core_read_data_q`` of ``u_reg_bridge``
     - a register of ``u_reg_bridge`` in the other domain
   * - bridge clock-gate enable
     - as for a qualified bridge register
     - the enable of a clock gate of ``u_reg_bridge`` in the other domain
   * - reset synchronizer first stage
     - ``rst_n`` or ``reg_rst_n``
     - ``stage1_q`` of one of the pin's two synchronizers (Resets, Scheme)
   * - gate held by case analysis
     - ``rst_n`` or ``reg_rst_n``
     - an input of a synchronizer's bypass gate whose output ``scan_mode`` holds, so the path
       ends there
   * - reset pin against the other clock
     - ``rst_n`` or ``reg_rst_n``, launched by its input delay against the other domain's clock
     - any endpoint of that domain
   * - reset synchronizer bypass
     - ``scan_mode``
     - the select of a synchronizer's bypass gate (a pin held)
   * - scan-flop scan enable, clock-gate test enable
     - ``scan_en``
     - the ``SE`` pin of a scan flop or of a clock gate (a pin held)

An endpoint is a pin with a timing check (a register data pin or a clock-gate enable) or an
output port at which a covered path ends. A setup and a hold exception are counted apart, and an endpoint that paths of two
classes reach is counted under both. For a case analysis the count is of the cell pins that the
constant reaches through buffers and inverters.

+----------------------------+----------------------------+----------------------------------+-----------+
| Exception (``func``)       | Reason                     | Class                            | Endpoints |
+============================+============================+==================================+===========+
| ``set_case_analysis 0`` on | keeps the reset            | reset synchronizer bypass        | 8 pins    |
| ``scan_mode``              | synchronizers in the path  |                                  |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_case_analysis 0`` on | selects the functional     | scan-flop scan enable            | 7775 pins |
| ``scan_en``                | input of every scan flop   +----------------------------------+-----------+
|                            | and turns off every clock  | clock-gate test enable           | 1065 pins |
|                            | gate's test enable         |                                  |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_max_delay 1122``,    | asynchronous crossing,     | synchronizer first stage         | 1         |
| ``clk`` to ``reg_clk``     | bounded to one core period +----------------------------------+-----------+
|                            |                            | qualified bridge register        | 32        |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_max_delay 1122``,    | asynchronous crossing,     | synchronizer first stage         | 1         |
| ``reg_clk`` to ``clk``     | bounded to one core period +----------------------------------+-----------+
|                            |                            | qualified bridge register        | 136       |
|                            |                            +----------------------------------+-----------+
|                            |                            | bridge clock-gate enable         | 15        |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_false_path -hold``,  | the synchronizer resolves  | synchronizer first stage         | 1         |
| ``clk`` to ``reg_clk``     | the capture edge           +----------------------------------+-----------+
|                            |                            | qualified bridge register        | 32        |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_false_path -hold``,  | the synchronizer resolves  | synchronizer first stage         | 1         |
| ``reg_clk`` to ``clk``     | the capture edge           +----------------------------------+-----------+
|                            |                            | qualified bridge register        | 136       |
|                            |                            +----------------------------------+-----------+
|                            |                            | bridge clock-gate enable         | 15        |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_max_delay 1122``     | asynchronous inputs,       | reset synchronizer first stage   | 4         |
| from the reset pins        | bounded to one core period +----------------------------------+-----------+
|                            |                            | gate held by case analysis       | 2         |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_false_path -hold``   | an asynchronous input has  | reset synchronizer first stage   | 4         |
| from the reset pins        | no hold check              +----------------------------------+-----------+
|                            |                            | gate held by case analysis       | 2         |
+----------------------------+----------------------------+----------------------------------+-----------+

In ``func`` every covered endpoint is in a class of its reason. The bound and the hold
exception of each direction cover the same endpoints, 33 from ``clk`` to ``reg_clk`` and 152
from ``reg_clk`` to ``clk``. From ``reg_clk`` the held request fields reach the instruction
pair, start, ``BS_END``, mailbox and read-data registers of the core side and the enables of
their clock gates. From ``clk`` only the read data crosses, into the 32 read-data registers.
Each handshake level reaches exactly its own first stage. The reset pins reach the four first
stages and two bypass gates. ``scan_mode`` holds the outputs of those gates, so no register is
reached through them.

+----------------------------+----------------------------+----------------------------------+-----------+
| Exception (``shift``)      | Reason                     | Class                            | Endpoints |
+============================+============================+==================================+===========+
| ``set_case_analysis 1`` on | bypasses the reset         | reset synchronizer bypass        | 8 pins    |
| ``scan_mode``              | synchronizers              |                                  |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_case_analysis 1`` on | selects the scan input of  | scan-flop scan enable            | 7775 pins |
| ``scan_en``                | every scan flop and turns  +----------------------------------+-----------+
|                            | the clock-gate test        | clock-gate test enable           | 1065 pins |
|                            | enables on                 |                                  |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_max_delay 10000``,   | asynchronous crossing, and | synchronizer first stage         | 1         |
| ``clk`` to ``reg_clk``     | a reset pin's copy against +----------------------------------+-----------+
|                            | the other clock, bounded   | qualified bridge register        | 32        |
|                            |                            +----------------------------------+-----------+
|                            | to one shift period        | reset pin against the other      | 50        |
|                            |                            | clock                            |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_max_delay 10000``,   | asynchronous crossing, and | synchronizer first stage         | 1         |
| ``reg_clk`` to ``clk``     | a reset pin's copy against +----------------------------------+-----------+
|                            | the other clock, bounded   | qualified bridge register        | 136       |
|                            |                            +----------------------------------+-----------+
|                            | to one shift period        | bridge clock-gate enable         | 15        |
|                            |                            +----------------------------------+-----------+
|                            |                            | reset pin against the other      | 1968      |
|                            |                            | clock                            |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_false_path -hold``,  | the synchronizer resolves  | synchronizer first stage         | 1         |
| ``clk`` to ``reg_clk``     | the capture edge, and a    +----------------------------------+-----------+
|                            | reset pin keeps its hold   | qualified bridge register        | 32        |
|                            | check against its own      +----------------------------------+-----------+
|                            | clock only                 | reset pin against the other      | 50        |
|                            |                            | clock                            |           |
+----------------------------+----------------------------+----------------------------------+-----------+
| ``set_false_path -hold``,  | the synchronizer resolves  | synchronizer first stage         | 1         |
| ``reg_clk`` to ``clk``     | the capture edge, and a    +----------------------------------+-----------+
|                            | reset pin keeps its hold   | qualified bridge register        | 136       |
|                            |                            +----------------------------------+-----------+
|                            |                            | bridge clock-gate enable         | 15        |
|                            |                            +----------------------------------+-----------+
|                            |                            | reset pin against the other      | 1968      |
|                            |                            | clock                            |           |
+----------------------------+----------------------------+----------------------------------+-----------+

In ``shift`` the reset pins are test inputs with input delays against both clocks, because
each reaches both domains through the bypassed synchronizers. A path from either pin that is
launched against the other domain's clock is a crossing to the timer, so the crossing bounds
cover it too, and their reasons name it. Such paths reach 1968 endpoints in the ``clk`` domain
and 50 in the ``reg_clk`` domain, and 1817 and 18 of them are reached by no functional
crossing. Every one of these endpoints keeps its setup and hold checks against its own clock
under the scan budget. The functional crossings are those of ``func``. Narrowing the bounds to
register launches was tried on run r11. It left the reset pins' other-clock copies with a hold
check that failed by 117 ps, a meaningless check between asynchronous clocks, and bounds of
their own taken through the pins' loads matched no path for the sign-off, so the bounds stay
from clock to clock.

The sums over the path exceptions, 382 in ``func`` and 4040 in ``shift``, make up the 4422
excepted endpoints of the sign-off record.

Release 1.1 changes no exception and no reason. Its exception report on the ECO layout
(``runs/eco/exceptions.txt``) counts 12 pins under the reset synchronizer bypass in each mode,
because patch gates of the new bit's reset term read ``scan_mode``, and 7776 scan-flop scan
enables. The gate held by case analysis has 4 path ends for each reset-pin exception of
``func``, and the reset pin against the other clock reaches 1969 ``clk`` endpoints in
``shift``. The sums are 386 in ``func`` and 4042 in ``shift``, the 4428 excepted endpoints of
the release 1.1 sign-off record.

The layout flow reads ``func`` with ``scan_en`` left free (``SCAN_EN_FREE``) and times it
against ``clk`` alone. Its paths into the ``reg_clk`` domain, to the ``SE`` pins of 121 flops
and 12 clock gates, then fall under the bounds from ``clk`` to ``reg_clk``, so they are bounded
like a crossing and have no hold check in layout. Sign-off holds ``scan_en`` in both modes and
times none of these pins.

``scripts/exception_report.tcl`` makes the counts on the routed database with extracted
parasitics, one session for each mode, and writes them to ``runs/exceptions.txt``. It finds the
endpoints of each exception's own scope. For each of them it times again, alone, every
startpoint in the fan-in that can launch in that scope, so that every class that reaches the
endpoint is seen and not only its worst path. A false path is counted through a path delay of
the same scope that is read in its place. The script fails when an exception covers an
endpoint, or holds a pin, outside the classes of its reason, and when a covered endpoint cannot
be traced to a startpoint. The classes of each reason are written into the script, so a reason
that changes needs a change there as well.

The counts depend on which paths exist and not on their delays, so they are the same at every
corner. Only the slow corner was run. The script does not follow a constant beyond the first
gate that it reaches, and does not count the timing arcs that a constant turns off inside a
cell. It does not show that a covered path is safe. The crossing checks of sign-off and the
testbench do that.

Resets
======

Scheme
------

Each domain has its own active-low reset pin, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. A reset pin is an asynchronous input. No ASAP7
scan flop has an asynchronous reset, so every reset is synchronized and then
applied synchronously. Each pin feeds two synchronizers, one in its own
domain and one in the other:

======================= ============= =========== =============================================
Instance                Pin           Clock       Output
======================= ============= =========== =============================================
``u_core_reset_sync``   ``rst_n``     ``clk``     core logic reset and core port enable
``u_reg_reset_sync``    ``reg_rst_n`` ``reg_clk`` register-port logic reset and port enable
``u_core_reset_to_reg`` ``rst_n``     ``reg_clk`` holds the ``reg_clk`` side of the bridge idle
``u_reg_reset_to_core`` ``reg_rst_n`` ``clk``     holds the ``clk`` side of the bridge idle
======================= ============= =========== =============================================

Each synchronizer (``vdp_reset_sync``) is three flops in a chain. The first
stage samples the pin and is read by nothing but the second stage. The second
stage is the port enable, which forces every handshake of the domain low
(``bs_ready``, ``rf_ready``, ``px_valid`` and ``reg_ack``). The third stage
is the logic reset. Handshakes therefore drop one cycle before the logic
enters reset, and no handshake completes in the first cycle of reset or
while the logic is in reset. On release the port enable rises one cycle
before the logic leaves reset. A port accepts its first transfer no earlier
than the cycle after the port enable rises, which is the first cycle with the
logic out of reset.

The synchronizer flops have no reset of their own. They shift in zeros while
the pin is low and ones once it is high. A reset clears control state
(valid bits, counters, pointers and state machines), and a core reset also
clears the registers that the interface document gives a value after
``rst_n``. Data registers outside that list and the memories are not reset.

The scalar and packed registers, which a reset keeps, are clocked only by
their writes, because each edge of an open gate would load them from their
data inputs. Every other clock gate's enable is forced on while its domain's
reset is asserted, so that gated flops see the edges that clear them. A
gated register that the reset does not clear either recirculates its value
or holds data that the reset discards with its valid bit (FIFO entries and
pipeline operands).

The cross-domain synchronizers keep the far side of the register-port bridge
idle while either side is in reset. A register-port request that meets a core
reset is acknowledged only after the core has left reset and the request has
completed there.

In ``scan_mode`` the synchronizers are bypassed: the logic reset follows the
inverted pin and the port enable follows the pin, so the tester controls the
reset directly.

Minimum length
--------------

Each reset pin must be held low for at least 40 ns, alone or together with
the other, from any start state. The minimum is set so that, by the time the
pin rises, every domain that the pin reaches is in reset, the bridge
handshake is idle on both sides and the deepest pipeline has been cleared.
The state at release then does not depend on the start state or on when the
pin fell.

Both pins reach ``reg_clk``, the slower clock, so the length is counted in
its periods:

+---------------------------------------------------------------+-----------------+
| Step                                                          | reg_clk periods |
+===============================================================+=================+
| The first edge after the pin falls may miss it (setup, or a   | 1               |
| metastable first stage that settles high).                    |                 |
+---------------------------------------------------------------+-----------------+
| Three synchronizer stages, after which the logic reset is     | 3               |
| asserted.                                                     |                 |
+---------------------------------------------------------------+-----------------+
| Bridge handshake. The request or acknowledge level that the   | 3               |
| reset clears on one side crosses the two-stage synchronizer   |                 |
| to the other side (one capture edge and two stages).          |                 |
+---------------------------------------------------------------+-----------------+
| One edge with the logic reset asserted, and the clock gates   | 1               |
| of the cleared flops open, clears the control state. This     |                 |
| includes the deepest core pipeline (the packed write at       |                 |
| EX + 7), because every stage of it carries a valid bit that   |                 |
| the reset clears.                                             |                 |
+---------------------------------------------------------------+-----------------+
| Total                                                         | 8               |
+---------------------------------------------------------------+-----------------+

Eight periods of 5 ns give 40 ns. The steps are added as if they ran one
after another, although some of them overlap, so the figure has margin. In
core clock periods 40 ns rounds up to 36 periods (36 x 1122 ps = 40.4 ns).
The synchronizers in ``clk`` assert their reset within four core periods
(4.5 ns), well inside this time.

Both clocks must run while either reset is held, because every reset acts
through clock edges in both domains.

Timing budgets
==============

The port budgets are input and output delays counted from the mean clock
arrival at the registers. The internal margin of a port path is the period
less the external budget and the setup uncertainty, for the bitstream
1122 - 450 - 35 = 637 ps:

================ ======== ========== ================= ===============
Interface        Period   Budget     Setup uncertainty Internal margin
================ ======== ========== ================= ===============
bitstream        1122 ps  450 ps     35 ps             637 ps
reference fill   1122 ps  560 ps     35 ps             527 ps
pixel output     1122 ps  505 ps     35 ps             582 ps
register port    5000 ps  2000 ps    150 ps            2850 ps
================ ======== ========== ================= ===============

These margins are before the 5% derate, which the timing run applies on top.
The budget of each interface applies to its inputs and its outputs alike,
including the ready signal that returns against the data. The reference fill
has the largest budget because the frame fetch unit sits across the
subsystem. The tightest port path is ``px_ready``, which must reach the load
enable of the 128-bit pixel output register within 582 ps.

Registers on port paths arrive within 30 ps of the mean clock arrival at
every corner in ``func``. This keeps the budgets valid against the mean and is
tighter than the 80 ps skew cap. In ``shift`` the reset pins are test inputs,
so every register and clock gate behind them is on a port path, and the
window is 100 ps, 1% of the shift period and a thirtieth of the scan budget.

The reset pins carry no input delay in ``func``. They are bounded as
asynchronous inputs into their synchronizers, and in ``shift`` they are test
inputs under the scan budget. The scan ports take 30% of the period in every
mode, 3 ns in ``shift``.

Scan and clock gating
=====================

Every flop is a scan flop. The ASAP7 scan flop (``SDFH``) has only a QN
output, so each chain inverts along its length. There are eight chains.
Chains 0 to 6 run on ``clk`` and chain 7 on ``reg_clk``. No chain mixes
clocks, and no chain ends on the first stage of a synchronizer. Chains are
stitched after the first global placement, in placement order. A shift
simulation passes a pattern through every chain.

Release 1.1 adds one scan flop, ``u_cavlc.syntax_error_q`` (the ``SYNTAX``
bit), to chain 2. It hangs on an ungated ``clk`` leaf, because every clock
gate of the CAVLC unit is closed while the core is halted and a ``START`` must
still clear the bit. It is stitched directly after the scan flop whose leaf it
shares.

Clock gates are ICG cells behind the wrapper ``vdp_clock_gate``, one for each
packed register, for each unit's pipeline registers and for each SRAM-side
register group. The test enable of every gate is ``scan_en``, so all gated
flops shift in ``shift``. Resets, Scheme gives the gates that a reset opens.

Floorplan
=========

Outline
-------

The core is a 1.2:1 rectangle, wider than tall, at 48% starting
utilization. Utilization is counted as the synthesized standard-cell area
plus the macro area, over the core area::

    A_core = (A_cells + A_macros) / 0.48
    width  = sqrt(1.2 * A_core)
    height = width / 1.2

The six macros take 2 x 702.2 + 3 x 1404.5 + 1556.1 = 7,174 um2 (see the
table below). With the plan's estimate of about 7,000 um2 of
standard cells, the core is about 29,500 um2, or 188 x 157 um. At RTL freeze
the outline was derived once from the frozen RTL's first synthesis, with
7,651.5 um2 of standard cells, and rounded to whole rows and sites. From then
on the die and the core are fixed numbers in the floorplan settings, so that
no later synthesis, ECO or tool update moves them, and the layout check in CI
holds the placed design to them:

======= ========== =========== ==========
Outline Width (um) Height (um) Area (um2)
======= ========== =========== ==========
die     194.67     162.54      31,641.7
core    192.51     160.38      30,874.8
======= ========== =========== ==========

The core starts 1.08 um inside the die on every side. Each run records its
synthesized area and the starting utilization that it gives in the fixed
core.

Macros
------

The floorplan follows the data flow. The signal pins of every macro are on
its west edge in R0, so a macro whose pins face east is mirrored (MY).

+-----------------------+-----------------+--------------+-------------+--------------------+------+
| Instance              | Macro           | Size (um)    | Area (um2)  | Place              | Pins |
+=======================+=================+==============+=============+====================+======+
| ``g_imem[0].u_imem``, | fakeram_256x64  | 16.72 x 42.0 | 702.2 each  | north-west corner, | east |
| ``g_imem[1].u_imem``  |                 |              |             | side by side       |      |
+-----------------------+-----------------+--------------+-------------+--------------------+------+
| ``g_ref[0].u_ref``,   | fakeram_256x128 | 16.72 x 84.0 | 1404.5 each | south-west corner, | east |
| ``g_ref[1].u_ref``    |                 |              |             | side by side       |      |
+-----------------------+-----------------+--------------+-------------+--------------------+------+
| ``u_dmem``            | fakeram_256x128 | 16.72 x 84.0 | 1404.5      | south edge, west   | east |
|                       |                 |              |             | of center          |      |
+-----------------------+-----------------+--------------+-------------+--------------------+------+
| ``u_coef``            | fakeram7_64x256 | 33.25 x 46.8 | 1556.1      | north edge, east   | west |
|                       |                 |              |             | of center          |      |
+-----------------------+-----------------+--------------+-------------+--------------------+------+

Each pair stands with a 12 um channel between its macros for the first
macro's pins, and flush with the core edges so that no short row lacks taps.
The fill pins and the fill registers take the west edge between the two
pairs.

The front end (fetch, decode, scalar register file and register-port bridge)
lies east of the instruction memories, below the register-port pins. The
CAVLC unit and the bitstream FIFO lie under the bitstream pins at the north
edge, beside the coefficient buffer, whose pins face west toward them. The
packed register file and the permute unit are at the center, with the scalar
ALU next to the permute unit so that the bypass loop stays short. The
transform unit and the interpolator lie east of the center, and the pixel FIFO
is at the east edge under its pins. The data memory stands on the south edge
with its pins facing the load and store unit.

The permute unit's 256 operand wires meet the register file, the transform
unit, the interpolator and the load path from all sides. Its paths are
dominated by wire, and its region sets the routing demand. It gets a
placement region at the center that is kept free of unrelated logic. Its
worst slack, the share of its delay spent in wire and the global-routing
overflow over its region are recorded in ``runs/`` at sign-off.

The tightest SRAM path runs in ID from the instruction SRAM output through
decode and the pointer adder to the address pins of the ring and the
coefficient buffer, about 280 um of wire in this floorplan. The instruction
memories and the ring banks share the west side for that reason, and the path
is judged at the first trial placement.

Pins
----

======== ====================================================================================
Edge     Pins
======== ====================================================================================
north    ``bs_valid``, ``bs_data[31:0]``, ``bs_ready``, ``reg_req``, ``reg_we``,
         ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
         ``reg_clk``, ``reg_rst_n``
west     ``rf_valid``, ``rf_data[127:0]``, ``rf_ready``
east     ``px_valid``, ``px_data[127:0]``, ``px_ready``, in the deblocking filter's pin order
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
======== ====================================================================================

The pixel pin order is kept in the repository as a file that the pin
placement reads. Signals route on M1 to M7.

Clock tree and power
====================

Clock tree
----------

The core clock enters at the middle of the south edge. The tree is built
from LVT cells with its trunk on M5 and above. The SRAM clock pins hang on
the register tree, not on a separate macro tree. The core insertion delay is
at most 350 ps and the skew at most 80 ps, SRAM clock pins included, at every
corner. The subsystem balances this block against the other three decoders
and the deblocking filter without buffering of its own, so the insertion
delay is a hand-off figure. The sign-off command counts only the level's
registers, so the project's own script measures every sink, SRAM clock pins
included, in both modes at every corner, and ``make signoff`` fails on a
miss. Registers on port paths arrive within the windows of the timing
budgets in both clock domains, and every pin of both trees is held to the
80 ps clock-path transition limit (60 ps at the typical corner).

Power grid
----------

Standard cells have rails on M1 and M2. A sparse mesh on M5 and M6 joins them
to the main mesh on M8 and M9, whose M9 straps are the block's supply pins. A
macro grid over each SRAM joins its M4 supply pins to the mesh. M8 and M9
carry only power.

Static IR drop is at most 3% on each rail, which is 18.9 mV at 0.63 V. The
analysis takes 3 mW for each 256x64 macro and 5 mW for each 256x128 or 64x256
macro, 26 mW for the six, and the standard-cell power from the activity of
the sustained workload.

Threshold voltages
------------------

LVT is the main flavour and is unrestricted. RVT serves power recovery. SLVT
is at most 35% of cells, counted by the project's own script.

Releases
========

======= ======================================================================
Release Change
======= ======================================================================
1.0     first release
1.1     ``STATUS.SYNTAX``, made as a functional ECO on the routed layout of
        release 1.0, with its pins, outline, placement and clock tree kept
1.2     scalar and packed registers kept through a core reset, ``xldc`` with
        an odd ``pd`` interlocked on ``(pd + 1) mod 8``, a word held on
        ``bs_`` or ``rf_`` through a core reset dropped; laid out anew from
        synthesis in release 1.0's outline, with its pin edges and order
======= ======================================================================
