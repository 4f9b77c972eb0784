import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rlic_model as m

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "rlic_pkg.sv"
SPECIFICATION = ROOT / "doc" / "interface.rst"


def random_pn_state(generator):
    return generator.randrange(1, 1 << 15)


def tap_mask(indices):
    mask = 0
    for index in indices:
        mask |= 1 << index
    return mask


# code generators

def check_long_code_back_inverts_step():
    generator = random.Random(1)
    for _ in range(2000):
        state = generator.randrange(1, 1 << 42)
        assert m.long_code_back(m.long_code_step(state)) == state
        assert m.long_code_step(m.long_code_back(state)) == state
    state = generator.randrange(1, 1 << 42)
    assert m.CodeStates(state, 1, 1).advance(5000).advance(-5000).long_code == state


def check_pn_back_inverts_step():
    generator = random.Random(2)
    states = [random_pn_state(generator) for _ in range(2000)]
    for taps in (m.PN_I_TAPS, m.PN_Q_TAPS):
        around_insert = [m.PN_RUN_START, m.PN_FLAG | m.PN_RUN_START, m.pn_register_step(m.PN_RUN_START, taps)]
        for state in states + around_insert:
            assert m.pn_back(m.pn_step(state, taps), taps) == state
            assert m.pn_step(m.pn_back(state, taps), taps) == state


def pn_sequence(start, taps, length):
    outputs = []
    state = start
    for _ in range(length):
        outputs.append(m.pn_out(state))
        state = m.pn_step(state, taps)
    return outputs, state


def runs(bits):
    rotated = bits
    while rotated[0] == rotated[-1]:
        rotated = rotated[1:] + rotated[:1]
    lengths = []
    count = 1
    for previous, current in zip(rotated, rotated[1:]):
        if current == previous:
            count += 1
        else:
            lengths.append((previous, count))
            count = 1
    lengths.append((rotated[-1], count))
    return lengths


def check_pn_period_and_insert():
    for taps in (m.PN_I_TAPS, m.PN_Q_TAPS):
        start = 0x0001
        state = m.pn_step(start, taps)
        period = 1
        while state != start:
            state = m.pn_step(state, taps)
            period += 1
            assert period <= 40000
        assert period == 32768, period
        outputs, _ = pn_sequence(start, taps, period)
        assert sum(outputs) == 16384
        zero_runs = [length for bit, length in runs(outputs) if bit == 0]
        one_runs = [length for bit, length in runs(outputs) if bit == 1]
        assert zero_runs.count(15) == 1, zero_runs.count(15)
        assert max(zero_runs) == 15
        assert max(one_runs) == 15


# hand-computed single chip

def hand_context():
    context = m.Context()
    context.mask = 0
    context.t2p = 32
    context.finger_enable = 0b0001
    context.delays = [0, 40, 0, 0]
    context.estimates = [
        [(2047, 0), (0, -1024)],
        [(500, -300), (7, 9)],
        [(0, 0), (0, 0)],
        [(-2048, 2047), (1, -1)],
    ]
    return context


def hand_region():
    region = [0] * m.REGION_WORDS
    region[2 * 32 + 8] = 1
    return region


HAND_CHIP0 = m.CodeStates(0x2AAAAAAAAAA, 0x0004, 0x0001)


