"""Bardolino-TCR reference model"""

import numpy as np

SAMPLES_PER_PERIOD = 4092
HALF_CHIPS = 2046
SUM_LIMIT = 65535

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

START_UPRIGHT = 0xEB90
START_INVERTED = 0x146F
TAIL = 0xC5C5C5C5C5C5C579

# x^7 + x^6 + x^2 + 1
GENERATOR = 0xC5

FLAG_FIRST = 0x01
FLAG_LAST = 0x02


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Input chain

class DcRemoval:
    """One rail's DC removal, 19-bit accumulator."""

    def __init__(self):
        self.accumulator = 0

    def run(self, samples):
        output = np.empty(len(samples), dtype=np.int64)
        accumulator = self.accumulator
        for position, sample in enumerate(samples):
            estimate = accumulator >> 12
            difference = int(sample) - estimate
            output[position] = min(31, max(-32, difference))
            accumulator += difference
            if not -(1 << 18) <= accumulator < (1 << 18):
                raise OverflowError("DC removal accumulator left 19 bits")
        self.accumulator = accumulator
        return output


def decimate(samples, acq_shift):
    """Pair samples 2k and 2k + 1 and cut them to 3 bits."""
    samples = np.asarray(samples, dtype=np.int64)
    pairs = samples[0::2] + samples[1::2]
    return saturate(pairs >> acq_shift, -4, 3)


