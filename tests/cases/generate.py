#!/usr/bin/env python3
# ==========================================================================
# generate.py : testbench operand and expected-result files
# ==========================================================================
#
# The testbench reads the files below with $readmemh, so they hold no
# comment lines. They are rebuilt from the repository root with
#
#     python3 tests/cases/generate.py
#
# and the seeds are fixed, so a rebuild gives the same files. Each case NAME
# gives three files, written next to this script.
#
#     NAME.op.hex    one operand beat a line, 65 hex digits: tlast, then
#                    tdata[255:0]
#     NAME.res.hex   the expected result beats, in the same layout
#     NAME.cnt.hex   four lines of 8 hex digits: operand beats, result
#                    beats, EVENTS after the case, COMPUTE_CYCLES of the
#                    last block
#
# Every case is one packet stream with its blocks back to back. The expected
# results come from the reference model applied to the whole stream, so a
# discarded or swallowed packet gives no result beats.

import math
import random
import struct
import sys
from pathlib import Path

CASE_FOLDER = Path(__file__).resolve().parent
sys.path.insert(0, str(CASE_FOLDER.parent.parent / "model"))

import lamphun_model as model  # noqa: E402

ROWS = model.ROWS
COLUMNS = model.COLUMNS

POSITIVE_ZERO = 0x0000000000000000
NEGATIVE_ZERO = 0x8000000000000000
QUIET_NAN = 0x7FF8000000000000
SIGNALING_NAN = 0x7FF0000000000001
NEGATIVE_NAN_PAYLOAD = 0xFFF8000000001234
SMALLEST_SUBNORMAL = 0x0000000000000001
LARGEST_SUBNORMAL = 0x000FFFFFFFFFFFFF


# --------------------------------------------------------------------------
# Values
# --------------------------------------------------------------------------