def check_single_chip_by_hand():
    # ring 1, subpacket 2: chip k is subframe chip 2048 + k, symbols from slice word 8 of words 64..95
    chips = m.code_sequence(HAND_CHIP0, 1, 4)
    assert [m.pn_out(states.pn_i) for states in chips] == [0, 1, 0, 0]
    assert [m.pn_out(states.pn_q) for states in chips] == [0, 0, 0, 0]

    # symbol 1 for chips 0..3, 0 from chip 4; Walsh 1 for chips 2, 3
    # xI of chips 1..4 = 1, 1, 0, 0 and xQ = 1, 0, 0, 0
    # phase 0: y = 127 * (s(xI2), s(xQ2)) = (-127, 127)
    # phase 1: r = 4, taps (-3, 68, 68, -3) give y = (0, 136)
    # antenna 0 gain (2047 * 32) >>> 6 = 1023, antenna 1 gain Q (-1024 * 32) >>> 6 = -512
    # phase 0, antenna 0: (-129921, 129921) -> subtract (-16, 16)
    # phase 0, antenna 1: (65024, 65024) -> subtract (8, 8)
    # phase 1, antenna 0: (0, 139128) -> subtract (0, 17)
    # phase 1, antenna 1: (69632, 0) -> subtract (9, 0)
    expected = [[[16, -16], [-8, -8]], [[0, -17], [-9, 0]]]

    slot = [0] * m.SLOT_CHIPS
    result = m.cancel_pass(slot, hand_context().to_words(), hand_region(), 2, 1, HAND_CHIP0)
    assert m.unpack_chip(result[2]) == expected, m.unpack_chip(result[2])


def check_saturation():
    assert [m.sat8(v) for v in (-300, -129, -128, 0, 127, 128, 300)] == [-128, -128, -128, 0, 127, 127, 127]
    start = [[[120, -120], [-128, 127]], [[5, -128], [118, -1]]]
    expected = [[[127, -128], [-128, 119]], [[5, -128], [109, -1]]]
    slot = [0] * m.SLOT_CHIPS
    slot[2] = m.pack_chip_values(start)
    result = m.cancel_pass(slot, hand_context().to_words(), hand_region(), 2, 1, HAND_CHIP0)
    assert m.unpack_chip(result[2]) == expected, m.unpack_chip(result[2])


def check_rounding_offset():
    word = m.pack_chip_values([[[0, 0], [0, 0]], [[0, 0], [0, 0]]])
    sums = [[(4095, 4096), (-4096, -4097)], [(12287, 12288), (-12288, -12289)]]
    assert m.unpack_chip(m.subtract_chip(word, sums)) == [[[0, -1], [0, 1]], [[-1, -2], [1, 2]]]


def check_invalid_chips_at_subframe_edges():
    context = hand_context()
    context.mask = 0x155555
    context.finger_enable = 0b1111
    context.delays = [255, 0, 7, 128]
    region = [random.Random(3).getrandbits(64) for _ in range(m.REGION_WORDS)]
    signs_first, _ = m.spread_signs(context, region, 0, 4, HAND_CHIP0)
    assert all(signs_first[k - m.FIRST_CHIP] == 0 for k in range(m.FIRST_CHIP, 0))
    assert all(signs_first[k - m.FIRST_CHIP] != 0 for k in range(0, m.LAST_CHIP + 1))
    signs_last, _ = m.spread_signs(context, region, 0, 7, HAND_CHIP0)
    assert all(signs_last[k - m.FIRST_CHIP] != 0 for k in range(m.FIRST_CHIP, m.SLOT_CHIPS))
    assert signs_last[2048 - m.FIRST_CHIP] == 0 and signs_last[2049 - m.FIRST_CHIP] == 0


# filter taps

def check_filter_symmetry():
    taps = m.FILTER_TAPS
    for j in range(4):
        for r in range(1, 8):
            assert taps[j][r] == taps[3 - j][8 - r], (j, r)
    assert [taps[j][0] for j in range(4)] == [0, 127, 0, 0]
    for r in range(8):
        assert sum(abs(taps[j][r]) for j in range(4)) <= 142


def package_text():
    return PACKAGE.read_text()


