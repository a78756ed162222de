import re
import sys

OP_CAVLC = 0x0B
OP_XFORM = 0x2B
OP_INTERP = 0x5B
OP_PERM = 0x7B

ABI_NAMES = {
    'zero': 0, 'ra': 1, 'sp': 2, 'gp': 3, 'tp': 4, 't0': 5, 't1': 6, 't2': 7,
    's0': 8, 'fp': 8, 's1': 9, 'a0': 10, 'a1': 11, 'a2': 12, 'a3': 13, 'a4': 14,
    'a5': 15, 'a6': 16, 'a7': 17, 's2': 18, 's3': 19, 's4': 20, 's5': 21,
    's6': 22, 's7': 23, 's8': 24, 's9': 25, 's10': 26, 's11': 27, 't3': 28,
    't4': 29, 't5': 30, 't6': 31,
}

UNIT_REGISTERS = {
    'REF_BASE': 0, 'REF_STRIDE': 1, 'REF_FREE': 2, 'REF_COUNT': 3,
    'COEF_SEL': 4, 'QP': 5, 'MBOX0': 6, 'MBOX1': 7, 'MBOX2': 8, 'MBOX3': 9,
    'MBOX_COUNT': 10, 'MBOX_DONE': 11, 'CYCLE': 12, 'BS_STATUS': 13,
    'BS_BITPOS': 14, 'PX_LEVEL': 15,
}

PERM_FUNCTIONS = {'pmov': 0, 'ptrn': 1, 'pizz': 2, 'paln': 3}


class AsmError(Exception):
    pass


def reg(value):
    if isinstance(value, int) and 0 <= value < 32:
        return value
    if isinstance(value, str):
        name = value.strip().lower()
        if name in ABI_NAMES:
            return ABI_NAMES[name]
        match = re.fullmatch(r'x(\d+)', name)
        if match and int(match.group(1)) < 32:
            return int(match.group(1))
    raise AsmError(f'bad scalar register {value!r}')


def preg(value):
    if isinstance(value, int) and 0 <= value < 8:
        return value
    if isinstance(value, str):
        match = re.fullmatch(r'p([0-7])', value.strip().lower())
        if match:
            return int(match.group(1))
    raise AsmError(f'bad packed register {value!r}')


def unit_register(value):
    if isinstance(value, str):
        if value.upper() in UNIT_REGISTERS:
            return UNIT_REGISTERS[value.upper()]
        value = int(value, 0)
    return field(value, 12, 'unit register')


def field(value, bits, what='field'):
    if not isinstance(value, int) or isinstance(value, bool) and bits != 1:
        raise AsmError(f'{what}: {value!r} is not an integer')
    value = int(value)
    if not 0 <= value < (1 << bits):
        raise AsmError(f'{what}: {value} does not fit in {bits} unsigned bits')
    return value


def signed(value, bits, what='immediate'):
    if not isinstance(value, int):
        raise AsmError(f'{what}: {value!r} is not an integer')
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise AsmError(f'{what}: {value} does not fit in {bits} signed bits')
    return value & ((1 << bits) - 1)


def flag(value):
    return 1 if value else 0


