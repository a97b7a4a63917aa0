# Hand-off constraints check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_handoff_sdc.tcl"
SETTINGS = ROOT / "flow" / "common" / "settings.mk"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LEVELS = ("cwl_lane", "cwl_gather", "cwl_top")
MODES = ("func", "scan")

# The corners that the flow times, each with the macros' views
CORNERS = ("WC", "BC")


def macro_libraries(handoff, level, corner):
    if level == "cwl_lane":
        return [PLATFORM / "lib" / "NLDM" / "fakeregfile_64x64.lib"]
    if level == "cwl_gather":
        return [PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib"]
    return [handoff / partition / f"{partition}_{corner}.lib" for partition in ("cwl_gather", "cwl_lane")]


# Standard cell libraries of a corner, as the platform lists them for the
# project's threshold voltages
def cell_libraries(corner):
    found = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", SETTINGS.read_text(), re.M)
    threshold_voltages = found.group(1).strip() if found else "RVT"
    makefile = f"include {PLATFORM}/config.mk\nall:\n\t@echo $({corner}_NLDM_LIB_FILES)\n"
    result = subprocess.run(["make", "-s", "-f", "-", f"PLATFORM_DIR={PLATFORM}",
                             f"ASAP7_USE_VT={threshold_voltages}"],
                            input=makefile, capture_output=True, text=True, check=True)
    return result.stdout.split()


def check(handoff, level, mode, sdc, log):
    folder = handoff / level
    environment = dict(os.environ,
                       HANDOFF_LEVEL=level, HANDOFF_MODE=mode,
                       HANDOFF_SDC=str(sdc or folder / f"{level}_{mode}.sdc"),
                       HANDOFF_NETLIST=str(folder / f"{level}.v"),
                       HANDOFF_SPEF=str(folder / f"{level}.spef"),
                       HANDOFF_RESOLVED=str(folder / f"{level}_{mode}.resolved"),
                       HANDOFF_CORNERS=" ".join(CORNERS))
    for corner in CORNERS:
        libraries = cell_libraries(corner) + [str(path) for path in macro_libraries(handoff, level, corner)]
        environment[f"HANDOFF_LIBS_{corner}"] = " ".join(libraries)
    for name in ("CWL_MODE", "SIGNOFF_MODE", "CWL_ABSTRACT"):
        environment.pop(name, None)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    print(f"sdc check: {level} {mode}, log {log}", flush=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("sdc check:") or line.startswith("  ") or line.startswith("Error"):
                print(line.rstrip(), flush=True)
        process.wait()
    return process.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off SDC in a fresh OpenSTA session")
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--sdc", type=Path, help="check this file in place of the hand-off SDC")
    parser.add_argument("--logs", type=Path, help="folder of the session logs (default: HANDOFF/checks)")
    arguments = parser.parse_args()
    if arguments.sdc and (len(arguments.levels) != 1 or len(arguments.modes) != 1):
        parser.error("--sdc needs exactly one level and one mode")

    logs = arguments.logs or arguments.handoff / "checks"
    failed = []
    for level in arguments.levels:
        for mode in arguments.modes:
            log = logs / f"sdc_{level}_{mode}.log"
            if not check(arguments.handoff, level, mode, arguments.sdc, log):
                failed.append(f"{level} {mode}")
    if failed:
        print(f"sdc check: FAIL {', '.join(failed)}")
        return 1
    print("sdc check: every hand-off SDC reads cleanly and times as the project's constraints do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
