"""Pixel content for the test cases: time-of-flight rows and placed clipped pixels."""

import math

import sbr_model as m


def clamp12(value):
    return min(4095, max(0, int(round(value))))


def pack_row(pixels, lanes=m.LANES):
    """1,024 (long, short) pairs to 1,024 / lanes beats."""
    assert len(pixels) == m.COLUMNS
    return [m.pack_beat(pixels[lanes * c:lanes * c + lanes]) for c in range(m.COLUMNS // lanes)]


def correlation(base, amplitude, phase):
    return [base + amplitude * math.cos(phase - k * math.pi / 2) for k in range(4)]


class Scene:
    """Rows of a time-of-flight sensor with two exposures.

    The long exposure saturates at 4095. The short one is the same light over
    the exposure ratio, and a motion stripe shifts it as if the scene had moved
    between the two exposures.
    """

    def __init__(self, rng, ratio=0x1000, noise=4.0):
        self.rng = rng
        self.ratio = ratio
        self.noise = noise

    def pixel(self, true, short_shift=0.0):
        rng = self.rng
        long = [clamp12(t + rng.gauss(0, self.noise)) for t in true]
        short = [clamp12(t * 256 / self.ratio + short_shift + rng.gauss(0, self.noise / 8))
                 for t in true]
        return long, short

    def natural_row(self, bright=0.01, motion=0.01, very_bright=0.1, base_range=(300, 1800)):
        rng = self.rng
        base = rng.uniform(*base_range)
        amplitude = rng.uniform(100, 900)
        phase = rng.uniform(0, 2 * math.pi)
        spot = 0
        spot_gain = 1.0
        stripe = 0
        shift = 0.0
        pixels = []
        for _ in range(m.COLUMNS):
            base = min(2200, max(150, base + rng.gauss(0, 15)))
            amplitude = min(1200, max(40, amplitude + rng.gauss(0, 10)))
            phase += rng.gauss(0, 0.02)
            if spot == 0 and rng.random() < bright:
                spot = rng.randint(1, 8)
                spot_gain = 45.0 if rng.random() < very_bright else rng.uniform(1.6, 4.5)
            if stripe == 0 and rng.random() < motion:
                stripe = rng.randint(2, 40)
                shift = rng.choice((-40, -20, -9, -5, 5, 9, 20, 40))
            true = correlation(base, amplitude, phase)
            if spot:
                true = [t * spot_gain for t in true]
                spot -= 1
            pixels.append(self.pixel(true, shift if stripe else 0.0))
            if stripe:
                stripe -= 1
        return pixels

    def plain_row(self, high=3000):
        """A row that no clip level above the given value clips."""
        rng = self.rng
        pixels = []
        for _ in range(m.COLUMNS):
            base = rng.uniform(300, 1500)
            amplitude = rng.uniform(50, min(base, high - base - 100))
            true = correlation(base, amplitude, rng.uniform(0, 2 * math.pi))
            pixels.append(self.pixel(true))
        return pixels

    def clipped_pixel(self, kind, sample=None, clip_level=4095):
        """A pixel whose long exposure clips: kind 1 one sample, 2 several with the
        short exposure clean, 3 several with the short exposure clipped too."""
        rng = self.rng
        if kind == 1:
            j = rng.randrange(4) if sample is None else sample
            while True:
                long, short = self.pixel(correlation(rng.uniform(1500, 2500),
                                                     rng.uniform(300, 900),
                                                     rng.uniform(0, 2 * math.pi)))
                if max(long) < clip_level:
                    break
            long[j] = rng.randint(clip_level, 4095)
            return long, short
        if kind == 2:
            true = correlation(rng.uniform(3000, 6000), rng.uniform(500, 2000),
                               rng.uniform(0, 2 * math.pi))
            long, short = self.pixel(true)
            long = [4095 if x < clip_level else x for x in long[:2]] + long[2:]
            short = [min(x, clip_level - 1) for x in short]
            return long, short
        long = [4095] * 4
        short = [rng.randint(0, 4095) for _ in range(4)]
        short[rng.randrange(4)] = rng.randint(clip_level, 4095)
        return long, short
