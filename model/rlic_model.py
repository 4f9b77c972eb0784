from dataclasses import dataclass, field

SLOT_CHIPS = 2048
SUBFRAME_CHIPS = 4 * SLOT_CHIPS
REGION_WORDS = 128
SLICE_WORDS = 32
CONTEXT_WORDS = 8
FINGERS = 4
ANTENNAS = 2
FIRST_CHIP = -33
LAST_CHIP = 2049

LONG_CODE_BITS = 42
LONG_CODE_TAPS = 0x0A8E6F04EF
PN_I_TAPS = 0x23A1
PN_Q_TAPS = 0x1C79
PN_RUN_START = 0x4000
PN_FLAG = 1 << 15

LONG_CODE_ALL = (1 << LONG_CODE_BITS) - 1
PN_REGISTER_ALL = (1 << 15) - 1

# row j weighs chip K - 1 + j, column r is the eighth-chip remainder
FILTER_TAPS = (
    (0, -5, -6, -5, -3, -2, -1, 0),
    (127, 122, 110, 90, 68, 45, 25, 10),
    (0, 10, 25, 45, 68, 90, 110, 122),
    (0, 0, -1, -2, -3, -5, -6, -5),
)

OP_CONTEXT = 1
OP_CANCEL = 2
OP_REESTIMATE = 3
OP_TIMING = 4

STS_DONE = 1
STS_FENCED = 2
STS_REFUSED = 3
STS_TIMING_ECHO = 4
STS_ESTIMATES = 5
STS_INGRESS_RESET = 6

REFUSE_NOT_READY = 1
REFUSE_NO_SYMBOLS = 2
REFUSE_BAD_PACKET = 3
REFUSE_TIMING = 4
REFUSE_BAD_SYMBOLS = 6


def parity(value):
    return value.bit_count() & 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sat8(value):
    return max(-128, min(127, value))


def sign(bit):
    return -1 if bit else 1


# code generators

def long_code_step(state):
    feedback = parity(state & LONG_CODE_TAPS)
    return (feedback << (LONG_CODE_BITS - 1)) | (state >> 1)


def long_code_back(state):
    oldest = (state >> (LONG_CODE_BITS - 1)) ^ parity(state & (LONG_CODE_TAPS >> 1))
    return ((state << 1) & LONG_CODE_ALL) | oldest


def long_code_out(state, mask):
    return parity(state & mask)


def pn_register_step(register, taps):
    feedback = parity(register & taps)
    return (feedback << 14) | (register >> 1)


def pn_register_back(register, taps):
    oldest = (register >> 14) ^ parity(register & (taps >> 1))
    return ((register << 1) & PN_REGISTER_ALL) | oldest


def pn_step(state, taps):
    register = state & PN_REGISTER_ALL
    if not state & PN_FLAG and register == PN_RUN_START:
        return PN_FLAG | register
    return pn_register_step(register, taps)


def pn_back(state, taps):
    register = state & PN_REGISTER_ALL
    if state & PN_FLAG:
        return register
    if register == pn_register_step(PN_RUN_START, taps):
        return PN_FLAG | PN_RUN_START
    return pn_register_back(register, taps)


def pn_out(state):
    if state & PN_FLAG:
        return 0
    return state & 1


@dataclass(frozen=True)
class CodeStates:
    long_code: int
    pn_i: int
    pn_q: int

    def step(self):
        return CodeStates(long_code_step(self.long_code), pn_step(self.pn_i, PN_I_TAPS), pn_step(self.pn_q, PN_Q_TAPS))

    def back(self):
        return CodeStates(long_code_back(self.long_code), pn_back(self.pn_i, PN_I_TAPS), pn_back(self.pn_q, PN_Q_TAPS))

    def advance(self, chips):
        states = self
        for _ in range(chips):
            states = states.step()
        for _ in range(-chips):
            states = states.back()
        return states


def code_sequence(chip0, first, last):
    states = chip0.advance(first)
    sequence = []
    for _ in range(first, last + 1):
        sequence.append(states)
        states = states.step()
    return sequence


# sample packing

def sample_word(values):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, 8) << (8 * index)
    return word


def pack_chip(phase0, phase1):
    return (phase1 << 32) | phase0


def pack_samples(samples):
    if len(samples) % 2:
        raise ValueError("a chip needs two half-chip samples")
    return [pack_chip(samples[i], samples[i + 1]) for i in range(0, len(samples), 2)]


def chip_byte(word, phase, antenna, component):
    return to_signed(word >> (8 * (4 * phase + 2 * antenna + component)), 8)


def unpack_chip(word):
    return [[[chip_byte(word, p, a, q) for q in range(2)] for a in range(ANTENNAS)] for p in range(2)]


def pack_chip_values(values):
    word = 0
    for p in range(2):
        for a in range(ANTENNAS):
            for q in range(2):
                word |= to_unsigned(values[p][a][q], 8) << (8 * (4 * p + 2 * a + q))
    return word


