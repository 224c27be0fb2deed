# ==========================================================================
# test_model.py : independent checks of the reference model
# ==========================================================================

import math
import random
import struct
import sys
from fractions import Fraction

import lamphun_model as model


# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

def bits_of(number):
    return struct.unpack("<Q", struct.pack("<d", number))[0]


def number_of(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def binary_exponent(number):
    return math.frexp(number)[1] - 1


def random_block(rng, k_count, headroom_lines=3):
    row_scales = [rng.randint(-40, 40) for _ in range(model.ROWS)]
    column_scales = [rng.randint(-40, 40) for _ in range(model.COLUMNS)]
    a = [[math.ldexp(rng.gauss(0.0, 1.0), row_scales[r]) for _ in range(k_count)]
         for r in range(model.ROWS)]
    b = [[math.ldexp(rng.gauss(0.0, 1.0), column_scales[c]) for c in range(model.COLUMNS)]
         for _ in range(k_count)]

    row_exponents = [max(binary_exponent(x) for x in a[r]) + 1 for r in range(model.ROWS)]
    column_exponents = [max(binary_exponent(b[k][c]) for k in range(k_count)) + 1
                        for c in range(model.COLUMNS)]
    for _ in range(headroom_lines):
        row_exponents[rng.randrange(model.ROWS)] += rng.randint(1, 12)
        column_exponents[rng.randrange(model.COLUMNS)] += rng.randint(1, 12)

    return model.Block(
        k_count,
        row_exponents,
        column_exponents,
        [[bits_of(x) for x in row] for row in a],
        [[bits_of(x) for x in row] for row in b],
    )


def round_half_even(fraction):
    floor = fraction.numerator // fraction.denominator
    remainder = fraction - floor
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_byte_process(emitted, value):
    if len(emitted) != 9 or any(not 0 <= byte <= 255 for byte in emitted):
        return False
    return int.from_bytes(bytes(emitted), "little", signed=True) == value


def check_digits(scaled, digits):
    problems = []
    if len(digits) != 7:
        problems.append("digit count")
    if any(not -128 <= digit <= 127 for digit in digits):
        problems.append("digit out of [-128, 127]")
    if abs(digits[-1]) > 64:
        problems.append("top digit above 64")
    if sum(digit * (1 << (8 * index)) for index, digit in enumerate(digits)) != scaled:
        problems.append("digits do not sum to N")
    return problems


def check_conversion(value_bits, exponent, scaled):
    number = number_of(value_bits)
    if (value_bits >> 52) & 0x7FF == 0:
        return scaled == 0
    if abs(number) >= Fraction(2) ** exponent:
        return False
    return scaled == round_half_even(Fraction(number) * Fraction(2) ** (54 - exponent))


def dropped_pair_limit(k_count):
    return k_count * sum((weight + 1) * (1 << 14) * 256 ** weight for weight in range(6))


def check_truncation_bound(block, results):
    """Cells whose result misses the exact product by more than the bound."""
    failures = []
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            result = number_of(results[row][column])
            if not math.isfinite(result):
                failures.append((row, column, "not finite"))
                continue

            exact = sum(
                Fraction(number_of(block.a[row][k])) * Fraction(number_of(block.b[k][column]))
                for k in range(block.k)
            )
            exponent_sum = block.row_exponents[row] + block.column_exponents[column]
            unit = Fraction(2) ** (exponent_sum - 108)
            conversion = block.k * ((1 << 54) + 1) * unit
            truncation = dropped_pair_limit(block.k) * unit
            rounding = Fraction(2) ** (binary_exponent(result) - 53) if result else 0
            if abs(Fraction(result) - exact) > conversion + truncation + rounding:
                failures.append((row, column, float(Fraction(result) - exact)))
    return failures


def check_normalized(value, exponent_sum, result_bits, events):
    if value == 0:
        return result_bits == 0 and events == 0
    rounded = float(value)
    leading = binary_exponent(rounded) + exponent_sum - 60
    sign = (1 << 63) if value < 0 else 0
    if leading > 1023:
        return result_bits == sign | 0x7FF0000000000000 and events == model.EVENT_OVERFLOW
    if leading < -1022:
        return result_bits == sign and events == model.EVENT_UNDERFLOW
    return result_bits == bits_of(math.ldexp(rounded, exponent_sum - 60)) and events == 0


def check_compute_cycles(function):
    expected = {64: 1792, 55: 1540, 8: 344, 1: 288}
    problems = [k for k, cycles in expected.items() if function(k) != cycles]
    problems += [k for k in range(28, 65) if function(k) != 28 * k]
    return problems


def sequencer_steps(k_count, spacing):
    """Step list of one block, one entry a cycle: 'product', 'idle' or 'flush'.

    Each NEXT and each flush step waits in idle steps until the previous
    emission is spacing cycles old.
    """
    steps = []
    last_emission = None
    for weight in model.WEIGHTS:
        for index in range(len(model.kept_pairs(weight)) * k_count):
            if index == 0 and weight != model.FIRST_WEIGHT:
                while last_emission is not None and len(steps) - last_emission < spacing:
                    steps.append("idle")
                last_emission = len(steps)
            steps.append("product")
    for _ in range(3):
        while len(steps) - last_emission < spacing:
            steps.append("idle")
        last_emission = len(steps)
        steps.append("flush")
    return steps


def check_schedule(k_count, schedule):
    """Differences between a schedule and the step-by-step sequencer at 16 + 40 cycles."""
    steps = sequencer_steps(k_count, 16 + 40)
    products = [index for index, step in enumerate(steps) if step == "product"]
    weight_starts = []
    position = 0
    for weight in model.WEIGHTS:
        weight_starts.append(products[position])
        position += len(model.kept_pairs(weight)) * k_count
    flushes = [index for index, step in enumerate(steps) if step == "flush"]
    emissions = weight_starts[1:] + flushes

    problems = []
    if len(products) != 28 * k_count:
        problems.append("product count")
    if any(later - earlier < 56 for earlier, later in zip(emissions, emissions[1:])):
        problems.append("emissions closer than a drain pass")
    if schedule.next_cycles != weight_starts[1:]:
        problems.append("NEXT cycles")
    if schedule.flush_cycles != flushes:
        problems.append("flush cycles")
    if schedule.compute_cycles != products[-1] + 1:
        problems.append("compute cycles")
    if schedule.idle_between_products != steps[:products[-1]].count("idle"):
        problems.append("idle steps between products")
    if schedule.idle_before_flush != flushes[0] - products[-1] - 1:
        problems.append("idle steps before the first flush")
    return problems


def check_result_packet(beats, results):
    problems = []
    if len(beats) != 80:
        problems.append("length")
    if [tlast for tlast, _ in beats] != [0] * 79 + [1]:
        problems.append("tlast")
    for column in range(40):
        for half in range(2):
            lanes = [(beats[2 * column + half][1] >> (64 * lane)) & ((1 << 64) - 1) for lane in range(4)]
            if lanes != [results[4 * half + lane][column] for lane in range(4)]:
                problems.append(f"beat {2 * column + half}")
    return problems


def boundary_block():
    a = [[0, 0] for _ in range(model.ROWS)]
    b = [[0] * model.COLUMNS for _ in range(2)]
    a[0] = [bits_of(2.0 ** -511), bits_of(2.0 ** -537)]
    b[0][0] = bits_of(2.0 ** -511)
    b[1][0] = bits_of(-(2.0 ** -538))
    return model.Block(2, [-508] * model.ROWS, [-508] * model.COLUMNS, a, b)


def check_boundary_case(value, result_bits, events):
    problems = []
    if value != (1 << 54) - 2:
        problems.append("V")
    if result_bits != 0:
        problems.append("result")
    if events != model.EVENT_UNDERFLOW:
        problems.append("events")
    return problems


def check_stream(outcome, expected_blocks):
    problems = []
    expected_results = []
    for block in expected_blocks:
        expected_results += model.result_packet(model.compute_block(block).results)
    if outcome.results != expected_results:
        problems.append("results")
    if not outcome.events & model.EVENT_MALFORMED:
        problems.append("MALFORMED not set")
    if outcome.compute_cycles != model.compute_cycles(expected_blocks[-1].k):
        problems.append("compute cycles")
    return problems


def lane_of(beats, position, lane):
    return (beats[position][1] >> (64 * lane)) & ((1 << 64) - 1)


def check_operand_packet(beats, block):
    problems = []
    if len(beats) != 13 + 12 * block.k:
        problems.append("length")
    if [tlast for tlast, _ in beats] != [0] * (len(beats) - 1) + [1]:
        problems.append("tlast")
    if beats[0][1] != block.k:
        problems.append("header")
    if problems:
        return problems

    exponents = block.row_exponents + block.column_exponents
    if any(lane_of(beats, 1 + index // 4, index % 4) & 0xFFF != exponents[index] & 0xFFF for index in range(48)):
        problems.append("exponent beats")
    for k in range(block.k):
        if any(lane_of(beats, 13 + 2 * k + row // 4, row % 4) != block.a[row][k] for row in range(8)):
            problems.append(f"A beats of k = {k}")
        b_first = 13 + 2 * block.k + 10 * k
        if any(lane_of(beats, b_first + column // 4, column % 4) != block.b[k][column] for column in range(40)):
            problems.append(f"B beats of k = {k}")
    if model.decode_operand_packet(beats) != block:
        problems.append("contents")
    return problems


def check_memory_images(block, images):
    """Differences between the model's memory words and the five-column maps."""
    problems = []
    a_digits = [[model.convert_element(block.a[r][k], block.row_exponents[r])[1] for k in range(block.k)]
                for r in range(8)]
    b_digits = [[model.convert_element(block.b[k][c], block.column_exponents[c])[1] for c in range(40)]
                for k in range(block.k)]

    # A: planes 0 to 3 in macro 0, 4 to 6 in macro 1, at 64 x (i mod 4) + k
    if len(images["A"]) != 7 * block.k:
        problems.append("A word count")
    for k in range(block.k):
        for i in range(7):
            word = images["A"].get((i // 4, 64 * (i % 4) + k), 0)
            if any((word >> (8 * r)) & 0xFF != a_digits[r][k][i] & 0xFF for r in range(8)):
                problems.append(f"A plane {i} at k = {k}")

    # B: plane j, column c at bit 320j + 8c of the row word, 256 bits a macro
    if sorted({macro for macro, _ in images["B"]}) != list(range(9)):
        problems.append("B macro count")
    for k in range(block.k):
        if images["B"].get((8, k), 0) >> 192:
            problems.append(f"unused bits of B macro 8 at k = {k}")
        for j in range(7):
            for c in range(40):
                bit = 320 * j + 8 * c
                word = images["B"].get((bit // 256, k), 0)
                if (word >> (bit % 256)) & 0xFF != b_digits[k][c][j] & 0xFF:
                    problems.append(f"B plane {j} column {c} at k = {k}")

    # Exponents: rows at 0 to 7, columns at 8 to 47
    if sorted(images["exponent"]) != list(range(48)):
        problems.append("exponent addresses")
    exponents = block.row_exponents + block.column_exponents
    if any(images["exponent"].get(address, 0) & 0xFFF != exponents[address] & 0xFFF for address in range(48)):
        problems.append("exponent words")
    special = [any(flag for k in range(block.k)
                   for flag in model.convert_element(block.a[r][k], block.row_exponents[r])[2:]) for r in range(8)]
    special += [any(flag for k in range(block.k)
                    for flag in model.convert_element(block.b[k][c], block.column_exponents[c])[2:]) for c in range(40)]
    if any(images["exponent"].get(address, 0) >> 12 != special[address] for address in range(48)):
        problems.append("special bits")

    # Results: byte 6 + p of columns c and c + 1 (c even) at word 20p + c/2
    values = model.compute_block(block).values
    if sorted(images["result"]) != list(range(160)):
        problems.append("result addresses")
    for p in range(8):
        for c in range(40):
            half = (images["result"].get(20 * p + c // 2, 0) >> (64 * (c % 2))) & ((1 << 64) - 1)
            if any((half >> (8 * r)) & 0xFF != (values[r][c] >> (8 * p)) & 0xFF for r in range(8)):
                problems.append(f"result byte {6 + p} of column {c}")
    return problems


# --------------------------------------------------------------------------
# Byte process
# --------------------------------------------------------------------------

def weight_sum_cases(rng):
    limits = [model.PAIR_COUNTS[w] * model.MAX_K * (1 << 14) for w in model.WEIGHTS]
    cases = [limits, [-limit for limit in limits], [0] * 7, [-1] + [0] * 6,
             [limit if index % 2 else -limit for index, limit in enumerate(limits)]]
    for _ in range(2000):
        cases.append([rng.randint(-limit, limit) for limit in limits])
    return cases


def test_byte_process_equals_value():
    rng = random.Random(11)
    for sums in weight_sum_cases(rng):
        value = sum(total * 256 ** index for index, total in enumerate(sums))
        assert check_byte_process(model.emit_bytes(sums), value), sums


def test_byte_process_check_rejects_corrupted_byte():
    rng = random.Random(12)
    for sums in weight_sum_cases(rng)[:200]:
        value = sum(total * 256 ** index for index, total in enumerate(sums))
        emitted = model.emit_bytes(sums)
        emitted[rng.randrange(9)] ^= 1 << rng.randrange(8)
        assert not check_byte_process(emitted, value)


def cell_products(rng, k_count):
    a_digits = [[rng.randint(-128, 127) for _ in range(7)] for _ in range(k_count)]
    b_digits = [[rng.randint(-128, 127) for _ in range(7)] for _ in range(k_count)]
    steps = [(op, a_digits[k][i] * b_digits[k][j])
             for op, _, i, j, k in model.product_order(k_count)]
    sums = [sum(a_digits[k][i] * b_digits[k][j] for i, j in model.kept_pairs(w) for k in range(k_count))
            for w in model.WEIGHTS]
    return steps, sums


def test_product_order_gives_weight_bytes():
    rng = random.Random(13)
    for k_count in (1, 2, 8, 47, 64):
        steps, sums = cell_products(rng, k_count)
        assert len(steps) == 28 * k_count
        assert [op for op, _ in steps].count(model.OP_NEXT) == 6
        steps += [(model.OP_NEXT, 0)] * 3
        assert model.run_accumulator(steps) == model.emit_bytes(sums)


def test_product_order_check_rejects_misplaced_next():
    rng = random.Random(14)
    steps, sums = cell_products(rng, 16)
    first_next = [op for op, _ in steps].index(model.OP_NEXT)
    steps[first_next] = (model.OP_ACCUMULATE, steps[first_next][1])
    steps[first_next + 1] = (model.OP_NEXT, steps[first_next + 1][1])
    steps += [(model.OP_NEXT, 0)] * 3
    assert model.run_accumulator(steps) != model.emit_bytes(sums)


# --------------------------------------------------------------------------
# Truncation bound
# --------------------------------------------------------------------------

def test_random_blocks_within_truncation_bound():
    rng = random.Random(21)
    for k_count in (1, 7, 33, 64):
        block = random_block(rng, k_count)
        computed = model.compute_block(block)
        assert computed.events == 0
        assert check_truncation_bound(block, computed.results) == []


def test_truncation_check_rejects_corrupted_result():
    rng = random.Random(22)
    block = random_block(rng, 16)
    results = model.compute_block(block).results
    results[3][17] ^= 1 << 30
    assert check_truncation_bound(block, results) != []


# --------------------------------------------------------------------------
# Converter
# --------------------------------------------------------------------------

def converter_cases(rng):
    cases = []
    for _ in range(3000):
        number = math.ldexp(rng.uniform(1.0, 2.0) * rng.choice((1, -1)), rng.randint(-1000, 1000))
        exponent = binary_exponent(number) + rng.randint(1, 60)
        cases.append((bits_of(number), exponent))
    for exponent in (-1021, 0, 3, 1024):
        below = math.ldexp(2.0 - 2.0 ** -52, exponent - 1)
        cases += [(bits_of(below), exponent), (bits_of(-below), exponent)]
    for fraction in (1, 3, 5):
        cases.append((bits_of(1.0 + fraction * 2.0 ** -52), 3))
        cases.append((bits_of(-(1.0 + fraction * 2.0 ** -52)), 3))
    cases += [(bits_of(2.0 ** -52), 3), (bits_of(1.5 * 2.0 ** -51), 3), (bits_of(1.5 * 2.0 ** 1023), 1078)]
    cases += [(0x0000000000000001, -2048), (0x800FFFFFFFFFFFFF, 5), (0x8000000000000000, 0)]
    return cases


def test_converter_digits_round_trip():
    for value_bits, exponent in converter_cases(random.Random(31)):
        scaled, digits, special, range_error = model.convert_element(value_bits, exponent)
        assert not special and not range_error
        assert check_conversion(value_bits, exponent, scaled), (hex(value_bits), exponent)
        assert check_digits(scaled, digits) == [], (hex(value_bits), exponent)


def test_converter_checks_reject_corrupted_values():
    rng = random.Random(32)
    for value_bits, exponent in converter_cases(rng)[:300]:
        scaled, digits, _, _ = model.convert_element(value_bits, exponent)
        corrupted = list(digits)
        corrupted[rng.randrange(7)] += 1
        assert check_digits(scaled, corrupted) != []
        if (value_bits >> 52) & 0x7FF:
            assert not check_conversion(value_bits, exponent, scaled + 1)


def test_converter_special_and_range():
    assert model.convert_element(bits_of(math.inf), 0)[2:] == (True, False)
    assert model.convert_element(0x7FF0000000000001, 0)[2:] == (True, False)
    assert model.convert_element(bits_of(-8.0), 3)[2:] == (False, True)
    assert model.convert_element(bits_of(1.0), -2048)[2:] == (False, True)
    assert model.convert_element(bits_of(1e300), 2047)[0] == 0


# --------------------------------------------------------------------------
# Normalizer
# --------------------------------------------------------------------------

def normalizer_cases(rng):
    cases = [((1 << 54) - 1, 1029), ((1 << 54) - 1, 1030), ((1 << 54) - 1, -1016),
             ((1 << 54) - 2, -1016), ((1 << 53) + 1, 0), ((1 << 53) + 3, 0),
             (-((1 << 54) - 1), 1030), (-((1 << 54) - 2), -1016), (0, 100), (1, -2042), (1, 2156)]
    for _ in range(3000):
        value = rng.randint(1, 1 << rng.randint(1, 70)) * rng.choice((1, -1))
        cases.append((value, rng.randint(-1200, 1200)))
    return cases


def test_normalizer_matches_float_rounding():
    for value, exponent_sum in normalizer_cases(random.Random(41)):
        result_bits, events = model.normalize(value, exponent_sum, False)
        assert check_normalized(value, exponent_sum, result_bits, events), (value, exponent_sum)
    assert model.normalize(12345, 0, True) == (model.DEFAULT_NAN, 0)


def test_normalizer_check_rejects_corrupted_result():
    rng = random.Random(42)
    for value, exponent_sum in normalizer_cases(rng)[:300]:
        result_bits, events = model.normalize(value, exponent_sum, False)
        assert not check_normalized(value, exponent_sum, result_bits ^ 1, events)


# --------------------------------------------------------------------------
# Underflow boundary
# --------------------------------------------------------------------------

def test_underflow_boundary_case():
    computed = model.compute_block(boundary_block())
    value = computed.values[0][0]
    assert check_boundary_case(value, computed.results[0][0], computed.events) == []


def test_boundary_check_rejects_subnormal_grid_result():
    assert check_boundary_case((1 << 54) - 2, 0x0010000000000000, 0) != []


# --------------------------------------------------------------------------
# Compute cycles and emission spacing
# --------------------------------------------------------------------------

def test_compute_cycles():
    assert check_compute_cycles(model.compute_cycles) == []


def test_compute_cycles_check_rejects_plain_product_count():
    assert check_compute_cycles(lambda k_count: 28 * k_count) != []


def test_emission_schedule():
    assert model.EMISSION_SPACING == 56
    for k_count in range(1, 65):
        schedule = model.emission_schedule(k_count)
        assert check_schedule(k_count, schedule) == [], k_count
        if k_count >= 56:
            assert schedule.idle_between_products == 0 and schedule.idle_before_flush == 0, k_count
    assert model.emission_schedule(55).idle_before_flush == 1
    assert model.emission_schedule(55).idle_between_products == 0


def test_schedule_check_rejects_four_column_spacing():
    model.EMISSION_SPACING = 48
    try:
        schedules = {k_count: model.emission_schedule(k_count) for k_count in (8, 47, 55)}
    finally:
        model.EMISSION_SPACING = 56
    for k_count, schedule in schedules.items():
        assert check_schedule(k_count, schedule) != [], k_count


# --------------------------------------------------------------------------
# Packets and framing
# --------------------------------------------------------------------------

def test_operand_packet_round_trip():
    rng = random.Random(51)
    for k_count in (1, 5, 64):
        block = random_block(rng, k_count)
        assert check_operand_packet(model.operand_packet(block), block) == []
    assert len(model.operand_packet(random_block(rng, 64))) == 781
    assert model.MAX_PACKET_BEATS == 781


def test_operand_packet_check_rejects_lost_beat():
    block = random_block(random.Random(52), 3)
    beats = model.operand_packet(block)
    del beats[20]
    assert check_operand_packet(beats, block) != []


def test_operand_packet_check_rejects_swapped_beats():
    block = random_block(random.Random(53), 2)
    beats = model.operand_packet(block)
    first_b = 13 + 2 * block.k
    swapped_b = list(beats)
    swapped_b[first_b + 8], swapped_b[first_b + 9] = beats[first_b + 9], beats[first_b + 8]
    assert check_operand_packet(swapped_b, block) != []
    swapped_exponents = list(beats)
    swapped_exponents[3], swapped_exponents[12] = beats[12], beats[3]
    assert check_operand_packet(swapped_exponents, block) != []


def test_result_packet_layout():
    block = random_block(random.Random(54), 4)
    results = model.compute_block(block).results
    assert check_result_packet(model.result_packet(results), results) == []


def test_result_packet_check_rejects_early_tlast_and_swapped_halves():
    block = random_block(random.Random(55), 4)
    results = model.compute_block(block).results
    beats = model.result_packet(results)
    early = [(int(index == 63), data) for index, (_, data) in enumerate(beats)]
    assert check_result_packet(early, results) != []
    swapped = list(beats)
    swapped[70], swapped[71] = (0, beats[71][1]), (0, beats[70][1])
    assert check_result_packet(swapped, results) != []


# --------------------------------------------------------------------------
# Memory maps
# --------------------------------------------------------------------------

def test_memory_maps():
    rng = random.Random(56)
    for k_count in (1, 64):
        block = random_block(rng, k_count)
        block.a[6][k_count - 1] = bits_of(math.nan)
        block.b[0][33] = bits_of(math.inf)
        assert check_memory_images(block, model.memory_images(block)) == [], k_count


def test_b_planes_lie_in_two_neighbouring_macros():
    for plane in range(7):
        first = model.b_bit(plane, 0) // model.B_MACRO_BITS
        last = (model.b_bit(plane, 39) + 7) // model.B_MACRO_BITS
        assert last == first + 1, plane
    assert model.B_MACROS == 9


def test_memory_check_rejects_corrupted_maps():
    block = random_block(random.Random(57), 3)
    images = model.memory_images(block)

    flipped = {name: dict(words) for name, words in images.items()}
    flipped["B"][(4, 1)] ^= 1 << 77
    assert check_memory_images(block, flipped) != []

    special = {name: dict(words) for name, words in images.items()}
    special["exponent"][30] ^= 1 << 12
    assert check_memory_images(block, special) != []

    four_column_results = {name: dict(words) for name, words in images.items()}
    four_column_results["result"] = {32 * (address // 20) + address % 20: word
                                     for address, word in images["result"].items()}
    assert check_memory_images(block, four_column_results) != []

    swapped_halves = {name: dict(words) for name, words in images.items()}
    word = swapped_halves["result"][45]
    assert word >> 64 != word & ((1 << 64) - 1)
    swapped_halves["result"][45] = (word >> 64) | ((word & ((1 << 64) - 1)) << 64)
    assert check_memory_images(block, swapped_halves) != []


def malformed_stream(rng):
    good = [random_block(rng, rng.randint(1, 4)) for _ in range(5)]
    stream = model.operand_packet(good[0])

    stream += [(0, 0), (0, 1), (1, 2)]
    stream += model.operand_packet(good[1])

    missing = model.operand_packet(random_block(rng, 2))
    missing[-1] = (0, missing[-1][1])
    stream += missing + model.operand_packet(good[2])
    stream += model.operand_packet(good[3])

    early = model.operand_packet(random_block(rng, 3))
    stream += early[:13] + [(1, early[13][1])]
    stream += [(1, 2)]
    stream += [(1, 65 | (1 << 100))]
    stream += model.operand_packet(good[4])
    return stream, [good[0], good[1], good[3], good[4]], good[2]


def test_stream_with_malformed_packets():
    stream, expected, _ = malformed_stream(random.Random(61))
    outcome = model.run_stream(stream)
    assert check_stream(outcome, expected) == []
    assert outcome.discarded == 5
    assert outcome.events == model.EVENT_MALFORMED


def test_stream_check_rejects_swallowed_packet():
    stream, expected, swallowed = malformed_stream(random.Random(61))
    outcome = model.run_stream(stream)
    assert check_stream(outcome, expected[:2] + [swallowed] + expected[2:]) != []


# --------------------------------------------------------------------------
# Register view: DONE and the interrupt level
# --------------------------------------------------------------------------

def check_irq_levels(level):
    """Problems of an interrupt level function against cases from the interface."""
    cases = [
        (0x00, 0x3F, 0),
        (model.EVENT_DONE, 0x00, 0),
        (model.EVENT_DONE, model.EVENT_DONE, 1),
        (model.EVENT_SPECIAL | model.EVENT_DONE, model.EVENT_RANGE, 0),
        (model.EVENT_SPECIAL | model.EVENT_DONE, model.EVENT_SPECIAL, 1),
        (0x3F, 0x3F, 1),
        (model.EVENT_UNDERFLOW, 0x3F & ~model.EVENT_UNDERFLOW, 0),
    ]
    return [(events, enable) for events, enable, expected in cases if level(events, enable) != expected]


def test_register_events_set_done_per_stream():
    stream, expected, _ = malformed_stream(random.Random(61))
    outcome = model.run_stream(stream)
    assert model.register_events(outcome) == model.EVENT_MALFORMED | model.EVENT_DONE
    assert model.register_events(model.run_stream([(0, 0), (1, 1)])) == model.EVENT_MALFORMED
    assert "DONE" in model.event_names(model.register_events(outcome))


def test_irq_level():
    assert check_irq_levels(model.irq_level) == []


def test_irq_check_rejects_level_without_enable():
    assert check_irq_levels(lambda events, enable: int(events != 0)) != []
    assert check_irq_levels(lambda events, enable: int(events & enable & 0x1F != 0)) != []


# --------------------------------------------------------------------------
# Plain run
# --------------------------------------------------------------------------

if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