def check_package_constants():
    text = package_text()
    for name, value in (("LONG_CODE_TAPS", m.LONG_CODE_TAPS), ("PN_I_TAPS", m.PN_I_TAPS), ("PN_Q_TAPS", m.PN_Q_TAPS), ("PN_RUN_START", m.PN_RUN_START)):
        found = re.search(rf"{name}\s*=\s*\d+'h([0-9a-fA-F_]+)", text)
        assert found, name
        assert int(found.group(1).replace("_", ""), 16) == value, name
    taps = {}
    for j, r, negative, value in re.findall(r"5'b([01]{2})_([01]{3}):\s*value\s*=\s*(-?)8'sd(\d+);", text):
        taps[(int(j, 2), int(r, 2))] = -int(value) if negative else int(value)
    default = re.search(r"default:\s*value\s*=\s*(-?)8'sd(\d+);", text)
    assert default and len(taps) == 31
    taps[(3, 7)] = -int(default.group(2)) if default.group(1) else int(default.group(2))
    for j in range(4):
        for r in range(8):
            assert taps[(j, r)] == m.FILTER_TAPS[j][r], (j, r)


def check_specification_constants():
    text = SPECIFICATION.read_text()
    code_rows = re.findall(r"XOR of ``(\w+)\[i\]`` for i in \{([0-9, ]+)\}", text)
    codes = {name: tap_mask(int(i) for i in indices.split(",")) for name, indices in code_rows}
    assert codes == {"L": m.LONG_CODE_TAPS, "PI": m.PN_I_TAPS, "PQ": m.PN_Q_TAPS}, codes
    table = text.split("Filter taps C[j][r]", 1)[1].split("The finger's gain", 1)[0]
    rows = re.findall(r"\* - (\d)\n((?:\s+- -?\d+\n){8})", table)
    assert len(rows) == 4, len(rows)
    for j, cells in rows:
        values = [int(cell) for cell in re.findall(r"- (-?\d+)", cells)]
        assert values == list(m.FILTER_TAPS[int(j)]), (j, values)


# re-estimation

