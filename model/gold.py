"""Gold codes of the eight users"""

import numpy as np

CODE_LENGTH = 1023

# G2 delays in chips, users 0 to 7, as pick_delays() finds them. The split
# correlation |A| + |B| is what the acquisition metric sees. Over this set
# it is at most 87 chips off the peak of a code and 109 chips between two
# users, against a peak of 1023.
USER_DELAYS = (359, 410, 445, 477, 747, 878, 884, 917)


def lfsr_sequence(taps):
    state = [1] * 10
    output = []
    for _ in range(CODE_LENGTH):
        output.append(state[9])
        feedback = 0
        for tap in taps:
            feedback ^= state[tap - 1]
        state = [feedback] + state[:9]
    return np.array(output, dtype=np.int64)


# x^10 + x^3 + 1 and x^10 + x^9 + x^8 + x^6 + x^3 + x^2 + 1
G1 = lfsr_sequence((3, 10))
G2 = lfsr_sequence((2, 3, 6, 8, 9, 10))


def code_bits_for_delay(delay):
    return G1 ^ np.roll(G2, delay)


def code_bits(user):
    """Chip bits of a user, 0 for +1 and 1 for -1."""
    return code_bits_for_delay(USER_DELAYS[user])


def code_chips(user):
    return 1 - 2 * code_bits(user)


def code_words(user):
    """32 words of the code memory, chip c in bit c % 32 of word c / 32."""
    bits = np.concatenate([code_bits(user), [0]])
    words = []
    for word in range(32):
        value = 0
        for bit in range(32):
            value |= int(bits[32 * word + bit]) << bit
        words.append(value)
    return words


def split_correlation(first, second):
    """Largest |A| + |B| over all shifts of two +-1 codes, chip level.

    A(t) sums first[n] * second[n - t] for n >= t, and B the rest of the
    periodic correlation. Shift 0 is included.
    """
    size = 2048
    linear = np.fft.irfft(np.fft.rfft(first, size) * np.conj(np.fft.rfft(second, size)), size)
    periodic = np.fft.irfft(np.fft.rfft(first) * np.conj(np.fft.rfft(second)), CODE_LENGTH)
    segment_a = np.rint(linear[:CODE_LENGTH]).astype(np.int64)
    segment_b = np.rint(periodic).astype(np.int64) - segment_a
    return np.abs(segment_a) + np.abs(segment_b)


def pick_delays(count=8, spread=10):
    """Pick G2 delays greedily for a low split correlation.

    Only balanced codes whose own sidelobes are within spread chips of the
    best are taken. Each step adds the code that keeps the largest sidelobe
    or cross term of the set lowest, the lower delay on a tie.
    """
    chips = {delay: 1 - 2 * code_bits_for_delay(delay) for delay in range(CODE_LENGTH)}
    balanced = [delay for delay in chips if (chips[delay] < 0).sum() == 512]
    sidelobe = {delay: split_correlation(chips[delay], chips[delay])[1:].max() for delay in balanced}
    best = min(sidelobe.values())
    pool = sorted((delay for delay in balanced if sidelobe[delay] <= best + spread),
                  key=lambda delay: (sidelobe[delay], delay))
    cross = {}

    def cross_term(first, second):
        key = (min(first, second), max(first, second))
        if key not in cross:
            cross[key] = max(split_correlation(chips[first], chips[second]).max(),
                             split_correlation(chips[second], chips[first]).max())
        return cross[key]

    chosen = [pool[0]]
    while len(chosen) < count:
        cost = {delay: max([sidelobe[delay]] + [cross_term(delay, other) for other in chosen])
                for delay in pool if delay not in chosen}
        chosen.append(min(cost, key=lambda delay: (cost[delay], delay)))
    return tuple(sorted(chosen))
