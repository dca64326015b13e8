#!/usr/bin/env python3
"""Reference model self-tests"""

import itertools
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gold
import tcr_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Gold codes

@test
def gold_codes_balanced():
    for user in range(8):
        bits = gold.code_bits(user)
        expect(len(bits) == 1023, "user %d: length %d" % (user, len(bits)))
        expect(bits.sum() == 512, "user %d: %d chips of -1" % (user, bits.sum()))


@test
def gold_periodic_cross_correlation_three_valued():
    chips = [gold.code_chips(user) for user in range(8)]
    for first, second in itertools.combinations(range(8), 2):
        spectrum = np.fft.fft(chips[first]) * np.conj(np.fft.fft(chips[second]))
        values = set(np.rint(np.fft.ifft(spectrum).real).astype(int))
        expect(values <= {-65, -1, 63}, "users %d, %d: values %s" % (first, second, sorted(values)))


@test
def gold_split_correlation_bounds():
    chips = [gold.code_chips(user) for user in range(8)]
    for user in range(8):
        sidelobe = gold.split_correlation(chips[user], chips[user])[1:].max()
        expect(sidelobe <= 87, "user %d: sidelobe %d" % (user, sidelobe))
    for first, second in itertools.permutations(range(8), 2):
        cross = gold.split_correlation(chips[first], chips[second]).max()
        expect(cross <= 109, "users %d, %d: %d" % (first, second, cross))


@test
def gold_delays_reproduced():
    expect(gold.pick_delays() == gold.USER_DELAYS, "pick_delays gives %s" % (gold.pick_delays(),))


