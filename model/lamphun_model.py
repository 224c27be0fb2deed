# ==========================================================================
# lamphun_model.py : bit-exact reference model of Lamphun-GEMM
# ==========================================================================

from dataclasses import dataclass, field
from operator import mul

# --------------------------------------------------------------------------
# Sizes, codes and events
# --------------------------------------------------------------------------

ROWS = 8
TILES = 8
COLUMNS_PER_TILE = 5
COLUMNS = TILES * COLUMNS_PER_TILE
LANES = 4
DIGITS = 7
MAX_K = 64
FIRST_WEIGHT = 6
LAST_WEIGHT = 12
FLUSH_STEPS = 3
ACCUMULATOR_BITS = 32
DEFAULT_NAN = 0x7FF8000000000000

# Packet layout
EXPONENT_BEATS = (ROWS + COLUMNS) // LANES
A_BEATS_PER_K = ROWS // LANES
B_BEATS_PER_K = COLUMNS // LANES
FIRST_A_BEAT = 1 + EXPONENT_BEATS
RESULT_BEATS = COLUMNS * ROWS // LANES

# An emission reaches tile t 2t cycles after tile 0, so the emit registers
# load over 2 x TILES cycles, and the drain then shifts once per column.
DRAIN_LOAD_CYCLES = 2 * TILES
EMISSION_SPACING = DRAIN_LOAD_CYCLES + COLUMNS