def bits_of(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


def binary_exponent(value_bits):
    return ((value_bits >> 52) & 0x7FF) - 1023


def fitted_exponent(values):
    """Smallest E with every normal value below 2^E."""
    normals = [v for v in values if 0 < (v >> 52) & 0x7FF < 0x7FF]
    return max(binary_exponent(v) for v in normals) + 1 if normals else 0


def below_limit(exponent, negative=False):
    """Largest FP64 magnitude below 2^exponent."""
    number = math.ldexp(2.0 - 2.0 ** -52, exponent - 1)
    return bits_of(-number if negative else number)


def from_scaled(scaled, exponent):
    """FP64 element that the converter turns into exactly N = scaled."""
    value_bits = bits_of(math.ldexp(float(scaled), exponent - 54))
    assert model.convert_element(value_bits, exponent)[0] == scaled
    return value_bits


def normal_value(rng, scale):
    return bits_of(math.ldexp(rng.gauss(0.0, 1.0), scale))


def normal_block(rng, k_count, scale_range=20, headroom_rows=2, headroom_columns=4):
    """Random normal values with each exponent fitted to its row or column."""
    row_scales = [rng.randint(-scale_range, scale_range) for _ in range(ROWS)]
    column_scales = [rng.randint(-scale_range, scale_range) for _ in range(COLUMNS)]
    a = [[normal_value(rng, row_scales[r]) for _ in range(k_count)] for r in range(ROWS)]
    b = [[normal_value(rng, column_scales[c]) for c in range(COLUMNS)] for _ in range(k_count)]

    row_exponents = [fitted_exponent(a[r]) for r in range(ROWS)]
    column_exponents = [fitted_exponent([b[k][c] for k in range(k_count)]) for c in range(COLUMNS)]
    for row in rng.sample(range(ROWS), headroom_rows):
        row_exponents[row] += rng.randint(1, 8)
    for column in rng.sample(range(COLUMNS), headroom_columns):
        column_exponents[column] += rng.randint(1, 8)
    return model.Block(k_count, row_exponents, column_exponents, a, b)


def set_column(block, column, values, exponent=None):
    for k, value in enumerate(values):
        block.b[k][column] = value
    if exponent is not None:
        block.column_exponents[column] = exponent


def refit(block):
    block.row_exponents = [fitted_exponent(row) for row in block.a]
    block.column_exponents = [fitted_exponent([block.b[k][c] for k in range(block.k)])
                              for c in range(COLUMNS)]


# --------------------------------------------------------------------------
# Regular cases
# --------------------------------------------------------------------------

def case_workload(rng):
    blocks = [normal_block(rng, 64) for _ in range(4)]
    return stream_of(blocks)


def case_kvals(rng):
    blocks = [normal_block(rng, k_count) for k_count in (1, 8, 15, 16, 47, 48, 55, 56, 57, 64)]
    return stream_of(blocks)


def case_traffic(rng):
    blocks = [normal_block(rng, rng.randint(1, 64)) for _ in range(5)]
    return stream_of(blocks)


def case_short(rng):
    blocks = [normal_block(rng, 4) for _ in range(3)]
    return stream_of(blocks)


def stream_of(blocks):
    beats = []
    for block in blocks:
        beats += model.operand_packet(block)
    return beats


# --------------------------------------------------------------------------
# Clearing every memory bit
# --------------------------------------------------------------------------

# Block 1 exponents have 11 or 12 of 12 bits set, and block 2 takes their
# complements. Column exponents stop at -129 so that no result of block 1
# underflows and none of block 2 overflows.
ROW_EXPONENTS_SET = (-1, -2, -3, -5, -9, -17, -33, -65, -129, -257, -513)
COLUMN_EXPONENTS_SET = ROW_EXPONENTS_SET[:9]

SPARSE_DIGITS = (0, 0, 0, 1, 2, 3, 4, 8, 16, 32, 64)
SPARSE_TOP_DIGITS = (0, 0, 1, 2, 4, 8, 16)

# Block 2 uses k = 0 to 55 in pairs whose products cancel. At k = 56 + r
# only digit 3 of row r is set in A, so that V of row r in each column with
# c mod 8 = r is the value that B gives that column there.
PAIR_SLICES = 56
MARKER_BITS = [8 * plane + bit for plane in range(3) for bit in range(7)] + [24 + bit for bit in range(5)]


def sparse_digits(rng):
    return [rng.choice(SPARSE_DIGITS) for _ in range(6)] + [rng.choice(SPARSE_TOP_DIGITS)]


def clearing_digits(rng, digits, density):
    """Digits whose bytes hold a random share of the bits that digits leaves clear."""
    result = []
    for plane, digit in enumerate(digits):
        mask = sum(1 << bit for bit in range(8) if rng.random() < density)
        byte = ~digit & mask & 0xFF
        # The top digit stays within +-31, so that |N| < 2^53 and every element is exact.
        if plane == model.DIGITS - 1 and (byte >> 5) not in (0, 7):
            byte &= 0x1F
        if plane == model.DIGITS - 1 and byte == 0xE0:
            byte = 0
        result.append(model.to_signed(byte, 8))
    return result


def digit_block(digits_a, digits_b, row_exponents, column_exponents):
    a = [[from_scaled(model.join_digits(digits), row_exponents[r]) for digits in digits_a[r]]
         for r in range(ROWS)]
    b = [[from_scaled(model.join_digits(digits), column_exponents[c]) for c, digits in enumerate(row)]
         for row in digits_b]
    return model.Block(len(digits_b), list(row_exponents), list(column_exponents), a, b)


def case_clearbits(rng):
    k_count = model.MAX_K

    # Block 2 digits in the cancelling pairs: A negated, B repeated
    second_a = [[[0] * model.DIGITS for _ in range(k_count)] for _ in range(ROWS)]
    second_b = [[[0] * model.DIGITS for _ in range(COLUMNS)] for _ in range(k_count)]
    for k in range(0, PAIR_SLICES, 2):
        for row in range(ROWS):
            digits = sparse_digits(rng)
            second_a[row][k] = digits
            second_a[row][k + 1] = [-digit for digit in digits]
        for column in range(COLUMNS):
            digits = sparse_digits(rng)
            second_b[k][column] = digits
            second_b[k + 1][column] = list(digits)
    for row in range(ROWS):
        second_a[row][PAIR_SLICES + row][3] = 1

    # Block 1 sets only bits that block 2 clears.
    row_exponents = [rng.choice(ROW_EXPONENTS_SET) for _ in range(ROWS)]
    column_exponents = [rng.choice(COLUMN_EXPONENTS_SET) for _ in range(COLUMNS)]
    first_a = [[clearing_digits(rng, digits, 0.9) for digits in row] for row in second_a]
    first_b = [[clearing_digits(rng, digits, 0.5 if k - PAIR_SLICES == column % ROWS else 0.9)
                for column, digits in enumerate(row)]
               for k, row in enumerate(second_b)]
    first = digit_block(first_a, first_b, row_exponents, column_exponents)

    # One NaN in row 5 and column 29 sets the special bit of the exponent memory.
    first.a[5][40] = QUIET_NAN
    first.b[12][29] = QUIET_NAN

    # Block 2 marker values, on bits that block 1 leaves clear in V and in B
    values = model.compute_block(first).values
    for column in range(COLUMNS):
        row = column % ROWS
        k = PAIR_SLICES + row
        free = [bit for bit in MARKER_BITS
                if not (values[row][column] >> bit) & 1
                and not ((first_b[k][column][3 + bit // 8] & 0xFF) >> (bit % 8)) & 1]
        chosen = [bit for bit in free if rng.random() < 0.7] or [rng.choice(free)]
        for bit in chosen:
            second_b[k][column][3 + bit // 8] |= 1 << (bit % 8)
    second = digit_block(second_a, second_b, [~e for e in row_exponents], [~e for e in column_exponents])

    check_cleared_bits(first, second)
    return stream_of([first, second])


def check_cleared_bits(first, second):
    first_images = model.memory_images(first)
    second_images = model.memory_images(second)
    for memory, words in first_images.items():
        set_bits = sum(bin(word).count("1") for word in words.values())
        left = sum(bin(word & second_images[memory][address]).count("1") for address, word in words.items())
        print(f"  clearbits {memory:9s} words {len(words):4d}  bits set by block 1 {set_bits:6d}"
              f"  cleared by block 2 {set_bits - left:6d}")
        assert left == 0, memory
    marked = sum(value != 0 for row in model.compute_block(second).values for value in row)
    assert marked == COLUMNS, marked


# --------------------------------------------------------------------------
# Special values and range limits
# --------------------------------------------------------------------------

def operand_specials_block(rng):
    block = normal_block(rng, 6, headroom_rows=0, headroom_columns=0)

    # Rows
    block.a[0][2] = bits_of(math.inf)
    block.a[1][4] = QUIET_NAN
    block.a[1][0] = SIGNALING_NAN
    block.a[2][:4] = [POSITIVE_ZERO, NEGATIVE_ZERO, SMALLEST_SUBNORMAL, LARGEST_SUBNORMAL | NEGATIVE_ZERO]
    block.a[5] = [POSITIVE_ZERO, SMALLEST_SUBNORMAL, NEGATIVE_ZERO, LARGEST_SUBNORMAL,
                  SMALLEST_SUBNORMAL | NEGATIVE_ZERO, POSITIVE_ZERO]
    block.a[6] = [bits_of(number) for number in (1.25 * 2.0 ** 1000, -1.0, 1.5 * 2.0 ** -1000,
                                                 -1.75 * 2.0 ** 500, 3.0, 1.9 * 2.0 ** 1023)]
    block.a[7] = [bits_of(1.0 + 2.0 ** -52), bits_of(1.0 + 3 * 2.0 ** -52), bits_of(-(1.0 + 2.0 ** -52)),
                  bits_of(2.0 ** -52), bits_of((1.0 + 2.0 ** -52) * 2.0 ** -52), bits_of(1.5 * 2.0 ** -51)]

    # Columns
    set_column(block, 0, [normal_value(rng, 0) for _ in range(3)] + [bits_of(-math.inf)]
               + [normal_value(rng, 0) for _ in range(2)])
    block.b[0][1] = NEGATIVE_NAN_PAYLOAD
    set_column(block, 2, [SMALLEST_SUBNORMAL, NEGATIVE_ZERO, normal_value(rng, 3), LARGEST_SUBNORMAL,
                          POSITIVE_ZERO, normal_value(rng, -3)])
    set_column(block, 5, [POSITIVE_ZERO, SMALLEST_SUBNORMAL, bits_of(1.0), NEGATIVE_ZERO,
                          LARGEST_SUBNORMAL, POSITIVE_ZERO])
    set_column(block, 6, [bits_of(number) for number in (-1.5 * 2.0 ** 1020, 2.0 ** 800, 7.0, -0.375,
                                                         1.125 * 2.0 ** -900, 1.0)])
    set_column(block, 7, [bits_of(1.5 * 2.0 ** 1023), bits_of(2.0 ** 1023), bits_of(-1.5 * 2.0 ** 1023),
                          bits_of((1.0 + 2.0 ** -52) * 2.0 ** 1023), bits_of(1.0), bits_of(-(2.0 ** 1000))])
    set_column(block, 8, [bits_of(2.0 ** -1022), bits_of(1.5 * 2.0 ** -1022), bits_of(-1.75 * 2.0 ** -1022),
                          SMALLEST_SUBNORMAL, bits_of((1.0 + 2.0 ** -52) * 2.0 ** -1022), POSITIVE_ZERO])
    set_column(block, 9, [bits_of(-(1.0 + 3 * 2.0 ** -52)), bits_of(1.0 + 5 * 2.0 ** -52), bits_of(2.0 ** -52),
                          bits_of(-1.5 * 2.0 ** -51), bits_of(1.0 + 2.0 ** -52), bits_of(-(2.0 ** -52))])
    refit(block)

    # Exponents at the limits, and elements at 2^E and just below
    block.row_exponents[5] = -2048
    block.row_exponents[6] = 2047
    block.row_exponents[7] = 3
    block.column_exponents[5] = -2048
    block.column_exponents[6] = 2047
    block.column_exponents[7] = 1078
    block.column_exponents[8] = -1021
    block.column_exponents[9] = 3

    block.a[3][1] = bits_of(2.0 ** block.row_exponents[3])
    block.a[4][0] = below_limit(block.row_exponents[4])
    block.a[4][5] = below_limit(block.row_exponents[4], negative=True)
    block.b[5][3] = bits_of(-(2.0 ** block.column_exponents[3]))
    block.b[1][4] = below_limit(block.column_exponents[4])
    block.b[2][4] = below_limit(block.column_exponents[4], negative=True)
    return block


# Rows and columns of the boundary block: (E, N of k = 0 / 2^48, N of k = 1 / 2^24).
# V[r][c] = alpha_r beta_c 2^48 + sigma_r mu_c, from pairs (6, 6) and (3, 3) alone.
BOUNDARY_ROWS = [(-508, 8, 2), (-508, 8, 1), (515, 8, 1), (514, 8, 1),
                 (0, 4, 1), (0, 4, 3), (-508, -8, -2), (515, -8, -1)]
BOUNDARY_COLUMNS = [(-508, 8, -1), (515, 8, -1), (0, 8, 1)]

# Expected cells: V = 2^54 - 2 stays below 2^-1022, 2^54 - 1 rounds up to
# 2^-1022, to 2^1023 and to 2^1024, and 2^53 + 1, 2^53 + 3 are ties.
BOUNDARY_RESULTS = {
    (0, 0): (0x0000000000000000, model.EVENT_UNDERFLOW),
    (1, 0): (0x0010000000000000, 0),
    (2, 1): (0x7FF0000000000000, model.EVENT_OVERFLOW),
    (3, 1): (0x7FE0000000000000, 0),
    (4, 2): (0x3F80000000000000, 0),
    (5, 2): (0x3F80000000000002, 0),
    (6, 0): (0x8000000000000000, model.EVENT_UNDERFLOW),
    (7, 1): (0xFFF0000000000000, model.EVENT_OVERFLOW),
}


def result_boundary_block(rng):
    block = normal_block(rng, 2, headroom_rows=0, headroom_columns=0)
    for row, (exponent, alpha, sigma) in enumerate(BOUNDARY_ROWS):
        block.a[row] = [from_scaled(alpha << 48, exponent), from_scaled(sigma << 24, exponent)]
        block.row_exponents[row] = exponent
    for column, (exponent, beta, mu) in enumerate(BOUNDARY_COLUMNS):
        set_column(block, column, [from_scaled(beta << 48, exponent), from_scaled(mu << 24, exponent)],
                   exponent)

    # N = 2^53 at the bottom of the range and N = 1 at the top
    set_column(block, 3, [bits_of(2.0 ** -1022), POSITIVE_ZERO], -1021)
    set_column(block, 4, [bits_of(1.5 * 2.0 ** 1023), POSITIVE_ZERO], 1078)

    computed = model.compute_block(block)
    for (row, column), (expected, events) in BOUNDARY_RESULTS.items():
        exponent_sum = block.row_exponents[row] + block.column_exponents[column]
        value = computed.values[row][column]
        assert computed.results[row][column] == expected, (row, column, hex(computed.results[row][column]))
        assert model.normalize(value, exponent_sum, False)[1] == events, (row, column)
    return block


def full_scale_block(rng):
    """Every element just below 2^E, so |V| is near its largest."""
    row_exponents = [10, -10, 100, -100, 0, 7, -300, 300]
    column_exponents = [rng.randint(-200, 200) for _ in range(COLUMNS)]
    a = [[below_limit(row_exponents[r], negative=r >= 4) for _ in range(64)] for r in range(ROWS)]
    b = [[below_limit(column_exponents[c], negative=(c % 2 == 1) != (c >= COLUMNS // 2 and k % 2 == 1))
          for c in range(COLUMNS)] for k in range(64)]
    return model.Block(64, row_exponents, column_exponents, a, b)


def case_specials(rng):
    beats = model.operand_packet(operand_specials_block(rng))
    beats += model.operand_packet(result_boundary_block(rng))

    # Bits 63:12 of the exponent lanes are ignored, so fill them.
    beats += model.operand_packet(full_scale_block(rng), exponent_upper=0x5A5A5A5A5A5A5)
    return beats


# --------------------------------------------------------------------------
# Malformed packets
# --------------------------------------------------------------------------

def with_tlast(beat, tlast):
    return (tlast, beat[1])


def truncated(beats, position):
    """Packet cut short by tlast on beat position."""
    return beats[:position] + [with_tlast(beats[position], 1)]


def case_malformed(rng):
    def good():
        return model.operand_packet(normal_block(rng, rng.randint(1, 5)))

    def body(k_count):
        return model.operand_packet(normal_block(rng, k_count))

    beats = good()

    # K = 0 and K = 65, discarded through the next tlast
    beats += [(0, 0)] + body(1)[1:5] + [(1, 0)]
    beats += good()
    beats += [(0, 65)] + body(1)[1:]
    beats += good()

    # Reserved header bits, with an otherwise correct packet behind each
    for reserved_bit in (7, 200):
        packet = body(2)
        beats += [(0, packet[0][1] | (1 << reserved_bit))] + packet[1:]
        beats += good()

    # tlast early on the header, an exponent beat, an A beat and a B beat
    beats += [with_tlast(body(3)[0], 1)]
    beats += good()
    beats += truncated(body(2), 6)
    beats += good()
    beats += truncated(body(3), 14)
    beats += good()
    beats += truncated(body(3), 30)
    beats += good()

    # tlast missing on the last B beat, so the next packet is swallowed
    missing = body(2)
    beats += missing[:-1] + [with_tlast(missing[-1], 0)]
    beats += good()
    beats += good()
    return beats


# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

CASES = {
    "workload": (case_workload, 101),
    "kvals": (case_kvals, 102),
    "traffic": (case_traffic, 103),
    "clearbits": (case_clearbits, 104),
    "specials": (case_specials, 105),
    "malformed": (case_malformed, 106),
    "short": (case_short, 107),
}

EXPECTED_EVENTS = {
    "workload": 0,
    "kvals": 0,
    "traffic": 0,
    "clearbits": model.EVENT_SPECIAL,
    "specials": model.EVENT_SPECIAL | model.EVENT_RANGE | model.EVENT_OVERFLOW | model.EVENT_UNDERFLOW,
    "malformed": model.EVENT_MALFORMED,
    "short": 0,
}


def hex_lines(beats):
    return "".join(f"{tlast:x}{data:064x}\n" for tlast, data in beats)


def write_case(name, beats):
    outcome = model.run_stream(beats)
    assert outcome.events == EXPECTED_EVENTS[name], (name, model.event_names(outcome.events))

    counts = [len(beats), len(outcome.results), outcome.events, outcome.compute_cycles]
    files = {
        f"{name}.op.hex": hex_lines(beats),
        f"{name}.res.hex": hex_lines(outcome.results),
        f"{name}.cnt.hex": "".join(f"{count:08x}\n" for count in counts),
    }
    size = 0
    for file_name, text in files.items():
        (CASE_FOLDER / file_name).write_text(text)
        size += len(text)

    k_values = ",".join(str(block.k) for block in outcome.blocks)
    print(f"{name:10s} op beats {len(beats):5d}  result beats {len(outcome.results):5d}"
          f"  blocks {len(outcome.blocks):2d} (K = {k_values})  discarded {outcome.discarded:2d}"
          f"  EVENTS 0x{outcome.events:02x}  COMPUTE_CYCLES {outcome.compute_cycles:5d}"
          f"  {size / 1024:6.1f} KiB")
    return size


def main():
    global CASE_FOLDER
    if len(sys.argv) == 3 and sys.argv[1] == "--out":
        CASE_FOLDER = Path(sys.argv[2]).resolve()
    total = 0
    for name, (build, seed) in CASES.items():
        total += write_case(name, build(random.Random(seed)))
    print(f"total {total / 1024:.1f} KiB")


if __name__ == "__main__":
    main()
