#!/usr/bin/env python3
"""Test case generator"""

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gold
import tcr_model as model

CASE_DIRECTORY = os.path.normpath(
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

ADC_RATE = 12.276e6
HZ_PER_LSB = 6.138e6 / 65536


def quiet_phase(user):
    """Even code phase at which the running sum of the chips stays at 0 or above."""
    running = np.cumsum(gold.code_chips(user))
    first_chip = (int(np.argmin(running)) + 1) % gold.CODE_LENGTH
    return 2 * ((-first_chip) % gold.CODE_LENGTH)


def acquisition_case(name, seed, user, phase, doppler, carrier, amplitude, noise, acq_shift,
                     dopp_start, dopp_step, bins, dwells, threshold, ratio, found, result_bin,
                     quarter=False, flip=False, search_user=None):
    if phase is None:
        phase = quiet_phase(user)
    return dict(name=name, seed=seed, user=user, phase=phase, doppler=doppler, carrier=carrier,
                amplitude=amplitude, noise=noise, acq_shift=acq_shift, dopp_start=dopp_start,
                dopp_step=dopp_step, bins=bins, dwells=dwells, threshold=threshold, ratio=ratio,
                found=found, result_bin=result_bin, quarter=quarter, flip=flip,
                search_user=user if search_user is None else search_user)


# Acquisition cases
#
# phase is in half chips and doppler in Hz. carrier is the carrier phase at
# sample 0 in degrees. amplitude (complex) and noise (per rail) are in ADC
# LSB. Each carrier phase is one at which the user's own bin wins over its
# neighbours, whose peaks differ by only a few percent. A phase
# of None takes the phase at which the code's running sum from sample 0
# never falls below zero, which is what lets a full-scale user through the
# DC removal unchanged. The phase0 case is searched on the first snapshot
# after reset, which is taken before INPUT can be written, so it keeps the
# reset value of ACQ_SHIFT.
ACQUISITION_CASES = [
    acquisition_case("phase0", 101, user=0, phase=0, doppler=0.0, carrier=45,
                     amplitude=12.0, noise=12.0, acq_shift=3,
                     dopp_start=0, dopp_step=8, bins=1, dwells=1,
                     threshold=0x0300, ratio=0x20, found=True, result_bin=0),
    acquisition_case("phase17", 102, user=3, phase=17, doppler=-8 * HZ_PER_LSB, carrier=45,
                     amplitude=6.0, noise=6.0, acq_shift=2,
                     dopp_start=-16, dopp_step=8, bins=3, dwells=1,
                     threshold=0x0300, ratio=0x20, found=True, result_bin=1),
    acquisition_case("phase2045", 103, user=5, phase=2045, doppler=24 * HZ_PER_LSB, carrier=135,
                     amplitude=6.0, noise=6.0, acq_shift=2,
                     dopp_start=16, dopp_step=8, bins=2, dwells=2,
                     threshold=0x0600, ratio=0x20, found=True, result_bin=1),
    acquisition_case("quarter", 104, user=2, phase=700, quarter=True, doppler=0.0, carrier=135,
                     amplitude=6.0, noise=6.0, acq_shift=2,
                     dopp_start=-8, dopp_step=8, bins=2, dwells=1,
                     threshold=0x0300, ratio=0x20, found=True, result_bin=1),
    acquisition_case("crosscorr", 105, user=1, search_user=2, phase=1200, doppler=0.0, carrier=45,
                     amplitude=16.0, noise=2.0, acq_shift=2,
                     dopp_start=-8, dopp_step=8, bins=3, dwells=1,
                     threshold=0x00C0, ratio=0x20, found=False, result_bin=None),
    acquisition_case("midbin", 106, user=6, phase=1020, doppler=1500.0, carrier=60,
                     amplitude=6.0, noise=6.0, acq_shift=2,
                     dopp_start=0, dopp_step=8, bins=5, dwells=1,
                     threshold=0x0300, ratio=0x20, found=True, result_bin=2),
    acquisition_case("fullscale", 107, user=4, phase=None, doppler=0.0, carrier=45,
                     amplitude=31.0 * np.sqrt(2), noise=0.0, acq_shift=3,
                     dopp_start=0, dopp_step=8, bins=1, dwells=10,
                     threshold=0x3000, ratio=0x20, found=True, result_bin=0),
    acquisition_case("symflip", 108, user=7, phase=1023, flip=True, doppler=-8 * HZ_PER_LSB,
                     carrier=60, amplitude=6.0, noise=6.0, acq_shift=2,
                     dopp_start=-16, dopp_step=8, bins=4, dwells=1,
                     threshold=0x0300, ratio=0x20, found=True, result_bin=1),
]

# CLTU cases
#
# Each CLTU gives its idle length and, per codeblock, the symbol positions
# (0 to 63) to flip. start_error flips one symbol of every start sequence.
CLTU_CASES = [
    dict(name="short", seed=201, user=0, start_error=None, inverted=False,
         cltus=[dict(idle=24, blocks=[[]])]),
    dict(name="two", seed=202, user=1, start_error=None, inverted=False,
         cltus=[dict(idle=20, blocks=[[20], [59]])]),
    dict(name="inverted", seed=203, user=2, start_error=5, inverted=True,
         cltus=[dict(idle=28, blocks=[[], []])]),
    dict(name="ring", seed=204, user=3, start_error=None, inverted=False,
         cltus=[dict(idle=16, blocks=[[]]), dict(idle=24, blocks=[[], []]),
                dict(idle=32, blocks=[[], [], []])]),
]


def write_lines(name, lines):
    with open(os.path.join(CASE_DIRECTORY, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("  wrote %s (%d lines)" % (name, len(lines)))


# Synthetic users

def user_signal(user, phase, quarter, doppler, carrier, amplitude, flip):
    """Complex baseband of one user over one code period of ADC samples."""
    n = np.arange(model.SAMPLES_PER_PERIOD)
    chip_start = 2 * phase + int(quarter)
    chips = gold.code_chips(user)[((n - chip_start) // 4) % gold.CODE_LENGTH]
    symbol = np.where(n >= chip_start, 1, -1) if flip else 1
    angle = np.radians(carrier) + 2 * np.pi * doppler * n / ADC_RATE
    return amplitude * chips * symbol * np.exp(1j * angle)


def remove_mean(rail):
    """Zero the sum of a rail by moving samples one LSB towards zero."""
    rail = np.array(rail, dtype=np.int64)
    total = int(rail.sum())
    candidates = np.flatnonzero(rail < 0) if total < 0 else np.flatnonzero(rail > 0)
    if abs(total) > len(candidates):
        return None
    if total:
        chosen = candidates[np.linspace(0, len(candidates) - 1, abs(total)).round().astype(int)]
        rail[chosen] -= np.sign(total)
    return rail


def is_dc_transparent(rail):
    total = np.cumsum(rail)
    return total[-1] == 0 and total.min() >= 0 and total.max() <= 4095


def make_dc_transparent(rail, window=127, slope=4):
    """Give a rail a zero sum and partial sums within 0 to 4,095.

    A rail that needs no more than its mean removed keeps every other sample.
    Otherwise the slow part of the partial sums is taken out with a moving
    average, and a plateau with short ramps lifts the rest above zero.
    Partial sums that still leave the range are clipped, which changes a few
    samples near the ends of the period.
    """
    balanced = remove_mean(rail)
    if balanced is not None and is_dc_transparent(balanced):
        return balanced

    rail = np.asarray(rail, dtype=np.int64)
    length = len(rail)
    total = np.cumsum(rail)

    # Remove the mean
    trend = np.arange(1, length + 1) * total[-1] / length
    path = total - trend

    # Take out the slow part with a circular moving average
    half = window // 2
    extended = np.concatenate([path[-half:], path, path[:half]])
    running = np.concatenate([[0.0], np.cumsum(extended)])
    slow = (running[window:] - running[:-window]) / window
    slow -= slow[-1]
    residual = path - slow

    # Lift the partial sums clear of zero
    level = max(16.0, -residual.min() + 16.0)
    position = np.arange(length)
    distance = np.minimum(position + 1, length - 1 - position)
    lift = level * np.minimum(1.0, distance * slope / level)

    # Clip the partial sums and take the samples back out
    correction = np.rint(trend + slow - lift).astype(np.int64)
    target = np.clip(total - correction, 0, 4095)
    target[-1] = 0
    rail = np.diff(np.concatenate([[0], target]))

    # Move any excess over the 6-bit range into the next sample
    for position in range(length - 1):
        excess = max(0, rail[position] - 31) + min(0, rail[position] + 32)
        rail[position] -= excess
        rail[position + 1] += excess

    if rail.min() < -32 or rail.max() > 31 or not is_dc_transparent(rail):
        raise AssertionError("rail cannot be made DC-transparent")
    return rail


def check_dc_transparent(adc_i, adc_q, acq_shift):
    """Run the model's input chain over three periods and check that it passes the input."""
    stream_i = np.tile(adc_i, 3)
    stream_q = np.tile(adc_q, 3)
    chain = model.input_chain(stream_i, stream_q, acq_shift)
    if not (np.array_equal(chain["y_i"], stream_i) and np.array_equal(chain["y_q"], stream_q)):
        raise AssertionError("DC removal changes the input")
    snaps = model.snapshots(chain)
    if len(snaps) != 3:
        raise AssertionError("expected three snapshots, got %d" % len(snaps))
    for snap in snaps[1:]:
        if not (np.array_equal(snap["acq_i"], snaps[0]["acq_i"])
                and np.array_equal(snap["acq_q"], snaps[0]["acq_q"])):
            raise AssertionError("snapshots differ")
    return snaps


def acquisition_input(case):
    rng = np.random.default_rng(case["seed"])
    signal = user_signal(case["user"], case["phase"], case["quarter"], case["doppler"],
                         case["carrier"], case["amplitude"], case["flip"])
    noise = rng.normal(0.0, case["noise"], (2, model.SAMPLES_PER_PERIOD))
    rails = []
    for part, rail_noise in ((signal.real, noise[0]), (signal.imag, noise[1])):
        rail = np.clip(np.rint(part + rail_noise), -32, 31).astype(np.int64)
        rails.append(make_dc_transparent(rail))
    return rails[0], rails[1]


def run_search(case, snaps, correlators=None):
    return model.search([snaps[0]] * case["dwells"], gold.code_chips(case["search_user"]),
                        case["dopp_start"] & 0xFFFF, case["dopp_step"] & 0xFFFF,
                        case["bins"], case["dwells"], case["threshold"], case["ratio"],
                        correlators=correlators)


def margins(case, result):
    """Factors by which the outcome clears the threshold, the ratio and the other bins.

    For a found user they are taken at the result bin. For a rejected search
    the threshold margin is the least over all bins (every bin must clear the
    threshold) and the ratio margin the least by which a bin misses the ratio.
    """
    if case["found"]:
        best = result["bins"][result["bin"]]
        threshold_margin = best["peak"] / case["threshold"]
        ratio_margin = 16 * best["peak"] / (case["ratio"] * max(best["next"], 1))
    else:
        threshold_margin = min(outcome["peak"] / case["threshold"] for outcome in result["bins"])
        ratio_margin = min(case["ratio"] * outcome["next"] / (16 * outcome["peak"])
                           for outcome in result["bins"])
    others = [outcome["peak"] for outcome in result["bins"] if outcome["bin"] != result["bin"]]
    bin_margin = result["peak"] / max(others) if others else None
    return threshold_margin, ratio_margin, bin_margin


def make_acquisition_case(case):
    name = case["name"]
    adc_i, adc_q = acquisition_input(case)
    snaps = check_dc_transparent(adc_i, adc_q, case["acq_shift"])
    result = run_search(case, snaps)

    # Compare with the correlator array at two sizes
    for correlators in (32, 48):
        array = run_search(case, snaps, correlators)
        for field in ("found", "bin", "phase", "peak", "next"):
            if array[field] != result[field]:
                raise AssertionError("%s: %s differs at N = %d" % (name, field, correlators))

    # Check the intended outcome
    if result["found"] != case["found"]:
        raise AssertionError("%s: FOUND is %d" % (name, result["found"]))
    if case["found"]:
        if result["bin"] != case["result_bin"]:
            raise AssertionError("%s: result bin %d" % (name, result["bin"]))
        allowed = (case["phase"], case["phase"] + 1) if case["quarter"] else (case["phase"],)
        if result["phase"] not in allowed:
            raise AssertionError("%s: phase %d" % (name, result["phase"]))
    threshold_margin, ratio_margin, bin_margin = margins(case, result)
    if threshold_margin < 1.25 or ratio_margin < 1.25:
        raise AssertionError("%s: margin below 1.25" % name)

    expected = [
        model.acq_start_value(case["search_user"], 0, case["dwells"], case["bins"]),
        case["dopp_start"] & 0xFFFF,
        case["dopp_step"] & 0xFFFF,
        case["threshold"],
        case["ratio"],
        case["acq_shift"],
        int(result["found"]),
        result["bin"],
        result["phase"],
        result["peak"],
        result["next"],
    ] + [0] * 5
    adc_words = [((int(i) & 0x3F) << 6) | (int(q) & 0x3F) for i, q in zip(adc_i, adc_q)]
    write_lines("acq_%s.adc.hex" % name, ["%03x" % word for word in adc_words])
    write_lines("acq_%s.exp.hex" % name, ["%04x" % value for value in expected])

    bin_text = "%.3f" % bin_margin if bin_margin else "-"
    print("  found %d bin %d phase %d peak %d next %d"
          % (result["found"], result["bin"], result["phase"], result["peak"], result["next"]))
    print("  margins: threshold %.2f, ratio %.2f, bin %s"
          % (threshold_margin, ratio_margin, bin_text))
    return result


# CLTU streams

def alternating(count):
    return [position % 2 for position in range(count)]


def cltu_stream(case, rng):
    symbols = []
    expected_records = []
    expected_starts = []
    for cltu in case["cltus"]:
        symbols += alternating(cltu["idle"])

        # Start sequence
        start = model.int_to_bits(model.START_UPRIGHT, 16)
        if case["start_error"] is not None:
            start[case["start_error"]] ^= 1
        symbols += start
        expected_starts.append(len(symbols) - 1)

        # Codeblocks
        for number, errors in enumerate(cltu["blocks"]):
            data = [int(byte) for byte in rng.integers(0, 256, 7)]
            information = [bit for byte in data for bit in model.int_to_bits(byte, 8)]
            block = model.bch_encode(information)
            for position in errors:
                block[position] ^= 1
            symbols += block
            flags = model.FLAG_FIRST if number == 0 else 0
            if number == len(cltu["blocks"]) - 1:
                flags |= model.FLAG_LAST
            expected_records.append({"user": case["user"], "data": data, "flags": flags})

        symbols += model.int_to_bits(model.TAIL, 64)
        symbols += alternating(8)

    if case["inverted"]:
        symbols = [symbol ^ 1 for symbol in symbols]
    return symbols, expected_records, expected_starts


def make_cltu_case(case):
    name = case["name"]
    rng = np.random.default_rng(case["seed"])
    symbols, expected_records, expected_starts = cltu_stream(case, rng)

    # Decode under both readings of a cleared window
    framers = [model.Framer(case["user"], clear) for clear in ("count", "zero")]
    for framer in framers:
        framer.run(symbols)
        if framer.records != expected_records:
            raise AssertionError("%s: records differ (%s)" % (name, framer.window_clear))
        if [start["symbol"] for start in framer.starts] != expected_starts:
            raise AssertionError("%s: start found at the wrong symbol" % name)
        if any(start["inverted"] != case["inverted"] for start in framer.starts):
            raise AssertionError("%s: wrong polarity" % name)
        if framer.in_cltu:
            raise AssertionError("%s: stream ends inside a CLTU" % name)

    command = model.command_bytes(framers[0].records)
    write_lines("cltu_%s.sym.hex" % name, ["%08x" % len(symbols)] + ["%x" % bit for bit in symbols])
    write_lines("cltu_%s.cmd.hex" % name, ["%08x" % len(command)] + ["%03x" % value for value in command])

    statuses = [decision["status"] for decision in framers[0].decisions]
    print("  %d symbols, start sequences end at symbols %s" % (len(symbols), expected_starts))
    print("  codeblocks: %s, %d bytes" % (" ".join(statuses), len(command)))


def main():
    os.makedirs(CASE_DIRECTORY, exist_ok=True)

    print("codes")
    words = []
    for user in range(8):
        words += gold.code_words(user)
    write_lines("codes.hex", ["%08x" % word for word in words])

    for case in ACQUISITION_CASES:
        print("acquisition %s" % case["name"])
        make_acquisition_case(case)

    for case in CLTU_CASES:
        print("cltu %s" % case["name"])
        make_cltu_case(case)

    print("done")


if __name__ == "__main__":
    main()
