"""Self-checks of the reference model and of the committed bench vectors."""

import binascii
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import booth_model
import cordoba_model as model
import gen_cases

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# Arithmetic

def check_exp_table(table, exp_factor):
    # T[i] = round(16384 e^(i/64)), typed in from a table of e^x
    assert table[0] == 16384
    assert table[1] == 16642
    assert table[32] == 27013
    assert table[64] == 44536
    assert table[128] == 121062
    assert exp_factor(0) == 16384
    assert exp_factor(512) == 16513
    assert exp_factor(1024) == 16642
    assert exp_factor(0x1FFFF) == 0xFFFF


def check_exp_row_bound(exp_factor):
    # x never exceeds 0x7FFF, so the three iterations read no table row above 31, 52 and 72 and
    # EXP never reaches its 0xFFFF limit
    highest = [0, 0, 0]
    largest = 0
    for x in range(0x8000):
        f1 = exp_factor(x)
        y2 = (x * f1) >> 14
        f2 = exp_factor(y2)
        y3 = (x * f2) >> 14
        f3 = exp_factor(y3)
        highest = [max(highest[0], x >> 10), max(highest[1], y2 >> 10), max(highest[2], y3 >> 10)]
        largest = max(largest, f1, f2, f3)
    assert highest == [31, 52, 72], highest
    assert largest < 0xFFFF, largest


def check_dead_time(correct):
    assert correct([1, 2, 3, 4], 0, 0x4000) == [1, 2, 3, 4]
    assert correct([10, 0, 0, 0], 0, 0x8000) == [20, 0, 0, 0]
    assert correct([0, 1000, 65535, 0], 0xFFFF, 0x4000) == [0, 3127, 65535, 0]
    assert correct([100, 200, 300, 400], 0x0004, 0x4000) == [100, 200, 301, 401]


def check_crc(crc16):
    assert crc16([0x0000]) == 0x1D0F
    assert crc16([]) == 0xFFFF
    assert crc16([0x3132, 0x3334, 0x3536, 0x3738]) == 0xA12B

    # binascii.crc_hqx is the same CRC over bytes, most significant byte of each word first
    generator = random.Random(7)
    for length in (1, 2, 3, 258):
        words = [generator.randrange(0x10000) for _ in range(length)]
        data = b"".join(word.to_bytes(2, "big") for word in words)
        assert crc16(words) == binascii.crc_hqx(data, 0xFFFF)


def test_exp_table():
    check_exp_table(model.EXP_TABLE, model.exp_factor)


def test_exp_row_bound():
    check_exp_row_bound(model.exp_factor)


