import numpy as np

ANTENNAS = 256
SIDE = 32
PIXELS = SIDE * SIDE
RELOAD_PIXEL = 512
LANES = 8
BEATS = 32
SLOTS = 8
BUFFER_WORDS = SLOTS * BEATS
CREDIT_WORDS = 8                # free words a fresh credit needs after the write
LINK_CREDITS = 8
PIXEL_MAX = (1 << 32) - 1
COUNTER_MAX = 0xFFFF
PACKET_MARK = 0xA5


# FIXED-POINT ARITHMETIC

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b, shift, bits):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    if shift:
        real = rnd(real, shift)
        imag = rnd(imag, shift)
    return wrap(real, bits), wrap(imag, bits)


# TABLE WORDS

GAIN_SEED_FIELDS = (
    ("gain_i", 0, 12), ("gain_q", 12, 12),
    ("s0_i", 24, 16), ("s0_q", 40, 16),
    ("s16_i", 56, 16), ("s16_q", 72, 16),
    ("c_i", 88, 10), ("c_q", 98, 10),
    ("w_i", 108, 10), ("w_q", 118, 10),
)
STEP_FIELDS = (("k_i", 0, 16), ("k_q", 16, 16), ("kw_i", 32, 16), ("kw_q", 48, 16))


def pack_word(fields, values):
    word = 0
    for name, lsb, width in fields:
        word |= (int(values[name]) & ((1 << width) - 1)) << lsb
    return word


def unpack_word(fields, word):
    return {name: wrap((word >> lsb) & ((1 << width) - 1), width) for name, lsb, width in fields}


def table_words(tables):
    gain_seed = [pack_word(GAIN_SEED_FIELDS, {name: tables[name][a] for name, _, _ in GAIN_SEED_FIELDS})
                 for a in range(ANTENNAS)]
    step = [pack_word(STEP_FIELDS, {name: tables[name][a] for name, _, _ in STEP_FIELDS})
            for a in range(ANTENNAS)]
    return gain_seed, step


def tables_from_words(gain_seed_words, step_words):
    tables = {}
    for fields, words in ((GAIN_SEED_FIELDS, gain_seed_words), (STEP_FIELDS, step_words)):
        entries = [unpack_word(fields, word) for word in words]
        for name, _, _ in fields:
            tables[name] = np.array([entry[name] for entry in entries], np.int64)
    return tables


# VOLTAGE BEATS

def beats_from_volts(volt_i, volt_q):
    beats = []
    for beat in range(BEATS):
        word = 0
        for k in range(8):
            antenna = 8 * beat + k
            word |= ((int(volt_i[antenna]) & 15) | (int(volt_q[antenna]) & 15) << 4) << (8 * k)
        beats.append(word)
    return beats


def volts_from_beats(beats):
    antenna_bytes = np.array([(beat >> (8 * k)) & 0xFF for beat in beats for k in range(8)], np.int64)
    return wrap(antenna_bytes & 15, 4), wrap(antenna_bytes >> 4, 4)


# LANE DATAPATH