# context

@dataclass
class Context:
    mask: int = 0
    t2p: int = 0
    finger_enable: int = 0
    delays: list = field(default_factory=lambda: [0] * FINGERS)
    estimates: list = field(default_factory=lambda: [[(0, 0), (0, 0)] for _ in range(FINGERS)])

    @classmethod
    def from_words(cls, words):
        word0 = words[0]
        delays = [(words[1] >> (8 * f)) & 0xFF for f in range(FINGERS)]
        estimates = []
        for f in range(FINGERS):
            word = words[2 + f]
            estimates.append([(to_signed(word >> (24 * a), 12), to_signed(word >> (24 * a + 12), 12)) for a in range(ANTENNAS)])
        return cls(word0 & LONG_CODE_ALL, (word0 >> 42) & 0xFF, (word0 >> 50) & 0xF, delays, estimates)

    def to_words(self):
        words = [0] * CONTEXT_WORDS
        words[0] = (self.mask & LONG_CODE_ALL) | ((self.t2p & 0xFF) << 42) | ((self.finger_enable & 0xF) << 50)
        for f in range(FINGERS):
            words[1] |= (self.delays[f] & 0xFF) << (8 * f)
            for a in range(ANTENNAS):
                estimate_i, estimate_q = self.estimates[f][a]
                words[2 + f] |= to_unsigned(estimate_i, 12) << (24 * a)
                words[2 + f] |= to_unsigned(estimate_q, 12) << (24 * a + 12)
        return words

    def enabled(self, finger):
        return bool((self.finger_enable >> finger) & 1)


def finger_gain(estimate, t2p):
    return (estimate * t2p) >> 6


def finger_gains(context):
    gains = []
    for f in range(FINGERS):
        gains.append([tuple(finger_gain(e, context.t2p) for e in context.estimates[f][a]) for a in range(ANTENNAS)])
    return gains


# spreading

def subframe_chip(ring, chip):
    return SLOT_CHIPS * (ring % 4) + chip