# Memories
A_PLANES_PER_MACRO = 4
B_PLANE_BITS = 8 * COLUMNS
B_ROW_BITS = DIGITS * B_PLANE_BITS
B_MACRO_BITS = 256
B_MACROS = -(-B_ROW_BITS // B_MACRO_BITS)
RESULT_BYTES = 8
RESULT_HALF_BITS = 64

OP_IDLE = 0b00
OP_START = 0b01
OP_ACCUMULATE = 0b10
OP_NEXT = 0b11

EVENT_SPECIAL = 1 << 0
EVENT_RANGE = 1 << 1
EVENT_MALFORMED = 1 << 2
EVENT_OVERFLOW = 1 << 3
EVENT_UNDERFLOW = 1 << 4
EVENT_DONE = 1 << 5

EVENT_NAMES = {
    EVENT_SPECIAL: "SPECIAL",
    EVENT_RANGE: "RANGE",
    EVENT_MALFORMED: "MALFORMED",
    EVENT_OVERFLOW: "OVERFLOW",
    EVENT_UNDERFLOW: "UNDERFLOW",
    EVENT_DONE: "DONE",
}

FRACTION_BITS = 52
FRACTION_MASK = (1 << FRACTION_BITS) - 1
EXPONENT_FIELD_MAX = 0x7FF
EXPONENT_BIAS = 1023


def event_names(events):
    return [name for bit, name in EVENT_NAMES.items() if events & bit]


# --------------------------------------------------------------------------
# Register view (release 1.2)
# --------------------------------------------------------------------------

IRQ_ENABLE_MASK = 0x3F


def register_events(outcome):
    """EVENTS after a stream from reset, with DONE set by any completed block."""
    return outcome.events | (EVENT_DONE if outcome.blocks else 0)


def irq_level(events, irq_enable):
    """reg_irq one cfg_clk edge after EVENTS and IRQ_ENABLE hold these values."""
    return int(events & irq_enable & IRQ_ENABLE_MASK != 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift_right(value, shift):
    """Round value / 2^shift to nearest, ties to even, for value >= 0."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# --------------------------------------------------------------------------
# Converter and digits
# --------------------------------------------------------------------------

def split_digits(scaled):
    digits = []
    rest = scaled
    for _ in range(DIGITS):
        digit = ((rest + 128) % 256) - 128
        digits.append(digit)
        rest = (rest - digit) // 256
    if rest != 0:
        raise ValueError(f"{scaled} does not fit in {DIGITS} digits")
    return digits


def join_digits(digits):
    return sum(digit * 256 ** index for index, digit in enumerate(digits))


def convert_element(value, exponent):
    """Return (N, digits, special, range_error) of one FP64 bit pattern."""
    exponent_field = (value >> FRACTION_BITS) & EXPONENT_FIELD_MAX
    negative = (value >> 63) & 1
    zero_digits = [0] * DIGITS

    if exponent_field == EXPONENT_FIELD_MAX:
        return 0, zero_digits, True, False
    if exponent_field == 0:
        return 0, zero_digits, False, False

    unbiased = exponent_field - EXPONENT_BIAS
    if unbiased >= exponent:
        return 0, zero_digits, False, True

    significand = (1 << FRACTION_BITS) | (value & FRACTION_MASK)
    shift = unbiased + 2 - exponent
    if shift >= 0:
        magnitude = significand << shift
    else:
        magnitude = round_shift_right(significand, -shift)
    scaled = -magnitude if negative else magnitude
    return scaled, split_digits(scaled), False, False


# --------------------------------------------------------------------------
# Product order and accumulator
# --------------------------------------------------------------------------

def kept_pairs(weight):
    low = max(0, weight - (DIGITS - 1))
    high = min(DIGITS - 1, weight)
    return [(i, weight - i) for i in range(low, high + 1)]


WEIGHTS = list(range(FIRST_WEIGHT, LAST_WEIGHT + 1))
PAIR_COUNTS = {weight: len(kept_pairs(weight)) for weight in WEIGHTS}


def product_order(k_count):
    """Yield (op, weight, i, j, k) for every product of a block in issue order."""
    for weight in WEIGHTS:
        first_of_weight = True
        for i, j in kept_pairs(weight):
            for k in range(k_count):
                if weight == FIRST_WEIGHT and first_of_weight:
                    op = OP_START
                elif first_of_weight:
                    op = OP_NEXT
                else:
                    op = OP_ACCUMULATE
                first_of_weight = False
                yield op, weight, i, j, k


def wrap_accumulator(value):
    return to_signed(value, ACCUMULATOR_BITS)


def run_accumulator(steps):
    """Apply (op, product) steps to one cell and return its emitted bytes."""
    accumulator = 0
    emitted = []
    for op, product in steps:
        if op == OP_START:
            accumulator = wrap_accumulator(product)
        elif op == OP_ACCUMULATE:
            accumulator = wrap_accumulator(accumulator + product)
        elif op == OP_NEXT:
            emitted.append(accumulator & 0xFF)
            accumulator = wrap_accumulator((accumulator >> 8) + product)
    return emitted


def weight_steps(weight_sums):
    """Grouped steps of one cell, one per weight, then the flush steps."""
    steps = [(OP_START, weight_sums[0])]
    steps += [(OP_NEXT, total) for total in weight_sums[1:]]
    steps += [(OP_NEXT, 0)] * FLUSH_STEPS
    return steps


def emit_bytes(weight_sums):
    """Bytes 6 to 14 of one cell from its weight sums S_6 to S_12.

    Adding S_w at once gives the same 32-bit accumulator as adding its
    products one at a time, because the additions wrap modulo 2^32 and the
    shift only acts at NEXT.
    """
    return run_accumulator(weight_steps(weight_sums))


def bytes_to_value(emitted):
    value = sum(byte << (8 * index) for index, byte in enumerate(emitted[:-1]))
    return value + (to_signed(emitted[-1], 8) << (8 * (len(emitted) - 1)))


def weight_value(weight_sums):
    return sum(total * 256 ** index for index, total in enumerate(weight_sums))


# --------------------------------------------------------------------------
# Normalizer
# --------------------------------------------------------------------------

def normalize(value, exponent_sum, special):
    """Return (FP64 bits, events) of one result."""
    if special:
        return DEFAULT_NAN, 0
    if value == 0:
        return 0, 0

    sign = (1 << 63) if value < 0 else 0
    magnitude = abs(value)
    length = magnitude.bit_length()
    if length <= 53:
        significand = magnitude
        scale = exponent_sum - 60
    else:
        excess = length - 53
        significand = round_shift_right(magnitude, excess)
        scale = exponent_sum - 60 + excess
        if significand == 1 << 53:
            significand = 1 << 52
            scale += 1

    leading = scale + significand.bit_length() - 1
    if leading > 1023:
        return sign | (EXPONENT_FIELD_MAX << FRACTION_BITS), EVENT_OVERFLOW
    if leading < -1022:
        return sign, EVENT_UNDERFLOW

    fraction = (significand << (53 - significand.bit_length())) & FRACTION_MASK
    return sign | ((leading + EXPONENT_BIAS) << FRACTION_BITS) | fraction, 0


# --------------------------------------------------------------------------
# Block
# --------------------------------------------------------------------------

@dataclass
class Block:
    k: int
    row_exponents: list
    column_exponents: list
    a: list
    b: list


@dataclass
class BlockResult:
    results: list
    values: list
    events: int


def compute_block(block):
    """Compute one block: C[8][40] bit patterns, the values V and the events."""
    k_count = block.k
    events = 0

    row_planes = []
    row_special = []
    for row in range(ROWS):
        exponent = block.row_exponents[row]
        converted = [convert_element(block.a[row][k], exponent) for k in range(k_count)]
        row_planes.append([[item[1][i] for item in converted] for i in range(DIGITS)])
        row_special.append(any(item[2] or item[3] for item in converted))
        events |= element_events(converted)

    column_planes = []
    column_special = []
    for column in range(COLUMNS):
        exponent = block.column_exponents[column]
        converted = [convert_element(block.b[k][column], exponent) for k in range(k_count)]
        column_planes.append([[item[1][j] for item in converted] for j in range(DIGITS)])
        column_special.append(any(item[2] or item[3] for item in converted))
        events |= element_events(converted)

    results = [[0] * COLUMNS for _ in range(ROWS)]
    values = [[0] * COLUMNS for _ in range(ROWS)]
    for row in range(ROWS):
        for column in range(COLUMNS):
            a_planes = row_planes[row]
            b_planes = column_planes[column]
            weight_sums = [
                sum(sum(map(mul, a_planes[i], b_planes[j])) for i, j in kept_pairs(weight))
                for weight in WEIGHTS
            ]
            value = bytes_to_value(emit_bytes(weight_sums))
            exponent_sum = block.row_exponents[row] + block.column_exponents[column]
            special = row_special[row] or column_special[column]
            result, result_events = normalize(value, exponent_sum, special)
            values[row][column] = value
            results[row][column] = result
            events |= result_events

    return BlockResult(results, values, events)


def element_events(converted):
    events = 0
    for _, _, special, range_error in converted:
        if special:
            events |= EVENT_SPECIAL
        if range_error:
            events |= EVENT_RANGE
    return events


# --------------------------------------------------------------------------
# Sequencing
# --------------------------------------------------------------------------

@dataclass
class Schedule:
    next_cycles: list
    flush_cycles: list
    compute_cycles: int
    idle_between_products: int
    idle_before_flush: int


def emission_schedule(k_count):
    """Issue cycles of the NEXT and flush steps, counted from the first product.

    Each emission follows the previous one by a whole drain pass at least,
    and the gap is filled with idle steps.
    """
    next_cycles = [PAIR_COUNTS[FIRST_WEIGHT] * k_count]
    idle_between = 0
    for weight in WEIGHTS[1:-1]:
        length = PAIR_COUNTS[weight] * k_count
        idle_between += max(0, EMISSION_SPACING - length)
        next_cycles.append(next_cycles[-1] + max(length, EMISSION_SPACING))

    last_length = PAIR_COUNTS[LAST_WEIGHT] * k_count
    flush_cycles = [next_cycles[-1] + max(last_length, EMISSION_SPACING)]
    for _ in range(FLUSH_STEPS - 1):
        flush_cycles.append(flush_cycles[-1] + EMISSION_SPACING)
    compute = next_cycles[-1] + last_length
    return Schedule(next_cycles, flush_cycles, compute, idle_between, flush_cycles[0] - compute)


def compute_cycles(k_count):
    """Product cycles of a block, from its first product to its last."""
    return emission_schedule(k_count).compute_cycles


# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------

def byte_of(digit):
    return digit & 0xFF


def b_bit(plane, column):
    """Position of the low bit of one B digit in the 2,240-bit row word."""
    return plane * B_PLANE_BITS + 8 * column


def memory_images(block):
    """Words of the A, B, exponent and result memories after one block.

    Keys are (macro, address) for A and B, and the address for the exponent
    and result memories. Special and out-of-range elements leave zero digits.
    """
    a_converted = [[convert_element(block.a[r][k], block.row_exponents[r]) for k in range(block.k)]
                   for r in range(ROWS)]
    b_converted = [[convert_element(block.b[k][c], block.column_exponents[c]) for c in range(COLUMNS)]
                   for k in range(block.k)]
    images = {"A": {}, "B": {}, "exponent": {}, "result": {}}

    for k in range(block.k):
        for i in range(DIGITS):
            word = sum(byte_of(a_converted[r][k][1][i]) << (8 * r) for r in range(ROWS))
            address = MAX_K * (i % A_PLANES_PER_MACRO) + k
            images["A"][(i // A_PLANES_PER_MACRO, address)] = word

        row_word = 0
        for j in range(DIGITS):
            for c in range(COLUMNS):
                row_word |= byte_of(b_converted[k][c][1][j]) << b_bit(j, c)
        for macro in range(B_MACROS):
            images["B"][(macro, k)] = (row_word >> (B_MACRO_BITS * macro)) & ((1 << B_MACRO_BITS) - 1)

    for r in range(ROWS):
        special = any(item[2] or item[3] for item in a_converted[r])
        images["exponent"][r] = (block.row_exponents[r] & 0xFFF) | (special << 12)
    for c in range(COLUMNS):
        special = any(b_converted[k][c][2] or b_converted[k][c][3] for k in range(block.k))
        images["exponent"][ROWS + c] = (block.column_exponents[c] & 0xFFF) | (special << 12)

    values = compute_block(block).values
    for p in range(RESULT_BYTES):
        for c in range(COLUMNS):
            column_word = sum(((values[r][c] >> (8 * p)) & 0xFF) << (8 * r) for r in range(ROWS))
            address = p * COLUMNS // 2 + c // 2
            images["result"].setdefault(address, 0)
            images["result"][address] |= column_word << (RESULT_HALF_BITS * (c % 2))
    return images


# --------------------------------------------------------------------------
# Packets
# --------------------------------------------------------------------------

def pack_lanes(lanes):
    return sum((lane & ((1 << 64) - 1)) << (64 * index) for index, lane in enumerate(lanes))


def unpack_lanes(data):
    return [(data >> (64 * index)) & ((1 << 64) - 1) for index in range(LANES)]


def packet_length(k_count):
    return FIRST_A_BEAT + (A_BEATS_PER_K + B_BEATS_PER_K) * k_count


MAX_PACKET_BEATS = packet_length(MAX_K)


def unpack_exponents(words):
    """Row and column exponents from the exponent beats of a packet."""
    exponents = []
    for word in words[1:FIRST_A_BEAT]:
        exponents += [to_signed(lane, 12) for lane in unpack_lanes(word)]
    return exponents[:ROWS], exponents[ROWS:]


def operand_packet(block, exponent_upper=0):
    """Beats (tlast, tdata) of one operand packet.

    exponent_upper fills bits 63:12 of every exponent lane, which the engine
    ignores.
    """
    def exponent_lane(exponent):
        return (exponent_upper << 12) | (exponent & 0xFFF)

    words = [block.k]
    for first in (0, 4):
        words.append(pack_lanes([exponent_lane(e) for e in block.row_exponents[first:first + 4]]))
    for first in range(0, COLUMNS, LANES):
        words.append(pack_lanes([exponent_lane(e) for e in block.column_exponents[first:first + 4]]))
    for k in range(block.k):
        for first in range(0, ROWS, LANES):
            words.append(pack_lanes([block.a[row][k] for row in range(first, first + 4)]))
    for k in range(block.k):
        for first in range(0, COLUMNS, LANES):
            words.append(pack_lanes(block.b[k][first:first + 4]))
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def decode_operand_packet(beats):
    """Block of a well-formed operand packet."""
    words = [data for _, data in beats]
    k_count = words[0] & 0x7F
    row_exponents, column_exponents = unpack_exponents(words)

    a = [[0] * k_count for _ in range(ROWS)]
    b = [[0] * COLUMNS for _ in range(k_count)]
    position = FIRST_A_BEAT
    for k in range(k_count):
        for beat in range(A_BEATS_PER_K):
            for lane, value in enumerate(unpack_lanes(words[position])):
                a[LANES * beat + lane][k] = value
            position += 1
    for k in range(k_count):
        for beat in range(B_BEATS_PER_K):
            for lane, value in enumerate(unpack_lanes(words[position])):
                b[k][LANES * beat + lane] = value
            position += 1
    return Block(k_count, row_exponents, column_exponents, a, b)


def result_packet(results):
    """Beats (tlast, tdata) of one result packet."""
    words = []
    for column in range(COLUMNS):
        for first in range(0, ROWS, LANES):
            words.append(pack_lanes([results[row][column] for row in range(first, first + 4)]))
    return [(int(index == RESULT_BEATS - 1), word) for index, word in enumerate(words)]


# --------------------------------------------------------------------------
# Framing
# --------------------------------------------------------------------------

@dataclass
class StreamOutcome:
    results: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    events: int = 0
    compute_cycles: int = 0
    discarded: int = 0


def partial_element_events(beats):
    """SPECIAL and RANGE of the A and B beats before a packet's faulting beat.

    Every beat at an A or B position of a packet with a valid header is
    converted when it is accepted, so a packet found malformed later has
    already raised the events of its elements. The faulting beat itself and
    the discarded beats after it raise none.
    """
    if not beats:
        return 0
    k_count = beats[0][1] & 0x7F
    words = [data for _, data in beats]
    row_exponents, column_exponents = unpack_exponents(words)

    events = 0
    for position in range(FIRST_A_BEAT, min(len(words), packet_length(k_count))):
        offset = position - FIRST_A_BEAT
        lanes = unpack_lanes(words[position])
        if offset < A_BEATS_PER_K * k_count:
            beat = offset % A_BEATS_PER_K
            exponents = row_exponents[LANES * beat:LANES * beat + 4]
        else:
            beat = (offset - A_BEATS_PER_K * k_count) % B_BEATS_PER_K
            exponents = column_exponents[LANES * beat:LANES * beat + 4]
        events |= element_events([convert_element(v, e) for v, e in zip(lanes, exponents)])
    return events


def header_valid(data):
    k_count = data & 0x7F
    return 1 <= k_count <= MAX_K and data >> 7 == 0


def run_stream(beats):
    """Apply the framing rules to a beat stream and compute its good blocks."""
    outcome = StreamOutcome()
    packet = []
    discarding = False

    for tlast, data in beats:
        if discarding:
            discarding = not tlast
            continue

        if not packet and not header_valid(data):
            outcome.events |= EVENT_MALFORMED
            outcome.discarded += 1
            discarding = not tlast
            continue

        packet.append((tlast, data))
        last = len(packet) == packet_length(packet[0][1] & 0x7F)
        if tlast != last:
            outcome.events |= EVENT_MALFORMED | partial_element_events(packet[:-1])
            outcome.discarded += 1
            discarding = not tlast
            packet = []
            continue

        if last:
            block = decode_operand_packet(packet)
            computed = compute_block(block)
            outcome.blocks.append(block)
            outcome.results += result_packet(computed.results)
            outcome.events |= computed.events
            outcome.compute_cycles = compute_cycles(block.k)
            packet = []

    return outcome
