#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH_DIR = ROOT / "scripts" / "four_state"
BUILD = ROOT / "build" / "four_state"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7" / "verilog"
KIT_CELLS = KIT / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_SRAMS = ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"]

COMPILE_SECONDS = 300
SIMULATE_SECONDS = 300

PASS = 0
FAIL = 1
CANNOT_RUN = 2

# OUTPUTS AND RULES
# control: known in every judged cycle, and at its stated value in reset where one is given.
# data: as control, for a data output that the interface gives a value in every cycle.
# qualified: known whenever its qualifier is 1; unknown cycles otherwise are reported only.
# free: reported only.
# The bench enforces each value rule and counts the cycles that break it as wrong.
LEVELS = {
    "silverfish": {
        "bench": "silverfish_x_tb",
        "design": "design.json",
        "models": ["macros/fakeregfile_128x64.sv"],
        "outputs": [
            ("ing_credit", "control", "0 in reset"),
            ("rd_valid", "control", "0 in reset"),
            ("rd_last", "control", ""),
            ("pready", "control", "0 in reset"),
            ("pslverr", "control", "0 in reset"),
            ("prdata", "data", "0 in reset and whenever pready is 0"),
            ("rd_data", "qualified", "rd_valid"),
            ("scan_out", "free", "no meaning in functional mode"),
        ],
    },
    "lane": {
        "bench": "lane_x_tb",
        "design": "designs/lane.json",
        "models": [],
        "outputs": [
            ("vin_credit", "control", ""),
            ("vin_release", "control", ""),
            ("cfg_ack", "control", ""),
            ("cfg_error", "control", ""),
            ("img_ready", "control", ""),
            ("img_valid", "control", ""),
            ("cfg_rdata", "qualified", "cfg_ack"),
            ("img_intg", "qualified", "img_ready"),
            ("img_count", "qualified", "img_ready"),
            ("img_flags", "qualified", "img_ready"),
            ("img_data", "qualified", "img_valid"),
            ("scan_out", "free", "no meaning in functional mode"),
        ],
    },
}

# SELF-TEST BREAKS
# Each removes the reset of one output register. With rd_ready low, rd_valid_q then never
# loads, and ready_q has no other assignment while the lane is idle, so both stay unknown.
BREAKS = {
    "silverfish": ("readout_fifo.sv", "      rd_valid_q   <= 1'b0;\n", "", "rd_valid"),
    "lane": ("image_store.sv",
             "      closing_q <= 1'b0;\n      ready_q   <= 1'b0;\n",
             "      closing_q <= 1'b0;\n",
             "img_ready"),
}

REPORT_LINE = re.compile(
    r"^FOUR_STATE output=(\w+) window=(\w+) first=(-?\d+) last=(-?\d+) checked=(\d+) high=(\d+) "
    r"unknown=(\d+) first_unknown=(-?\d+) last_unknown=(-?\d+) wrong=(\d+) first_wrong=(-?\d+)$")
END_LINE = re.compile(r"^FOUR_STATE end time_ns=([\d.]+)$")


# Icarus limits that do not change the simulated function: a whole-vector sensitivity list,
# and the kit cells' conditional path delays, which are not simulated here.
HARMLESS = re.compile(r"sorry: constant selects in always_\* processes|"
                      r"sorry: ifnone with an edge-sensitive path")


class CannotRun(Exception):
    pass


# build/ can be a link to another disk, so paths are made absolute without resolving links.
def absolute(path):
    return Path(os.path.normpath(Path(path).absolute()))


def relative(path):
    try:
        return str(absolute(path).relative_to(ROOT))
    except ValueError:
        return str(path)


# KIT MODELS
# Icarus rejects the edge-sensitive path in the fakeram specify blocks, so the run-time copy
# drops the block, which holds only zero delays and timing checks. No SRAM is written in
# these runs, so the kit models' OR write does not matter.
def kit_models(work):
    for model_file in [KIT_CELLS] + [KIT / f"{name}.v" for name in KIT_SRAMS]:
        if not model_file.is_file():
            raise CannotRun(f"kit model {model_file} is missing (FLOW_HOME={FLOW_HOME})")

    kit_dir = work / "kit"
    kit_dir.mkdir(parents=True, exist_ok=True)
    models = []
    for name in KIT_SRAMS:
        text = (KIT / f"{name}.v").read_text()
        pattern = re.compile(r"^[ \t]*specify\b.*?^[ \t]*endspecify\b[^\n]*\n", re.S | re.M)
        stripped, count = pattern.subn("", text)
        if count != 1:
            raise CannotRun(f"{KIT / name}.v has {count} specify blocks, expected exactly 1")
        copy = kit_dir / f"{name}.v"
        copy.write_text(stripped)
        models.append(copy)
    models.append(KIT_CELLS)
    return models


# DESIGN FILES
def design_files(level, rtl_dir):
    config = LEVELS[level]
    listing = json.loads((ROOT / config["design"]).read_text())
    files = []
    for pattern in listing["files"] + config["models"]:
        if pattern.startswith("rtl/"):
            full = str(Path(rtl_dir) / pattern[len("rtl/"):])
        else:
            full = str(ROOT / pattern)
        matches = sorted(glob.glob(full))
        if not matches:
            raise CannotRun(f"{relative(full)} matches no file")
        files.extend(matches)
    return files