def symbol_bit(region_words, subpacket, subframe_position):
    word = region_words[SLICE_WORDS * subpacket + subframe_position // 256]
    return (word >> ((subframe_position // 4) % 64)) & 1


def walsh_bit(subframe_position):
    return 1 if subframe_position % 4 in (2, 3) else 0


# signs of chips FIRST_CHIP..LAST_CHIP, indexed from FIRST_CHIP, with 0 for a chip outside the subframe
def spread_signs(context, region_words, subpacket, ring, chip0):
    signs_i = []
    signs_q = []
    for k, states in zip(range(FIRST_CHIP, LAST_CHIP + 1), code_sequence(chip0, FIRST_CHIP, LAST_CHIP)):
        position = subframe_chip(ring, k)
        if not 0 <= position < SUBFRAME_CHIPS:
            signs_i.append(0)
            signs_q.append(0)
            continue
        common = symbol_bit(region_words, subpacket, position) ^ walsh_bit(position) ^ long_code_out(states.long_code, context.mask)
        signs_i.append(sign(common ^ pn_out(states.pn_i)))
        signs_q.append(sign(common ^ pn_out(states.pn_q)))
    return signs_i, signs_q


def pilot_signs(mask, chip0):
    signs_i = []
    signs_q = []
    for states in code_sequence(chip0, 0, SLOT_CHIPS - 1):
        code = long_code_out(states.long_code, mask)
        signs_i.append(sign(code ^ pn_out(states.pn_i)))
        signs_q.append(sign(code ^ pn_out(states.pn_q)))
    return signs_i, signs_q


# pulse shaping

def filter_position(chip, phase, delay):
    position = 8 * chip + 4 * phase - delay
    whole = position // 8
    return whole, position - 8 * whole


def shaped_sample(signs_i, signs_q, chip, phase, delay):
    whole, remainder = filter_position(chip, phase, delay)
    sample_i = 0
    sample_q = 0
    for j in range(4):
        index = whole - 1 + j - FIRST_CHIP
        sample_i += signs_i[index] * FILTER_TAPS[j][remainder]
        sample_q += signs_q[index] * FILTER_TAPS[j][remainder]
    return sample_i, sample_q


# channel and subtraction

def complex_multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


# sums[phase][antenna] = (I, Q) over the enabled fingers, exact
def chip_sums(context, gains, signs_i, signs_q, chip):
    sums = [[(0, 0) for _ in range(ANTENNAS)] for _ in range(2)]
    for p in range(2):
        for f in range(FINGERS):
            if not context.enabled(f):
                continue
            sample = shaped_sample(signs_i, signs_q, chip, p, context.delays[f])
            for a in range(ANTENNAS):
                product = complex_multiply(sample, gains[f][a])
                sums[p][a] = (sums[p][a][0] + product[0], sums[p][a][1] + product[1])
    return sums


def subtract_chip(word, sums):
    values = unpack_chip(word)
    for p in range(2):
        for a in range(ANTENNAS):
            for q in range(2):
                values[p][a][q] = sat8(values[p][a][q] - ((sums[p][a][q] + 4096) >> 13))
    return pack_chip_values(values)


def cancel_pass(slot_words, context_words, region_words, subpacket, ring, chip0):
    context = Context.from_words(context_words)
    gains = finger_gains(context)
    signs_i, signs_q = spread_signs(context, region_words, subpacket, ring, chip0)
    result = []
    for n in range(SLOT_CHIPS):
        result.append(subtract_chip(slot_words[n], chip_sums(context, gains, signs_i, signs_q, n)))
    return result


# re-estimation

def half_chip_sample(slot_words, position, antenna):
    word = slot_words[position // 2]
    phase = position % 2
    return chip_byte(word, phase, antenna, 0), chip_byte(word, phase, antenna, 1)


# accumulators[finger][antenna][half slot] = (I, Q)
def reestimate(slot_words, context_words, chip0):
    context = Context.from_words(context_words)
    signs_i, signs_q = pilot_signs(context.mask, chip0)
    accumulators = [[[(0, 0), (0, 0)] for _ in range(ANTENNAS)] for _ in range(FINGERS)]
    for f in range(FINGERS):
        if not context.enabled(f):
            continue
        offset = (context.delays[f] + 2) >> 2
        for n in range(SLOT_CHIPS):
            position = 2 * n + offset
            if position > 2 * SLOT_CHIPS - 1:
                break
            half = n // 1024
            for a in range(ANTENNAS):
                sample_i, sample_q = half_chip_sample(slot_words, position, a)
                total_i, total_q = accumulators[f][a][half]
                total_i += signs_i[n] * sample_i + signs_q[n] * sample_q
                total_q += signs_i[n] * sample_q - signs_q[n] * sample_i
                accumulators[f][a][half] = (total_i, total_q)
    return accumulators


# command packets (the last word of each list carries cmd_last)

def header(opcode, tag=0, user=0, ring=0, subpacket=0, release=0):
    return (
        (opcode & 0xF) << 60
        | (tag & 0xFF) << 52
        | (user & 0x3F) << 46
        | (ring & 0x7) << 43
        | (subpacket & 0x3) << 41
        | (release & 0x1) << 40
    )


def context_packet(tag, user, context_words):
    return [header(OP_CONTEXT, tag, user)] + [word & ((1 << 64) - 1) for word in context_words]


def cancel_packet(tag, user, ring, subpacket, release):
    return [header(OP_CANCEL, tag, user, ring, subpacket, release)]


def reestimate_packet(tag, user, ring):
    return [header(OP_REESTIMATE, tag, user, ring)]


def timing_packet(tag, ring, chip0):
    first = header(OP_TIMING, tag, 0, ring) | (chip0.pn_q & 0xFFFF) << 16 | (chip0.pn_i & 0xFFFF)
    return [first, chip0.long_code & LONG_CODE_ALL]


# header and 256 data words, the last with sym_last
def symbol_packet(user, region_words):
    words = [user & 0x3F]
    for word in region_words:
        words.append(word & 0xFFFFFFFF)
        words.append((word >> 32) & 0xFFFFFFFF)
    return words


def parse_header(word):
    return {
        "opcode": (word >> 60) & 0xF,
        "tag": (word >> 52) & 0xFF,
        "user": (word >> 46) & 0x3F,
        "ring": (word >> 43) & 0x7,
        "subpacket": (word >> 41) & 0x3,
        "release": (word >> 40) & 0x1,
    }


# status packets (the last word of each list carries sts_last)

def done_status(tag, user, ring, cycles):
    return [header(STS_DONE, tag, user, ring) | (cycles & 0xFFFF)]


def fenced_status(tag, user, ring, reestimate_pass):
    return [header(STS_FENCED, tag, user, ring) | (1 << 39 if reestimate_pass else 0)]


def refused_status(tag, user, ring, reason):
    return [header(STS_REFUSED, tag, user, ring) | (reason & 0xF) << 32]


def timing_echo_status(tag, ring, chip0):
    first = header(STS_TIMING_ECHO, tag, 0, ring) | (chip0.pn_q & 0xFFFF) << 16 | (chip0.pn_i & 0xFFFF)
    return [first, chip0.long_code & LONG_CODE_ALL]


def estimate_word(finger, antenna, half, value):
    return finger << 56 | antenna << 55 | half << 54 | to_unsigned(value[1], 20) << 20 | to_unsigned(value[0], 20)


def estimates_status(tag, user, ring, accumulators):
    words = [header(STS_ESTIMATES, tag, user, ring)]
    for f in range(FINGERS):
        for a in range(ANTENNAS):
            for h in range(2):
                words.append(estimate_word(f, a, h, accumulators[f][a][h]))
    return words


def ingress_reset_status():
    return [header(STS_INGRESS_RESET)]