def sample_numbers(count, first_index=0, first_period=0):
    """Position in the code period and 16-bit period count of each sample."""
    absolute = first_period * SAMPLES_PER_PERIOD + first_index + np.arange(count)
    return absolute % SAMPLES_PER_PERIOD, (absolute // SAMPLES_PER_PERIOD) & 0xFFFF


def input_chain(adc_i, adc_q, acq_shift):
    """Run the chain from reset over a stream whose first sample has index 0.

    Returns the DC-removed rails and the acquisition samples with their
    half-chip numbers and period counts.
    """
    y_i = DcRemoval().run(adc_i)
    y_q = DcRemoval().run(adc_q)
    even = len(y_i) - len(y_i) % 2
    acq_i = decimate(y_i[:even], acq_shift)
    acq_q = decimate(y_q[:even], acq_shift)
    index, period = sample_numbers(even)
    return {
        "y_i": y_i,
        "y_q": y_q,
        "acq_i": acq_i,
        "acq_q": acq_q,
        "acq_index": index[0::2] // 2,
        "acq_period": period[0::2],
    }


# Snapshot

def snapshots(chain):
    """Cut whole code periods of acquisition samples, each with its stamp."""
    starts = np.flatnonzero(chain["acq_index"] == 0)
    result = []
    for start in starts:
        if start + HALF_CHIPS > len(chain["acq_index"]):
            break
        result.append({
            "acq_i": chain["acq_i"][start:start + HALF_CHIPS],
            "acq_q": chain["acq_q"][start:start + HALF_CHIPS],
            "stamp": int(chain["acq_period"][start]),
        })
    return result


def pack_snapshot(acq_i, acq_q):
    """Buffer words 0 to 409, five samples a word."""
    words = [0] * 410
    for m in range(HALF_CHIPS):
        j = m % 5
        field = (int(acq_i[m]) & 7) | ((int(acq_q[m]) & 7) << 3)
        words[m // 5] |= field << (6 * j)
    return words


# Acquisition

def half_chip_code(chips):
    return np.repeat(np.asarray(chips, dtype=np.int64), 2)


def wipe_off(acq_i, acq_q, frequency):
    m = np.arange(HALF_CHIPS, dtype=np.int64)
    theta = (m * (frequency & 0xFFFF)) & 0xFFFF
    k = theta >> 13
    cos_value = COS_TABLE[k]
    sin_value = SIN_TABLE[k]
    wiped_i = acq_i * cos_value + acq_q * sin_value
    wiped_q = acq_q * cos_value - acq_i * sin_value
    return wiped_i, wiped_q


class CodeMatrices:
    """Half-chip code of one user at every phase, split into segments A and B."""

    def __init__(self, chips):
        code = half_chip_code(chips)
        phase = np.arange(HALF_CHIPS)[:, None]
        m = np.arange(HALF_CHIPS)[None, :]
        full = code[(m - phase) % HALF_CHIPS].astype(np.int32)
        self.segment_a = np.where(m >= phase, full, 0).astype(np.int32)
        self.segment_b = (full - self.segment_a).astype(np.int32)


def correlate(wiped_i, wiped_q, matrices):
    """IA, QA, IB and QB of every phase."""
    wiped = np.stack([wiped_i, wiped_q], axis=1).astype(np.int32)
    sums_a = matrices.segment_a @ wiped
    sums_b = matrices.segment_b @ wiped
    return sums_a[:, 0], sums_a[:, 1], sums_b[:, 0], sums_b[:, 1]


def correlate_passes(wiped_i, wiped_q, code, correlators):
    """The same sums as the correlator array makes them, pass by pass.

    Phases at or past 2046 in the last pass are masked and not returned.
    """
    passes = -(-HALF_CHIPS // correlators)
    k = np.arange(correlators)[:, None]
    t = np.arange(HALF_CHIPS)[None, :]
    code_seen = code[(t - k) % HALF_CHIPS]
    sums = np.zeros((4, HALF_CHIPS), dtype=np.int64)
    for q in range(passes):
        first = q * correlators
        sample = (first + t) % HALF_CHIPS
        in_a = (t >= k) & (t < HALF_CHIPS - first)
        products_i = code_seen * wiped_i[sample]
        products_q = code_seen * wiped_q[sample]
        pass_sums = [
            np.where(in_a, products_i, 0).sum(axis=1),
            np.where(in_a, products_q, 0).sum(axis=1),
            np.where(in_a, 0, products_i).sum(axis=1),
            np.where(in_a, 0, products_q).sum(axis=1),
        ]
        live = min(correlators, HALF_CHIPS - first)
        for segment in range(4):
            sums[segment, first:first + live] = pass_sums[segment][:live]
    return sums[0], sums[1], sums[2], sums[3]


def magnitude(sum_i, sum_q):
    larger = np.maximum(np.abs(sum_i), np.abs(sum_q))
    smaller = np.minimum(np.abs(sum_i), np.abs(sum_q))
    return larger + (smaller >> 1)


def metric(sum_ia, sum_qa, sum_ib, sum_qb):
    return (magnitude(sum_ia, sum_qa) + magnitude(sum_ib, sum_qb)) >> 3


def accumulate(sums, new_metric):
    return np.minimum(SUM_LIMIT, sums + new_metric)


def pack_sums(sums):
    """Words of u_sum0 (phases 0 to 1,023) and u_sum1 (1,024 to 2,045)."""
    padded = np.concatenate([np.asarray(sums, dtype=np.int64), [0, 0]])
    words = [int(padded[2 * w]) | (int(padded[2 * w + 1]) << 16) for w in range(1024)]
    return words[:512], words[512:1023]


def circular_distance(p, q):
    difference = np.abs(np.asarray(p) - q)
    return np.minimum(difference, HALF_CHIPS - difference)


def peak_test(sums, threshold, ratio):
    peak = int(sums.max())
    peak_phase = int(np.flatnonzero(sums == peak)[0])
    far = circular_distance(np.arange(HALF_CHIPS), peak_phase) > 2
    next_peak = int(sums[far].max())
    passed = peak >= threshold and 16 * peak >= ratio * next_peak
    return {"peak": peak, "phase": peak_phase, "next": next_peak, "passed": passed}


def bin_frequency(dopp_start, dopp_step, bin_number):
    return (dopp_start + bin_number * dopp_step) & 0xFFFF


def carrier_word(frequency):
    """Hand-off carrier word, sign_extend(f) << 15 in 32 bits."""
    return (sign_extend(frequency, 16) << 15) & 0xFFFFFFFF


def search(snapshot_list, chips, dopp_start, dopp_step, bins, dwells, threshold, ratio,
           correlators=None):
    """One search. Dwell d of every bin uses snapshot_list[d]."""
    matrices = None if correlators else CodeMatrices(chips)
    code = half_chip_code(chips)
    results = []
    for bin_number in range(bins):
        frequency = bin_frequency(dopp_start, dopp_step, bin_number)
        sums = np.zeros(HALF_CHIPS, dtype=np.int64)
        for dwell in range(dwells):
            snapshot = snapshot_list[dwell]
            wiped_i, wiped_q = wipe_off(snapshot["acq_i"], snapshot["acq_q"], frequency)
            if correlators:
                parts = correlate_passes(wiped_i, wiped_q, code, correlators)
            else:
                parts = correlate(wiped_i, wiped_q, matrices)
            sums = accumulate(sums, metric(*parts))
        outcome = peak_test(sums, threshold, ratio)
        outcome.update(bin=bin_number, frequency=frequency, sums=sums,
                       stamp=snapshot_list[dwells - 1]["stamp"])
        results.append(outcome)

    # Pick the largest passing peak, else the largest peak, ties to the lower bin
    passing = [outcome for outcome in results if outcome["passed"]]
    pool = passing if passing else results
    best = pool[0]
    for outcome in pool[1:]:
        if outcome["peak"] > best["peak"]:
            best = outcome
    return {
        "found": bool(passing),
        "bin": best["bin"],
        "phase": best["phase"],
        "peak": best["peak"],
        "next": best["next"],
        "stamp": best["stamp"],
        "carrier": carrier_word(best["frequency"]),
        "bins": results,
    }


def acq_start_value(user, handoff, dwells, bins):
    return (user & 7) | ((handoff & 1) << 3) | ((dwells & 15) << 4) | (((bins - 1) & 63) << 8)


# BCH(63,56)

def polynomial_remainder(value, degree):
    """Remainder of a polynomial of the given degree divided by g(x)."""
    for power in range(degree, 6, -1):
        if value >> power & 1:
            value ^= GENERATOR << (power - 7)
    return value


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def int_to_bits(value, count):
    return [(value >> (count - 1 - position)) & 1 for position in range(count)]


def bch_encode(information, filler=0):
    """64 symbols of a codeblock from 56 information bits."""
    if len(information) != 56:
        raise ValueError("a codeblock carries 56 information bits")
    remainder = polynomial_remainder(bits_to_int(information) << 7, 62)
    parity = ~remainder & 0x7F
    return list(information) + int_to_bits(parity, 7) + [filler]


SINGLE_ERROR_SYNDROMES = {polynomial_remainder(1 << e, 62): e for e in range(63)}


def bch_syndrome(received):
    """Syndrome of the first 63 symbols of a codeblock, parity complemented."""
    return polynomial_remainder(bits_to_int(received[:63]) ^ 0x7F, 62)


def bch_decode(received):
    """Return (status, information bits, corrected bit e or None)."""
    bits = [int(bit) for bit in received[:63]]
    syndrome = bch_syndrome(bits)
    if syndrome == 0:
        return "pass", bits[:56], None
    if syndrome in SINGLE_ERROR_SYNDROMES:
        error = SINGLE_ERROR_SYNDROMES[syndrome]
        bits[62 - error] ^= 1
        return "corrected", bits[:56], error
    return "uncorrectable", None, None


# Framer

class Framer:
    """One user's start search, codeblock decoding and records.

    A cleared window can be read in two ways. With window_clear "count" a
    match needs 16 symbols after the clear, with "zero" the window is filled
    with zeros and compared at once. The case streams give the same records
    under both, and gen_cases.py checks that.
    """

    def __init__(self, user=0, window_clear="count"):
        self.user = user
        self.window_clear = window_clear
        self.window = 0
        self.filled = 0
        self.in_cltu = False
        self.inverted = False
        self.block = []
        self.first = False
        self.held = None
        self.records = []
        self.starts = []
        self.decisions = []
        self.symbol_count = 0

    def clear_window(self):
        self.window = 0
        self.filled = 0

    def start_found(self):
        if self.window_clear == "count" and self.filled < 16:
            return None
        if bin(self.window ^ START_UPRIGHT).count("1") <= 1:
            return False
        if bin(self.window ^ START_INVERTED).count("1") <= 1:
            return True
        return None

    def push(self, symbol):
        symbol = int(symbol) & 1
        position = self.symbol_count
        self.symbol_count += 1

        # Search
        if not self.in_cltu:
            self.window = ((self.window << 1) | symbol) & 0xFFFF
            self.filled = min(16, self.filled + 1)
            polarity = self.start_found()
            if polarity is not None:
                self.in_cltu = True
                self.inverted = polarity
                self.block = []
                self.first = True
                self.held = None
                self.starts.append({"symbol": position, "inverted": polarity})
            return

        # Collect a codeblock
        self.block.append(symbol ^ int(self.inverted))
        if len(self.block) < 64:
            return
        status, information, error = bch_decode(self.block)
        self.decisions.append({"symbol": position, "status": status, "error": error})
        self.block = []

        if status == "uncorrectable":
            if self.held is not None:
                self.held["flags"] |= FLAG_LAST
                self.records.append(self.held)
            self.held = None
            self.in_cltu = False
            self.clear_window()
            return

        data = [bits_to_int(information[8 * byte:8 * byte + 8]) for byte in range(7)]
        record = {"user": self.user, "data": data, "flags": FLAG_FIRST if self.first else 0}
        if self.held is not None:
            self.records.append(self.held)
        self.held = record
        self.first = False

    def run(self, symbols):
        for symbol in symbols:
            self.push(symbol)
        return self.records


def record_words(record):
    """The two ring words of a record."""
    data = record["data"]
    first = (data[0] << 24) | (data[1] << 16) | (data[2] << 8) | data[3]
    second = (data[4] << 24) | (data[5] << 16) | (data[6] << 8) | record["flags"]
    return first, second


def ring_address(user, record_number, half):
    return (user % 4) * 128 + 2 * record_number + half


def command_bytes(records):
    """Command port output as {cmd_end, cmd_start, cmd_data} per byte."""
    output = []
    for record in records:
        for position, byte in enumerate(record["data"]):
            start = position == 0 and bool(record["flags"] & FLAG_FIRST)
            end = position == 6 and bool(record["flags"] & FLAG_LAST)
            output.append((int(end) << 9) | (int(start) << 8) | byte)
    return output
