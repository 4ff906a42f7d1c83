# ==============================================================================
# channel.py    EPR4 sample generator with noise and defects
# ==============================================================================

import random

from . import pattern

SAMPLE_MIN = -32
SAMPLE_MAX = 31


def ideal_samples(written):
    x = [2 * bit - 1 for bit in written]
    samples = []
    for n in range(len(x)):
        taps = [x[n - i] if n - i >= 0 else -1 for i in range(4)]
        samples.append(6 * (taps[0] + taps[1] - taps[2] - taps[3]))
    return samples


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


class TrackChannel:
    """One track as read back: the pattern, written with defects, plus noise.

    noise is None, ("gauss", sigma) or ("uniform", bound); bound is in sample
    units and the uniform noise is an integer in [-bound, bound].
    """

    def __init__(self, length, seed, noise=None, noise_seed=0):
        self.length = length
        self.pattern = pattern.bits(seed, length)[0]
        self.written = list(self.pattern)
        self.noise = noise
        self.noise_seed = noise_seed
        self.dropouts = []
        self.weak = {}
        self.pushes = {}
        self.quiet_windows = []

    # defects
    def flip(self, positions):
        for position in positions:
            self.written[position] ^= 1

    def burst(self, first, length, spacing=1):
        self.flip(range(first, first + length * spacing, spacing))

    def dropout(self, first, length):
        self.dropouts.append((first, length))

    def weak_bit(self, position, depth):
        """Move the samples of a bit part of the way to the flipped bit.

        depth is one fraction for all four samples that the bit reaches, or a
        list of four.
        """
        self.weak[position] = depth

    def quiet(self, first, last):
        self.quiet_windows.append((first, last))

    def push(self, position, amount):
        self.pushes[position] = self.pushes.get(position, 0) + amount

    # samples
    def noise_values(self):
        rng = random.Random(self.noise_seed)
        if self.noise is None:
            return [0.0] * self.length
        kind, size = self.noise
        if kind == "gauss":
            return [rng.gauss(0.0, size) for _ in range(self.length)]
        if kind == "uniform":
            return [float(rng.randint(-size, size)) for _ in range(self.length)]
        raise ValueError("unknown noise %r" % kind)

    def samples(self):
        ideal = ideal_samples(self.written)
        values = [float(value) for value in ideal]
        for position, depth in self.weak.items():
            flipped = list(self.written[max(0, position - 3):position + 4])
            offset = min(position, 3)
            flipped[offset] ^= 1
            moved = ideal_samples_window(self.written, position, flipped, offset)
            depths = depth if isinstance(depth, (list, tuple)) else [depth] * 4
            for n, target in moved.items():
                values[n] += depths[n - position] * (target - ideal[n])
        for position, amount in self.pushes.items():
            values[position] += amount
        noise = self.noise_values()
        for first, last in self.quiet_windows:
            for n in range(max(0, first), min(last + 1, self.length)):
                noise[n] = 0.0
        samples = [saturate(int(round(value + extra)))
                   for value, extra in zip(values, noise)]
        for first, length in self.dropouts:
            for n in range(first, min(first + length, self.length)):
                samples[n] = 0
        return samples


def ideal_samples_window(written, position, window, offset):
    """Ideal samples at position..position+3 with the window replacing the bits."""
    start = position - offset
    result = {}
    for n in range(position, min(position + 4, len(written))):
        taps = []
        for i in range(4):
            m = n - i
            if m < 0:
                taps.append(-1)
            elif start <= m < start + len(window):
                taps.append(2 * window[m - start] - 1)
            else:
                taps.append(2 * written[m] - 1)
        result[n] = 6 * (taps[0] + taps[1] - taps[2] - taps[3])
    return result
