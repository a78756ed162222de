import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import h264
from asm import Program, AsmError
from vdp_model import Vdp, run, Cavlc, Bitstream, elements, byte_list, pack_bytes, pack_elements, fill_words

passed = 0
failed = 0


def check(name, condition, detail=''):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f'FAIL {name} {detail}')


# tables
def test_tables():
    for index, table in enumerate(h264.COEFF_TOKEN_DECODE + h264.TOTAL_ZEROS_DECODE
                                  + h264.CHROMA_TOTAL_ZEROS_DECODE + h264.RUN_BEFORE_DECODE):
        codes = sorted(table)
        prefix_free = all(not b.startswith(a) for a, b in zip(codes, codes[1:]))
        check(f'table {index} prefix free', prefix_free)
        kraft = sum(2.0 ** -len(code) for code in codes)
        check(f'table {index} kraft', kraft <= 1.0, f'{kraft}')
    check('coeff_token entries', [len(t) for t in h264.COEFF_TOKEN_DECODE] == [62, 62, 62, 62, 14])
    # every total_zeros table is a complete code except TotalCoeff 1, which leaves 0000 0000 0 unused
    for index, row in enumerate(h264.TOTAL_ZEROS_4X4 + h264.TOTAL_ZEROS_CHROMA_DC):
        kraft = sum(2.0 ** -len(code) for code in row)
        check(f'total_zeros table {index} complete', kraft == (1.0 - 2.0 ** -9 if index == 0 else 1.0), str(row))
    for row in h264.RUN_BEFORE[:6]:
        check('run_before table complete', sum(2.0 ** -len(code) for code in row) == 1.0, str(row))

    # known codes of the standard
    known = [
        (0, (1, 0), '000101'), (0, (3, 3), '00011'), (0, (16, 3), '0000000000001000'),
        (0, (13, 1), '000000000000001'), (1, (0, 0), '11'), (1, (4, 3), '0100'),
        (1, (15, 3), '0000000000001'), (2, (0, 0), '1111'), (2, (8, 0), '00001111'),
        (2, (16, 0), '0000000001'), (3, (0, 0), '000011'), (3, (1, 0), '000000'),
        (3, (16, 3), '111111'), (4, (1, 1), '1'), (4, (4, 3), '0000000'), (4, (4, 0), '000010'),
    ]
    for table, value, code in known:
        check(f'coeff_token table {table} {value}', h264.COEFF_TOKEN_ENCODE[table][value] == code,
              h264.COEFF_TOKEN_ENCODE[table].get(value))
    check('total_zeros 1 15', h264.TOTAL_ZEROS_4X4[0][15] == '000000001')
    check('total_zeros 6 10', h264.TOTAL_ZEROS_4X4[5][10] == '000000')
    check('run_before >6 14', h264.RUN_BEFORE[6][14] == '00000000001')
    check('ue codes', [h264.ue_bits(v) for v in range(5)] == ['1', '010', '011', '00100', '00101'])
    check('se codes', [h264.se_bits(v) for v in (1, -1, 2, -2)] == ['010', '011', '00100', '00101'])

    # a textbook 4x4 block, nC 0
    scan = [0, 3, 0, 1, -1, -1, 0, 1] + [0] * 8
    check('textbook block', h264.encode_residual(scan, 0, 0) == '000010001110010111101101')


# cavlc round trips
def random_block(rng, block_type):
    max_coeff, start = h264.BLOCK_TYPES[block_type]
    size = 4 if block_type == 2 else 16
    values = [0] * size
    style = rng.random()
    density = rng.choice([0.0, 0.1, 0.3, 0.6, 0.9, 1.0])
    for k in range(start, start + max_coeff):
        if rng.random() < density:
            if style < 0.6:
                magnitude = 1 if rng.random() < 0.6 else rng.randint(1, 6)
            elif style < 0.9:
                magnitude = rng.randint(1, 40)
            else:
                magnitude = rng.randint(1, 2000)
            values[k] = magnitude * rng.choice((1, -1))
    return values


