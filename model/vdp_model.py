import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from h264 import (BLOCK_TYPES, COEFF_TOKEN_DECODE, TOTAL_ZEROS_DECODE, CHROMA_TOTAL_ZEROS_DECODE,
                  RUN_BEFORE_DECODE, NORM_ADJUST_4X4, ZIGZAG_4X4, coeff_token_table, signed16, clip1)

MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1
RING_WORDS = 512
RING_BYTES = 8192

# longest code of each decode, the bits that must be in the window before it goes ahead
LONGEST_CODE = {'ctok': 16, 'clvl': 28, 'ctz': 9, 'crun': 11, 'cue': 63, 'cse': 63}


class Stop(Exception):
    def __init__(self, kind, reason=''):
        super().__init__(f'{kind}: {reason}')
        self.kind = kind
        self.reason = reason


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def elements(value, count=8):
    return [signed16(value >> (16 * k)) for k in range(count)]


def pack_elements(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def byte_list(value, count=16):
    return [(value >> (8 * k)) & 0xFF for k in range(count)]


def pack_bytes(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def fill_words(data):
    data = list(data) + [0] * (-len(data) % 16)
    return [pack_bytes(data[k:k + 16]) for k in range(0, len(data), 16)]


class Bitstream:
    def __init__(self, words, end=True):
        self.words = list(words)
        self.end = end
        self.position = 0

    @property
    def total(self):
        return 32 * len(self.words)

    def bit(self, index):
        if index >= self.total:
            return 0
        return (self.words[index >> 5] >> (31 - (index & 31))) & 1

    def need(self, count, what):
        if not self.end and self.position + count > self.total:
            raise Stop('stall', f'{what} needs {count} bits at bit {self.position}, '
                                f'the stream has {self.total} and BS_END is clear')

    def peek(self, count):
        value = 0
        for index in range(self.position, self.position + count):
            value = (value << 1) | self.bit(index)
        return value

    def read(self, count):
        value = self.peek(count)
        self.position += count
        return value

    def window_bits(self):
        # the unit refills bit by bit, so once the port has caught up the window is full
        return max(0, min(64, self.total - self.position))

    def read_code(self, table, what):
        code = ''
        for _ in range(16):
            code += str(self.bit(self.position + len(code)))
            if code in table:
                self.position += len(code)
                return table[code]
        raise Stop('fault', f'invalid {what} code at bit {self.position}')


class Cavlc:
    def __init__(self, bitstream):
        self.bitstream = bitstream
        self.staging = [0] * 16
        self.levels = [0] * 16
        self.block_type = 0
        self.total_coeff = 0
        self.trailing_ones = 0
        self.level_index = 0
        self.suffix_length = 0
        self.zeros_left = 0
        self.placed = 0
        self.last_index = 0

    def ctok(self, block_type, nc):
        self.bitstream.need(LONGEST_CODE['ctok'], 'ctok')
        table = COEFF_TOKEN_DECODE[coeff_token_table(block_type, min(nc & MASK32, 16))]
        self.total_coeff, self.trailing_ones = self.bitstream.read_code(table, 'coeff_token')
        max_coeff, _ = BLOCK_TYPES[block_type]
        if self.total_coeff > max_coeff:
            raise Stop('fault', f'TotalCoeff {self.total_coeff} over maxNumCoeff {max_coeff}')
        self.block_type = block_type
        self.staging = [0] * 16
        self.levels = [0] * 16
        self.level_index = 0
        self.placed = 0
        self.zeros_left = 0
        self.suffix_length = 1 if self.total_coeff > 10 and self.trailing_ones < 3 else 0
        return self.total_coeff | self.trailing_ones << 8

    def clvl(self):
        self.bitstream.need(LONGEST_CODE['clvl'], 'clvl')
        i = self.level_index
        if i >= 16:
            raise Stop('fault', 'more than 16 levels in a block')
        if i < self.trailing_ones:
            level = -1 if self.bitstream.read(1) else 1
        else:
            prefix = 0
            while self.bitstream.bit(self.bitstream.position) == 0:
                prefix += 1
                self.bitstream.position += 1
                if prefix > 15:
                    raise Stop('fault', f'level_prefix over 15 at bit {self.bitstream.position}')
            self.bitstream.position += 1
            suffix_length = self.suffix_length
            if prefix == 14 and suffix_length == 0:
                size = 4
            elif prefix == 15:
                size = 12
            else:
                size = suffix_length
            level_code = (prefix << suffix_length) + self.bitstream.read(size)
            if prefix == 15 and suffix_length == 0:
                level_code += 15
            if i == self.trailing_ones and self.trailing_ones < 3:
                level_code += 2
            if level_code % 2 == 0:
                level = (level_code + 2) >> 1
            else:
                level = (-level_code - 1) >> 1
            if self.suffix_length == 0:
                self.suffix_length = 1
            if abs(level) > (3 << (self.suffix_length - 1)) and self.suffix_length < 6:
                self.suffix_length += 1
        self.levels[i] = level
        self.level_index = i + 1
        return level

    def place(self, index):
        _, start = BLOCK_TYPES[self.block_type]
        position = start + index
        limit = 4 if self.block_type == 2 else 16
        if index < 0 or position >= limit:
            raise Stop('fault', f'level placed at scan index {position}')
        if self.placed >= 16:
            raise Stop('fault', 'more than 16 levels placed')
        self.staging[position] = self.levels[self.placed]
        self.placed += 1
        self.last_index = index

    def ctz(self):
        self.bitstream.need(LONGEST_CODE['ctz'], 'ctz')
        max_coeff, _ = BLOCK_TYPES[self.block_type]
        total_coeff = self.total_coeff
        zeros = 0
        if 0 < total_coeff < max_coeff:
            if self.block_type == 2:
                table = CHROMA_TOTAL_ZEROS_DECODE[total_coeff - 1]
            else:
                table = TOTAL_ZEROS_DECODE[total_coeff - 1]
            zeros = self.bitstream.read_code(table, 'total_zeros')
        self.zeros_left = zeros
        self.placed = 0
        if total_coeff:
            self.place(total_coeff + zeros - 1)
        return zeros

    def crun(self):
        self.bitstream.need(LONGEST_CODE['crun'], 'crun')
        run = 0
        if self.zeros_left:
            run = self.bitstream.read_code(RUN_BEFORE_DECODE[min(self.zeros_left, 7) - 1], 'run_before')
            if run > self.zeros_left:
                raise Stop('fault', f'run_before {run} over zerosLeft {self.zeros_left}')
        self.zeros_left -= run
        self.place(self.last_index - run - 1)
        return run

    def flush(self):
        block = [signed16(value) for value in self.staging]
        self.staging = [0] * 16
        return block

    def ue(self, what='cue'):
        self.bitstream.need(LONGEST_CODE['cue'], what)
        zeros = 0
        while self.bitstream.bit(self.bitstream.position) == 0:
            zeros += 1
            self.bitstream.position += 1
            if zeros > 31:
                raise Stop('fault', f'ue(v) with more than 31 leading zeros at bit {self.bitstream.position}')
        self.bitstream.position += 1
        return ((1 << zeros) - 1 + self.bitstream.read(zeros)) & MASK32

    def se(self):
        code = self.ue('cse')
        value = (code + 1) >> 1
        return value if code & 1 else (-value) & MASK32

    def u(self, count):
        self.bitstream.need(count, 'cu')
        return self.bitstream.read(count)


class Interpolator:
    def __init__(self, lanes):
        if lanes not in (4, 8):
            raise ValueError('INTERP_LANES is 4 or 8')
        self.lanes = lanes
        self.rows = []
        self.row_number = -1

    def feed(self, chroma, first, window):
        if first:
            self.row_number = 0
            self.rows = []
        else:
            self.row_number += 1
        self.rows = (self.rows + [(chroma, window)])[-6:]

    def needed(self, chroma):
        return self.lanes + (1 if chroma else 5)

    def luma(self, dx, dy):
        if self.row_number < 5:
            return None
        rows = self.rows[-6:]
        if any(chroma for chroma, _ in rows):
            raise Stop('fault', 'luma row completes a partition fed with chroma rows')
        r = [window for _, window in rows]

        def tap(values):
            a, b, c, d, e, f = values
            return a - 5 * b + 20 * c + 20 * d - 5 * e + f

        out = []
        for i in range(self.lanes):
            x = i + 2
            b1 = [tap(r[k][x - 2:x + 4]) for k in range(6)]
            G = r[2][x]
            H = r[2][x + 1]
            M = r[3][x]
            b = clip1((b1[2] + 16) >> 5)
            s = clip1((b1[3] + 16) >> 5)
            h = clip1((tap([r[k][x] for k in range(6)]) + 16) >> 5)
            m = clip1((tap([r[k][x + 1] for k in range(6)]) + 16) >> 5)
            j = clip1((tap(b1) + 512) >> 10)
            position = (dx & 3, dy & 3)
            value = {
                (0, 0): G, (0, 1): (G + h + 1) >> 1, (0, 2): h, (0, 3): (M + h + 1) >> 1,
                (1, 0): (G + b + 1) >> 1, (1, 1): (b + h + 1) >> 1, (1, 2): (h + j + 1) >> 1,
                (1, 3): (h + s + 1) >> 1,
                (2, 0): b, (2, 1): (b + j + 1) >> 1, (2, 2): j, (2, 3): (j + s + 1) >> 1,
                (3, 0): (H + b + 1) >> 1, (3, 1): (b + m + 1) >> 1, (3, 2): (j + m + 1) >> 1,
                (3, 3): (m + s + 1) >> 1,
            }[position]
            out.append(value)
        return out

    def chroma(self, dx, dy):
        if self.row_number < 1:
            return None
        (previous_chroma, top), (_, bottom) = self.rows[-2:]
        if not previous_chroma:
            raise Stop('fault', 'chroma row completes a partition fed with a luma row')
        out = []
        for i in range(self.lanes):
            out.append(((8 - dx) * (8 - dy) * top[i] + dx * (8 - dy) * top[i + 1]
                        + (8 - dx) * dy * bottom[i] + dx * dy * bottom[i + 1] + 32) >> 6)
        return out


class Result:
    def __init__(self, model, stop, reason):
        self.pixels = list(model.pixels)
        self.mbox = list(model.mbox)
        self.mbox_count = model.mbox_count
        self.stop = stop
        self.reason = reason
        self.halted = stop in ('halt', 'error')
        self.error = stop == 'error'
        self.x = list(model.x)
        self.p = list(model.p)
        self.instructions = model.instructions
        self.pc = model.pc

    def __repr__(self):
        return (f'Result(stop={self.stop!r}, reason={self.reason!r}, instructions={self.instructions}, '
                f'pixels={len(self.pixels)}, pc={self.pc:#x})')


class Vdp:
    def __init__(self, program=(), bitstream=(), fill=(), bs_end=True, mbox_done=0, cycle=0,
                 lanes=8, trace=None):
        if len(program) > 1024:
            raise ValueError('the instruction memory holds 1024 instructions')
        self.imem = [word & MASK32 for word in program] + [0] * (1024 - len(program))
        self.dmem = bytearray(4096)
        self.coef = [[0] * 16 for _ in range(64)]
        self.fill = list(fill)
        self.freed = 0
        self.bitstream = Bitstream(bitstream, bs_end)
        self.cavlc = Cavlc(self.bitstream)
        self.interp = Interpolator(lanes)
        self.lanes = lanes
        self.x = [0] * 32
        self.p = [0] * 8
        self.pc = 0
        self.ref_base = 0
        self.ref_stride = 0
        self.coef_sel = 0
        self.qp = 0
        self.mbox = [0] * 4
        self.mbox_count = 0
        self.mbox_done = mbox_done
        self.cycle = cycle
        self.pixels = []
        self.instructions = 0
        self.trace = trace

    # reference ring
    def fill_index(self, word):
        return self.freed + ((word - self.freed) % RING_WORDS)

    def ring_word(self, word):
        index = self.fill_index(word % RING_WORDS)
        if index >= len(self.fill):
            raise Stop('deadlock', f'ring word {word % RING_WORDS} needs fill word {index}, '
                                   f'{len(self.fill)} were supplied')
        return self.fill[index] & MASK128

    def ring_bytes(self, address, count):
        address %= RING_BYTES
        first = address >> 4
        last = (address + count - 1) >> 4
        data = []
        for word in range(first, last + 1):
            data += byte_list(self.ring_word(word))
        start = address & 15
        return data[start:start + count]

    def ring_count(self):
        return min(len(self.fill), self.freed + RING_WORDS) - self.freed

    # unit registers
    def unit_read(self, sel):
        if sel == 0:
            return self.ref_base
        if sel == 1:
            return self.ref_stride
        if sel == 2:
            return self.freed % RING_WORDS
        if sel == 3:
            return self.ring_count()
        if sel == 4:
            return self.coef_sel
        if sel == 5:
            return self.qp
        if 6 <= sel <= 9:
            return self.mbox[sel - 6]
        if sel == 10:
            return self.mbox_count
        if sel == 11:
            value = self.mbox_done(self) if callable(self.mbox_done) else self.mbox_done
            return value & 0xFFFF
        if sel == 12:
            value = self.cycle(self) if callable(self.cycle) else self.cycle
            return value & MASK32
        if sel == 13:
            return int(self.bitstream.end) | (self.bitstream.window_bits() << 8)
        if sel == 14:
            return self.bitstream.position & MASK32
        return 0

    def unit_write(self, sel, value):
        if sel == 0:
            self.ref_base = value & 0x1FFF
        elif sel == 1:
            self.ref_stride = value & 0x1FFF
        elif sel == 2:
            words = value & 0x1FF
            if self.freed + words > len(self.fill):
                raise Stop('fault', f'REF_FREE of {words} words frees words that were never filled')
            self.freed += words
        elif sel == 4:
            self.coef_sel = value & 1
        elif sel == 5:
            self.qp = value & 0x3F
        elif 6 <= sel <= 9:
            self.mbox[sel - 6] = value & MASK32
            if sel == 9:
                self.mbox_count = (self.mbox_count + 1) & 0xFFFF

    # data memory
    def load(self, address, size):
        address &= 0xFFF & ~(size - 1)
        return int.from_bytes(self.dmem[address:address + size], 'little')

    def store(self, address, size, value):
        address &= 0xFFF & ~(size - 1)
        self.dmem[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, 'little')

    def set_x(self, rd, value):
        if rd:
            self.x[rd] = value & MASK32

    # transform unit
    def coefficient_word(self, w):
        return self.coef[(self.coef_sel << 5) | w]

    def xrec(self, word, prediction, dc_register, w, dc):
        qp = self.qp
        raster = [0] * 16
        for k, value in enumerate(word):
            raster[ZIGZAG_4X4[k]] = value
        d = []
        for position, c in enumerate(raster):
            i, j = divmod(position, 4)
            v0, v1, v2 = NORM_ADJUST_4X4[qp % 6]
            v = v0 if i % 2 == 0 and j % 2 == 0 else v1 if i % 2 and j % 2 else v2
            d.append(signed16((c * v) << (qp // 6)))
        if dc:
            d[0] = elements(dc_register)[w % 8]
        f = [0] * 16
        for i in range(4):
            d0, d1, d2, d3 = d[4 * i:4 * i + 4]
            e0, e1, e2, e3 = d0 + d2, d0 - d2, (d1 >> 1) - d3, d1 + (d3 >> 1)
            f[4 * i:4 * i + 4] = [e0 + e3, e1 + e2, e1 - e2, e0 - e3]
        pixels = byte_list(prediction)
        out = [0] * 16
        for j in range(4):
            f0, f1, f2, f3 = (f[4 * i + j] for i in range(4))
            g0, g1, g2, g3 = f0 + f2, f0 - f2, (f1 >> 1) - f3, f1 + (f3 >> 1)
            for i, h in enumerate((g0 + g3, g1 + g2, g1 - g2, g0 - g3)):
                out[4 * i + j] = clip1(pixels[4 * i + j] + ((h + 32) >> 6))
        return pack_bytes(out)

    def xldc(self, word):
        qp = self.qp
        c = [0] * 16
        for k, value in enumerate(word):
            c[ZIGZAG_4X4[k]] = value
        signs = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))
        rows = [[sum(signs[i][k] * c[4 * k + j] for k in range(4)) for j in range(4)] for i in range(4)]
        f = [sum(rows[i][k] * signs[k][j] for k in range(4)) for i in range(4) for j in range(4)]
        scale = 16 * NORM_ADJUST_4X4[qp % 6][0]
        if qp >= 36:
            dc = [(value * scale) << (qp // 6 - 6) for value in f]
        else:
            dc = [(value * scale + (1 << (5 - qp // 6))) >> (6 - qp // 6) for value in f]
        return [signed16(value) for value in dc]

    def xcdc(self, word):
        qp = self.qp
        c0, c1, c2, c3 = word[:4]
        f = [c0 + c1 + c2 + c3, c0 - c1 + c2 - c3, c0 + c1 - c2 - c3, c0 - c1 - c2 + c3]
        scale = 16 * NORM_ADJUST_4X4[qp % 6][0]
        return [signed16(((value * scale) << (qp // 6)) >> 5) for value in f]

    # permute unit
    def permute(self, function, q, pa, pb):
        pair = pa | (pb << 128)
        if function == 0:
            return pa
        if function == 3:
            return (pair >> (8 * q)) & MASK128
        source = elements(pair, 16)
        result = [0] * 16
        for k in range(16):
            if function == 1:
                result[k] = source[4 * (k % 4) + k // 4]
            else:
                result[ZIGZAG_4X4[k]] = source[k]
        half = q & 1
        return pack_elements(result[8 * half:8 * half + 8])

    # one instruction
    def step(self):
        pc = self.pc
        inst = self.imem[pc >> 2]
        if self.trace:
            self.trace(self, pc, inst)
        opcode = inst & 0x7F
        rd = (inst >> 7) & 0x1F
        funct3 = (inst >> 12) & 7
        rs1 = (inst >> 15) & 0x1F
        rs2 = (inst >> 20) & 0x1F
        funct7 = inst >> 25
        a = self.x[rs1]
        b = self.x[rs2]
        imm_i = sign_extend(inst >> 20, 12)
        next_pc = (pc + 4) & 0xFFF

        if opcode == 0x37:
            self.set_x(rd, inst & 0xFFFFF000)
        elif opcode == 0x17:
            self.set_x(rd, pc + (inst & 0xFFFFF000))
        elif opcode == 0x6F:
            offset = sign_extend(((inst >> 31) << 20) | (((inst >> 12) & 0xFF) << 12)
                                 | (((inst >> 20) & 1) << 11) | (((inst >> 21) & 0x3FF) << 1), 21)
            self.set_x(rd, next_pc)
            next_pc = (pc + offset) & 0xFFC
        elif opcode == 0x67 and funct3 == 0:
            self.set_x(rd, next_pc)
            next_pc = (a + imm_i) & 0xFFC
        elif opcode == 0x63 and funct3 not in (2, 3):
            offset = sign_extend(((inst >> 31) << 12) | (((inst >> 7) & 1) << 11)
                                 | (((inst >> 25) & 0x3F) << 5) | (((inst >> 8) & 0xF) << 1), 13)
            sa = sign_extend(a, 32)
            sb = sign_extend(b, 32)
            taken = (a == b, a != b, None, None, sa < sb, sa >= sb, a < b, a >= b)[funct3]
            if taken:
                next_pc = (pc + offset) & 0xFFC
        elif opcode == 0x03 and funct3 in (0, 1, 2, 4, 5):
            address = a + imm_i
            size = (1, 2, 4, None, 1, 2)[funct3]
            value = self.load(address, size)
            if funct3 in (0, 1):
                value = sign_extend(value, 8 * size)
            self.set_x(rd, value)
        elif opcode == 0x23 and funct3 in (0, 1, 2):
            imm_s = sign_extend(((inst >> 25) << 5) | rd, 12)
            self.store(a + imm_s, 1 << funct3, b)
        elif opcode == 0x13 and (funct3 not in (1, 5) or funct7 in ((0,) if funct3 == 1 else (0, 0x20))):
            shamt = rs2
            sa = sign_extend(a, 32)
            if funct3 == 0:
                value = a + imm_i
            elif funct3 == 1:
                value = a << shamt
            elif funct3 == 2:
                value = int(sa < imm_i)
            elif funct3 == 3:
                value = int(a < (imm_i & MASK32))
            elif funct3 == 4:
                value = a ^ (imm_i & MASK32)
            elif funct3 == 5:
                value = (sa >> shamt) if funct7 else (a >> shamt)
            elif funct3 == 6:
                value = a | (imm_i & MASK32)
            else:
                value = a & (imm_i & MASK32)
            self.set_x(rd, value)
        elif opcode == 0x33 and (funct7 == 0 or (funct7 == 0x20 and funct3 in (0, 5))):
            sa = sign_extend(a, 32)
            sb = sign_extend(b, 32)
            shamt = b & 31
            value = {
                0: (a - b) if funct7 else (a + b),
                1: a << shamt,
                2: int(sa < sb),
                3: int(a < b),
                4: a ^ b,
                5: (sa >> shamt) if funct7 else (a >> shamt),
                6: a | b,
                7: a & b,
            }[funct3]
            self.set_x(rd, value)
        elif opcode == 0x0F and funct3 in (0, 1):
            pass
        elif opcode == 0x73 and inst in (0x00000073, 0x00100073):
            raise Stop('halt', 'ecall' if inst == 0x73 else 'ebreak')
        elif opcode == 0x0B:
            self.execute_cavlc(inst, funct3, rd, a)
        elif opcode == 0x2B and funct3 <= 2:
            self.execute_xform(inst, funct3)
        elif opcode == 0x5B and funct3 <= 1:
            self.execute_interp(inst, funct3)
        elif opcode == 0x7B and funct3 <= 6 and (funct3 or (inst >> 29) <= 3):
            self.execute_perm(inst, funct3, rd, a)
        else:
            raise Stop('error', f'unimplemented instruction {inst:#010x} at {pc:#05x}')

        self.pc = next_pc
        self.instructions += 1

    def execute_cavlc(self, inst, funct3, rd, a):
        cavlc = self.cavlc
        field = (inst >> 20) & 0x1F
        if funct3 == 0:
            self.set_x(rd, cavlc.ctok((inst >> 25) & 3, a))
        elif funct3 == 1:
            self.set_x(rd, cavlc.clvl())
        elif funct3 == 2:
            self.set_x(rd, cavlc.ctz())
        elif funct3 == 3:
            self.set_x(rd, cavlc.crun())
        elif funct3 == 4:
            self.coef[((self.coef_sel ^ 1) << 5) | field] = cavlc.flush()
        elif funct3 == 5:
            self.set_x(rd, cavlc.ue())
        elif funct3 == 6:
            self.set_x(rd, cavlc.se())
        else:
            self.set_x(rd, cavlc.u(field))

    def execute_xform(self, inst, funct3):
        pd = (inst >> 7) & 7
        pa = (inst >> 15) & 7
        pb = (inst >> 20) & 7
        w = inst >> 27
        bit26 = (inst >> 26) & 1
        word = self.coefficient_word(w)
        if funct3 == 0:
            self.p[pd] = self.xrec(word, self.p[pa], self.p[pb], w, bit26)
        elif funct3 == 1:
            dc = self.xldc(word)
            self.p[pd] = pack_elements(dc[:8])
            self.p[(pd + 1) & 7] = pack_elements(dc[8:])
        else:
            dc = self.xcdc(word)
            values = elements(self.p[pd])
            values[4 * bit26:4 * bit26 + 4] = dc
            self.p[pd] = pack_elements(values)

    def execute_interp(self, inst, funct3):
        pd = (inst >> 7) & 7
        group = (inst >> 10) & 3
        first = (inst >> 15) & 1
        dx = (inst >> 16) & 7
        dy = (inst >> 19) & 7
        offset = sign_extend(inst >> 22, 10)
        chroma = funct3 == 1
        interp = self.interp
        window = self.ring_bytes(self.ref_base + offset, interp.needed(chroma))
        interp.feed(chroma, first, window)
        result = interp.chroma(dx, dy) if chroma else interp.luma(dx, dy)
        if result is not None:
            data = byte_list(self.p[pd])
            for i, value in enumerate(result):
                if group * self.lanes + i < 16:
                    data[group * self.lanes + i] = value
            self.p[pd] = pack_bytes(data)
        self.ref_base = (self.ref_base + self.ref_stride) & 0x1FFF

    def execute_perm(self, inst, funct3, rd, a):
        pd = (inst >> 7) & 7
        pa = (inst >> 15) & 7
        pb = (inst >> 20) & 7
        imm_i = sign_extend(inst >> 20, 12)
        sel = inst >> 20
        if funct3 == 0:
            self.p[pd] = self.permute(inst >> 29, (inst >> 25) & 0xF, self.p[pa], self.p[pb])
        elif funct3 == 1:
            self.p[pd] = pack_bytes(self.ring_bytes(self.ref_base + imm_i, 16))
        elif funct3 == 2:
            address = ((a + imm_i) & 0xFFF) & ~15
            self.p[pd] = int.from_bytes(self.dmem[address:address + 16], 'little')
        elif funct3 == 3:
            imm_s = sign_extend(((inst >> 25) << 5) | rd, 12)
            address = ((a + imm_s) & 0xFFF) & ~15
            self.dmem[address:address + 16] = self.p[pb].to_bytes(16, 'little')
        elif funct3 == 4:
            self.pixels.append(self.p[pa])
        elif funct3 == 5:
            self.unit_write(sel, a)
        else:
            self.set_x(rd, self.unit_read(sel))

    def run(self, pc=0, max_instructions=10_000_000):
        self.pc = pc & 0xFFC
        limit = self.instructions + max_instructions
        try:
            while self.instructions < limit:
                self.step()
        except Stop as stop:
            return Result(self, stop.kind, stop.reason)
        return Result(self, 'limit', f'{max_instructions} instructions without a halt')


def run(program, pc=0, bitstream=(), fill=(), bs_end=True, mbox_done=0, cycle=0, lanes=8,
        max_instructions=10_000_000, trace=None):
    model = Vdp(program, bitstream, fill, bs_end, mbox_done, cycle, lanes, trace)
    return model.run(pc, max_instructions)