def check_reestimate_single_pilot():
    generator = random.Random(4)
    chip0 = m.CodeStates(generator.randrange(1, 1 << 42), random_pn_state(generator), random_pn_state(generator))
    context = m.Context()
    context.mask = generator.randrange(1, 1 << 42)
    context.finger_enable = 0b0111
    context.delays = [12, 4, 100, 12]
    amplitude = 50
    signs_i, signs_q = m.pilot_signs(context.mask, chip0)

    # the pilot sits at half-chip 2n + 3, which finger 0 (delay 12, offset 3) matches
    values = [[[[0, 0], [0, 0]], [[0, 0], [0, 0]]] for _ in range(m.SLOT_CHIPS)]
    for n in range(m.SLOT_CHIPS):
        position = 2 * n + 3
        if position > 4095:
            break
        chip = values[position // 2][position % 2]
        chip[0] = [amplitude * signs_i[n], amplitude * signs_q[n]]
        chip[1] = [-amplitude * signs_q[n], amplitude * signs_i[n]]
    slot = [m.pack_chip_values(v) for v in values]

    accumulators = m.reestimate(slot, context.to_words(), chip0)
    peak = 2 * amplitude
    assert accumulators[0][0] == [(1024 * peak, 0), (1023 * peak, 0)], accumulators[0][0]
    assert accumulators[0][1] == [(0, 1024 * peak), (0, 1023 * peak)], accumulators[0][1]
    for f in (1, 2):
        for a in range(2):
            for h in range(2):
                assert max(abs(v) for v in accumulators[f][a][h]) < 1024 * peak // 10, (f, a, h)
    assert accumulators[3] == [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]

    packet = m.estimates_status(0x3C, 17, 6, accumulators)
    assert len(packet) == 17
    assert packet[0] == 0x53C4700000000000
    assert packet[1] == 102400
    assert packet[4] == 1 << 55 | 1 << 54 | 102300 << 20
    assert m.estimate_word(3, 1, 1, (-1, -2)) == 0x3C000FFFFEFFFFF


# packing and packets

def check_sample_packing():
    phase0 = m.sample_word([1, -2, 3, -4])
    phase1 = m.sample_word([-128, 127, 0, -1])
    assert phase0 == 0xFC03FE01
    assert phase1 == 0xFF007F80
    word = m.pack_samples([phase0, phase1])[0]
    assert word == 0xFF007F80FC03FE01
    assert m.unpack_chip(word) == [[[1, -2], [3, -4]], [[-128, 127], [0, -1]]]
    generator = random.Random(5)
    for _ in range(200):
        word = generator.getrandbits(64)
        assert m.pack_chip_values(m.unpack_chip(word)) == word


def check_context_words():
    generator = random.Random(6)
    for _ in range(200):
        words = [generator.getrandbits(64) for _ in range(8)]
        words[0] &= (1 << 54) - 1
        words[1] &= (1 << 32) - 1
        words[6] = 0
        words[7] = 0
        for f in range(4):
            words[2 + f] &= (1 << 48) - 1
        assert m.Context.from_words(words).to_words() == words
    context = m.Context.from_words([3 << 50 | 64 << 42 | 0x5, 0x04030201, 0xFFF001, 0, 0, 0, 0, 0])
    assert (context.mask, context.t2p, context.finger_enable, context.delays) == (5, 64, 3, [1, 2, 3, 4])
    assert context.estimates[0] == [(1, -1), (0, 0)]
    assert [m.finger_gain(e, 255) for e in (2047, -2048, -1, 1)] == [8156, -8160, -4, 3]


def check_packets():
    assert m.cancel_packet(0xA5, 63, 5, 3, 1) == [0x2A5FEF0000000000]
    assert m.reestimate_packet(1, 2, 3) == [0x3010980000000000]
    context = m.context_packet(7, 9, list(range(8)))
    assert context[0] == 0x1072400000000000 and context[1:] == list(range(8)) and len(context) == 9
    chip0 = m.CodeStates(0x3FFFFFFFFFF, 0x8000, 0x1234)
    assert m.timing_packet(0x11, 4, chip0) == [0x4110200012348000, 0x3FFFFFFFFFF]
    assert m.timing_echo_status(0x11, 4, chip0) == [0x4110200012348000, 0x3FFFFFFFFFF]
    symbols = m.symbol_packet(33, [(k << 32) | (0xFFFFFFFF - k) for k in range(128)])
    assert len(symbols) == 257 and symbols[0] == 33 and symbols[1:5] == [0xFFFFFFFF, 0, 0xFFFFFFFE, 1]
    assert m.done_status(0xA5, 63, 5, 16450) == [0x1A5FE80000004042]
    assert m.fenced_status(0xA5, 63, 5, True) == [0x2A5FE88000000000]
    assert m.fenced_status(0xA5, 63, 5, False) == [0x2A5FE80000000000]
    assert m.refused_status(0xA5, 63, 5, m.REFUSE_NO_SYMBOLS) == [0x3A5FE80200000000]
    assert m.ingress_reset_status() == [0x6000000000000000]
    assert m.parse_header(0x2A5FEF0000000000) == {"opcode": 2, "tag": 0xA5, "user": 63, "ring": 5, "subpacket": 3, "release": 1}


# a corrupted input that the checks must catch

def check_wrong_tap_is_caught():
    original = m.FILTER_TAPS
    corrupted = [list(row) for row in original]
    corrupted[1][4] = 67
    m.FILTER_TAPS = tuple(tuple(row) for row in corrupted)
    try:
        check_single_chip_by_hand()
    except AssertionError:
        return "caught: C[1][4] = 67 changes the single-chip case"
    finally:
        m.FILTER_TAPS = original
    raise AssertionError("a wrong tap C[1][4] = 67 passed the single-chip case")


CHECKS = [
    check_long_code_back_inverts_step,
    check_pn_back_inverts_step,
    check_pn_period_and_insert,
    check_filter_symmetry,
    check_package_constants,
    check_specification_constants,
    check_sample_packing,
    check_context_words,
    check_packets,
    check_single_chip_by_hand,
    check_saturation,
    check_rounding_offset,
    check_invalid_chips_at_subframe_edges,
    check_reestimate_single_pilot,
    check_wrong_tap_is_caught,
]


def main():
    failures = 0
    for check in CHECKS:
        name = check.__name__.removeprefix("check_")
        try:
            note = check()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
            continue
        print(f"pass {name}" + (f" ({note})" if note else ""))
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
