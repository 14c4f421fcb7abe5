#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LANE_RESULTS = ROOT / "build/lane/results/asap7/lane/base"
TOP_RESULTS = ROOT / "build/silverfish/results/asap7/silverfish/base"
MACRO_LIBERTY = ROOT / "build/lane/macros"
BUILD = ROOT / "build/flat_timing"

FINAL_STAGE = "6_final"
CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
MODES = ("func", "shift")
VT_LIST = "LVT RVT SLVT"      # ASAP7_USE_VT of both levels
THREADS = 4                   # for all sessions together
KIT_VIEWS = 15                # five cell groups in three threshold voltages
SELFTEST_PERIOD_PS = 465.0    # half the base period
TOLERANCE_PS = 0.01

# Register groups that cross the lane edge, as the session script names its reports.
CROSSINGS = ("top_to_lane", "lane_to_top")
REVIEW_PATHS = ("steer_to_u_lane3", "u_lane3_to_credit", "steer_to_u_lane7", "u_lane7_to_credit")

# Clock groups of the session script. Skew across the lane edge is held to the port-register
# share of the period lane by lane, over the registers on one lane's crossing paths in each
# direction. Across all lanes a pair can share no path, so those groups and the rest are
# reported only.
LANES = tuple(f"u_lane{number}" for number in range(8))
CLOCK_GROUPS = ("top", "lanes", "all")
SKEW_GROUPS = ("steer_to_lanes", "lanes_to_top")
STEER_GROUPS = tuple(f"steer_to_{lane}" for lane in LANES)
RETURN_GROUPS = tuple(f"{lane}_to_top" for lane in LANES)
LANE_SKEW_GROUPS = STEER_GROUPS + RETURN_GROUPS
SKEW_SHARE = 0.05

PASS = 0
FAIL = 1
CANNOT_RUN = 2
DRY_RUN = 3


class CannotRun(Exception):
    pass


# INPUTS
def kit_liberty(corner):
    makefile = (f"include {PLATFORM}/config.mk\n"
                f"print:\n\t@echo $({CORNER_LISTS[corner]})\n")
    environment = {"PATH": os.environ["PATH"], "HOME": os.environ.get("HOME", "/")}
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", f"PLATFORM_DIR={PLATFORM}",
                             f"ASAP7_USE_VT={VT_LIST}", "print"],
                            input=makefile, capture_output=True, text=True, env=environment)
    files = result.stdout.split()
    if result.returncode or len(files) != KIT_VIEWS:
        raise CannotRun(f"the kit's {CORNER_LISTS[corner]} list did not come out of {PLATFORM}/config.mk "
                        f"({len(files)} files): {result.stderr.strip()}")
    return [pathlib.Path(name) for name in files]


def stage_number(stage):
    match = re.match(r"(\d+)_", stage)
    if not match:
        raise CannotRun(f"{stage} is not a flow stage such as 3_place or 6_final")
    return int(match.group(1))


def run_tool(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


def top_from_database(args, work):
    odb = args.top_run / f"{args.top_stage}.odb"
    if not odb.is_file():
        raise CannotRun(f"missing {odb}")

    # The flow may rewrite the database while it runs, so a copy is read.
    copy = work / odb.name
    shutil.copyfile(odb, copy)
    netlist = work / f"silverfish_{args.top_stage}.v"
    spef = work / f"silverfish_{args.top_stage}_estimate.spef" if args.top_estimate else None
    environment = dict(os.environ, FLAT_ODB=str(copy), FLAT_NETLIST=str(netlist),
                       FLAT_ESTIMATE=str(spef or ""), FLAT_RC=str(PLATFORM / "setRC.tcl"),
                       FLAT_LIBERTY=" ".join(str(name) for name in kit_liberty("slow")))
    run_tool(["openroad", "-exit", "-no_splash", "-threads", "1", str(HERE / "top_netlist.tcl")],
             work / "top_netlist.log", args.timeout, environment)
    return netlist, spef


def resolve_inputs(args, work):
    inputs = {
        "lane netlist": args.lane_netlist or args.lane_run / "6_final.v",
        "lane parasitics": args.lane_spef or args.lane_run / "6_final.spef",
    }
    macros = sorted(MACRO_LIBERTY.glob("*.lib"))
    if len(macros) != 4:
        raise CannotRun(f"{MACRO_LIBERTY} holds {len(macros)} macro views, 4 expected")

    final = args.top_stage == FINAL_STAGE
    if final:
        inputs["top netlist"] = args.top_netlist or args.top_run / f"{FINAL_STAGE}.v"
        inputs["top parasitics"] = args.top_spef or args.top_run / f"{FINAL_STAGE}.spef"
    for name, path in inputs.items():
        if not pathlib.Path(path).is_file():
            raise CannotRun(f"missing {name}: {path}")

    if not final:
        stage_number(args.top_stage)
        database = args.top_run / f"{args.top_stage}.odb"
        inputs["top database"] = database
        inputs["top netlist"], inputs["top parasitics"] = top_from_database(args, work)

    liberty = {corner: kit_liberty(corner) + macros for corner in args.corners}
    return inputs, liberty


def input_lines(inputs, liberty):
    lines = []
    for name, path in inputs.items():
        if not path:
            lines.append(f"  {name}: none")
            continue
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(pathlib.Path(path).stat().st_mtime))
        lines.append(f"  {name}: {path} ({stamp})")
    for corner, files in liberty.items():
        lines.append(f"  {corner} Liberty: {len(files)} files from {PLATFORM / 'lib/NLDM'} and {MACRO_LIBERTY}")
    return lines


