#!/usr/bin/env python3
import os

# One BLAS thread is faster than many for these sizes and keeps the machine free for others.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import math
import pathlib
import sys
import time

from imager import LANES, PIXEL_MAX, Imager, beats_from_volts, segment_phasors, sky_voltages, table_words
from station import Station

BUILT_PROCESSORS = 4
SNAPSHOTS = 64
CHANNEL_BASE = 16
ROUNDS = 7
SYNC_ROUNDS = (0, 1, 3, 6)
INTEGRATIONS = ((0,), (1, 2), (3, 4, 5), (6,))  # rounds of integrations A to D
READ_OUT = 3                                    # A, B and C end within the workload
MIN_MARGIN = 2.0                                # one bit of headroom on the largest pixel


def workload_snapshot(lane, round_index):
    return ROUNDS * lane + round_index


def choose_shift(station, volt_i, volt_q):
    """Smallest power shift that leaves the largest workload pixel MIN_MARGIN below full scale."""
    tables = station.tables(BUILT_PROCESSORS)
    zuse = segment_phasors(tables, BUILT_PROCESSORS)
    raw = {}
    for lane in range(LANES):
        for round_index in range(ROUNDS):
            snapshot = workload_snapshot(lane, round_index)
            acc_i, acc_q = sky_voltages(tables, zuse, volt_i[snapshot], volt_q[snapshot], BUILT_PROCESSORS)
            raw[snapshot] = acc_i * acc_i + acc_q * acc_q

    for shift in range(32):
        peak = max(int(sum(raw[workload_snapshot(lane, j)] >> shift for j in rounds).max())
                   for lane in range(LANES) for rounds in INTEGRATIONS)
        if PIXEL_MAX / peak >= MIN_MARGIN:
            return shift
    raise ValueError("no shift keeps the workload clear of saturation")


def run_workload(processors, gain_seed, step, beats, shift):
    imager = Imager(processors)
    imager.round_start = CHANNEL_BASE
    imager.load_tables(gain_seed, step)
    for lane in range(LANES):
        assert imager.set_lane(lane, CHANNEL_BASE + lane, True, shift)

    for round_index in range(ROUNDS):
        if round_index in SYNC_ROUNDS:
            imager.snap_sync()
        for lane in range(LANES):
            for beat, data in enumerate(beats[workload_snapshot(lane, round_index)]):
                imager.send(beat == 0, CHANNEL_BASE + lane, data)
        imager.process()

    assert imager.credits_balanced()
    assert imager.dropped_beats == 0
    assert all(lane.framing_errors == 0 and lane.stalls == 0 for lane in imager.lanes)
    return imager.packets


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bench data files.")
    parser.add_argument("--processors", type=int, default=BUILT_PROCESSORS, choices=range(3, 7))
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()
    started = time.time()

    station = Station()
    volt_i, volt_q = station.snapshots(SNAPSHOTS)
    beats = [beats_from_volts(volt_i[snapshot], volt_q[snapshot]) for snapshot in range(SNAPSHOTS)]
    gain_seed, step = table_words(station.tables(args.processors))
    shift = choose_shift(station, volt_i, volt_q)

    packets = run_workload(args.processors, gain_seed, step, beats, shift)
    by_image = {(packet[0] & 7, (packet[0] >> 16) & 0xFFFF): packet for packet in packets}
    images = []
    for lane in range(LANES):
        for intg in range(1, READ_OUT + 1):
            images.extend(by_image[(lane, intg)])
    assert len(packets) == LANES * READ_OUT

    peak = max(word >> shift_half & 0xFFFFFFFF for packet in packets for word in packet[1:]
               for shift_half in (0, 32))
    flagged = sum(packet[0] >> 48 & 1 for packet in packets)

    args.output.mkdir(parents=True, exist_ok=True)
    write_hex(args.output / "gain_seed.hex", gain_seed, 32)
    write_hex(args.output / "step.hex", step, 16)
    write_hex(args.output / "volt.hex", [word for snapshot in beats for word in snapshot], 16)
    write_hex(args.output / "shift.hex", [shift], 2)
    write_hex(args.output / "workload_images.hex", images, 16)

    print(f"processors {args.processors}, output {args.output}")
    print(f"shift {shift}, largest workload pixel {peak} ({peak / PIXEL_MAX:.3f} of full scale), "
          f"margin x{PIXEL_MAX / peak:.2f} ({math.log2(PIXEL_MAX / peak):.2f} bits), "
          f"saturated packets {flagged}")
    print(f"done in {time.time() - started:.1f} s")
    return 0 if flagged == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
