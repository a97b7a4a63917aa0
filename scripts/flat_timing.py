# Flat timing across the hierarchy

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SDC = ROOT / "constraints" / "cwl_top.sdc"
SETTINGS = ROOT / "flow" / "common" / "settings.mk"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
MACRO_LIBS = [PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib",
              PLATFORM / "lib" / "NLDM" / "fakeregfile_64x64.lib"]
LEVELS = ("cwl_top", "cwl_gather", "cwl_lane")
BUILD = ROOT / "build" / "flat"

# Setup at the slow corner, hold at both
SESSIONS = (("WC", "setup"), ("WC", "hold"), ("BC", "hold"))
CORNERS = ("WC", "BC")

# Exit codes. A development run without parasitics exits as one that cannot
# run, so that it never passes for a result.
RAN = 0
CANNOT_RUN = 1
VIOLATED = 2

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def level_file(results, stage, level, suffix):
    return Path(results) / level / "results" / "asap7" / level / "base" / f"{stage}.{suffix}"


# Standard cell libraries of a corner, as the platform lists them for the
# project's threshold voltages
def corner_libraries(corner):
    found = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", SETTINGS.read_text(), re.M)
    threshold_voltages = found.group(1).strip() if found else "RVT"
    makefile = f"include {PLATFORM}/config.mk\nall:\n\t@echo $({corner}_NLDM_LIB_FILES)\n"
    result = subprocess.run(["make", "-s", "-f", "-", f"PLATFORM_DIR={PLATFORM}",
                             f"ASAP7_USE_VT={threshold_voltages}"],
                            input=makefile, capture_output=True, text=True, check=True)
    return result.stdout.split()


# List what the sessions need and does not exist, or comes from another run
def missing_inputs(netlists, spefs):
    problems = [f"missing {path}" for path in [SCRIPT, SDC, *MACRO_LIBS, *netlists, *spefs]
                if not path.is_file()]
    for netlist, spef in zip(netlists, spefs):
        if netlist.is_file() and spef.is_file() and spef.stat().st_mtime < netlist.stat().st_mtime - 1:
            problems.append(f"{spef} is older than {netlist}, so it comes from another run")
    return problems