def r_type(opcode, rd, funct3, rs1, rs2, funct7):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(opcode, rd, funct3, rs1, imm):
    return (signed(imm, 12) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(opcode, funct3, rs1, rs2, imm):
    imm = signed(imm, 12)
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(funct3, rs1, rs2, offset):
    if offset % 2:
        raise AsmError(f'branch offset {offset} is odd')
    imm = signed(offset, 13, 'branch offset')
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | 0x63


def u_type(opcode, rd, imm20):
    return (field(imm20, 20, 'upper immediate') << 12) | (rd << 7) | opcode


def j_type(rd, offset):
    if offset % 2:
        raise AsmError(f'jump offset {offset} is odd')
    imm = signed(offset, 21, 'jump offset')
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


def split_constant(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


class Program:
    def __init__(self, origin=0):
        self.origin = origin
        self.items = []
        self.labels = {}

    @property
    def pc(self):
        return self.origin + 4 * len(self.items)

    def label(self, name):
        if name in self.labels:
            raise AsmError(f'label {name!r} defined twice')
        self.labels[name] = self.pc
        return self

    def address(self, name):
        return self.labels[name]

    def emit(self, word):
        self.items.append(word)
        return self

    def word(self, value):
        return self.emit(field(value & 0xFFFFFFFF, 32, 'word'))

    def _target(self, target, pc, labels):
        if isinstance(target, str):
            if target not in labels:
                raise AsmError(f'undefined label {target!r}')
            return labels[target] - pc
        return target

    def _branch(self, funct3, rs1, rs2, target):
        rs1 = reg(rs1)
        rs2 = reg(rs2)
        return self.emit(lambda pc, labels: b_type(funct3, rs1, rs2, self._target(target, pc, labels)))

    def assemble(self):
        words = []
        for index, item in enumerate(self.items):
            pc = self.origin + 4 * index
            words.append(item(pc, self.labels) if callable(item) else item)
        return words


    # upper immediates and jumps
    def lui(self, rd, imm20):
        return self.emit(u_type(0x37, reg(rd), imm20))

    def auipc(self, rd, imm20):
        return self.emit(u_type(0x17, reg(rd), imm20))

    def jal(self, rd, target):
        rd = reg(rd)
        return self.emit(lambda pc, labels: j_type(rd, self._target(target, pc, labels)))

    def jalr(self, rd, rs1, imm=0):
        return self.emit(i_type(0x67, reg(rd), 0, reg(rs1), imm))

    # branches
    def beq(self, rs1, rs2, target):
        return self._branch(0, rs1, rs2, target)

    def bne(self, rs1, rs2, target):
        return self._branch(1, rs1, rs2, target)

    def blt(self, rs1, rs2, target):
        return self._branch(4, rs1, rs2, target)

    def bge(self, rs1, rs2, target):
        return self._branch(5, rs1, rs2, target)

    def bltu(self, rs1, rs2, target):
        return self._branch(6, rs1, rs2, target)

    def bgeu(self, rs1, rs2, target):
        return self._branch(7, rs1, rs2, target)

    # loads and stores
    def lb(self, rd, imm, rs1):
        return self.emit(i_type(0x03, reg(rd), 0, reg(rs1), imm))

    def lh(self, rd, imm, rs1):
        return self.emit(i_type(0x03, reg(rd), 1, reg(rs1), imm))

    def lw(self, rd, imm, rs1):
        return self.emit(i_type(0x03, reg(rd), 2, reg(rs1), imm))

    def lbu(self, rd, imm, rs1):
        return self.emit(i_type(0x03, reg(rd), 4, reg(rs1), imm))

    def lhu(self, rd, imm, rs1):
        return self.emit(i_type(0x03, reg(rd), 5, reg(rs1), imm))

    def sb(self, rs2, imm, rs1):
        return self.emit(s_type(0x23, 0, reg(rs1), reg(rs2), imm))

    def sh(self, rs2, imm, rs1):
        return self.emit(s_type(0x23, 1, reg(rs1), reg(rs2), imm))

    def sw(self, rs2, imm, rs1):
        return self.emit(s_type(0x23, 2, reg(rs1), reg(rs2), imm))

    # immediate arithmetic
    def addi(self, rd, rs1, imm):
        return self.emit(i_type(0x13, reg(rd), 0, reg(rs1), imm))

    def slti(self, rd, rs1, imm):
        return self.emit(i_type(0x13, reg(rd), 2, reg(rs1), imm))

    def sltiu(self, rd, rs1, imm):
        return self.emit(i_type(0x13, reg(rd), 3, reg(rs1), imm))

    def xori(self, rd, rs1, imm):
        return self.emit(i_type(0x13, reg(rd), 4, reg(rs1), imm))

    def ori(self, rd, rs1, imm):
        return self.emit(i_type(0x13, reg(rd), 6, reg(rs1), imm))

    def andi(self, rd, rs1, imm):
        return self.emit(i_type(0x13, reg(rd), 7, reg(rs1), imm))

    def slli(self, rd, rs1, shamt):
        return self.emit(r_type(0x13, reg(rd), 1, reg(rs1), field(shamt, 5, 'shift'), 0x00))

    def srli(self, rd, rs1, shamt):
        return self.emit(r_type(0x13, reg(rd), 5, reg(rs1), field(shamt, 5, 'shift'), 0x00))

    def srai(self, rd, rs1, shamt):
        return self.emit(r_type(0x13, reg(rd), 5, reg(rs1), field(shamt, 5, 'shift'), 0x20))

    # register arithmetic
    def _op(self, funct3, funct7, rd, rs1, rs2):
        return self.emit(r_type(0x33, reg(rd), funct3, reg(rs1), reg(rs2), funct7))

    def add(self, rd, rs1, rs2):
        return self._op(0, 0x00, rd, rs1, rs2)

    def sub(self, rd, rs1, rs2):
        return self._op(0, 0x20, rd, rs1, rs2)

    def sll(self, rd, rs1, rs2):
        return self._op(1, 0x00, rd, rs1, rs2)

    def slt(self, rd, rs1, rs2):
        return self._op(2, 0x00, rd, rs1, rs2)

    def sltu(self, rd, rs1, rs2):
        return self._op(3, 0x00, rd, rs1, rs2)

    def xor(self, rd, rs1, rs2):
        return self._op(4, 0x00, rd, rs1, rs2)

    def srl(self, rd, rs1, rs2):
        return self._op(5, 0x00, rd, rs1, rs2)

    def sra(self, rd, rs1, rs2):
        return self._op(5, 0x20, rd, rs1, rs2)

    def or_(self, rd, rs1, rs2):
        return self._op(6, 0x00, rd, rs1, rs2)

    def and_(self, rd, rs1, rs2):
        return self._op(7, 0x00, rd, rs1, rs2)

    # system
    def fence(self):
        return self.emit(0x0FF0000F)

    def fence_i(self):
        return self.emit(0x0000100F)

    def ecall(self):
        return self.emit(0x00000073)

    def ebreak(self):
        return self.emit(0x00100073)

    # pseudo-instructions
    def nop(self):
        return self.addi(0, 0, 0)

    def li(self, rd, value):
        if not isinstance(value, int):
            raise AsmError(f'li: {value!r} is not an integer')
        if not -(1 << 31) <= value < (1 << 32):
            raise AsmError(f'li: {value} does not fit in 32 bits')
        if -2048 <= value < 2048:
            return self.addi(rd, 0, value)
        high, low = split_constant(value)
        self.lui(rd, high)
        if low:
            self.addi(rd, rd, low)
        return self

    def la(self, rd, target):
        rd = reg(rd)

        def upper(pc, labels):
            high, _ = split_constant(self._target(target, pc, labels))
            return u_type(0x17, rd, high)

        def lower(pc, labels):
            _, low = split_constant(self._target(target, pc - 4, labels))
            return i_type(0x13, rd, 0, rd, low)

        self.emit(upper)
        return self.emit(lower)

    def mv(self, rd, rs1):
        return self.addi(rd, rs1, 0)

    def not_(self, rd, rs1):
        return self.xori(rd, rs1, -1)

    def neg(self, rd, rs1):
        return self.sub(rd, 0, rs1)

    def seqz(self, rd, rs1):
        return self.sltiu(rd, rs1, 1)

    def snez(self, rd, rs1):
        return self.sltu(rd, 0, rs1)

    def j(self, target):
        return self.jal(0, target)

    def call(self, target):
        return self.jal(1, target)

    def jr(self, rs1):
        return self.jalr(0, rs1, 0)

    def ret(self):
        return self.jalr(0, 1, 0)

    def beqz(self, rs1, target):
        return self.beq(rs1, 0, target)

    def bnez(self, rs1, target):
        return self.bne(rs1, 0, target)

    def bltz(self, rs1, target):
        return self.blt(rs1, 0, target)

    def bgez(self, rs1, target):
        return self.bge(rs1, 0, target)

    def blez(self, rs1, target):
        return self.bge(0, rs1, target)

    def bgtz(self, rs1, target):
        return self.blt(0, rs1, target)

    def bgt(self, rs1, rs2, target):
        return self.blt(rs2, rs1, target)

    def ble(self, rs1, rs2, target):
        return self.bge(rs2, rs1, target)

    def bgtu(self, rs1, rs2, target):
        return self.bltu(rs2, rs1, target)

    def bleu(self, rs1, rs2, target):
        return self.bgeu(rs2, rs1, target)

    # cavlc unit
    def _cavlc(self, funct3, rd=0, rs1=0, field20=0, block_type=0):
        return self.emit((field(block_type, 2, 'block type') << 25) | (field(field20, 5) << 20)
                         | (reg(rs1) << 15) | (funct3 << 12) | (reg(rd) << 7) | OP_CAVLC)

    def ctok(self, rd, rs1, t):
        return self._cavlc(0, rd=rd, rs1=rs1, block_type=t)

    def clvl(self, rd):
        return self._cavlc(1, rd=rd)

    def ctz(self, rd):
        return self._cavlc(2, rd=rd)

    def crun(self, rd):
        return self._cavlc(3, rd=rd)

    def cflush(self, w):
        return self._cavlc(4, field20=field(w, 5, 'coefficient word'))

    def cue(self, rd):
        return self._cavlc(5, rd=rd)

    def cse(self, rd):
        return self._cavlc(6, rd=rd)

    def cu(self, rd, n):
        return self._cavlc(7, rd=rd, field20=field(n, 5, 'bit count'))

    # transform unit
    def _xform(self, funct3, pd, pa, pb, w, bit26):
        return self.emit((field(w, 5, 'coefficient word') << 27) | (flag(bit26) << 26)
                         | (preg(pb) << 20) | (preg(pa) << 15) | (funct3 << 12)
                         | (preg(pd) << 7) | OP_XFORM)

    def xrec(self, pd, pa, pb, w, dc=False):
        return self._xform(0, pd, pa, pb, w, dc)

    def xldc(self, pd, w):
        return self._xform(1, pd, 0, 0, w, False)

    def xcdc(self, pd, w, upper=False):
        return self._xform(2, pd, 0, 0, w, upper)

    # interpolator
    def _interp(self, funct3, pd, g, dx, dy, offset, first):
        return self.emit((signed(offset, 10, 'ring offset') << 22) | (field(dy, 3, 'dy') << 19)
                         | (field(dx, 3, 'dx') << 16) | (flag(first) << 15) | (funct3 << 12)
                         | (field(g, 2, 'lane group') << 10) | (preg(pd) << 7) | OP_INTERP)

    def iluma(self, pd, g, dx, dy, offset=0, first=False):
        return self._interp(0, pd, g, dx, dy, offset, first)

    def ichroma(self, pd, g, dx, dy, offset=0, first=False):
        return self._interp(1, pd, g, dx, dy, offset, first)

    # permute unit
    def perm(self, pd, pa, pb, f, q=0):
        if isinstance(f, str):
            f = PERM_FUNCTIONS[f.lower()]
        return self.emit((field(f, 3, 'function') << 29) | (field(q, 4, 'parameter') << 25)
                         | (preg(pb) << 20) | (preg(pa) << 15) | (preg(pd) << 7) | OP_PERM)

    def pmov(self, pd, pa):
        return self.perm(pd, pa, 0, 0, 0)

    def ptrn(self, pd, pa, pb, half=0):
        return self.perm(pd, pa, pb, 1, field(half, 1, 'half'))

    def pizz(self, pd, pa, pb, half=0):
        return self.perm(pd, pa, pb, 2, field(half, 1, 'half'))

    def paln(self, pd, pa, pb, q):
        return self.perm(pd, pa, pb, 3, q)

    def rld(self, pd, imm):
        return self.emit(i_type(OP_PERM, preg(pd), 1, 0, imm))

    def pld(self, pd, imm, rs1):
        return self.emit(i_type(OP_PERM, preg(pd), 2, reg(rs1), imm))

    def pst(self, pb, imm, rs1):
        return self.emit(s_type(OP_PERM, 3, reg(rs1), preg(pb), imm))

    def pxout(self, pa):
        return self.emit((preg(pa) << 15) | (4 << 12) | OP_PERM)

    def vset(self, sel, rs1):
        return self.emit((unit_register(sel) << 20) | (reg(rs1) << 15) | (5 << 12) | OP_PERM)

    def vget(self, rd, sel):
        return self.emit((unit_register(sel) << 20) | (6 << 12) | (reg(rd) << 7) | OP_PERM)


# text front end
ALIASES = {'and': 'and_', 'or': 'or_', 'not': 'not_', 'fence.i': 'fence_i'}
MEMORY_FORMS = {'lb', 'lh', 'lw', 'lbu', 'lhu', 'sb', 'sh', 'sw', 'pld', 'pst'}


def parse_operand(text):
    text = text.strip()
    try:
        return int(text, 0)
    except ValueError:
        return text


def assemble_text(source, origin=0):
    program = Program(origin)
    for number, line in enumerate(source.splitlines(), 1):
        line = line.split('#')[0].split(';')[0].strip()
        while True:
            match = re.match(r'([A-Za-z_.][\w.]*)\s*:\s*', line)
            if not match:
                break
            program.label(match.group(1))
            line = line[match.end():]
        if not line:
            continue
        mnemonic, _, rest = line.partition(' ')
        mnemonic = mnemonic.lower()
        operands = [item for item in rest.split(',') if item.strip()]
        if mnemonic in MEMORY_FORMS and operands:
            match = re.fullmatch(r'\s*(.*)\(\s*(\w+)\s*\)\s*', operands[-1])
            if match:
                operands[-1:] = [match.group(1) or '0', match.group(2)]
        method = getattr(program, ALIASES.get(mnemonic, mnemonic), None)
        if method is None or mnemonic.startswith('_') or mnemonic in ('assemble', 'label', 'address', 'emit'):
            raise AsmError(f'line {number}: unknown mnemonic {mnemonic!r}')
        try:
            method(*[parse_operand(item) for item in operands])
        except (AsmError, TypeError, KeyError) as problem:
            raise AsmError(f'line {number}: {problem}') from None
    return program


if __name__ == '__main__':
    for value in assemble_text(open(sys.argv[1]).read() if len(sys.argv) > 1 else sys.stdin.read()).assemble():
        print(f'{value:08x}')
