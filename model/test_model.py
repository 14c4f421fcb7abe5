#!/usr/bin/env python3
import os

# One BLAS thread is faster than many for these sizes and keeps the machine free for others.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys

import numpy as np

from imager import (BEATS, LINK_CREDITS, PIXEL_MAX, PIXELS, SIDE, Imager, beats_from_volts, cmul, integrate,
                    pixel_power, reload_segment, rnd, segment_count, segment_phasors, sky_voltages,
                    table_words, wrap)
from station import Station

STATION = Station()
VOLT_I, VOLT_Q = STATION.snapshots(4)


def pixel_reference(tables, zuse, volt_i, volt_q, processors, pixel):
    """One pixel from scalar integers, walking the array slot by slot."""
    segment, slot = divmod(pixel, processors)
    total_i = total_q = 0
    for a in range(len(volt_i)):
        g = (int(tables["gain_i"][a]), int(tables["gain_q"][a]))
        z = (int(zuse[0][segment, a]), int(zuse[1][segment, a]))
        y = cmul(cmul(g, (int(volt_i[a]), int(volt_q[a])), 0, 16), z, 15, 16)
        for k in range(slot):
            name = "w" if (segment * processors + k + 1) % SIDE == 0 else "c"
            y = cmul(y, (int(tables[name + "_i"][a]), int(tables[name + "_q"][a])), 8, 16)
        total_i += y[0]
        total_q += y[1]
    return wrap(total_i, 24), wrap(total_q, 24)


def workload_imager(processors, shift, snapshots, syncs):
    imager = Imager(processors)
    imager.round_start = 5
    imager.load_tables(*table_words(STATION.tables(processors)))
    assert imager.set_lane(0, 5, True, shift)
    for snapshot in snapshots:
        if snapshot in syncs:
            imager.snap_sync()
        for beat, data in enumerate(beats_from_volts(VOLT_I[snapshot], VOLT_Q[snapshot])):
            imager.send(beat == 0, 5, data)
        imager.process()
    return imager


def test_rounding_and_wrap():
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-2, 1) == -1
    assert wrap(32768, 16) == -32768 and wrap(-32769, 16) == 32767 and wrap(5, 16) == 5

    # w is exact: it needs a 17th bit only for wQ at g = v = -1 - 1j
    extremes = np.array([-2048, -2047, 0, 2046, 2047])
    volts = np.arange(-8, 8)
    g_i, g_q, v_i, v_q = np.meshgrid(extremes, extremes, volts, volts, indexing="ij")
    exact_i = g_i * v_i - g_q * v_q
    exact_q = g_i * v_q + g_q * v_i
    w_i, w_q = cmul((g_i, g_q), (v_i, v_q), 0, 17)
    assert (w_i == exact_i).all() and (w_q == exact_q).all()
    beyond = (exact_i > 32767) | (exact_q > 32767) | (exact_i < -32768) | (exact_q < -32768)
    assert beyond.sum() == 1
    assert exact_q[beyond][0] == 32768 and g_i[beyond][0] == g_q[beyond][0] == -2048


def test_recursion_tracks_exact_phasors():
    for processors in range(3, 7):
        tables = STATION.tables(processors)
        zuse = segment_phasors(tables, processors)
        reload = reload_segment(processors)
        assert (zuse[0][0] == tables["s0_i"]).all() and (zuse[1][reload] == tables["s16_q"]).all()
        assert processors * reload >= 512 > processors * (reload - 1)

        # each step adds at most one rounding and one step quantization of 2^-15 per part
        starts = np.arange(segment_count(processors)) * processors
        exact = STATION.phasor(starts)
        error = np.abs((zuse[0] + 1j * zuse[1]) / 2.0 ** 14 - exact)
        steps = np.where(np.arange(len(starts)) < reload, np.arange(len(starts)), np.arange(len(starts)) - reload)
        bound = (2 * steps + 1) * np.sqrt(2) * 2.0 ** -15
        assert (error <= bound[:, None]).all()


def test_array_and_valid_mask():
    for processors in (3, 5):
        tables = STATION.tables(processors)
        zuse = segment_phasors(tables, processors)
        acc_i, acc_q = sky_voltages(tables, zuse, VOLT_I[0], VOLT_Q[0], processors)
        assert len(acc_i) == PIXELS and segment_count(processors) * processors > PIXELS
        for pixel in (0, 1, 2, 30, 31, 32, 33, 63, 64, 511, 512, 513, 514, 515, 516, 1020, 1021, 1022, 1023):
            assert pixel_reference(tables, zuse, VOLT_I[0], VOLT_Q[0], processors, pixel) == \
                (acc_i[pixel], acc_q[pixel])

    # slots past pixel 1023 at P = 3 must not add into pixels 0 and 1
    shift = 9
    imager = workload_imager(3, shift, (0, 1, 2), syncs=(0, 2))
    (packet,) = imager.packets
    assert packet[0] >> 32 & 0xFFFF == 2
    tables = STATION.tables(3)
    zuse = segment_phasors(tables, 3)
    power = [pixel_power(*sky_voltages(tables, zuse, VOLT_I[s], VOLT_Q[s], 3), shift)[0] for s in (0, 1)]
    expected = power[0] + power[1]
    pixels = np.array([word >> half & 0xFFFFFFFF for word in packet[1:] for half in (0, 32)])
    assert (pixels == expected).all()