def changed_inputs(inputs, started):
    # The top's database is read from a copy, the rest where the flow writes them.
    read_in_place = ("lane netlist", "lane parasitics", "top netlist", "top parasitics")
    return [f"{name} {inputs[name]} changed during the run" for name in read_in_place
            if inputs[name] and pathlib.Path(inputs[name]).stat().st_mtime > started]


def dry_run_note(args, inputs):
    if args.top_stage == FINAL_STAGE:
        return ""
    parasitics = ("top parasitics are placement estimates" if inputs["top parasitics"]
                  else "no top parasitics")
    note = f"DRY RUN: top {args.top_stage} netlist, {parasitics}"
    if stage_number(args.top_stage) < 4:
        note += ", top clock tree modeled"
    return note


# SESSIONS
def run_session(args, inputs, liberty, corner, mode, threads, work, script_name="flat_timing.tcl",
                extra=None):
    reports = work / f"{corner}_{mode}"
    shutil.rmtree(reports, ignore_errors=True)
    reports.mkdir(parents=True)
    unbuilt = args.top_stage != FINAL_STAGE and stage_number(args.top_stage) < 4
    environment = dict(
        os.environ,
        FLAT_ROOT=str(ROOT),
        FLAT_CORNER=corner,
        FLAT_MODE=mode,
        FLAT_REPORTS=str(reports),
        FLAT_LIBERTY=" ".join(str(name) for name in liberty[corner]),
        FLAT_LANE_NETLIST=str(inputs["lane netlist"]),
        FLAT_LANE_SPEF=str(inputs["lane parasitics"]),
        FLAT_TOP_NETLIST=str(inputs["top netlist"]),
        FLAT_TOP_SPEF=str(inputs["top parasitics"] or ""),
        FLAT_PERIOD="" if args.period is None else f"{args.period:g}",
        FLAT_UNBUILT_TOP_CLOCK="1" if unbuilt else "0",
        **(extra or {}),
    )
    # sta reads its script line by line as it runs, so each session runs its own copy.
    script = reports / script_name
    shutil.copyfile(HERE / script_name, script)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    log = reports / "sta.log"
    timed_out = threading.Event()
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env=environment, start_new_session=True)

        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(args.timeout, stop)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    return {
        "corner": corner,
        "mode": mode,
        "reports": reports,
        "log": log,
        "exit": process.returncode,
        "timed_out": timed_out.is_set(),
        "seconds": time.monotonic() - start,
        "memory_gb": usage.ru_maxrss / 1024 / 1024,
    }


