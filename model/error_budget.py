#!/usr/bin/env python3
import os

# One BLAS thread is faster than many for these sizes and keeps the machine free for others.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import time

import numpy as np

from generate_cases import SNAPSHOTS, choose_shift
from imager import PIXELS, SIDE, pixel_power, segment_count, segment_phasors, sky_voltages
from station import Station


def phasor_error(station, tables, zuse, processors):
    """Largest distance of the pixel phasor that the array applies from the exact one."""
    pixel = np.arange(segment_count(processors) * processors)
    segment, k = np.divmod(pixel, processors)
    phasor = (zuse[0][segment] + 1j * zuse[1][segment]) / 2.0 ** 14
    column = (tables["c_i"] + 1j * tables["c_q"]) / 256.0
    wrap_step = (tables["w_i"] + 1j * tables["w_q"]) / 256.0
    for step in range(1, processors):
        moving = k >= step
        row_start = (segment * processors + step) % SIDE == 0
        factor = np.where(row_start[:, None], wrap_step, column)
        phasor[moving] *= factor[moving]
    seed_error = np.abs(phasor[k == 0] - station.pixel_phasors[pixel[k == 0]]).max()
    return seed_error, np.abs(phasor[:PIXELS] - station.pixel_phasors).max()


def budget(station, volt_i, volt_q, processors, shift):
    tables = station.tables(processors)
    zuse = segment_phasors(tables, processors)
    voltage_error = []
    pixel_error = []
    amplitude = []
    for snapshot in range(len(volt_i)):
        acc_i, acc_q = sky_voltages(tables, zuse, volt_i[snapshot], volt_q[snapshot], processors)
        ideal = station.ideal_sky(volt_i[snapshot], volt_q[snapshot])
        ideal_pixel = np.abs(ideal) ** 2 / 2.0 ** shift
        pixel = pixel_power(acc_i, acc_q, shift)[0]
        voltage_error.append(np.abs(acc_i + 1j * acc_q - ideal))
        pixel_error.append((pixel - ideal_pixel) / ideal_pixel.max())
        amplitude.append(np.abs(ideal))
    voltage_error = np.array(voltage_error)
    pixel_error = np.abs(np.array(pixel_error))
    by_processor = [np.sqrt(np.mean(voltage_error[:, k::processors] ** 2)) for k in range(processors)]
    return {
        "voltage_max": voltage_error.max(),
        "voltage_rms": np.sqrt(np.mean(voltage_error ** 2)),
        "voltage_relative": np.sqrt(np.mean(voltage_error ** 2) / np.mean(np.array(amplitude) ** 2)),
        "first_rms": by_processor[0],
        "last_rms": by_processor[-1],
        "pixel_max": pixel_error.max(),
        "pixel_rms": np.sqrt(np.mean(pixel_error ** 2)),
        "phasor": phasor_error(station, tables, zuse, processors),
    }


def main():
    started = time.time()
    station = Station()
    volt_i, volt_q = station.snapshots(SNAPSHOTS)
    shift = choose_shift(station, volt_i, volt_q)
    print(f"{SNAPSHOTS} snapshots, one image each, shift {shift}")
    print("P   sky voltage error (LSB 2^-10)          pixel error (of peak)   phasor error")
    print("    max     rms    rms/rms   k=0    k=P-1   max        rms          seed       pixel")
    for processors in range(3, 7):
        row = budget(station, volt_i, volt_q, processors, shift)
        print(f"{processors}  {row['voltage_max']:6.0f}  {row['voltage_rms']:6.1f}  {row['voltage_relative']:.2e}"
              f"  {row['first_rms']:5.1f}  {row['last_rms']:5.1f}"
              f"   {row['pixel_max']:.2e}   {row['pixel_rms']:.2e}"
              f"     {row['phasor'][0]:.2e}   {row['phasor'][1]:.2e}")
    print(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