# COMPILE AND SIMULATE
def simulate(level, rtl_dir, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")

    config = LEVELS[level]
    bench = BENCH_DIR / f"{config['bench']}.sv"
    if not bench.is_file():
        raise CannotRun(f"{relative(bench)} is missing")

    work.mkdir(parents=True, exist_ok=True)
    files = [str(bench)] + design_files(level, rtl_dir) + [str(m) for m in kit_models(work)]
    image = work / f"{level}.vvp"
    compile_log = work / f"{level}_compile.log"
    simulate_log = work / f"{level}_simulate.log"

    start = time.monotonic()
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", config["bench"], "-o", str(image)]
    try:
        result = subprocess.run(command + files, capture_output=True, text=True,
                                timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"iverilog did not finish in {COMPILE_SECONDS} s")
    compile_log.write_text(" ".join(command + files) + "\n" + result.stdout + result.stderr)
    compile_seconds = time.monotonic() - start
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if re.search(r"error|sorry|failed", line, re.I) and not HARMLESS.search(line)]
        for line in errors[:10]:
            print(f"  {line.replace(str(ROOT) + '/', '')}")
        raise CannotRun(f"iverilog exit {result.returncode}, see {relative(compile_log)}")
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip() and not HARMLESS.search(line):
            print(f"  compile: {line.replace(str(ROOT) + '/', '')}")

    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=SIMULATE_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation did not finish in {SIMULATE_SECONDS} s")
    output = result.stdout + result.stderr
    simulate_log.write_text(output)
    simulate_seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CannotRun(f"vvp exit {result.returncode}, see {relative(simulate_log)}")
    return output, compile_seconds, simulate_seconds, simulate_log


# PARSE
def parse(level, output, simulate_log):
    tallies = {}
    end_ns = None
    errors = []
    sram_warnings = 0
    for line in output.splitlines():
        match = REPORT_LINE.match(line)
        if match:
            name, window = match.group(1), match.group(2)
            values = [int(v) for v in match.group(3, 4, 5, 6, 7, 8, 9, 10, 11)]
            keys = ["first", "last", "checked", "high", "unknown", "first_unknown", "last_unknown",
                    "wrong", "first_wrong"]
            tallies[(name, window)] = dict(zip(keys, values))
            continue
        match = END_LINE.match(line)
        if match:
            end_ns = float(match.group(1))
            continue
        if line.startswith("warning: ce_in=1"):
            sram_warnings += 1
        elif re.search(r"\b(error|fatal)\b", line, re.I):
            errors.append(line)
        elif line.startswith("FOUR_STATE"):
            raise CannotRun(f"unparsed bench line in {relative(simulate_log)}: {line}")

    if end_ns is None:
        raise CannotRun(f"the bench did not reach its report, see {relative(simulate_log)}")
    for name, _, _ in LEVELS[level]["outputs"]:
        for window in ("start", "reset", "run"):
            if (name, window) not in tallies:
                raise CannotRun(f"no {window} tally for {name} in {relative(simulate_log)}")
        for window in ("reset", "run"):
            if tallies[(name, window)]["checked"] == 0:
                raise CannotRun(f"{name} was not sampled in the {window} window")
    return tallies, end_ns, errors, sram_warnings


# JUDGE
def judge(level, tallies):
    lines = []
    failed = []
    for name, kind, rule in LEVELS[level]["outputs"]:
        reset = tallies[(name, "reset")]
        run = tallies[(name, "run")]
        start = tallies[(name, "start")]
        span = (f"reset cycles {reset['first']}-{reset['last']}, "
                f"cycles {run['first']}-{run['last']} after release")
        problems = []
        if kind in ("control", "data"):
            for label, tally in (("in reset", reset), ("after release", run)):
                if tally["unknown"]:
                    problems.append(f"unknown in {tally['unknown']} of {tally['checked']} cycles "
                                    f"{label}, cycles {tally['first_unknown']}-{tally['last_unknown']}")
                if tally["wrong"]:
                    problems.append(f"not {rule} in {tally['wrong']} cycles {label}, "
                                    f"first cycle {tally['first_wrong']}")
            if start["last_unknown"] >= 0:
                known = f"known from reset cycle {start['last_unknown'] + 1}"
            else:
                known = "known from the first edge"
            note = f"{known}, {rule}, " if rule else f"{known}, "
            detail = f"{note}{span}, high in {run['high']} of {run['checked']} cycles after release"
        elif kind == "qualified":
            for label, tally in (("in reset", reset), ("after release", run)):
                if tally["wrong"]:
                    problems.append(f"unknown with {rule} = 1 in {tally['wrong']} cycles {label}, "
                                    f"first cycle {tally['first_wrong']}")
            unknown = reset["unknown"] + run["unknown"]
            checked = reset["checked"] + run["checked"]
            detail = (f"unknown in {unknown} of {checked} cycles, judged only with {rule} = 1, "
                      f"{span}")
        else:
            unknown = reset["unknown"] + run["unknown"]
            checked = reset["checked"] + run["checked"]
            detail = f"unknown in {unknown} of {checked} cycles, not judged ({rule})"

        if kind == "free":
            verdict = "info"
        elif problems:
            verdict = "FAIL"
            failed.append(name)
            detail = "; ".join(problems)
        else:
            verdict = "pass"
        lines.append(f"four-state {level} {name:<12} {kind:<9} {verdict:<4} {detail}")
    return lines, failed


