# Budget revision from flat port timing

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CYCLE = 888.0 - 25.0
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# Top share kept on each crossing beyond what the flat run measured: the
# port-skew bound of 5% of the period, rounded up, since the top's tree may
# move the levels' mean arrivals against each other by that much.
TOP_MARGIN = 45.0

# Hold margin under a measured minimum, as the flow's hold margin
HOLD_MARGIN = 20.0

# Port groups of each partition, as the constraints name them, with the
# maximum delay of the first budget
GROUPS = {
    "cwl_lane": {
        "ret_valid": ("input", r"ret_valid", 563),
        "ret_data": ("input", r"ret_data\[\d+\]", 563),
        "row_credit": ("input", r"row_credit", 563),
        "rst_n": ("input", r"rst_n", 563),
        "scan_in": ("input", r"scan_in\[\d+\]", 563),
        "row_valid": ("output", r"row_valid", 563),
        "row_data": ("output", r"row_data\[\d+\]", 563),
        "scan_out": ("output", r"scan_out\[\d+\]", 563),
    },
    "cwl_gather": {
        "query": ("input", r"query_valid|query_data\[\d+\]", 415),
        "fill": ("input", r"fill_valid|fill_addr\[\d+\]|fill_data\[\d+\]", 505),
        "req": ("input", r"fwd_query_credit|req_valid|req_data\[\d+\]", 400),
        "rst_n": ("input", r"rst_n", 563),
        "scan_in": ("input", r"scan_in\[\d+\]", 563),
        "ready": ("output", r"query_ready|fill_ready", 460),
        "fwd_query": ("output", r"fwd_query_valid|fwd_query_data\[\d+\]|req_credit", 400),
        "ret": ("output", r"ret\d_valid|ret\d_data\[\d+\]", 563),
        "scan_out": ("output", r"scan_out\[\d+\]", 563),
    },
}

# Shift paths between the partitions keep the first split, which adds up
# across the chain, since they carry data only in mode scan
KEPT = ("scan_in", "scan_out")


def round_down(value, step=5.0):
    return step * (value // step)


def round_up(value, step=5.0):
    return -round_down(-value, step)


def read_ports(path):
    with open(path) as table:
        rows = [row for row in csv.DictReader(table) if row["mode"] == "func"]
    if not rows:
        sys.exit(f"budget: FAIL no func rows in {path}")
    missing = [row["port"] for row in rows if row.get("outside_ps", "") == ""]
    if "outside_ps" not in rows[0]:
        sys.exit(f"budget: FAIL {path} has no outside_ps column, so it comes from an older flat run")
    ports = {}
    for row in rows:
        if row["outside_ps"] == "":
            continue
        side = "max" if row["check"] == "setup" else "min"
        ports[(row["port"], side)] = (float(row["outside_ps"]), float(row["slack_ps"]))
    return ports, missing


def level_of(instance):
    return "cwl_gather" if instance == "u_gather" else "cwl_lane"


# Measured figures of each group, over every copy: the largest outside delay
# and the largest time used inside at SS, the smallest outside delay at FF
def measure(ports):
    found = collections.defaultdict(lambda: {"outside_max": None, "inside_max": None, "outside_min": None,
                                             "far": "", "near": "", "pins": 0})
    for (port, side), (outside, slack) in ports.items():
        instance, name = port.split("/", 1)
        level = level_of(instance)
        for group, (direction, pattern, _) in GROUPS[level].items():
            if not re.fullmatch(pattern, name):
                continue
            entry = found[(level, group)]
            if side == "max":
                entry["pins"] += 1
                inside = CYCLE - slack - outside
                if entry["outside_max"] is None or outside > entry["outside_max"]:
                    entry["outside_max"] = outside
                    entry["far"] = instance
                if entry["inside_max"] is None or inside > entry["inside_max"]:
                    entry["inside_max"] = inside
            elif entry["outside_min"] is None or outside < entry["outside_min"]:
                entry["outside_min"] = outside
                entry["near"] = instance
    return found


# The top's own wire on the returns, pin pair by pin pair: the lane's outside
# delay less the time that the gather used inside for the same bit
def return_wire(ports):
    worst = None
    for (port, side), (outside, slack) in ports.items():
        found = re.fullmatch(r"u_lane(\d)/ret_(valid|data\[\d+\])", port)
        if side != "max" or not found:
            continue
        lane, name = found.groups()
        driver = f"u_gather/ret{lane}_{name}"
        if (driver, "max") not in ports:
            sys.exit(f"budget: FAIL no flat figure for {driver}, the driver of {port}")
        driver_outside, driver_slack = ports[(driver, "max")]
        wire = outside - (CYCLE - driver_slack - driver_outside)
        worst = wire if worst is None else max(worst, wire)
    if worst is None:
        sys.exit("budget: FAIL no return pins in the flat figures")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Derive the partitions' port budgets from flat port timing")
    parser.add_argument("ports", type=Path, nargs="?", default=ROOT / "build" / "flat" / "flat_timing_ports.csv")
    arguments = parser.parse_args()
    ports, missing = read_ports(arguments.ports)
    figures = measure(ports)
    for level, groups in GROUPS.items():
        for group in groups:
            entry = figures.get((level, group))
            if entry is None or entry["outside_max"] is None or entry["outside_min"] is None:
                sys.exit(f"budget: FAIL no flat figures for {level} {group}")
    print(f"budget: read {len(ports)} port figures from {arguments.ports}, {len(missing)} ports without a path")

    # Share of the returns: the top keeps its wire and the margin, and the
    # gather and the lane split what is left
    gather = figures[("cwl_gather", "ret")]
    lane = figures[("cwl_lane", "ret_data")]
    wire = return_wire(ports)
    top_share = wire + TOP_MARGIN
    left = CYCLE - gather["inside_max"] - top_share - lane["inside_max"]
    print(f"budget: returns: gather inside {gather['inside_max']:.1f}, top wire {wire:.1f}"
          f" + {TOP_MARGIN:.0f}, lane inside {lane['inside_max']:.1f}, {left:.1f} ps to split")
    gather_share = gather["inside_max"] + left / 2
    lane_share = lane["inside_max"] + left / 2

    # Every other crossing has the top at its far end: the top keeps what it
    # used and the margin, and the partition gets the rest
    print("level       group       dir     outside_max  far      inside_max  outside_min  near     "
          "first_max  revised_max  revised_min  basis")
    for level, groups in GROUPS.items():
        for group, (direction, _, first) in groups.items():
            entry = figures[(level, group)]
            if group in KEPT:
                revised, basis = first, "kept"
            elif group in ("ret", "ret_data", "ret_valid"):
                revised = round_up(CYCLE - (gather_share if level == "cwl_gather" else lane_share))
                basis = "split"
            else:
                revised, basis = round_up(entry["outside_max"] + TOP_MARGIN), "measured"
            revised_min = min(0.0, round_down(entry["outside_min"] - HOLD_MARGIN))
            if revised < entry["outside_max"]:
                sys.exit(f"budget: FAIL {level} {group} would get less than the flat run measured")
            print(f"{level:11} {group:11} {direction:7} {entry['outside_max']:11.1f}  {entry['far']:8} "
                  f"{entry['inside_max']:10.1f}  {entry['outside_min']:11.1f}  {entry['near']:8} "
                  f"{first:9.0f}  {revised:11.0f}  {revised_min:11.0f}  {basis}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
