=============================
vdp decode processor
=============================

The vdp block is the H.264 decode processor of the video subsystem. It decodes
Constrained Baseline profile streams, 8-bit 4:2:0, and its results are
bit-exact against the reference model in ``model/``. Program code runs on a
five-stage RV32I pipeline. The custom-0 to custom-3 opcodes drive four
execution units (CAVLC, transform, interpolator, permute) that share eight
128-bit packed registers. The block is hardened as one flat macro at 891 MHz.

Programming model
=================

Registers
---------

============ ======== ===============================================
Register     Width    Contents
============ ======== ===============================================
``x0``       32       reads as zero
``x1``-x31   32       scalar registers
``p0``-p7    128      packed registers
``pc``       12       byte address into the instruction memory
============ ======== ===============================================

Byte *i* of a packed register is bits ``[8i+7:8i]``. A 16-bit element *k* is
bits ``[16k+15:16k]`` and is signed where it holds a coefficient. A 4x4 pixel
block is held in raster order, pixel (row *r*, column *c*) in byte ``4r+c``.
A 4x4 block of 16-bit elements spans a register pair: the lower register of
the pair holds rows 0 and 1 (elements 0 to 7), the upper one rows 2 and 3.

The two operands of a packed operation form a 256-bit pair ``X = {pb, pa}``,
in which ``pa`` is bytes 0 to 15 and elements 0 to 7, and ``pb`` is bytes 16
to 31 and elements 8 to 15.

Memories
--------

==================== ============ ==================================================
Memory               Size         Access
==================== ============ ==================================================
instruction memory   1024 x 32    fetch; written from the register port while halted
data memory          256 x 128    scalar loads and stores, packed ``pld`` and ``pst``
coefficient buffer   64 x 256     CAVLC ``cflush`` writes, transform reads
reference ring       512 x 128    reference fill writes, ``rld`` and interpolator reads
==================== ============ ==================================================

Scalar addresses select a byte of the 4 KB data memory by bits ``[11:0]``.
Higher bits are ignored. Memory is little-endian. A halfword or word access
whose address is not aligned to its size is aligned down to that size. The
instruction memory cannot be read by loads.

The coefficient buffer has two halves of 32 words. Each word holds the 16
coefficients of one 4x4 block in scan order, coefficient *k* in element *k*.
The unit register ``COEF_SEL`` chooses the half that the transform reads. The
CAVLC unit writes the other half.

The reference ring holds 8 KB of reference pixels as 512 words of 16 bytes. A
ring byte address is 13 bits wide and wraps. Word *w* lies at bytes ``16w`` to
``16w+15``.

Halt and start
--------------

After reset the core is halted. A write to the ``START`` register of the
register port starts it at the given byte address, if it is halted. The core
halts on ``ecall`` or ``ebreak``, and on an instruction that it does not
implement, which also sets ``STATUS.ERROR``. Instructions ahead of the one that
halts complete. ``fence`` and ``fence.i`` execute as no-ops.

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

==== ==================== ============= ===========
t    Block                maxNumCoeff   startIdx
==== ==================== ============= ===========
0    luma 4x4             16            0
1    AC (Intra16x16, chroma) 15         1
2    chroma DC, 4:2:0     4             0
3    Intra16x16 luma DC   16            0
==== ==================== ============= ===========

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
``pd`` must be even.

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

====== ======================= ================================================
funct3 Syntax                  Operation
====== ======================= ================================================
0      ``iluma pd, g, dx, dy``  6-tap luma row, quarter-sample position
1      ``ichroma pd, g, dx, dy`` bilinear chroma row, eighth-sample position
====== ======================= ================================================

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

====== ======================== ===================================================
funct3 Syntax                   Operation
====== ======================== ===================================================
0      ``perm pd, pa, pb, f, q`` permute, function ``f = inst[31:29]``, parameter
                                ``q = inst[28:25]``, see below
1      ``rld pd, imm``          16 bytes at ring byte address ``REF_BASE + imm``
2      ``pld pd, imm(rs1)``     data-memory word at ``(rs1 + imm)[11:4]``
3      ``pst pb, imm(rs1)``     stores ``pb`` at ``(rs1 + imm)[11:4]``, S-type immediate
4      ``pxout pa``             pushes ``pa`` to the pixel output FIFO
5      ``vset sel, rs1``        writes ``rs1`` to unit register ``sel = inst[31:20]``
6      ``vget rd, sel``         reads unit register ``sel`` into ``rd``
====== ======================== ===================================================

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
15  PX_LEVEL       3     r      words in the pixel output FIFO
=== ============== ===== ====== ==============================================

Writes to read-only unit registers and to unlisted ones are ignored, and
unlisted ones read as zero.

Hazards and timing
==================

Every instruction sees the results of all earlier ones. All stalls are decided
in ID. Once an instruction leaves ID it completes with fixed timing.

============================ ====================================================
Condition in ID              Stall
============================ ====================================================
scalar source from a load or
CAVLC result in EX           one cycle
packed source in flight      until its write is at WB or being written
destination write in flight  until the earlier write is done
write-port slot taken        until the slot of the instruction is free
scalar store in EX           one cycle (read-modify-write of the data word)
transform read while a
``cflush`` is in EX          one cycle
ring word not yet filled     until the fill has written every word the read uses
pixel FIFO without a free
entry (pushes in flight count) until an entry frees
CAVLC window short           until the window holds the longest code
============================ ====================================================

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
``xldc`` second half                       EX + 7
``iluma``, ``ichroma``                     EX + 6
========================================== ============

Register port
=============

The register port addresses 32-bit registers by ``reg_addr[11:0]``.

=============== =========== ====== ==================================================
Address         Name        Access Contents
=============== =========== ====== ==================================================
0x000 to 0x3FF  IMEM        w      instruction *n* at address *n*, loaded in pairs
0x400           START       rw     write: starts the core at this byte address if halted
0x401           STATUS      r      bit 0 HALTED, bit 1 ERROR, bit 2 BS_END
0x402           BS_END      rw     bit 0: the host has sent the last bitstream word
0x404 to 0x407  MBOX0-3     r      fetch request words written by the program
0x408           MBOX_COUNT  r      fetch requests posted
0x409           MBOX_DONE   rw     fetch requests completed by the host
=============== =========== ====== ==================================================

Unlisted addresses read as zero and ignore writes. IMEM reads as zero.
Instruction writes are accepted only while the core is halted. A write at an
even address is held by the bridge. The following write at the odd address
writes both to the instruction memory as one 64-bit word. A program of odd
length is padded with a ``nop``.