def check_spread(totals, rows):
    # the errors case's spread reaches 33 rows beyond those of an empty pixel and a clamped product
    assert sum(totals) <= gen_cases.SPREAD_BUDGET
    assert all(total // 4 + 1 < 0xFFFF for total in totals)
    assert len(rows) >= 37, sorted(rows)
    assert max(rows) <= 72


def test_dead_time_spread():
    check_spread(*gen_cases.spread_totals(0x0010, gen_cases.SPREAD_BUDGET))


def test_dead_time():
    check_dead_time(model.correct_counts)


# DEAD_TIME is round(2^20 tau / T_line), so one pixel rate gives one corrected rate at every line
# rate. A pixel at 500,000 counts/s with tau 200 ns gives m = 25 at 20 kHz and m = 50 at 10 kHz,
# and the paralyzable inversion of m tau / T = 0.1 is a factor of 1.118 (559,000 counts/s).
DEAD_TIME_RATE = 500000
DEAD_TIME_TAU = 200e-9
DEAD_TIME_LINES = (20000, 10000)
DEAD_TIME_TRUE = 559000


def dead_time_setting(line_rate):
    return int(round((1 << 20) * DEAD_TIME_TAU * line_rate))


def corrected_rate(correct, line_rate, dead_time):
    m = DEAD_TIME_RATE // line_rate
    return correct([m, 0, 0, 0], dead_time, 0x4000)[0] * line_rate


def check_dead_time_setting(correct):
    # Truncation costs up to one count a line, which is the bound at the faster line rate.
    bound = max(DEAD_TIME_LINES)
    assert [dead_time_setting(rate) for rate in DEAD_TIME_LINES] == [4194, 2097]
    rates = [corrected_rate(correct, rate, dead_time_setting(rate)) for rate in DEAD_TIME_LINES]
    assert abs(rates[0] - rates[1]) <= bound, rates
    assert all(abs(rate - DEAD_TIME_TRUE) <= bound for rate in rates), rates

    # one DEAD_TIME for both line rates must not agree
    fixed = dead_time_setting(DEAD_TIME_LINES[0])
    old = [corrected_rate(correct, rate, fixed) for rate in DEAD_TIME_LINES]
    assert abs(old[0] - old[1]) > bound, old


def test_dead_time_setting():
    check_dead_time_setting(model.correct_counts)


def test_crc():
    check_crc(model.crc16)


# Window and TDI through the whole model

def small_case(events, coinc, thresholds=(0x10, 0x80, 0x200, 0xFFF)):
    case = gen_cases.Case("check", 1)
    pixels = sorted({(column, row) for _, column, row, _, _ in events})
    registers = [(model.COINC_TIME, coinc)] + [(model.THRESH0 + index, value) for index, value in enumerate(thresholds)]
    start = gen_cases.preamble(case, pixels, registers, style="unit")
    for offset, column, row, energy, fine in events:
        case.event(start + offset, column, row, energy, fine)
    case.trigger(start + 100)
    case.end = start + 700
    expected, _ = model.predict(case.records())
    return expected


def packet_words(expected):
    words = [value for tag, _, value in expected if tag in (model.EXACT, model.ANY)]
    return words[:model.LINE_WORDS]


def count_word(words, column, bin_index):
    return words[1 + 4 * column + bin_index]


def check_merge(expected_inside, expected_outside):
    inside = packet_words(expected_inside)
    assert count_word(inside, 10, 1) == 1
    assert count_word(inside, 10, 0) == 0
    assert count_word(inside, 11, 0) == 0
    outside = packet_words(expected_outside)
    assert count_word(outside, 10, 0) == 1
    assert count_word(outside, 11, 0) == 1
    assert count_word(outside, 10, 1) == 0


def merge_runs():
    # Two row 7 neighbors 20 and 21 units apart at COINC_TIME 20 (100 + 60 is bin 1, each alone bin 0).
    inside = small_case([(0, 10, 7, 100, 0), (2, 11, 7, 60, 4)], 20)
    outside = small_case([(0, 10, 7, 100, 0), (2, 11, 7, 60, 5)], 20)
    return inside, outside


def test_merge():
    check_merge(*merge_runs())


def check_oldest_match(expected):
    words = packet_words(expected)
    assert count_word(words, 10, 1) == 1
    assert count_word(words, 12, 0) == 1
    assert count_word(words, 11, 0) + count_word(words, 11, 1) == 0


def oldest_match_run():
    return small_case([(0, 10, 7, 100, 0), (1, 12, 7, 100, 0), (2, 11, 7, 50, 0)], 20)


def test_oldest_match():
    check_oldest_match(oldest_match_run())


def tdi_run():
    chip = model.Chip()
    chip.tdi[0][3] = [999, 999, 999, 999]
    packets = []
    for line in range(8):
        closed = {(3 << 3) | line: [0, 0, line + 1, 0], (5 << 3) | 7: [0xFFF0, 0, 0, 0]}
        packets.append(chip.line_pass(closed, set(), line))
    return packets


def check_tdi(packets):
    last = packets[7]
    assert last[0] == (0b10 << 14) | (0 << 10) | 0
    assert packets[0][0] == (0b10 << 14) | (1 << 9) | 505
    assert last[1 + 4 * 3 + 2] == 36
    assert last[1 + 4 * 3 + 0] == 0
    assert packets[6][1 + 4 * 5 + 0] == 0xFFF0
    assert packets[0][1 + 4 * 5 + 0] == 0xFFF0


def test_tdi():
    check_tdi(tdi_run())


# Window room

def s2_records():
    case = gen_cases.Case("check", 1)
    thresholds = [(model.THRESH0 + index, value) for index, value in enumerate((0x10, 0x80, 0x200, 0xFFF))]
    pixels = gen_cases.S2_FILLER[0] + gen_cases.S2_FILLER[1]
    start = gen_cases.preamble(case, pixels, [(model.COINC_TIME, 4 * model.WINDOW_DEPTH)] + thresholds, style="unit")
    case.at(start)
    trigger = gen_cases.s2_pairs(case, 4)
    case.trigger(trigger)
    case.end = trigger + 700
    return case.records()


def check_window_room(records):
    expected, chip = model.predict(records)
    assert chip.max_occupancy < model.WINDOW_ENTRIES
    words = packet_words(expected)
    for first, second in gen_cases.S2_PAIRS:
        assert count_word(words, first[0], 3) == 4
        assert count_word(words, first[0], 2) == 0
        assert count_word(words, second[0], 2) == 0


def test_window_room():
    records = s2_records()
    check_window_room(records)

    # A window of WINDOW_DEPTH entries may force A out before C arrives, so the model must refuse
    # the stream.
    entries = model.WINDOW_ENTRIES
    model.WINDOW_ENTRIES = model.WINDOW_DEPTH
    try:
        model.predict(records)
        refused = False
    except model.Ambiguity:
        refused = True
    finally:
        model.WINDOW_ENTRIES = entries
    assert refused


# Committed vectors

def test_cases_up_to_date():
    for builder in gen_cases.CASES:
        case = builder()
        records = case.records()
        expected, _ = model.predict(records, **case.options)
        stim_path = os.path.join(CASES_FOLDER, case.name + ".stim")
        expect_path = os.path.join(CASES_FOLDER, case.name + ".expect")
        with open(stim_path) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == gen_cases.HEADER, stim_path
        assert lines[1:] == ["%016x" % record.encode() for record in records], stim_path
        with open(expect_path) as handle:
            lines = handle.read().splitlines()
        assert lines[0] == gen_cases.HEADER, expect_path
        assert lines[1:] == ["%08x" % ((tag << 28) | (group << 16) | value) for tag, group, value in expected], expect_path
        decoded, _ = model.predict(model.parse_stim(stim_path), **case.options)
        assert decoded == expected, stim_path


# Each check must fail on a faulty input

def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError("%s passed a faulty input" % check.__name__)


def test_checks_catch_faults():
    shifted = list(model.EXP_TABLE)
    shifted[64] += 1
    expect_failure(check_exp_table, shifted, model.exp_factor)
    expect_failure(check_dead_time, lambda counts, dead_time, scale: model.correct_counts(counts, dead_time, 0x4000))
    expect_failure(check_dead_time_setting,
                   lambda counts, dead_time, scale: model.correct_counts(counts, dead_time_setting(20000), scale))
    expect_failure(check_exp_row_bound, lambda y: min(2 * model.exp_factor(y), 0xFFFF))
    expect_failure(check_spread, *gen_cases.spread_totals(0xFFFF, gen_cases.SPREAD_BUDGET // 4))

    def crc_wrong_preset(words):
        return model.crc16(words) ^ 0x1234
    expect_failure(check_crc, crc_wrong_preset)

    inside, outside = merge_runs()
    expect_failure(check_merge, outside, outside)
    expect_failure(check_oldest_match, inside)

    original = model.neighbors
    model.neighbors = lambda first, second: abs(first[0] - second[0]) <= 1 and abs(first[1] - second[1]) <= 1
    try:
        same_pixel = small_case([(0, 10, 7, 100, 0), (1, 10, 7, 100, 0)], 20)
    finally:
        model.neighbors = original
    words = packet_words(same_pixel)
    assert count_word(words, 10, 0) != 2

    packets = tdi_run()
    packets[7][1 + 4 * 3 + 2] += 999
    expect_failure(check_tdi, packets)


def test_booth_model():
    rng = random.Random(3)
    for a_width, b_width in ((18, 16), (16, 16), (16, 15)):
        for _ in range(200):
            a = rng.randrange(1 << a_width)
            b = rng.randrange(1 << b_width)
            assert booth_model.multiply(a, b, a_width, b_width) == a * b

    # the trigger case's carry counts reach the scale adder's bit 7 term
    dead_time, scale = 0x003B, 0x248A
    counts = gen_cases.CARRY_COUNTS[(3, 42)]
    x = model.dead_time_product(sum(counts), dead_time)
    f3 = model.exp_factor((x * model.exp_factor((x * model.exp_factor(x)) >> 14)) >> 14)
    gain = (f3 * scale) >> 14
    expected = model.correct_counts(counts, dead_time, scale)[2]
    assert booth_model.multiply(gain, counts[2], 18, 16) >> 14 == expected
    assert booth_model.multiply(gain, counts[2], 18, 16, forced=(2, 7, 1)) >> 14 != expected


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS %s" % name)
            except Exception as error:
                failures += 1
                print("FAIL %s: %r" % (name, error))
    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
