# Hand-off file list

import subprocess
import sys
from pathlib import Path

PARTITIONS = ("cwl_gather", "cwl_lane")
LEVELS = ("cwl_lane", "cwl_gather", "cwl_top")
MODES = ("func", "scan")

SPEF_NOTE = ("The platform has one set of extraction rules (rcx_patterns.rules, a single model), "
             "so one SPEF serves the SS, TT and FF corners alike.")


def expected_files(level):
    files = [
        (f"{level}.v", "netlist of the signed-off database (6_final.v)"),
        (f"{level}.spef", "extracted parasitics (6_final.spef), for every corner"),
        (f"{level}.gds", "layout (6_final.gds)"),
    ]
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", f"constraints of mode {mode}, plain SDC"))
        files.append((f"{level}_{mode}.resolved", f"figures that the project's {mode} constraints resolved to"))
    if level in PARTITIONS:
        files.append((f"{level}.lef", "abstract: outline, pins, obstructions"))
        for corner, name in (("WC", "SS"), ("TC", "TT"), ("BC", "FF")):
            files.append((f"{level}_{corner}.lib", f"timing model at {name}, library {level}_{corner}"))
    return files


def read_resolved(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        figures.setdefault(fields[0], []).append(fields[1:])
    return figures


def main():
    handoff = Path(sys.argv[1])
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = [f"Hand-off views of cwl_top, commit {commit or 'unknown'}, written by make handoff", ""]
    missing = []
    for level in LEVELS:
        lines += [f"{level}/", ""]
        width = max(len(name) for name, _ in expected_files(level))
        for name, what in expected_files(level):
            path = handoff / level / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
                size = "MISSING"
            else:
                size = f"{path.stat().st_size / 1e6:.2f} MB"
            lines.append(f"  {name.ljust(width)}  {size.rjust(9)}  {what}")
        lines.append("")
        for mode in MODES:
            path = handoff / level / f"{level}_{mode}.resolved"
            if not path.is_file():
                continue
            figures = read_resolved(path)
            pins = ", ".join(fields[1] for fields in figures.get("reference_pin", []))
            means = ", ".join(f"{corner} {value} ps" for corner, value in figures.get("mean_arrival_ps", []))
            offsets = ", ".join(f"{corner} {value} ps" for corner, value in figures.get("reference_offset_ps", []))
            lines.append(f"  {mode}: port delays count from {pins or 'the clock edge'}")
            lines.append(f"    mean clock arrival {means}; the reference pin lies {offsets or 'unknown'} from it")
        lines.append("")
    lines += [
        "Every SDC holds resolved numbers and reads without the sign-off tool. It was written by",
        "write_sdc after the project's SDC was read with the tree built, from the database and SPEF.",
        "The Liberty views were written one corner a session, in mode flow, without port drivers.",
        SPEF_NOTE,
    ]
    text = "\n".join(lines) + "\n"
    (handoff / "README").write_text(text)
    print(text, end="")
    if missing:
        for path in missing:
            print(f"handoff: FAIL missing {path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