def test_round_trips(rng):
    mismatches = 0
    count = 0
    for _ in range(4000):
        block_type = rng.randrange(4)
        nc = rng.choice([0, 1, 2, 3, 4, 5, 7, 8, 12, 16, rng.randrange(17)])
        values = random_block(rng, block_type)
        bits = h264.encode_residual(values, block_type, nc)
        decoded, used = h264.decode_residual(bits, block_type, nc)
        count += 1
        if decoded != values or used != len(bits):
            mismatches += 1
            if mismatches < 4:
                print('software decoder', block_type, nc, values, decoded)
    check(f'software decoder round trip ({count} blocks)', mismatches == 0, f'{mismatches} bad')

    mismatches = 0
    count = 0
    for _ in range(4000):
        block_type = rng.randrange(4)
        nc = rng.randrange(17)
        values = random_block(rng, block_type)
        bits = h264.encode_residual(values, block_type, nc)
        stream = Bitstream(h264.pack_words(bits), end=True)
        unit = Cavlc(stream)
        token = unit.ctok(block_type, nc)
        total_coeff = token & 0xFF
        for _ in range(total_coeff):
            unit.clvl()
        unit.ctz()
        for _ in range(max(0, total_coeff - 1)):
            unit.crun()
        block = unit.flush()
        expected = values + [0] * (16 - len(values))
        count += 1
        if block != expected or stream.position != len(bits):
            mismatches += 1
            if mismatches < 4:
                print('model decoder', block_type, nc, values, block)
    check(f'model decoder round trip ({count} blocks)', mismatches == 0, f'{mismatches} bad')


def decode_program(blocks):
    program = Program()
    program.li('s1', 0x200)
    for index, (block_type, nc, _) in enumerate(blocks):
        program.li('a1', nc)
        program.ctok('a0', 'a1', block_type)
        program.call('block')
        program.cflush(index % 32)
        if index % 32 == 31:
            program.vget('t0', 'COEF_SEL').xori('t0', 't0', 1).vset('COEF_SEL', 't0')
        program.cue('t1').sw('t1', 0, 's1')
        program.cse('t1').sw('t1', 4, 's1')
        program.cu('t1', 13).sw('t1', 8, 's1')
        program.addi('s1', 's1', 12)
    program.ecall()
    program.label('block')
    program.andi('t2', 'a0', 0xFF)
    program.mv('t3', 't2')
    program.label('levels')
    program.beqz('t3', 'zeros')
    program.clvl('t4')
    program.addi('t3', 't3', -1)
    program.j('levels')
    program.label('zeros')
    program.ctz('t4')
    program.addi('t3', 't2', -1)
    program.label('runs')
    program.blez('t3', 'done')
    program.crun('t4')
    program.addi('t3', 't3', -1)
    program.j('runs')
    program.label('done')
    program.ret()
    return program.assemble()


def test_isa_cavlc(rng):
    blocks = []
    writer = h264.BitWriter()
    for _ in range(40):
        block_type = rng.randrange(4)
        nc = rng.randrange(17)
        values = random_block(rng, block_type)
        extra = (rng.randrange(300), rng.randint(-200, 200), rng.randrange(1 << 13))
        writer.residual(values, block_type, nc).ue(extra[0]).se(extra[1]).u(13, extra[2])
        blocks.append((block_type, nc, (values, extra)))
    model = Vdp(decode_program(blocks), writer.words(), bs_end=True)
    result = model.run()
    check('isa cavlc halts', result.stop == 'halt', repr(result))
    bad = 0
    for index, (block_type, nc, (values, extra)) in enumerate(blocks):
        half = 1 if index < 32 else 0
        word = model.coef[(half << 5) | (index % 32)]
        if word != values + [0] * (16 - len(values)):
            bad += 1
        fields = [model.load(0x200 + 12 * index + 4 * k, 4) for k in range(3)]
        if fields != [extra[0], extra[1] & 0xFFFFFFFF, extra[2]]:
            bad += 1
    check('isa cavlc blocks and headers', bad == 0, f'{bad} bad')
    check('isa cavlc bit position', model.bitstream.position == len(writer))


# transform unit through the isa
def coefficient_stream(blocks):
    writer = h264.BitWriter()
    for block_type, values in blocks:
        writer.residual(values, block_type, 0)
    return writer.words()