# REPORTS
STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
TOTAL = re.compile(r"^(worst slack|tns) (max|min) (-?\d+\.\d+)\s*$")
CLOCK = re.compile(r"^(clk|pclk)\s+(\d+\.\d+)\s+\d+\.\d+\s+\d+\.\d+\s*$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
ERROR = re.compile(r"^(Error|\[ERROR)")
SETUP_WARNING = re.compile(r"^Warning: There (?:are|is) (\d+) (.+?)\.$")


def parse_paths(path):
    if not path.is_file():
        raise CannotRun(f"missing report {path}")
    paths = []
    current = None
    for line in path.read_text().splitlines():
        match = STARTPOINT.match(line)
        if match:
            if current:
                raise CannotRun(f"{path}: path from {current['start']} has no slack line")
            current = {"start": match.group(1)}
            continue
        match = ENDPOINT.match(line)
        if match and current:
            current["end"] = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            if not current or "end" not in current:
                raise CannotRun(f"{path}: slack line without its start and end")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current:
        raise CannotRun(f"{path}: path from {current['start']} has no slack line")
    if not paths:
        raise CannotRun(f"{path}: no path reported")
    return min(paths, key=lambda item: item["slack"])


def parse_totals(path):
    if not path.is_file():
        raise CannotRun(f"missing report {path}")
    totals = {}
    for line in path.read_text().splitlines():
        match = TOTAL.match(line)
        if match:
            totals[(match.group(1), match.group(2))] = float(match.group(3))
    if len(totals) != 4:
        raise CannotRun(f"{path}: {len(totals)} of the 4 totals found")
    return totals


def parse_annotation(path):
    if not path.is_file():
        raise CannotRun(f"missing report {path}")
    names = {}
    counts = {}
    kind = None
    for line in path.read_text().splitlines():
        match = ANNOTATION.match(line)
        if match:
            kind = match.group(2)
            counts[kind] = int(match.group(1))
            names[kind] = []
        elif kind and re.match(r"^ \S", line):
            # Drivers stand one space in, and the loads left out of a partial network two.
            names[kind].append(line.strip())
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise CannotRun(f"{path}: annotation counts not found")
    for kind, count in counts.items():
        if count != len(names[kind]):
            raise CannotRun(f"{path}: {count} {kind} drivers counted, {len(names[kind])} listed")
    return names


def annotation_gaps(names, open_drivers, top_parasitics):
    unannotated = [name for name in names["unannotated"] if name not in open_drivers]
    if top_parasitics:
        return unannotated + names["partially unannotated"]
    # Without the top's SPEF only the lanes' own nets are judged.
    return [name for name in unannotated if name.startswith("u_lane")]


def parse_names(path):
    if not path.is_file():
        raise CannotRun(f"missing report {path}")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def parse_check_setup(path, held_open):
    # A test enable made unknown has no arrival, since scan_en is constant, so check_setup lists
    # it as an unconstrained endpoint. Those pins, and only those, are passed over.
    if not path.is_file():
        raise CannotRun(f"missing report {path}")
    warnings = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("  "):
            if not warnings:
                raise CannotRun(f"{path}: pin {line.strip()} before any warning")
            warnings[-1][2].append(line.strip())
            continue
        match = SETUP_WARNING.match(line)
        if not match:
            raise CannotRun(f"{path}: unread line {line!r}")
        warnings.append((int(match.group(1)), match.group(2), []))

    findings = []
    for count, kind, pins in warnings:
        if pins and len(pins) != count:
            raise CannotRun(f"{path}: {count} {kind} counted, {len(pins)} listed")
        if kind.startswith("unconstrained endpoint"):
            pins = [pin for pin in pins if pin not in held_open]
            if not pins:
                continue
            count = len(pins)
        findings.append(f"{count} {kind}" + (f" (such as {pins[0]})" if pins else ""))
    return findings


CLOCK_LINE = re.compile(r"^(\w+) sinks=(\d+) other=(\d+)((?: \w+=\S+)*)$")
CLOCK_NUMBERS = ("latest", "earliest", "skew", "pair_skew")
CLOCK_PINS = ("latest_at", "earliest_at", "skew_last", "skew_first", "pair_last", "pair_first")
PAIR_FIELDS = ("pairs", "pair_skew", "pair_last", "pair_first")


def parse_clock(path):
    if not path.is_file():
        raise CannotRun(f"missing report {path}")
    groups = {}
    for line in path.read_text().splitlines():
        match = CLOCK_LINE.match(line)
        if not match:
            raise CannotRun(f"{path}: unread line {line!r}")
        name = match.group(1)
        if name in groups:
            raise CannotRun(f"{path}: {name} reported twice")
        fields = dict(item.split("=", 1) for item in match.group(4).split())
        group = {"sinks": int(match.group(2)), "other": int(match.group(3))}
        crossing = name in SKEW_GROUPS + LANE_SKEW_GROUPS
        wanted = ((("latest", "earliest", "skew", "latest_at", "earliest_at", "skew_last", "skew_first")
                   if group["sinks"] else ()) + (("launch", "capture") if crossing else ())
                  + (PAIR_FIELDS if name in LANE_SKEW_GROUPS else ()))
        if set(fields) != set(wanted):
            raise CannotRun(f"{path}: {name} has the fields {sorted(fields)}, {sorted(wanted)} expected")
        for key in CLOCK_NUMBERS:
            if key in fields:
                try:
                    group[key] = float(fields[key])
                except ValueError:
                    raise CannotRun(f"{path}: {name} {key}={fields[key]}")
        for key in CLOCK_PINS:
            if key in fields:
                group[key] = fields[key]
        for key in ("launch", "capture", "pairs"):
            if key in fields:
                if not fields[key].isdigit():
                    raise CannotRun(f"{path}: {name} {key}={fields[key]}")
                group[key] = int(fields[key])
        groups[name] = group

    missing = [name for name in CLOCK_GROUPS + SKEW_GROUPS + LANE_SKEW_GROUPS if name not in groups]
    if missing:
        raise CannotRun(f"{path}: no line for {', '.join(missing)}")
    unknown = sorted(set(groups) - set(CLOCK_GROUPS + SKEW_GROUPS + LANE_SKEW_GROUPS))
    if unknown:
        raise CannotRun(f"{path}: unknown groups {', '.join(unknown)}")
    for name, group in groups.items():
        if not group["sinks"]:
            raise CannotRun(f"{path}: no register of {name} is clocked by clk")
        if "launch" in group and not (group["launch"] and group["capture"]):
            raise CannotRun(f"{path}: {name} has {group['launch']} launching and {group['capture']} "
                            f"capturing registers")
        if name in LANE_SKEW_GROUPS and not group["pairs"]:
            raise CannotRun(f"{path}: {name} has no register pair on a crossing path")
    return groups


def judge_clock(path, period):
    groups = parse_clock(path)
    unclocked = [f"{name} ({groups[name]['other']})" for name in SKEW_GROUPS + LANE_SKEW_GROUPS
                 if groups[name]["other"]]
    limit = SKEW_SHARE * period
    misses = [f"{name} skew {groups[name]['pair_skew']:.2f} ps over {limit:.2f} ps "
              f"({groups[name]['pair_last']} after {groups[name]['pair_first']})"
              for name in LANE_SKEW_GROUPS if groups[name]["pair_skew"] > limit]
    return groups, limit, misses, unclocked


def judge_session(session, top_parasitics, period):
    log = session["log"]
    if session["timed_out"]:
        raise CannotRun(f"sta timed out, see {log}")
    text = log.read_text() if log.is_file() else ""
    errors = [line for line in text.splitlines() if ERROR.match(line)]
    if errors:
        raise CannotRun(f"sta: {errors[0]} (see {log})")
    if session["exit"]:
        raise CannotRun(f"sta exited with {session['exit']}, see {log}")
    if "flat timing: complete" not in text:
        raise CannotRun(f"sta stopped before its last report, see {log}")

    clocks = {match.group(1): float(match.group(2))
              for match in map(CLOCK.match, text.splitlines()) if match}
    if "clk" not in clocks:
        raise CannotRun(f"{log}: the clock report has no clk")
    if session["mode"] == "func" and period is not None and abs(clocks["clk"] - period) > TOLERANCE_PS:
        raise CannotRun(f"{log}: clk has {clocks['clk']} ps, {period} ps asked for")

    reports = session["reports"]
    annotation = parse_annotation(reports / "annotation.rpt")
    listing = reports / "open_drivers.rpt"
    if not listing.is_file():
        raise CannotRun(f"missing report {listing}")
    open_drivers = set(listing.read_text().split())
    gaps = annotation_gaps(annotation, open_drivers, top_parasitics)
    if gaps:
        raise CannotRun(f"{reports / 'annotation.rpt'}: {len(gaps)} drivers without parasitics, "
                        f"such as {gaps[0]}")

    totals = parse_totals(reports / "totals.rpt")
    result = dict(session)
    held_open = [fields[0] for fields in parse_names(reports / "held_open.rpt")]
    result["held_open"] = len(held_open)
    result["setup_findings"] = parse_check_setup(reports / "check_setup.rpt", set(held_open))
    result["untimed"] = parse_names(reports / "untimed.rpt")
    if any(len(fields) != 2 for fields in result["untimed"]):
        raise CannotRun(f"{reports / 'untimed.rpt'}: a line without its pin and reason")
    result["period"] = clocks["clk"]
    result["unannotated"] = len(annotation["unannotated"]) - len(open_drivers)
    result["open"] = len(open_drivers)
    result["partial"] = len(annotation["partially unannotated"])
    result["tns"] = totals[("tns", "max")]
    for delay in ("max", "min"):
        worst = parse_paths(reports / f"overall.{delay}.rpt")
        if abs(worst["slack"] - totals[("worst slack", delay)]) > TOLERANCE_PS:
            raise CannotRun(f"{reports}: worst {delay} path {worst['slack']} ps, "
                            f"worst slack {totals[('worst slack', delay)]} ps")
        result[f"overall.{delay}"] = worst
        for name in CROSSINGS + REVIEW_PATHS:
            result[f"{name}.{delay}"] = parse_paths(reports / f"{name}.{delay}.rpt")
        result[f"crossing.{delay}"] = min((result[f"{name}.{delay}"] for name in CROSSINGS),
                                          key=lambda item: item["slack"])
    result["clock"], result["skew_limit"], result["skew_misses"], result["unclocked"] = judge_clock(
        reports / "clock.rpt", result["period"])
    return result


def path_text(path):
    return f"{path['slack']:.2f} ps ({path['start']} -> {path['end']})"


def worst_skew(clock, names):
    name = max(names, key=lambda item: clock[item]["pair_skew"])
    return f"{clock[name]['pair_skew']:.2f} ps ({name})"


def summary_line(result, note):
    clock = result["clock"]
    line = (f"{result['corner']} {result['mode']} at {result['period']:g} ps: "
            f"setup {result['overall.max']['slack']:.2f} ps, "
            f"hold {result['overall.min']['slack']:.2f} ps, TNS {result['tns']:.2f} ps, "
            f"crossing setup {path_text(result['crossing.max'])}, "
            f"crossing hold {path_text(result['crossing.min'])}, "
            f"clk skew {clock['all']['skew']:.2f} ps, steering skew {worst_skew(clock, STEER_GROUPS)} "
            f"and return skew {worst_skew(clock, RETURN_GROUPS)} of {result['skew_limit']:.2f} ps, "
            f"{len(result['untimed'])} untimed sinks, {result['held_open']} clock gates held open, "
            f"{result['seconds'] / 60:.1f} min, {result['memory_gb']:.1f} GB")
    notes = result["setup_findings"] + ([note] if note else [])
    return ", ".join([line] + notes)


def clock_lines(result):
    session = f"{result['corner']} {result['mode']}"
    clock = result["clock"]
    lines = []
    for name, label in zip(CLOCK_GROUPS, ("top", "lane", "all")):
        group = clock[name]
        lines.append(f"  {session} clk at {label} registers: {group['sinks']} sinks, insertion "
                     f"{group['earliest']:.2f} to {group['latest']:.2f} ps, skew {group['skew']:.2f} ps "
                     f"({group['skew_last']} after {group['skew_first']})"
                     + (f", {group['other']} not on clk" if group["other"] else ""))
    for name in SKEW_GROUPS:
        group = clock[name]
        lines.append(f"  {session} {name} skew, all lanes (not judged): {group['skew']:.2f} ps, "
                     f"{group['launch']} launching and {group['capture']} capturing registers "
                     f"({group['skew_last']} after {group['skew_first']})"
                     + (f", {group['other']} not on clk" if group["other"] else ""))
    for direction, names in (("steering", STEER_GROUPS), ("return", RETURN_GROUPS)):
        figures = ", ".join(f"{lane} {clock[name]['pair_skew']:.1f}"
                            + (" OVER" if clock[name]["pair_skew"] > result["skew_limit"] else "")
                            for lane, name in zip(LANES, names))
        lines.append(f"  {session} {direction} skew by lane over {sum(clock[name]['pairs'] for name in names)} "
                     f"register pairs (ps, limit {result['skew_limit']:.2f}): {figures}")
        spreads = ", ".join(f"{lane} {clock[name]['skew']:.1f}" for lane, name in zip(LANES, names))
        lines.append(f"  {session} {direction} spread of all registers by lane (ps, not judged): {spreads}")
    return lines


def review_lines(result):
    lines = []
    for name in REVIEW_PATHS:
        lines.append(f"  {result['corner']} {result['mode']} {name}: "
                     f"setup {path_text(result[name + '.max'])}, hold {path_text(result[name + '.min'])}")
    return lines


# CHECK
def check(args, label):
    work = args.work / label
    work.mkdir(parents=True, exist_ok=True)
    try:
        inputs, liberty = resolve_inputs(args, work)
    except CannotRun as error:
        print(f"flat timing {label}: CANNOT RUN: {error}")
        return CANNOT_RUN, []

    note = dry_run_note(args, inputs)
    header = [f"flat timing {label}, inputs:"] + input_lines(inputs, liberty)
    print("\n".join(header), flush=True)
    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    jobs = max(1, min(args.jobs, len(sessions), THREADS))
    threads = THREADS // jobs
    print(f"flat timing {label}: {len(sessions)} sessions, {jobs} at a time with {threads} threads each",
          flush=True)
    started = time.time()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = list(pool.map(lambda item: run_session(args, inputs, liberty, *item, threads, work),
                             sessions))

    results = []
    problems = changed_inputs(inputs, started)
    dry_run = bool(note)
    for session in runs:
        try:
            results.append(judge_session(session, bool(inputs["top parasitics"]), args.period))
        except CannotRun as error:
            problems.append(f"{session['corner']} {session['mode']}: {error}")

    lines = [summary_line(result, note) for result in results]
    lines += [line for result in results for line in review_lines(result)]
    lines += [line for result in results for line in clock_lines(result)]
    for result in results:
        lines.append(f"  {result['corner']} {result['mode']}: {result['unannotated']} drivers without "
                     f"parasitics, {result['partial']} with part of their net, {result['open']} that "
                     f"reach no load")
    lines += problems

    negative = [result for result in results
                if min(result["overall.max"]["slack"], result["overall.min"]["slack"]) < 0]
    skew_misses = [f"{result['corner']} {result['mode']}: {miss}"
                   for result in results for miss in result["skew_misses"]]
    lines += skew_misses
    untimed = []
    for result in results:
        session = f"{result['corner']} {result['mode']}"
        if result["untimed"]:
            pin, reason = result["untimed"][0]
            untimed.append(f"{session}: {len(result['untimed'])} register clock pins untimed, such as {pin} "
                           f"({reason.replace('_', ' ')}), listed in {result['reports'] / 'untimed.rpt'}")
        untimed += [f"{session}: {finding}" for finding in result["setup_findings"]]
        if result["unclocked"]:
            untimed.append(f"{session}: registers without a clk arrival in {', '.join(result['unclocked'])}")
    lines += untimed
    failures = ((["negative slack"] if negative else [])
                + (["crossing skew over 5% of the period"] if skew_misses else [])
                + (["untimed sinks or endpoints"] if untimed else []))
    if problems:
        verdict, code = "CANNOT RUN", CANNOT_RUN
    elif failures:
        verdict, code = "FAIL, " + " and ".join(failures), FAIL
    elif dry_run:
        verdict, code = "no negative slack or skew miss, not a pass", DRY_RUN
    else:
        verdict, code = "PASS", PASS
    if dry_run:
        verdict = f"DRY RUN, {verdict}"
    lines.append(f"flat timing {label}: {verdict}")
    (work / "summary.txt").write_text("\n".join(header + lines) + "\n")
    print("\n".join(lines))
    return code, results


# PATH TERMS
# The same crossing paths on the lanes' views and flat, at each corner, with and without the
# derates. The reports are read side by side, term by term.
TERMS_LINE = re.compile(r"^path terms: (\S+) (max|min) (derated|underated) slack (-?\d+\.\d+) ps$")


def terms(args):
    work = args.work / f"terms_{args.top_stage}"
    work.mkdir(parents=True, exist_ok=True)
    try:
        inputs, liberty = resolve_inputs(args, work)
        lane_liberty = {}
        for corner in args.corners:
            candidates = ([args.lane_views / f"lane_{corner}.lib"] if args.lane_views else
                          [args.lane_run / f"lane_{corner}.lib", ROOT / f"build/lane/lane_{corner}.lib"])
            found = [path for path in candidates if path.is_file()]
            if not found:
                raise CannotRun(f"no lane view lane_{corner}.lib in {args.lane_run} or build/lane")
            lane_liberty[corner] = found[0]
    except CannotRun as error:
        print(f"path terms: CANNOT RUN: {error}")
        return CANNOT_RUN
    print("\n".join(["path terms, inputs:"] + input_lines(inputs, liberty)
                    + [f"  {corner} lane view: {path}" for corner, path in lane_liberty.items()]), flush=True)

    sessions = [(corner, view) for corner in args.corners for view in ("views", "flat")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda item: run_session(
            args, inputs, liberty, item[0], item[1], THREADS // 2, work, "path_terms.tcl",
            {"TERMS_VIEW": item[1], "TERMS_LANE_LIBERTY": str(lane_liberty[item[0]]),
             "TERMS_PATHS": " ".join(args.terms)}), sessions))

    code = PASS
    wanted = 2 * len(args.terms)
    for session in runs:
        text = session["log"].read_text() if session["log"].is_file() else ""
        found = [match.groups() for match in map(TERMS_LINE.match, text.splitlines()) if match]
        errors = [line for line in text.splitlines() if ERROR.match(line)]
        label = f"{session['corner']} {session['mode']}"
        if session["exit"] or session["timed_out"] or errors or "path terms: complete" not in text \
                or len(found) != wanted:
            print(f"path terms {label}: CANNOT RUN, see {session['log']}")
            code = CANNOT_RUN
            continue
        for name, delay, derated, slack in found:
            print(f"path terms {label}: {name} {delay} {derated} slack {slack} ps, "
                  f"{session['reports'] / (name + '.' + derated + '.rpt')}")
    return code