def test_saturation():
    assert integrate(np.array([PIXEL_MAX - 1]), np.array([5]), False)[0][0] == PIXEL_MAX
    assert integrate(np.array([PIXEL_MAX - 1]), np.array([5]), True)[0][0] == 5
    power, saturated = pixel_power(np.array([-(1 << 23), 1 << 16]), np.array([-(1 << 23), 0]), 0)
    assert power[0] == PIXEL_MAX and saturated.tolist() == [True, True]
    assert pixel_power(np.array([-(1 << 23)]), np.array([-(1 << 23)]), 15)[0][0] == PIXEL_MAX
    assert pixel_power(np.array([-(1 << 23)]), np.array([-(1 << 23)]), 16)[0][0] == 1 << 31

    # a shift of 0 saturates the bright pixels and flags the image
    imager = workload_imager(4, 0, (0, 1), syncs=(0, 1))
    header = imager.packets[0][0]
    assert header >> 48 & 1 == 1
    assert any(word & 0xFFFFFFFF == PIXEL_MAX for word in imager.packets[0][1:])
    clean = workload_imager(4, 9, (0, 1), syncs=(0, 1))
    assert clean.packets[0][0] >> 48 & 1 == 0


def test_credits_and_framing():
    imager = Imager(4)
    imager.load_tables(*table_words(STATION.tables(4)))
    assert imager.set_lane(2, 40, True, 9)
    assert not imager.set_lane(3, 40, True, 9)
    assert not imager.set_lane(2, 41, True, 9)
    beats = beats_from_volts(VOLT_I[0], VOLT_Q[0])

    # unknown channel and a stray middle beat
    imager.send(True, 41, beats[0])
    imager.send(False, 40, beats[1])
    assert imager.dropped_beats == 1 and imager.lanes[2].framing_errors == 1
    assert imager.credits == LINK_CREDITS

    # a partial snapshot is discarded by the next first beat
    for beat in range(5):
        imager.send(beat == 0, 40, beats[beat])
    assert imager.lanes[2].free_words() == 256 - 5
    imager.send(True, 40, beats[0])
    assert imager.lanes[2].framing_errors == 2 and imager.lanes[2].free_words() == 256 - 1
    for beat in range(1, BEATS):
        imager.send(False, 40, beats[beat])

    # fill the buffer without streaming: the last 8 credits are withheld
    lane = imager.lanes[2]
    for _ in range(7):
        for beat in range(BEATS):
            imager.send(beat == 0, 40, beats[beat])
    assert lane.free_words() == 0 and lane.withheld == LINK_CREDITS and imager.credits == 0
    assert imager.credits_balanced()

    # streaming frees the words and releases every withheld credit
    imager.process()
    assert lane.withheld == 0 and imager.credits == LINK_CREDITS and lane.snapshots == 8

    # stopping a back-pressured lane returns its credits
    for _ in range(8):
        for beat in range(BEATS):
            imager.send(beat == 0, 40, beats[beat])
    assert imager.credits == 0
    assert imager.set_lane(2, 40, False, 9)
    assert imager.credits == LINK_CREDITS and lane.free_words() == 256 and lane.image is None


def test_integration_numbering():
    imager = Imager(4)
    imager.load_tables(*table_words(STATION.tables(4)))
    imager.round_start = 16
    for index in range(2):
        assert imager.set_lane(index, 16 + index, True, 9)

    # the pulse arrives during lane 1's snapshot and takes effect at lane 0's next first beat
    received = []
    for round_index in range(3):
        for index in range(2):
            for beat, data in enumerate(beats_from_volts(VOLT_I[round_index], VOLT_Q[round_index])):
                if round_index == 1 and index == 1 and beat == 3:
                    imager.snap_sync()
                imager.send(beat == 0, 16 + index, data)
            received.append(imager.lanes[index].slots[-1][1])
        imager.process()
    assert received == [0, 0, 0, 0, 1, 1]
    assert [(packet[0] & 7, packet[0] >> 16 & 0xFFFF, packet[0] >> 32 & 0xFFFF) for packet in imager.packets] == \
        [(0, 0, 2), (1, 0, 2)]
    assert all(packet[0] >> 56 == 0xA5 and len(packet) == 513 for packet in imager.packets)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