def small_block(rng, qp, block_type=0):
    limit = max(1, 32767 // (29 << (qp // 6)))
    values = [0] * 16
    for k in range(1 if block_type == 1 else 0, 16):
        if rng.random() < 0.5:
            values[k] = rng.randint(-min(limit, 60), min(limit, 60))
    return values


def test_isa_transform(rng):
    bad = 0
    cases = 0
    for trial in range(30):
        qp = rng.randrange(52)
        blocks = [small_block(rng, qp) for _ in range(8)]
        predictions = [[rng.randrange(256) for _ in range(16)] for _ in range(8)]
        dc_scan = [rng.randint(-300, 300) if rng.random() < 0.6 else 0 for _ in range(16)]
        chroma = [rng.randint(-300, 300) for _ in range(4)]
        ac = [small_block(rng, qp, 1) for _ in range(8)]

        stream = [(0, b) for b in blocks] + [(3, dc_scan), (2, chroma)] + [(1, b) for b in ac]
        program = Program()
        program.li('t0', qp).vset('QP', 't0')
        for w in range(len(stream)):
            block_type = stream[w][0]
            program.li('a1', 0).ctok('a0', 'a1', block_type).call('block').cflush(w)
        program.li('t0', 1).vset('COEF_SEL', 't0')
        program.li('t0', 0).vset('REF_BASE', 't0')
        for w in range(8):
            program.rld('p1', 16 * w)
            program.xrec('p2', 'p1', 'p0', w)
            program.pxout('p2')
        program.xldc('p4', 8)
        program.pxout('p4').pxout('p5')
        program.pmov('p6', 'p0')
        program.xcdc('p6', 9, upper=trial % 2)
        program.pxout('p6')
        for w in range(8):
            program.rld('p1', 16 * w)
            program.xrec('p2', 'p1', 'p5' if w % 2 else 'p4', 10 + w, dc=True)
            program.pxout('p2')
        program.ecall()
        program.label('block')
        program.andi('t2', 'a0', 0xFF).mv('t3', 't2')
        program.label('levels').beqz('t3', 'zeros').clvl('t4').addi('t3', 't3', -1).j('levels')
        program.label('zeros').ctz('t4').addi('t3', 't2', -1)
        program.label('runs').blez('t3', 'done').crun('t4').addi('t3', 't3', -1).j('runs')
        program.label('done').ret()
        fill = [pack_bytes(prediction) for prediction in predictions]
        result = run(program.assemble(), bitstream=coefficient_stream(stream), fill=fill)
        if result.stop != 'halt':
            check('transform program halts', False, repr(result))
            return
        pixels = result.pixels
        expected = [pack_bytes(h264.reconstruct_4x4(blocks[w], qp, predictions[w])) for w in range(8)]
        dc = [h264.signed16(v) for v in h264.luma_dc(dc_scan, qp)]
        expected += [pack_elements(dc[:8]), pack_elements(dc[8:])]
        chroma_dc = [h264.signed16(v) for v in h264.chroma_dc(chroma, qp)]
        expected.append(pack_elements([0] * 4 + chroma_dc if trial % 2 else chroma_dc + [0] * 4))
        for w in range(8):
            expected.append(pack_bytes(h264.reconstruct_4x4(ac[w], qp, predictions[w],
                                                         dc=dc[8 * (w % 2) + (10 + w) % 8])))
        cases += 1
        if pixels != expected:
            bad += 1
            if bad < 3:
                for k, (got, want) in enumerate(zip(pixels, expected)):
                    if got != want:
                        print(f'  qp {qp} output {k}: {got:032x} != {want:032x}')
    check(f'isa transform against reference ({cases} programs)', bad == 0, f'{bad} bad')

    # xrec of a lone DC coefficient, worked by hand: 1 * 16 << 4 = 256, (256 + 32) >> 6 = 4
    model = Vdp(Program().li('t0', 28).vset('QP', 't0').xrec('p1', 'p2', 'p0', 3).ecall().assemble())
    model.coef[3] = [1] + [0] * 15
    model.p[2] = pack_bytes([100] * 15 + [253])
    model.run()
    check('xrec dc by hand', byte_list(model.p[1]) == [104] * 15 + [255], str(byte_list(model.p[1])))

    # 16-bit truncation of the dequantized coefficient
    model = Vdp(Program().li('t0', 51).vset('QP', 't0').xrec('p1', 'p2', 'p0', 0).ecall().assemble())
    model.coef[0] = [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 300]
    model.run()
    d = [h264.signed16(v) for v in h264.dequantize_4x4(h264.inverse_zigzag(model.coef[0]), 51)]
    want = [h264.clip1(r) for r in h264.inverse_transform_4x4(d)]
    check('xrec 16-bit truncation', byte_list(model.p[1]) == want)


# interpolator through the isa
def random_picture(rng, width, height, smooth):
    if not smooth:
        return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]
    base = [[rng.randrange(256) for _ in range(width // 4 + 2)] for _ in range(height // 4 + 2)]
    return [[h264.clip1(base[y // 4][x // 4] + rng.randint(-20, 20)) for x in range(width)]
            for y in range(height)]


def interp_case(rng, lanes, chroma):
    width, height = 40, 32
    picture = random_picture(rng, width, height, rng.random() < 0.5)
    rows_per_word = 16 // lanes
    block_height = max(rows_per_word, rng.choice([2, 4, 8]) if chroma else rng.choice([4, 8, 16]))
    x = rng.randrange(-4, width)
    y = rng.randrange(-4, height)
    if chroma:
        mv_x, mv_y = rng.randrange(-40, 40), rng.randrange(-40, 40)
        x_int, y_int = x + (mv_x >> 3), y + (mv_y >> 3)
        dx, dy = mv_x & 7, mv_y & 7
        first_column, first_row, rows, span = x_int, y_int, block_height + 1, lanes + 1
        expected = h264.chroma_block(picture, x, y, mv_x, mv_y, lanes, block_height)
    else:
        mv_x, mv_y = rng.randrange(-40, 40), rng.randrange(-40, 40)
        x_int, y_int = x + (mv_x >> 2), y + (mv_y >> 2)
        dx, dy = mv_x & 3, mv_y & 3
        first_column, first_row, rows, span = x_int - 2, y_int - 2, block_height + 5, lanes + 5
        expected = h264.luma_block(picture, x, y, mv_x, mv_y, lanes, block_height)

    # the fetch unit places each row, edge samples repeated, at a random alignment
    stride = 32
    start = rng.randrange(0, 16)
    ring = [0] * (stride * rows + 32)
    for k in range(rows):
        for i in range(span):
            ring[start + stride * k + i] = h264.picture_sample(picture, first_column + i, first_row + k)
    offset = rng.randrange(-512, 512)
    base = (start - offset) % 8192

    program = Program()
    program.li('t0', base).vset('REF_BASE', 't0').li('t0', stride).vset('REF_STRIDE', 't0')
    lag = 1 if chroma else 5
    for k in range(rows):
        group = (k - lag) % rows_per_word if k >= lag else 0
        if chroma:
            program.ichroma('p3', group, dx, dy, offset, first=(k == 0))
        else:
            program.iluma('p3', group, dx, dy, offset, first=(k == 0))
        if k >= lag and group == rows_per_word - 1:
            program.pxout('p3')
    program.vget('a0', 'REF_BASE')
    program.ecall()
    fill = fill_words(ring)
    # rows of the ring beyond the block go unread, so the fill need not cover the 8 KB ring
    result = run(program.assemble(), fill=fill, lanes=lanes)
    flat = [value for row in expected for value in row]
    want = [pack_bytes(flat[16 * k:16 * k + 16]) for k in range(len(flat) // 16)]
    base_after = (base + stride * rows) % 8192
    return result.stop == 'halt' and result.pixels == want and result.x[10] == base_after, \
        (lanes, chroma, dx, dy, result, x, y, mv_x, mv_y)


def test_interp_unit(rng):
    from vdp_model import Interpolator
    positions = [(dx, dy) for dx in range(4) for dy in range(4)]
    bad = 0
    for trial in range(1500):
        lanes = 8
        rows = [[rng.randrange(256) for _ in range(lanes + 5)] for _ in range(6)]
        if trial % 3 == 0:
            rows = [[h264.clip1(128 + (value - 128) // 8) for value in row] for row in rows]
        unit = Interpolator(lanes)
        for k, row in enumerate(rows):
            unit.feed(False, k == 0, row)
        chosen = positions if trial < 200 else [(2, 2), rng.choice(positions)]
        for dx, dy in chosen:
            got = unit.luma(dx, dy)
            want = [h264.luma_sample(rows, i + 2, 2, dx, dy) for i in range(lanes)]
            if got != want:
                bad += 1
    check('interpolator luma positions against reference', bad == 0, f'{bad} bad')


def test_isa_interp(rng):
    for lanes in (4, 8):
        for chroma in (False, True):
            bad = 0
            for _ in range(40 if chroma else 60):
                ok, detail = interp_case(rng, lanes, chroma)
                if not ok:
                    bad += 1
                    if bad < 3:
                        print('  interp', detail)
            check(f'isa {"ichroma" if chroma else "iluma"} lanes {lanes} against reference', bad == 0,
                  f'{bad} bad')

    # history and first row: rows 0 to 4 leave pd alone, a new partition restarts the count
    program = Program().li('t0', 16).vset('REF_STRIDE', 't0')
    for k in range(7):
        program.iluma('p1', 0, 0, 0, 0, first=(k == 0))
        program.pxout('p1')
    program.iluma('p1', 1, 0, 0, 0, first=True).pxout('p1')
    program.ecall()
    ring = [(16 * k + i) % 256 for k in range(8) for i in range(16)]
    result = run(program.assemble(), fill=fill_words(ring), lanes=8)
    rows = [byte_list(word) for word in result.pixels]
    expected_row5 = [ring[16 * 2 + 2 + i] for i in range(8)] + [0] * 8
    expected_row6 = [ring[16 * 3 + 2 + i] for i in range(8)] + [0] * 8
    check('iluma first rows leave pd', rows[:5] == [[0] * 16] * 5)
    check('iluma full-sample rows', rows[5] == expected_row5 and rows[6] == expected_row6, str(rows[5:7]))
    check('iluma first-row restart', rows[7] == expected_row6)


# permute, ring, bitstream, scalar
def test_permute(rng):
    bad = 0
    for _ in range(200):
        pa = rng.getrandbits(128)
        pb = rng.getrandbits(128)
        q = rng.randrange(16)
        model = Vdp(Program().ptrn('p2', 'p0', 'p1', 0).ptrn('p3', 'p0', 'p1', 1)
                    .pizz('p4', 'p0', 'p1', 0).pizz('p5', 'p0', 'p1', 1)
                    .paln('p6', 'p0', 'p1', q).pmov('p7', 'p1').ecall().assemble())
        model.p[0], model.p[1] = pa, pb
        model.run()
        source = elements(pa) + elements(pb)
        transposed = [source[4 * c + r] for r in range(4) for c in range(4)]
        raster = h264.inverse_zigzag(source)
        pair = byte_list(pa) + byte_list(pb)
        want = [pack_elements(transposed[:8]), pack_elements(transposed[8:]), pack_elements(raster[:8]),
                pack_elements(raster[8:]), pack_bytes(pair[q:q + 16]), pb]
        if model.p[2:] != want:
            bad += 1
    check('permute functions', bad == 0, f'{bad} bad')


def test_ring():
    fill = [pack_bytes([k & 0xFF] * 15 + [k >> 8]) for k in range(600)]
    program = Program()
    program.li('t0', 160).vset('REF_BASE', 't0').rld('p1', 0)
    program.vget('a0', 'REF_COUNT')
    program.li('t0', 100).vset('REF_FREE', 't0')
    program.rld('p2', 0).vget('a1', 'REF_COUNT').vget('a2', 'REF_FREE')
    program.rld('p3', 8)
    program.ecall()
    result = run(program.assemble(), fill=fill)
    check('ring read before free', result.p[1] == fill[10])
    check('ring read after free sees the newer fill word', result.p[2] == fill[522])
    check('ring counts', (result.x[10], result.x[11], result.x[12]) == (512, 500, 100),
          str(result.x[10:13]))
    check('ring unaligned read', byte_list(result.p[3]) == byte_list(fill[522])[8:] + byte_list(fill[523])[:8])
    result = run(program.assemble(), fill=fill[:520])
    check('ring deadlock on a missing fill word', result.stop == 'deadlock', repr(result))
    result = run(Program().li('t0', 30).vset('REF_FREE', 't0').ecall().assemble(), fill=fill[:20])
    check('ring free of unfilled words', result.stop == 'fault')


def test_bitstream():
    words = h264.BitWriter().ue(5).u(8, 0xA5).words()
    program = Program().cue('a0').cu('a1', 8).vget('a2', 'BS_BITPOS').vget('a3', 'BS_STATUS')
    program.cu('a4', 20).vget('a5', 'BS_STATUS').ecall()
    result = run(program.assemble(), bitstream=words, bs_end=True)
    check('bitstream ue and u', (result.x[10], result.x[11], result.x[12]) == (5, 0xA5, 13),
          str(result.x[10:13]))
    check('bitstream status', result.x[13] == (1 | (19 << 8)) and result.x[15] == 1, f'{result.x[13]:#x}')
    check('bitstream zeros past the end', result.x[14] == 0 and result.stop == 'halt')
    result = run(program.assemble(), bitstream=words, bs_end=False)
    check('bitstream stall without BS_END', result.stop == 'stall' and result.instructions == 0, repr(result))
    writer = h264.BitWriter().ue(1).u(30, 12345).u(31, 54321)
    result = run(Program().cue('a0').cu('a1', 30).cu('a2', 31).ecall().assemble(), bitstream=writer.words(),
                 bs_end=False)
    check('ue waits for 63 bits', result.stop == 'halt' and result.x[10:13] == [1, 12345, 54321], repr(result))
    result = run(Program().cu('a1', 2).cue('a0').ecall().assemble(), bitstream=writer.words(),
                 bs_end=False)
    check('ue stalls short of 63 bits', result.stop == 'stall' and result.instructions == 1, repr(result))


def test_scalar(rng):
    operations = {
        'add': lambda a, b: a + b, 'sub': lambda a, b: a - b, 'sll': lambda a, b: a << (b & 31),
        'slt': lambda a, b: int(signed(a) < signed(b)), 'sltu': lambda a, b: int(a < b),
        'xor': lambda a, b: a ^ b, 'srl': lambda a, b: a >> (b & 31),
        'sra': lambda a, b: signed(a) >> (b & 31), 'or_': lambda a, b: a | b, 'and_': lambda a, b: a & b,
    }
    bad = 0
    for _ in range(100):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        program = Program().li('s0', a).li('s1', b)
        names = list(operations)
        for index, name in enumerate(names):
            getattr(program, name)(f'x{index + 10}', 's0', 's1')
        imm = rng.randint(-2048, 2047)
        program.addi('x20', 's0', imm).sltiu('x21', 's0', imm).srai('x22', 's0', b & 31)
        program.ecall()
        result = run(program.assemble())
        want = [operations[name](a, b) & 0xFFFFFFFF for name in names]
        want += [(a + imm) & 0xFFFFFFFF, int(a < (imm & 0xFFFFFFFF)), (signed(a) >> (b & 31)) & 0xFFFFFFFF]
        if result.x[10:23] != want:
            bad += 1
    check('scalar alu', bad == 0, f'{bad} bad')

    program = Program()
    program.li('a0', 0x1234).li('a1', 0).jal('ra', 'sub').addi('a1', 'a1', 1).ebreak()
    program.label('sub').addi('a1', 'a1', 0x10).ret()
    result = run(program.assemble())
    check('jal and ret', result.stop == 'halt' and result.x[11] == 0x11 and result.pc == 20, repr(result))
    result = run([0x00000000])
    check('unimplemented instruction sets ERROR', result.stop == 'error' and result.error)
    result = run(Program().word(0x0000707B).assemble())
    check('custom-3 funct3 7 is unimplemented', result.error)
    result = run(Program().li('t0', 7).vset('MBOX3', 't0').vset('MBOX3', 't0').vget('a0', 'MBOX_DONE')
                 .vget('a1', 'CYCLE').vset('MBOX_COUNT', 't0').ecall().assemble(),
                 mbox_done=lambda model: model.mbox_count + 40, cycle=99)
    check('mailbox', result.mbox == [0, 0, 0, 7] and result.mbox_count == 2 and result.x[10] == 42
          and result.x[11] == 99, repr(result.mbox))

    try:
        Program().addi('t0', 't0', 4096)
        check('assembler range check', False)
    except AsmError:
        check('assembler range check', True)


def signed(value):
    return value - (1 << 32) if value >> 31 else value


def main():
    start = time.time()
    rng = random.Random(int(os.environ.get('SEED', '2026')))
    global failed
    tests = [test_tables, test_round_trips, test_isa_cavlc, test_isa_transform, test_interp_unit,
             test_isa_interp, test_permute, test_ring, test_bitstream, test_scalar]
    for test in tests:
        try:
            if test.__code__.co_argcount:
                test(rng)
            else:
                test()
        except Exception as problem:
            # a crash counts as one failure, so a broken table or decoder still gives a total
            failed += 1
            print(f'FAIL {test.__name__} raised {type(problem).__name__}: {problem}')
    print(f'{time.time() - start:.1f} s')
    print(f'{passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