def run_session(mode, corner, check, netlists, spefs, output, limit):
    name = f"{mode}_{corner}_{check}"
    folder = output / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CHECK=check, FLAT_OUT=str(folder),
                       FLAT_LIBS=" ".join(corner_libraries(corner)),
                       FLAT_MACRO_LIBS=" ".join(str(path) for path in MACRO_LIBS),
                       FLAT_NETLISTS=" ".join(str(path) for path in netlists),
                       FLAT_SDC=str(SDC), FLAT_ANNOTATION_LIMIT=str(limit))
    environment.pop("SIGNOFF_MODE", None)
    if spefs:
        environment["FLAT_SPEFS"] = " ".join(str(path) for path in spefs)
    else:
        environment["FLAT_NO_SPEF"] = "1"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    started = time.time()
    say(f"[{name}] start: {' '.join(command)}")
    last = ""
    with open(folder / "session.log", "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=folder)
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat:") or line.startswith("Error"):
                say(f"[{name} {round(time.time() - started):4d} s] {line.rstrip()}")
                last = line.strip()
        process.wait()
    seconds = round(time.time() - started)
    done = (folder / "done").is_file()
    status = "done" if process.returncode == 0 and done else "failed"
    say(f"[{name}] {status} in {seconds} s (exit {process.returncode}), log {folder / 'session.log'}")
    return {"mode": mode, "corner": corner, "check": check, "seconds": seconds, "status": status,
            "exit": process.returncode, "last": last, "folder": folder}


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def columns(rows, keys):
    widths = [max([len(key)] + [len(str(row.get(key, ""))) for row in rows]) for key in keys]
    lines = ["  ".join(key.ljust(width) for key, width in zip(keys, widths))]
    for row in rows:
        lines.append("  ".join(str(row.get(key, "")).ljust(width) for key, width in zip(keys, widths)))
    return lines


def negative(value):
    return value not in ("", None) and float(value) < 0


# Gather the sessions' tables into the report and the summary
def summarize(sessions, output, results, stage, with_spef):
    design, instances, ports, clock = [], [], [], []
    for session in sessions:
        folder = session["folder"]
        design += read_table(folder / "design.tsv")
        instances += read_table(folder / "instances.tsv")
        ports += read_table(folder / "ports.tsv")
        clock += read_table(folder / "clock.tsv")
    violated = any(negative(row["worst_slack_ps"]) for row in design)
    parasitics = "SPEF of each level" if with_spef else "none (development run, figures do not count)"

    text = [f"Flat timing of cwl_top from {stage} in {results}",
            f"Parasitics: {parasitics}",
            f"Verdict: {'VIOLATED' if violated else 'met'}", "",
            "Whole design (ps)"]
    text += columns(design, ["mode", "corner", "check", "worst_slack_ps", "tns_ps", "violations",
                             "registers", "unclocked", "startpoint", "endpoint"])
    text += ["", "Paths through partition ports (ps)"]
    text += columns(instances, ["mode", "corner", "check", "instance", "direction", "worst_slack_ps",
                                "tns_ps", "violations", "worst_port", "startpoint", "endpoint"])
    text += ["", "Clock arrival at port registers (ps, midway between early and late)"]
    text += columns(clock, ["mode", "corner", "group", "registers", "unclocked", "min_ps", "max_ps",
                            "mean_ps", "spread_ps", "design_mean_ps", "largest_offset_ps"])
    text += ["", "Sessions"]
    text += columns([dict(session, folder=str(session["folder"])) for session in sessions],
                    ["mode", "corner", "check", "status", "seconds", "folder"])
    (output / "flat_timing.txt").write_text("\n".join(text) + "\n")

    summary = {"stage": stage, "results": str(results), "parasitics": "spef" if with_spef else "none",
               "violated": violated,
               "sessions": [dict(session, folder=str(session["folder"])) for session in sessions],
               "design": design, "instances": instances, "clock": clock}
    (output / "flat_timing.json").write_text(json.dumps(summary, indent=1) + "\n")
    with open(output / "flat_timing_ports.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(ports[0].keys()) if ports else ["mode"])
        writer.writeheader()
        writer.writerows(ports)
    say("\n".join(text))
    return violated


def run(results, stage, output, modes, corners, jobs, limit, with_spef):
    netlists = [level_file(results, stage, level, "v") for level in LEVELS]
    spefs = [level_file(results, stage, level, "spef") for level in LEVELS] if with_spef else []
    output.mkdir(parents=True, exist_ok=True)
    for name in ("flat_timing.txt", "flat_timing.json", "flat_timing_ports.csv"):
        (output / name).unlink(missing_ok=True)
    problems = missing_inputs(netlists, spefs)
    if problems:
        for problem in problems:
            say(f"flat: FAIL {problem}")
        return CANNOT_RUN
    if not with_spef:
        say("flat: DEVELOPMENT RUN without SPEF; its figures do not count")
    plan = [(mode, corner, check) for mode in modes for corner, check in SESSIONS if corner in corners]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        sessions = list(pool.map(lambda item: run_session(*item, netlists, spefs, output, limit), plan))
    failed = [session for session in sessions if session["status"] != "done"]
    if failed:
        for session in failed:
            say(f"flat: FAIL session {session['mode']} {session['corner']} {session['check']}: {session['last']}")
        return CANNOT_RUN
    violated = summarize(sessions, output, results, stage, with_spef)
    say(f"flat: report {output / 'flat_timing.txt'}, summary {output / 'flat_timing.json'}")
    if not with_spef:
        say("flat: FAIL development run without SPEF, not a result")
        return CANNOT_RUN
    return VIOLATED if violated else RAN


# Make a results tree of links to the real one, with one file swapped
def bad_tree(folder, results, stage, level, suffix, replacement):
    if folder.exists():
        shutil.rmtree(folder)
    for each in LEVELS:
        for kind in ("v", "spef"):
            target = level_file(folder, stage, each, kind)
            target.parent.mkdir(parents=True, exist_ok=True)
            if (each, kind) == (level, suffix):
                if replacement is not None:
                    replacement(target)
            else:
                target.symlink_to(level_file(results, stage, each, kind).resolve())
    return folder


# Each bad input must stop the run with its own complaint
def check_bad_input(results, stage, output, limit):
    problems = missing_inputs([level_file(results, stage, level, "v") for level in LEVELS],
                              [level_file(results, stage, level, "spef") for level in LEVELS])
    if problems:
        for problem in problems:
            say(f"flat: FAIL {problem}, so the bad inputs have no good input to start from")
        return CANNOT_RUN
    gather_netlist = level_file(results, stage, "cwl_gather", "v")
    gather_spef = level_file(results, stage, "cwl_gather", "spef")

    # Keep the real netlist's date, so that the link fails and not the date check
    def empty_gather(target):
        target.write_text("module cwl_spare (input clk);\nendmodule\n")
        written = gather_netlist.stat()
        os.utime(target, (written.st_atime, written.st_mtime))

    # Keep the first half of the top's nets
    def short_top_spef(target):
        text = level_file(results, stage, "cwl_top", "spef").read_text()
        target.write_text(text[:text.find("\n*D_NET", len(text) // 2) + 1])

    def gather_spef_for_lane(target):
        target.symlink_to(gather_spef.resolve())

    cases = [
        ("missing_lane_spef", "cwl_lane", "spef", None,
         r"FAIL missing .*cwl_lane.*\.spef"),
        ("top_spef_cut_short", "cwl_top", "spef", short_top_spef,
         r"FAIL \d+ drivers with loads lack parasitics"),
        ("gather_netlist_without_gather", "cwl_gather", "v", empty_gather,
         r"FAIL cwl_top does not link: module cwl_gather not found"),
        ("lane_spef_from_gather", "cwl_lane", "spef", gather_spef_for_lane,
         r"FAIL SPEF .* does not match the netlist"),
    ]
    caught = True
    for name, level, suffix, replacement, expected in cases:
        folder = bad_tree(output / "bad_input" / name / "results", results, stage, level, suffix, replacement)
        say(f"flat: bad input {name}")
        command = [sys.executable, str(Path(__file__).resolve()), "--results", str(folder), "--stage", stage,
                   "--out", str(output / "bad_input" / name), "--modes", "func", "--corner", "WC",
                   "--annotation-limit", str(limit)]
        result = subprocess.run(command, capture_output=True, text=True)
        (output / "bad_input" / name / "run.log").write_text(result.stdout + result.stderr)
        complaint = re.search(expected, result.stdout)
        if result.returncode == CANNOT_RUN and complaint:
            say(f"flat: bad input {name} stops the run: {complaint.group(0)}")
        else:
            say(f"flat: bad input {name} NOT caught (exit {result.returncode})")
            caught = False
    return RAN if caught else CANNOT_RUN


def main():
    parser = argparse.ArgumentParser(description="Flat timing of cwl_top with each level's netlist and SPEF")
    parser.add_argument("--results", type=Path, default=ROOT / "build" / "flow",
                        help="folder holding LEVEL/results/asap7/LEVEL/base for each level")
    parser.add_argument("--stage", default="6_final", help="file stem of the netlists and SPEFs")
    parser.add_argument("--out", type=Path, default=BUILD)
    parser.add_argument("--modes", nargs="+", default=["func", "scan"], choices=["func", "scan"])
    parser.add_argument("--corner", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, one thread each")
    parser.add_argument("--annotation-limit", type=int, default=5,
                        help="drivers with loads that may lack parasitics")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: time without parasitics")
    parser.add_argument("--bad-input", action="store_true",
                        help="show the run stopping on a missing, short or wrong SPEF "
                        "and on a missing partition")
    arguments = parser.parse_args()

    if arguments.bad_input:
        return check_bad_input(arguments.results, arguments.stage, arguments.out, arguments.annotation_limit)
    return run(arguments.results, arguments.stage, arguments.out, arguments.modes, arguments.corner,
               arguments.jobs, arguments.annotation_limit, not arguments.no_spef)


if __name__ == "__main__":
    sys.exit(main())