# SELF-TEST
def selftest(args):
    passed = True
    base = argparse.Namespace(**vars(args))
    base.corners = ["slow"]
    base.modes = ["func"]

    # A lane SPEF that is not there must stop the check before any timing.
    missing = args.work / "selftest" / "missing_lane.spef"
    missing.parent.mkdir(parents=True, exist_ok=True)
    missing.unlink(missing_ok=True)
    code, _ = check(argparse.Namespace(**dict(vars(base), lane_spef=missing)), "selftest_missing_spef")
    seen = code == CANNOT_RUN
    print(f"self-test missing lane SPEF: check {'failed' if seen else 'did not fail'} (exit {code})")
    passed &= seen

    # An empty lane SPEF must stop sta.
    empty = args.work / "selftest" / "empty_lane.spef"
    empty.parent.mkdir(parents=True, exist_ok=True)
    empty.write_text("")
    code, _ = check(argparse.Namespace(**dict(vars(base), lane_spef=empty)), "selftest_empty_spef")
    seen = code == CANNOT_RUN
    print(f"self-test empty lane SPEF: check {'failed' if seen else 'did not fail'} (exit {code})")
    passed &= seen

    # Half the period must leave negative setup slack.
    code, results = check(argparse.Namespace(**dict(vars(base), period=SELFTEST_PERIOD_PS)),
                          "selftest_half_period")
    seen = code == FAIL and results and results[0]["overall.max"]["slack"] < 0
    print(f"self-test period {SELFTEST_PERIOD_PS:g} ps: check {'failed' if seen else 'did not fail'} (exit {code})")
    passed &= bool(seen)

    # Reports of that run, with the slack line cut from one and no path in another, must not parse.
    if results:
        reports = results[0]["reports"]
        cut = reports / "steer_to_u_lane7.max.rpt"
        cut.write_text("".join(line for line in cut.read_text().splitlines(keepends=True)
                               if not SLACK.match(line)))
        (reports / "u_lane3_to_credit.min.rpt").write_text("No paths found.\n")
        for name in ("steer_to_u_lane7.max.rpt", "u_lane3_to_credit.min.rpt"):
            try:
                parse_paths(reports / name)
                seen = False
            except CannotRun as error:
                seen = True
                print(f"  {error}")
            print(f"self-test broken report {name}: check {'failed' if seen else 'did not fail'}")
            passed &= seen

        # The same run's clock report must miss the skew limit at a period whose 5% lies under
        # the measured crossing skew, and must not parse once cut.
        clock_report = reports / "clock.rpt"
        try:
            measured = max(parse_clock(clock_report)[name]["pair_skew"] for name in LANE_SKEW_GROUPS)
        except CannotRun as error:
            print(f"  {error}")
            measured = 0.0
        seen = False
        if measured > 0:
            period = measured / SKEW_SHARE / 2
            _, limit, misses, _ = judge_clock(clock_report, period)
            seen = bool(misses)
            for miss in misses:
                print(f"  {miss}")
            print(f"self-test skew limit {limit:.2f} ps at a period of {period:.1f} ps: "
                  f"check {'failed' if seen else 'did not fail'}")
        else:
            print("self-test skew limit: no crossing skew measured to judge")
        passed &= seen

        text = clock_report.read_text()
        clock_report.write_text(text[:len(text) // 2])
        try:
            parse_clock(clock_report)
            seen = False
        except CannotRun as error:
            seen = True
            print(f"  {error}")
        print(f"self-test cut clock.rpt: check {'failed' if seen else 'did not fail'}")
        passed &= seen
    else:
        print("self-test broken reports: no reports to break")
        passed = False

    # A clock gate whose own enable is tied high drops the rising edge in OpenSTA as the gates held
    # by scan_en did, so in shift its registers must be found untimed while the other gates open.
    netlist = args.top_netlist or args.top_run / f"{FINAL_STAGE}.v"
    tied = args.work / "selftest" / "tied_gate.v"
    try:
        text = pathlib.Path(netlist).read_text()
    except OSError as error:
        print(f"  {error}")
        text = ""
    text, count = re.subn(r"(ICG\w+ +\S+ +\(\.ENA\()[^)]*\)", r"\g<1>1'b1)", text, count=1)
    tied.write_text(text)
    if count:
        code, results = check(argparse.Namespace(**dict(vars(base), modes=["shift"], top_stage=FINAL_STAGE,
                                                        top_netlist=tied)), "selftest_tied_gate")
        seen = code == FAIL and bool(results) and bool(results[0]["untimed"]) and results[0]["held_open"] > 0
        if results:
            print(f"  {len(results[0]['untimed'])} untimed sinks with {results[0]['held_open']} gates held open")
    else:
        code, seen = None, False
        print(f"  no clock gate found in {netlist}")
    print(f"self-test clock gate with its enable tied high: check {'failed' if seen else 'did not fail'} "
          f"(exit {code})")
    passed &= seen

    print(f"flat timing self-test: {'PASS' if passed else 'FAIL'}")
    return PASS if passed else FAIL


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-stage", default=FINAL_STAGE,
                        help="flow stage of the top, 6_final or a dry run on an earlier database")
    parser.add_argument("--top-estimate", action="store_true",
                        help="dry run with the top's placement parasitics estimated from its database")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNER_LISTS), default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--period", type=float, help="core period in ps for the func mode")
    parser.add_argument("--lane-run", type=pathlib.Path, default=LANE_RESULTS,
                        help="the lane's results folder")
    parser.add_argument("--top-run", type=pathlib.Path, default=TOP_RESULTS,
                        help="the top's results folder")
    parser.add_argument("--lane-netlist", type=pathlib.Path)
    parser.add_argument("--lane-spef", type=pathlib.Path)
    parser.add_argument("--top-netlist", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, sharing 4 threads")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--work", type=pathlib.Path, default=BUILD, help="folder for copies and reports")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--lane-views", type=pathlib.Path,
                        help="folder of the lane views for --terms, by default the lane run's")
    parser.add_argument("--terms", nargs="+", metavar="NAME,max|min,TOP_REGISTER,LANE_PIN",
                        help="report these crossing paths on the lanes' views and flat")
    args = parser.parse_args()
    args.work = args.work.absolute()
    args.lane_run = args.lane_run.absolute()
    args.top_run = args.top_run.absolute()

    if args.top_stage == FINAL_STAGE and args.top_estimate:
        parser.error("--top-estimate serves a dry run on an earlier stage")
    if args.top_stage != FINAL_STAGE and (args.top_netlist or args.top_spef):
        parser.error(f"an earlier stage's netlist comes from its database, so --top-netlist and "
                     f"--top-spef go with {FINAL_STAGE} only")
    if args.selftest:
        sys.exit(selftest(args))
    if args.terms:
        sys.exit(terms(args))
    label = args.top_stage
    if args.top_estimate:
        label += "_estimate"
    if args.period is not None:
        label += f"_{args.period:g}ps"
    code, _ = check(args, label)
    sys.exit(code)


if __name__ == "__main__":
    main()