@test
def gold_code_words():
    for user in range(8):
        words = gold.code_words(user)
        bits = gold.code_bits(user)
        expect(len(words) == 32, "word count")
        expect(words[31] >> 31 == 0, "bit 31 of word 31 is set")
        for chip in (0, 1, 31, 32, 500, 1022):
            expect((words[chip // 32] >> (chip % 32)) & 1 == bits[chip], "chip %d" % chip)


# Input chain

@test
def dc_removal_settles_on_mean():
    rail = model.DcRemoval()
    output = rail.run([10] * 200000)
    expect(rail.accumulator >> 12 == 10, "estimate %d" % (rail.accumulator >> 12))
    expect(abs(output[-1]) <= 1, "output %d after settling" % output[-1])


@test
def dc_removal_full_scale_without_overflow():
    for value in (-32, 31):
        rail = model.DcRemoval()
        rail.run([value] * 300000)
        expect(abs(rail.accumulator) < 131072, "accumulator %d" % rail.accumulator)


@test
def dc_removal_saturates_output():
    rail = model.DcRemoval()
    rail.accumulator = -30 << 12
    output = rail.run([31])
    expect(output[0] == 31, "output %d" % output[0])
    expect(rail.accumulator == (-30 << 12) + 61, "accumulator takes the unsaturated difference")


@test
def dc_removal_rounds_down():
    rail = model.DcRemoval()
    rail.accumulator = -1
    output = rail.run([0])
    expect(output[0] == 1, "estimate of -1 >>> 12 must be -1")


@test
def decimation():
    expect(list(model.decimate([31, 31, -32, -32, 3, 4, -1, 0], 0)) == [3, -4, 3, -1], "shift 0")
    expect(list(model.decimate([31, 31, -32, -32, 3, 4, -1, 0], 3)) == [3, -4, 0, -1], "shift 3")
    expect(list(model.decimate([10, 5, -10, -5], 2)) == [3, -4], "shift 2")


@test
def sample_numbering_wraps():
    index, period = model.sample_numbers(3, 4091, 65535)
    expect(list(index) == [4091, 0, 1], "index %s" % list(index))
    expect(list(period) == [65535, 0, 0], "period %s" % list(period))


@test
def snapshot_packing():
    acq_i = np.full(2046, -1)
    acq_q = np.full(2046, 3)
    words = model.pack_snapshot(acq_i, acq_q)
    expect(len(words) == 410, "word count")
    expect(all(word >> 30 == 0 for word in words), "bits 31 and 30 must be 0")
    expect(words[0] & 0x3F == 0x1F, "first sample field %x" % (words[0] & 0x3F))
    expect(words[408] == 0x1F | 0x1F << 6 | 0x1F << 12 | 0x1F << 18 | 0x1F << 24, "word 408")
    expect(words[409] == 0x1F, "word 409 holds sample 2045 alone")


# Acquisition

@test
def wipe_off_tables():
    ones = np.ones(2046, dtype=np.int64)
    zeros = np.zeros(2046, dtype=np.int64)
    wiped_i, wiped_q = model.wipe_off(ones, zeros, 0x2000)
    expect(list(wiped_i[:8]) == list(model.COS_TABLE), "cos %s" % list(wiped_i[:8]))
    expect(list(wiped_q[:8]) == list(-model.SIN_TABLE), "sin %s" % list(wiped_q[:8]))
    wiped_i, _ = model.wipe_off(ones, zeros, 0xE000)
    expect(list(wiped_i[:3]) == [2, 2, 1], "negative frequency %s" % list(wiped_i[:3]))


def random_wiped(seed):
    rng = np.random.default_rng(seed)
    acq_i = rng.integers(-4, 4, 2046)
    acq_q = rng.integers(-4, 4, 2046)
    return model.wipe_off(acq_i, acq_q, int(rng.integers(0, 65536)))


@test
def correlation_matches_definition():
    wiped_i, wiped_q = random_wiped(1)
    chips = gold.code_chips(3)
    code = model.half_chip_code(chips)
    sums = model.correlate(wiped_i, wiped_q, model.CodeMatrices(chips))
    for phase in (0, 1, 17, 1020, 2044, 2045):
        m = np.arange(2046)
        replica = code[(m - phase) % 2046]
        in_a = m >= phase
        direct = [(wiped_i * replica)[in_a].sum(), (wiped_q * replica)[in_a].sum(),
                  (wiped_i * replica)[~in_a].sum(), (wiped_q * replica)[~in_a].sum()]
        found = [int(part[phase]) for part in sums]
        expect(found == direct, "phase %d: %s against %s" % (phase, found, direct))
    expect(sums[2][0] == 0 and sums[3][0] == 0, "segment B of phase 0 must be empty")


@test
def correlator_array_matches_for_any_size():
    wiped_i, wiped_q = random_wiped(2)
    chips = gold.code_chips(5)
    reference = model.correlate(wiped_i, wiped_q, model.CodeMatrices(chips))
    for correlators in (32, 33, 48, 62, 64):
        parts = model.correlate_passes(wiped_i, wiped_q, model.half_chip_code(chips), correlators)
        for segment in range(4):
            expect(np.array_equal(parts[segment], reference[segment]),
                   "N = %d, segment %d" % (correlators, segment))


@test
def metric_bound():
    code = model.half_chip_code(gold.code_chips(0))
    wiped_i = 12 * code
    wiped_q = -12 * code
    zero = np.zeros(2046, dtype=np.int64)
    value = model.metric(*model.correlate(wiped_i, wiped_q, model.CodeMatrices(gold.code_chips(0))))
    expect(value.max() == 4603, "largest metric %d" % value.max())
    sums = zero
    for _ in range(10):
        sums = model.accumulate(sums, value)
    expect(sums.max() == 46030, "ten dwells %d" % sums.max())
    expect(model.accumulate(np.array([65000]), np.array([4603]))[0] == 65535, "saturation")


@test
def sum_memory_layout():
    sums = np.arange(2046)
    low, high = model.pack_sums(sums)
    expect(len(low) == 512 and len(high) == 511, "word counts")
    expect(low[0] == 1 << 16 and low[511] == 1022 | 1023 << 16, "u_sum0")
    expect(high[0] == 1024 | 1025 << 16 and high[510] == 2044 | 2045 << 16, "u_sum1")


@test
def peak_ties_and_neighbours():
    sums = np.full(2046, 10)
    sums[5] = 100
    sums[9] = 100
    outcome = model.peak_test(sums, 0, 0x20)
    expect(outcome["phase"] == 5, "tie goes to the lowest phase")
    expect(outcome["next"] == 100, "phase 9 is 4 away")

    sums = np.full(2046, 10)
    sums[0] = 400
    sums[2045] = 300
    sums[2044] = 300
    sums[2] = 300
    sums[3] = 50
    outcome = model.peak_test(sums, 0, 0x20)
    expect(outcome["next"] == 50, "neighbours across the wrap must be left out, next %d"
           % outcome["next"])


@test
def pass_test_boundaries():
    sums = np.full(2046, 100)
    sums[1000] = 200
    expect(model.peak_test(sums, 200, 0x20)["passed"], "16 P = RATIO Next and P = threshold pass")
    expect(not model.peak_test(sums, 201, 0x20)["passed"], "threshold")
    expect(not model.peak_test(sums, 0, 0x21)["passed"], "ratio")
    expect(model.peak_test(sums, 0, 0xFF)["passed"] is False, "ratio 15.9375")


@test
def result_across_bins():
    chips = gold.code_chips(0)
    code = model.half_chip_code(chips)
    acq_i = np.roll(code, 300) * 3
    snapshot = {"acq_i": acq_i, "acq_q": np.zeros(2046, dtype=np.int64), "stamp": 7}

    # Two identical bins tie and the lower one wins
    result = model.search([snapshot], chips, 0, 0, 2, 1, 0, 0x20)
    expect(result["found"] and result["bin"] == 0 and result["phase"] == 300, "tie %s" % result["bin"])
    expect(result["stamp"] == 7, "stamp")

    # A bin far off frequency fails, so the search falls back to the largest peak
    result = model.search([snapshot], chips, 0x4000, 0, 1, 1, 0, 0xFF)
    expect(not result["found"], "ratio 0xFF must reject")


@test
def hand_off_carrier_word():
    expect(model.carrier_word(1) == 0x8000, "f = 1")
    expect(model.carrier_word(0xFFFF) == 0xFFFF8000, "f = -1")
    expect(model.carrier_word(0x8000) == 0xC0000000, "f = -32768")
    expect(model.carrier_word(0x7FFF) == 0x3FFF8000, "f = 32767")


@test
def acq_start_fields():
    expect(model.acq_start_value(5, 1, 10, 64) == 0x3FAD, "%04x" % model.acq_start_value(5, 1, 10, 64))
    expect(model.acq_start_value(2, 0, 1, 1) == 0x0012, "%04x" % model.acq_start_value(2, 0, 1, 1))


def synthetic_snapshot(user, phase, doppler, carrier, quarter=False):
    signal = gen_cases.user_signal(user, phase, quarter, doppler, carrier, 8.0, False)
    adc_i = gen_cases.make_dc_transparent(np.rint(signal.real).astype(np.int64))
    adc_q = gen_cases.make_dc_transparent(np.rint(signal.imag).astype(np.int64))
    snaps = gen_cases.check_dc_transparent(adc_i, adc_q, 2)
    return snaps[0]


@test
def acquisition_finds_clean_user():
    for user, phase, frequency in ((0, 0, 0), (3, 17, 8), (6, 1300, -16), (7, 2045, 24)):
        snapshot = synthetic_snapshot(user, phase, frequency * gen_cases.HZ_PER_LSB, 60)
        result = model.search([snapshot], gold.code_chips(user), (frequency - 16) & 0xFFFF,
                              16, 3, 1, 0x0200, 0x20)
        expect(result["found"], "user %d not found" % user)
        expect(result["phase"] == phase, "user %d phase %d" % (user, result["phase"]))
        expect(result["bin"] == 1, "user %d bin %d" % (user, result["bin"]))


@test
def acquisition_rejects_absent_user():
    snapshot = synthetic_snapshot(1, 1200, 0.0, 45)
    result = model.search([snapshot], gold.code_chips(2), 0, 8, 1, 1, 0, 0x20)
    expect(not result["found"], "cross-correlation passed, ratio %.2f"
           % (result["peak"] / result["next"]))


# BCH(63,56)

def random_information(rng):
    return [int(bit) for bit in rng.integers(0, 2, 56)]


@test
def bch_round_trip():
    rng = np.random.default_rng(7)
    for _ in range(200):
        information = random_information(rng)
        block = model.bch_encode(information)
        status, decoded, _ = model.bch_decode(block)
        expect(status == "pass" and decoded == information, "round trip")


@test
def bch_complemented_parity():
    block = model.bch_encode([0] * 56)
    expect(block[56:63] == [1] * 7, "parity of zero information %s" % block[56:63])


@test
def bch_single_errors_corrected():
    rng = np.random.default_rng(8)
    information = random_information(rng)
    block = model.bch_encode(information)
    for position in range(63):
        received = list(block)
        received[position] ^= 1
        status, decoded, error = model.bch_decode(received)
        expect(status == "corrected", "position %d: %s" % (position, status))
        expect(error == 62 - position, "position %d: bit %s" % (position, error))
        expect(decoded == information, "position %d: wrong data" % position)


@test
def bch_filler_not_checked():
    block = model.bch_encode([1] * 56)
    block[63] ^= 1
    expect(model.bch_decode(block)[0] == "pass", "filler bit")


@test
def bch_double_errors_detected():
    block = model.bch_encode([0, 1] * 28)
    for first, second in itertools.combinations(range(63), 2):
        received = list(block)
        received[first] ^= 1
        received[second] ^= 1
        status = model.bch_decode(received)[0]
        expect(status == "uncorrectable", "errors at %d and %d: %s" % (first, second, status))


@test
def tail_uncorrectable():
    tail = model.int_to_bits(model.TAIL, 64)
    expect(model.bch_decode(tail)[0] == "uncorrectable", "tail decodes")
    for position in range(63):
        received = list(tail)
        received[position] ^= 1
        expect(model.bch_decode(received)[0] == "uncorrectable",
               "tail with an error at %d decodes" % position)


# Framer

def cltu(blocks, idle=16):
    symbols = gen_cases.alternating(idle) + model.int_to_bits(model.START_UPRIGHT, 16)
    for information in blocks:
        symbols += model.bch_encode(information)
    return symbols + model.int_to_bits(model.TAIL, 64) + gen_cases.alternating(8)


@test
def framer_records_and_flags():
    rng = np.random.default_rng(9)
    blocks = [random_information(rng) for _ in range(3)]
    framer = model.Framer(4)
    records = framer.run(cltu(blocks))
    expect([record["flags"] for record in records] == [1, 0, 2], "flags %s"
           % [record["flags"] for record in records])
    expect(records[0]["data"][0] == model.bits_to_int(blocks[0][:8]), "byte 0")
    expect(not framer.in_cltu, "CLTU must end on the tail")
    command = model.command_bytes(records)
    expect(len(command) == 21, "byte count")
    expect(command[0] >> 8 == 1 and command[20] >> 8 == 2, "start and end marks")
    expect(all(value >> 8 == 0 for value in command[1:20]), "no other marks")


@test
def framer_single_codeblock_is_first_and_last():
    framer = model.Framer()
    records = framer.run(cltu([[1] * 56]))
    expect(len(records) == 1 and records[0]["flags"] == 3, "flags %s" % records)
    first, second = model.record_words(records[0])
    expect(first == 0xFFFFFFFF and second == 0xFFFFFF03, "ring words %08x %08x" % (first, second))
    expect(model.ring_address(5, 63, 1) == 255, "ring address")


@test
def framer_start_sequence_errors():
    for polarity in (0, 1):
        for errors in range(3):
            symbols = [bit ^ polarity for bit in gen_cases.alternating(20)
                       + model.int_to_bits(model.START_UPRIGHT, 16)]
            for position in range(errors):
                symbols[20 + 3 * position + 1] ^= 1
            framer = model.Framer()
            framer.run(symbols)
            if errors <= 1:
                expect(len(framer.starts) == 1, "polarity %d, %d errors: no start" % (polarity, errors))
                expect(framer.starts[0]["inverted"] == bool(polarity), "polarity")
            else:
                expect(not framer.starts, "two errors must not match")


@test
def framer_inverted_stream():
    rng = np.random.default_rng(10)
    blocks = [random_information(rng) for _ in range(2)]
    framer = model.Framer()
    records = framer.run([bit ^ 1 for bit in cltu(blocks)])
    expect([record["flags"] for record in records] == [1, 2], "flags")
    expect(records[1]["data"][6] == model.bits_to_int(blocks[1][48:56]), "data")


@test
def framer_uncorrectable_first_codeblock():
    block = model.bch_encode([0] * 56)
    block[3] ^= 1
    block[9] ^= 1
    symbols = model.int_to_bits(model.START_UPRIGHT, 16) + block + gen_cases.alternating(8)
    framer = model.Framer()
    expect(framer.run(symbols) == [] and not framer.in_cltu, "record left or CLTU open")


@test
def framer_window_cleared_after_cltu():
    start = model.int_to_bits(model.START_UPRIGHT, 16)
    block = model.bch_encode([0] * 56)
    block[3] ^= 1
    block[9] ^= 1

    # Send the last 15 symbols of a start sequence right after the CLTU ends
    symbols = start + block + start[1:]
    framer = model.Framer(window_clear="count")
    framer.run(symbols)
    expect(len(framer.starts) == 1, "count: starts %s" % framer.starts)
    framer = model.Framer(window_clear="zero")
    framer.run(symbols)
    expect(len(framer.starts) == 2, "zero: a cleared window matches 0x6B90 with one error")


@test
def case_files_present():
    directory = gen_cases.CASE_DIRECTORY
    expect(len(open(os.path.join(directory, "codes.hex")).read().split()) == 256, "codes.hex")
    for case in gen_cases.ACQUISITION_CASES:
        words = open(os.path.join(directory, "acq_%s.adc.hex" % case["name"])).read().split()
        expected = open(os.path.join(directory, "acq_%s.exp.hex" % case["name"])).read().split()
        expect(len(words) == 4092 and len(expected) == 16, case["name"])
        samples = [int(word, 16) for word in words]
        rail_i = [model.sign_extend(value >> 6, 6) for value in samples]
        rail_q = [model.sign_extend(value, 6) for value in samples]
        gen_cases.check_dc_transparent(np.array(rail_i), np.array(rail_q), int(expected[5], 16))


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        name = function.__name__
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            passed += 1
            print("pass %s" % name)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