def segment_count(processors):
    return -(-PIXELS // processors)


def reload_segment(processors):
    return -(-RELOAD_PIXEL // processors)


def segment_phasors(tables, processors):
    segments = segment_count(processors)
    zuse_i = np.empty((segments, ANTENNAS), np.int64)
    zuse_q = np.empty((segments, ANTENNAS), np.int64)
    for segment in range(segments):
        base = segment * processors
        if segment == 0:
            z = (tables["s0_i"], tables["s0_q"])
        elif segment == reload_segment(processors):
            z = (tables["s16_i"], tables["s16_q"])
        zuse_i[segment], zuse_q[segment] = z

        # next segment start, one row further when the step crosses a row end
        if (base + processors) // SIDE != base // SIDE:
            step = (tables["kw_i"], tables["kw_q"])
        else:
            step = (tables["k_i"], tables["k_q"])
        z = cmul(z, step, 14, 16)
    return zuse_i, zuse_q


def sky_voltages(tables, zuse, volt_i, volt_q, processors):
    segments = zuse[0].shape[0]
    base = np.arange(segments) * processors

    # front end
    w = cmul((tables["gain_i"], tables["gain_q"]), (volt_i, volt_q), 0, 17)
    y = cmul(w, zuse, 15, 16)

    # processor array
    acc_i = np.empty((segments, processors), np.int64)
    acc_q = np.empty((segments, processors), np.int64)
    for k in range(processors):
        acc_i[:, k] = wrap(y[0].sum(axis=1), 24)
        acc_q[:, k] = wrap(y[1].sum(axis=1), 24)
        if k + 1 < processors:
            row_start = ((base + k + 1) % SIDE == 0)[:, None]
            step = (np.where(row_start, tables["w_i"], tables["c_i"]),
                    np.where(row_start, tables["w_q"], tables["c_q"]))
            y = cmul(y, step, 8, 16)

    # valid mask: slots past pixel 1023 are never written
    return acc_i.reshape(-1)[:PIXELS], acc_q.reshape(-1)[:PIXELS]


def pixel_power(acc_i, acc_q, shift):
    power = (acc_i * acc_i + acc_q * acc_q) >> shift
    return np.minimum(power, PIXEL_MAX), power > PIXEL_MAX


def integrate(pixels, power, write):
    if write:
        return power.copy(), np.zeros(power.shape, bool)
    total = pixels + power
    return np.minimum(total, PIXEL_MAX), total > PIXEL_MAX


# LANE TRANSACTIONS

class Image:
    def __init__(self, intg):
        self.intg = intg
        self.count = 0
        self.saturated = False
        self.pixels = None


class Lane:
    def __init__(self, index, processors):
        self.index = index
        self.processors = processors
        self.channel = 0
        self.running = False
        self.shift = 0
        self.tables = None
        self.zuse = None
        self.slots = []             # complete snapshots as (beats, intg), oldest first
        self.open_beats = None      # snapshot being received
        self.open_intg = 0
        self.withheld = 0
        self.framing_errors = 0
        self.stalls = 0
        self.snapshots = 0
        self.image = None           # image being accumulated
        self.ready = None           # finished image waiting for readout

    def load_tables(self, gain_seed_words, step_words):
        assert not self.running, "tables are written only while the lane is stopped"
        self.tables = tables_from_words(gain_seed_words, step_words)
        self.zuse = segment_phasors(self.tables, self.processors)

    def free_words(self):
        return BUFFER_WORDS - BEATS * len(self.slots) - len(self.open_beats or ())

    def receive(self, first, data, intg):
        """Writes one beat and returns True when its credit goes back fresh."""
        if first:
            if self.open_beats is not None:
                self.framing_errors = min(self.framing_errors + 1, COUNTER_MAX)
                self.open_beats = None
            if len(self.slots) == SLOTS:
                self.framing_errors = min(self.framing_errors + 1, COUNTER_MAX)
                return True
            self.open_beats = []
            self.open_intg = intg
        elif self.open_beats is None:
            self.framing_errors = min(self.framing_errors + 1, COUNTER_MAX)
            return True

        self.open_beats.append(data)
        if len(self.open_beats) == BEATS:
            self.slots.append((self.open_beats, self.open_intg))
            self.open_beats = None

        if self.free_words() >= CREDIT_WORDS:
            return True
        self.withheld += 1
        return False

    def release(self):
        if self.free_words() < CREDIT_WORDS:
            return 0
        released = self.withheld
        self.withheld = 0
        return released

    def start(self):
        self.running = True
        self.image = None

    def stop(self):
        """Empties the buffer, drops the open image and returns the withheld credits."""
        self.running = False
        self.slots = []
        self.open_beats = None
        self.image = None
        released = self.withheld
        self.withheld = 0
        return released

    def stream_one(self):
        """Streams the oldest complete snapshot; False when both image banks are busy."""
        beats, intg = self.slots[0]
        if self.image is None or self.image.intg != intg:
            if self.image is not None:
                if self.ready is not None:
                    self.stalls = min(self.stalls + 1, COUNTER_MAX)
                    return False
                self.ready = self.image
            self.image = Image(intg)

        volt_i, volt_q = volts_from_beats(beats)
        acc_i, acc_q = sky_voltages(self.tables, self.zuse, volt_i, volt_q, self.processors)
        power, power_saturated = pixel_power(acc_i, acc_q, self.shift)
        image = self.image
        image.pixels, sum_saturated = integrate(image.pixels, power, image.count == 0)
        image.count += 1
        image.saturated |= bool(power_saturated.any() or sum_saturated.any())

        self.slots.pop(0)
        self.snapshots = (self.snapshots + 1) & COUNTER_MAX
        return True


# TOP TRANSACTIONS

class Imager:
    """Link, steering, integration numbering and readout, one call per beat."""

    def __init__(self, processors=4):
        self.lanes = [Lane(index, processors) for index in range(LANES)]
        self.round_start = 0
        self.intg = 0
        self.sync_pending = False
        self.dropped_beats = 0
        self.credits = LINK_CREDITS     # held by the channelizer once the initial credits are out
        self.packets = []
        self.next_lane = 0

    def load_tables(self, gain_seed_words, step_words):
        for lane in self.lanes:
            lane.load_tables(gain_seed_words, step_words)

    def set_lane(self, index, channel, run, shift):
        """LANE_CTRL write; returns False where the register answers PSLVERR."""
        lane = self.lanes[index]
        if run and any(other.running and other.channel == channel
                       for other in self.lanes if other is not lane):
            return False
        if run and lane.running and channel != lane.channel:
            return False
        if lane.running and not run:
            self.credits += lane.stop()
        if run and not lane.running:
            lane.start()
        lane.channel = channel
        lane.shift = shift
        return True

    def snap_sync(self):
        self.sync_pending = True

    def send(self, first, tag, data):
        assert self.credits > 0, "beat sent without a credit"
        self.credits -= 1

        # every beat at steer_reg counts for the sync, steered or dropped
        if first and tag == self.round_start and self.sync_pending:
            self.intg = (self.intg + 1) & 0xFFFF
            self.sync_pending = False

        targets = [lane for lane in self.lanes if lane.running and lane.channel == tag]
        if not targets:
            self.dropped_beats = min(self.dropped_beats + 1, PIXEL_MAX)
            self.credits += 1
            return
        lane = targets[0]
        if lane.receive(first, data, self.intg):
            self.credits += 1
        self.credits += lane.release()

    def process(self):
        """Streams every complete snapshot and reads out every finished image."""
        while any(lane.slots for lane in self.lanes if lane.running):
            for lane in self.lanes:
                while lane.running and lane.slots and lane.stream_one():
                    self.credits += lane.release()
            self.readout()
        self.readout()

    def readout(self):
        while any(lane.ready is not None for lane in self.lanes):
            for step in range(LANES):
                lane = self.lanes[(self.next_lane + step) % LANES]
                if lane.ready is not None:
                    self.packets.append(self.packet(lane))
                    self.next_lane = (lane.index + 1) % LANES
                    break

    def packet(self, lane):
        image = lane.ready
        lane.ready = None
        header = (lane.index | lane.channel << 8 | image.intg << 16 | (image.count & 0xFFFF) << 32
                  | int(image.saturated) << 48 | PACKET_MARK << 56)
        pixels = [int(value) for value in image.pixels]
        return [header] + [pixels[2 * j] | pixels[2 * j + 1] << 32 for j in range(PIXELS // 2)]

    def credits_balanced(self):
        return self.credits + sum(lane.withheld for lane in self.lanes) == LINK_CREDITS