def check_level(level, rtl_dir, tag):
    work = BUILD / tag
    try:
        output, compile_seconds, simulate_seconds, simulate_log = simulate(level, rtl_dir, work)
        tallies, end_ns, errors, sram_warnings = parse(level, output, simulate_log)
    except CannotRun as reason:
        print(f"four-state {level}: CANNOT RUN, {reason}")
        return CANNOT_RUN, []

    lines, failed = judge(level, tallies)
    for line in lines:
        print(line)
    print(f"four-state {level}: {end_ns:.1f} ns simulated, compile {compile_seconds:.1f} s, "
          f"simulation {simulate_seconds:.1f} s, {sram_warnings} kit SRAM warnings of an unknown "
          f"address or write enable, log {relative(simulate_log)}")
    for line in errors[:10]:
        print(f"  {line}")
    if errors:
        print(f"four-state {level}: FAIL, the simulation reported {len(errors)} errors")
        return FAIL, failed
    if failed:
        print(f"four-state {level}: FAIL, unknown or wrong: {' '.join(failed)}")
        return FAIL, failed
    print(f"four-state {level}: PASS")
    return PASS, failed


def check(levels, rtl_dir, tag):
    worst = PASS
    for level in levels:
        status, _ = check_level(level, rtl_dir, f"{tag}/{level}")
        worst = max(worst, status)
    return worst


# SELF-TEST
# A break that does not match exactly once stops the self-test, because the copy would then
# test nothing or the wrong register.
def broken_copy(level, rtl_dir):
    file_name, old, new, _ = BREAKS[level]
    rtl_copy = BUILD / "selftest" / level / "rtl"
    if rtl_copy.exists():
        shutil.rmtree(rtl_copy)
    rtl_copy.mkdir(parents=True)
    sources = sorted(rtl_dir.glob("*.sv"))
    if not sources:
        raise CannotRun(f"{relative(rtl_dir)} holds no RTL")
    for source in sources:
        shutil.copy2(source, rtl_copy / source.name)
    target = rtl_copy / file_name
    if not target.is_file():
        raise CannotRun(f"{relative(rtl_dir)}/{file_name} is missing")
    text = target.read_text()
    count = text.count(old)
    if count != 1:
        raise CannotRun(f"the break for {level} matches {count} times in "
                        f"{relative(rtl_dir)}/{file_name}, expected exactly 1")
    target.write_text(text.replace(old, new))
    return rtl_copy


def selftest(levels, rtl_dir, tag):
    problems = []
    worst = FAIL
    for level in levels:
        expected = BREAKS[level][3]
        print(f"=== {level}, broken copy without the reset of {expected}")
        try:
            rtl_copy = broken_copy(level, rtl_dir)
        except CannotRun as reason:
            print(f"four-state selftest: CANNOT RUN, {reason}")
            return CANNOT_RUN
        status, failed = check_level(level, rtl_copy, f"selftest/{level}")
        if status == CANNOT_RUN:
            worst = CANNOT_RUN
        if status != FAIL or expected not in failed:
            problems.append(f"{level} broken copy gave exit {status} with {failed or 'no'} failed "
                            f"outputs, expected a failure of {expected}")

        print(f"=== {level}, RTL {relative(rtl_dir)}")
        status, _ = check_level(level, rtl_dir, f"{tag}/{level}")
        if status == CANNOT_RUN:
            worst = CANNOT_RUN
        if status != PASS:
            problems.append(f"{level} RTL {relative(rtl_dir)} gave exit {status}, expected a pass")

    for problem in problems:
        print(f"four-state selftest: {problem}")
    return worst if problems else PASS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), action="append")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder to check")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    levels = args.level or ["silverfish", "lane"]

    start = time.monotonic()
    rtl_dir = absolute(args.rtl)
    tag = "rtl" if rtl_dir == ROOT / "rtl" else "other/" + relative(rtl_dir).strip("/").replace("/", "_")
    if args.selftest:
        status = selftest(levels, rtl_dir, tag)
        name = "four-state selftest"
        meaning = "each broken copy fails on its own output and the RTL passes"
    else:
        status = check(levels, rtl_dir, tag)
        name = "four-state"
        meaning = "no judged output unknown"
    verdict = {PASS: f"PASS, {meaning}", FAIL: "FAIL", CANNOT_RUN: "FAIL, could not run"}[status]
    print(f"{name}: {verdict} ({', '.join(levels)}, RTL {relative(rtl_dir)}, "
          f"{time.monotonic() - start:.0f} s)")
    sys.exit(status)


if __name__ == "__main__":
    main()
