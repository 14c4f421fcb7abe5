import numpy as np

from imager import ANTENNAS, PIXELS, SIDE, reload_segment

SEED = 1075
FREQUENCY_HZ = 110.0e6
WAVELENGTH_M = 299_792_458.0 / FREQUENCY_HZ
STATION_RADIUS_M = 19.0
MIN_SPACING_M = 1.2
COSINE_STEP = 1.0 / 16          # 32 steps cover the visible sky from -1 to 15/16
GAIN_SCALE = 0.9                # keeps every calibration gain inside the 12-bit range
VOLT_RMS = 2.5                  # per component, in 4-bit steps

# direction cosines l and m, and power against the receiver noise
SOURCES = ((0.25, 0.375, 0.30), (-0.47, 0.11, 0.10), (0.06, -0.58, 0.06), (0.62, -0.27, 0.04))

# table fields as (fraction bits, total bits)
FORMATS = {"gain": (11, 12), "s0": (14, 16), "s16": (14, 16), "c": (8, 10), "w": (8, 10),
           "k": (14, 16), "kw": (14, 16)}


def quantize(values, fraction, bits):
    limit = 1 << (bits - 1)
    return np.clip(np.round(values * (1 << fraction)), -limit, limit - 1).astype(np.int64)


class Station:
    """Random antenna positions in a disc, antenna gain errors, and the exact DFT."""

    def __init__(self, seed=SEED):
        # RandomState keeps its streams fixed across numpy releases, so the cases regenerate
        # identically.
        random = np.random.RandomState(seed)

        # antenna positions with a minimum spacing
        positions = []
        while len(positions) < ANTENNAS:
            radius = STATION_RADIUS_M * np.sqrt(random.uniform())
            angle = 2 * np.pi * random.uniform()
            point = radius * np.exp(1j * angle)
            if all(abs(point - other) >= MIN_SPACING_M for other in positions):
                positions.append(point)
        positions = np.array(positions) / WAVELENGTH_M
        self.u = positions.real
        self.v = positions.imag

        # antenna gain errors and their calibration
        amplitude = np.clip(1 + 0.04 * random.standard_normal(ANTENNAS), 0.92, 1.08)
        phase = 0.2 * random.standard_normal(ANTENNAS)
        self.antenna_gain = amplitude * np.exp(1j * phase)
        self.gain = GAIN_SCALE / self.antenna_gain

        self.pixel_phasors = self.phasor(np.arange(PIXELS))

    def phasor(self, pixels):
        row, column = np.divmod(np.asarray(pixels), SIDE)
        l = (column - SIDE // 2) * COSINE_STEP
        m = (row - SIDE // 2) * COSINE_STEP
        return np.exp(-2j * np.pi * (np.outer(l, self.u) + np.outer(m, self.v)))

    def exact_tables(self, processors):
        column = np.exp(-2j * np.pi * self.u * COSINE_STEP)
        row = np.exp(-2j * np.pi * self.v * COSINE_STEP)
        return {
            "gain": self.gain,
            "s0": self.pixel_phasors[0],
            "s16": self.pixel_phasors[processors * reload_segment(processors)],
            "c": column,
            "w": column ** -31 * row,
            "k": column ** processors,
            "kw": column ** (processors - SIDE) * row,
        }

    def tables(self, processors):
        tables = {}
        for name, value in self.exact_tables(processors).items():
            fraction, bits = FORMATS[name]
            tables[name + "_i"] = quantize(value.real, fraction, bits)
            tables[name + "_q"] = quantize(value.imag, fraction, bits)
        return tables

    def snapshots(self, count, seed=SEED + 1):
        random = np.random.RandomState(seed)
        steering = [(power, np.exp(2j * np.pi * (self.u * l + self.v * m))) for l, m, power in SOURCES]
        scale = VOLT_RMS / np.sqrt((1 + sum(power for _, _, power in SOURCES)) / 2)

        volt_i = np.empty((count, ANTENNAS), np.int64)
        volt_q = np.empty((count, ANTENNAS), np.int64)
        for snapshot in range(count):
            field = (random.standard_normal(ANTENNAS) + 1j * random.standard_normal(ANTENNAS)) / np.sqrt(2)
            for power, direction in steering:
                amplitude = (random.standard_normal() + 1j * random.standard_normal()) * np.sqrt(power / 2)
                field += amplitude * direction
            voltage = self.antenna_gain * field * scale
            volt_i[snapshot] = np.clip(np.round(voltage.real), -8, 7)
            volt_q[snapshot] = np.clip(np.round(voltage.imag), -8, 7)
        return volt_i, volt_q

    def ideal_sky(self, volt_i, volt_q):
        """Exact sky voltage per pixel in the accumulator's unit (2^-10)."""
        return 1024.0 * self.pixel_phasors @ (self.gain * (volt_i + 1j * volt_q))
