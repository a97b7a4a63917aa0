# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_LEF = FLOW_HOME / "platforms/asap7/lef"
LEVELS = ("cwl_top", "cwl_gather", "cwl_lane")

# Plan figures
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
WEST_STRIP_MAX = 6.0
GATHER_HEIGHT_SHARE = 0.9
PIN_ALIGNMENT = 0.1
SPINE_MIN = 5.0
SCAN_CHAINS = 8
SYNCHRONIZER_FIRST_STAGE = re.compile(r"first_stage")
MAX_LAYER = {"cwl_top": "M7", "cwl_gather": "M6", "cwl_lane": "M6"}
TOP_SUPPLY_LAYER = "M9"
SLVT_MAX = 32.0

# A partition's core is sized at the target from the synthesized netlist.
# More than 2 points below it, the core is over 4% larger than planned and the
# top's outline pays for it. Scan flops, taps, port buffers and placement
# repair add up to 6 points above it by the end of placement.
TARGET_UTILIZATION = {"cwl_gather": 50.0, "cwl_lane": 54.0}
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 6.0

# Pin sides of each level, by port name
TOP_SIDES = [("query_*", "west"), ("fill_*", "west"), ("scan_in*", "west"), ("window_*", "east"),
             ("clk", "north"), ("rst_n", "north"), ("scan_*", "north")]
ALIGNED = ("query_*", "fill_*", "scan_in*")
PARTITION_SIDES = {
    "cwl_gather": [("query_*", "west"), ("fill_*", "west"), ("fwd_query_*", "east"),
                   ("req_*", "east"), ("ret*", "east")],
    "cwl_lane": [("ret_*", "west"), ("row_valid", "east"), ("row_data*", "east"), ("clk", "north")],
}


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 0


# Database dump, run inside OpenROAD's Python
def dump(source, output, lefs):
    import odb

    db = odb.dbDatabase.create()
    if source.endswith(".odb"):
        odb.read_db(db, source)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    masters = {}
    insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in masters:
            entry = {"width": master.getWidth() / dbu, "height": master.getHeight() / dbu,
                     "block": bool(master.isBlock()), "type": master.getType(), "pins": {}, "layers": []}
            if master.isBlock():
                layers = set()
                for mterm in master.getMTerms():
                    shapes = []
                    for mpin in mterm.getMPins():
                        for shape in mpin.getGeometry():
                            if shape.getTechLayer() is not None:
                                shapes.append([shape.getTechLayer().getName(), box(shape)])
                                layers.add(shape.getTechLayer().getName())
                    entry["pins"][mterm.getName()] = {"io": mterm.getIoType(), "sig": mterm.getSigType(), "shapes": shapes}
                for obstruction in master.getObstructions():
                    if obstruction.getTechLayer() is not None:
                        layers.add(obstruction.getTechLayer().getName())
                entry["layers"] = sorted(layers)
            masters[name] = entry
        insts.append({"name": inst.getName(), "master": name, "orient": inst.getOrient(),
                      "status": inst.getPlacementStatus(), "box": box(inst.getBBox())})

    ports = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append([shape.getTechLayer().getName(), box(shape)])
        ports[bterm.getName()] = {"io": bterm.getIoType(), "sig": bterm.getSigType(), "shapes": shapes,
                                  "net": bterm.getNet().getName() if bterm.getNet() else None}

    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        members = [[iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getIoType()]
                   for iterm in net.getITerms()]
        nets[net.getName()] = members

    special_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    special_layers.add(shape.getTechLayer().getName())

    data = {"design": block.getName(), "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
            "masters": masters, "insts": insts, "ports": ports, "nets": nets,
            "special_layers": sorted(special_layers)}
    with open(output, "w") as handle:
        json.dump(data, handle)


def load(source, lefs):
    with tempfile.TemporaryDirectory() as scratch:
        output = Path(scratch) / "dump.json"
        command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                   "--dump", str(source), str(output)] + [str(lef) for lef in lefs]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not output.exists():
            sys.exit(f"could not read {source}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.loads(output.read_text())


# Checks report through one object that counts failures
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}")


def flow_settings(level):
    config = ROOT / "flow" / level / "config.mk"
    if not config.exists():
        return {}
    names = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")
    rule = "cwl-print: ; @echo " + " ".join(f"$({name})" for name in names)
    result = subprocess.run(["make", "-s", "-f", str(config), "--eval", rule, "cwl-print"],
                            capture_output=True, text=True, cwd=ROOT)
    values = result.stdout.split()
    return dict(zip(names, values)) if len(values) == len(names) else {}


def edge_of(shape_box, outline):
    left, bottom, right, top = outline
    x0, y0, x1, y1 = shape_box
    touching = []
    if abs(x0 - left) < 0.01:
        touching.append("west")
    if abs(x1 - right) < 0.01:
        touching.append("east")
    if abs(y0 - bottom) < 0.01:
        touching.append("south")
    if abs(y1 - top) < 0.01:
        touching.append("north")
    return touching


def match(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name) is not None


def expected_side(name, sides):
    return next((side for pattern, side in sides if match(name, pattern)), None)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_outline(report, data):
    left, bottom, right, top = data["die"]
    ratio = (right - left) / (top - bottom)
    report.check("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"die {right - left:.2f} x {top - bottom:.2f} um, ratio {ratio:.3f} (2:1 within 1%)")


def partitions(data):
    found = {}
    for inst in data["insts"]:
        if data["masters"][inst["master"]]["block"] and inst["master"] in ("cwl_gather", "cwl_lane"):
            found[inst["name"]] = inst
    return found


def check_partitions(report, data):
    found = partitions(data)
    gathers = [inst for inst in found.values() if inst["master"] == "cwl_gather"]
    lanes = {inst["name"]: inst for inst in found.values() if inst["master"] == "cwl_lane"}
    report.check("partitions", len(gathers) == 1 and len(lanes) == 4,
                 f"{len(gathers)} cwl_gather and {len(lanes)} cwl_lane instances")
    if len(gathers) != 1 or len(lanes) != 4:
        return
    gather = gathers[0]
    fixed = all(inst["status"] in ("FIRM", "LOCKED", "COVER") for inst in found.values())
    report.check("partitions fixed", fixed, ", ".join(f"{name} {inst['status']}" for name, inst in sorted(found.items())))

    # Gather along the west edge, full height
    die = data["die"]
    core = data["core"]
    box = gather["box"]
    share = (box[3] - box[1]) / (core[3] - core[1])
    report.check("gather west", box[0] - die[0] <= WEST_STRIP_MAX and share >= GATHER_HEIGHT_SHARE,
                 f"west strip {box[0] - die[0]:.2f} um, {100 * share:.0f}% of the core height, orientation {gather['orient']}")

    # Lanes two by two, south R0 and north MX
    middle = (die[1] + die[3]) / 2
    columns = sorted({round(inst["box"][0], 1) for inst in lanes.values()})
    for name, inst in sorted(lanes.items()):
        number = int(re.search(r"(\d+)$", name).group(1))
        north = centre(inst["box"])[1] > middle
        column = columns.index(round(inst["box"][0], 1)) if len(columns) == 2 else -1
        expected_north = number % 2 == 0
        expected_column = number // 2
        orientation = "MX" if north else "R0"
        report.check(f"{name} place", north == expected_north and column == expected_column and inst["orient"] == orientation,
                     f"{'north' if north else 'south'}, column {column}, {inst['orient']} "
                     f"(planned {'north' if expected_north else 'south'}, column {expected_column}, "
                     f"{'MX' if expected_north else 'R0'})")

    # Channels between facing partitions
    boxes = {name: inst["box"] for name, inst in found.items()}
    for name, box in sorted(boxes.items()):
        for other, other_box in sorted(boxes.items()):
            if other == name:
                continue
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            if overlap_y > 0 and other_box[0] >= box[2] - 0.01:
                gap = other_box[0] - box[2]
                nearer = [b for n, b in boxes.items() if n not in (name, other) and b[0] >= box[2] - 0.01 and b[0] < other_box[0]
                          and min(box[3], b[3]) - max(box[1], b[1]) > 0]
                if not nearer:
                    report.check(f"channel {name} to {other}", 0 <= gap <= CHANNEL_MAX + 1e-3, f"{gap:.3f} um east-west")
            if overlap_x > 0 and other_box[1] >= box[3] - 0.01:
                gap = other_box[1] - box[3]
                nearer = [b for n, b in boxes.items() if n not in (name, other) and b[1] >= box[3] - 0.01 and b[1] < other_box[1]
                          and min(box[2], b[2]) - max(box[0], b[0]) > 0]
                if not nearer:
                    report.check(f"channel {name} to {other}", 0 <= gap <= CHANNEL_MAX + 1e-3, f"{gap:.3f} um north-south")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    report.check("partition overlap", not overlaps, "none" if not overlaps else ", ".join(f"{a}/{b}" for a, b in overlaps))


def check_top_pins(report, data):
    die = data["die"]
    found = partitions(data)
    gather = next((inst for inst in found.values() if inst["master"] == "cwl_gather"), None)
    wrong = []
    counted = 0
    for name, port in sorted(data["ports"].items()):
        if port["sig"] in ("POWER", "GROUND"):
            continue
        expected = expected_side(name, TOP_SIDES)
        if expected is None:
            continue
        counted += 1
        sides = {side for _, shape in port["shapes"] for side in edge_of(shape, die)}
        if expected not in sides:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}")
    report.check("top pin sides", counted > 0 and not wrong,
                 f"{counted} ports on their edges" if not wrong else f"{len(wrong)} misplaced: {', '.join(wrong[:5])}")

    # North pins above the channel east of the gather
    if gather is not None:
        lanes = [inst["box"] for inst in found.values() if inst["master"] == "cwl_lane"]
        channel = (gather["box"][2], min(box[0] for box in lanes) if lanes else die[2])
        outside = [name for name, port in data["ports"].items()
                   if port["shapes"] and expected_side(name, TOP_SIDES) == "north"
                   and not all(channel[0] <= centre(shape)[0] <= channel[1] for _, shape in port["shapes"])]
        report.check("north pins over the channel", not outside,
                     f"all within x {channel[0]:.2f} to {channel[1]:.2f}" if not outside else f"outside: {', '.join(sorted(outside)[:5])}")

        # West pins level with the gather's pins on the same net
        pins = gather_pin_centres(data, gather)
        misaligned = []
        aligned = 0
        for name, port in data["ports"].items():
            if not any(match(name, pattern) for pattern in ALIGNED) or not port["shapes"]:
                continue
            target = pins.get(name)
            if target is None:
                misaligned.append(f"{name} (no gather pin)")
                continue
            offset = abs(centre(port["shapes"][0][1])[1] - target)
            if offset > PIN_ALIGNMENT:
                misaligned.append(f"{name} {offset:.2f} um off")
            else:
                aligned += 1
        report.check("west pins aligned", not misaligned,
                     f"{aligned} ports within {PIN_ALIGNMENT} um of the gather's pins" if not misaligned
                     else f"{len(misaligned)} off: {', '.join(misaligned[:5])}")


def gather_pin_centres(data, gather):
    # Map the gather pin of each port name through its placed orientation
    master = data["masters"][gather["master"]]
    box = gather["box"]
    centres = {}
    for pin, entry in master["pins"].items():
        if not entry["shapes"]:
            continue
        y = centre(entry["shapes"][0][1])[1]
        if gather["orient"] in ("MX", "R180"):
            y = master["height"] - y
        centres[pin] = box[1] + y
    return centres


def check_partition_masters(report, data):
    for name, master in sorted(data["masters"].items()):
        if name not in PARTITION_SIDES:
            continue
        outline = [0, 0, master["width"], master["height"]]
        wrong = []
        counted = 0
        for pin, entry in master["pins"].items():
            expected = expected_side(pin, PARTITION_SIDES[name])
            if expected is None:
                continue
            counted += 1
            sides = {side for _, shape in entry["shapes"] for side in edge_of(shape, outline)}
            if expected not in sides:
                wrong.append(f"{pin} on {'/'.join(sorted(sides)) or 'no edge'}")
        report.check(f"{name} pin sides", counted > 0 and not wrong,
                     f"{counted} pins on their edges" if not wrong else f"{len(wrong)} misplaced: {', '.join(wrong[:5])}")
        if name == "cwl_lane":
            crossing = [centre(shape)[1] for pin, entry in master["pins"].items()
                        if match(pin, "ret_*") or match(pin, "row_*") for _, shape in entry["shapes"]]
            lowest = min(crossing) if crossing else 0
            report.check("cwl_lane pins toward the north end", bool(crossing) and lowest > master["height"] / 2,
                         f"lowest return or row pin at {lowest:.2f} of {master['height']:.2f} um")
        highest = max((layer_number(layer) for layer in master["layers"]), default=0)
        report.check(f"{name} abstract layers", highest <= layer_number(MAX_LAYER[name]),
                     f"pins and obstructions up to M{highest}")


def check_macros(report, data, level):
    memories = [inst for inst in data["insts"] if re.match(r"fake(ram|regfile)", inst["master"])]
    if not memories:
        report.skip(f"{level} memories", "no fakeram or fakeregfile")
        return
    core = data["core"]
    boxes = [inst["box"] for inst in memories]
    for inst in memories:
        rotated = inst["orient"] not in ("R0", "MX", "MY", "R180")
        # The pins sit on the master's west edge, so MY and R180 turn them east
        faces_east = inst["orient"] in ("MY", "R180")
        box = inst["box"]
        if faces_east:
            limit = min([b[0] for b in boxes if b is not box and b[0] >= box[2] - 0.01
                         and min(box[3], b[3]) > max(box[1], b[1])] + [core[2]])
            room = limit - box[2]
        else:
            limit = max([b[2] for b in boxes if b is not box and b[2] <= box[0] + 0.01
                         and min(box[3], b[3]) > max(box[1], b[1])] + [core[0]])
            room = box[0] - limit
        report.check(f"{level} {inst['name']} orientation", not rotated and room >= SPINE_MIN,
                     f"{inst['orient']}, pins face {'east' if faces_east else 'west'} onto {room:.1f} um of logic")


def trace_chain(data, chain, flops, drivers, loads):
    # Walk from scan_in[k] through buffers, scan flops and partitions to scan_out[k]
    port_net = data["ports"].get(f"scan_in[{chain}]", {}).get("net")
    if port_net is None:
        return None, "scan_in port has no net"
    net = port_net
    visited = []
    count = 0
    last = None
    for _ in range(len(flops) + 1000):
        successors = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin, io in loads.get(current, []):
                master = data["insts_by_name"][inst]["master"]
                if io != "INPUT":
                    continue
                if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    frontier.extend(drivers.get((inst, "Y"), []))
                elif master.startswith("SDFH") and pin == "SI":
                    successors.append(("flop", inst))
                elif data["masters"][master]["block"] and pin == f"scan_in[{chain}]":
                    successors.append(("partition", inst))
            for name, port in data["ports"].items():
                if port["net"] == current and port["io"] == "OUTPUT" and name.startswith("scan_out"):
                    successors.append(("port", name))
        if len(successors) != 1:
            return None, f"{len(successors)} scan successors after {count} flops"
        kind, name = successors[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"ends on {name}"
            return {"flops": count, "partitions": visited, "last": last}, ""
        if kind == "flop":
            count += 1
            last = name
            net = data["iterm_net"].get((name, "QN"))
        else:
            visited.append(name)
            net = data["iterm_net"].get((name, f"scan_out[{chain}]"))
        if net is None:
            return None, f"{name} drives no net"
    return None, "no end found"


def check_scan(report, data, level):
    insts = {inst["name"]: inst for inst in data["insts"]}
    data["insts_by_name"] = insts
    loads = {}
    drivers = {}
    iterm_net = {}
    for net, members in data["nets"].items():
        for inst, pin, io in members:
            iterm_net[(inst, pin)] = net
            if io == "INPUT":
                loads.setdefault(net, []).append([inst, pin, io])
            else:
                drivers.setdefault((inst, pin), []).append(net)
    data["iterm_net"] = iterm_net
    flops = [name for name, inst in insts.items() if inst["master"].startswith("SDFH")]
    total = 0
    expected_partitions = sorted((inst["name"] for inst in data["insts"] if inst["master"] in ("cwl_gather", "cwl_lane")),
                                 key=lambda name: (insts[name]["master"] != "cwl_gather", name))
    for chain in range(SCAN_CHAINS):
        result, problem = trace_chain(data, chain, flops, drivers, loads)
        if result is None:
            report.check(f"{level} scan chain {chain}", False, problem)
            continue
        total += result["flops"]
        order_ok = result["partitions"] == expected_partitions
        # A synchronizer's first stage would put a metastable value on scan_out
        end_ok = result["last"] is not None and not SYNCHRONIZER_FIRST_STAGE.search(result["last"])
        report.check(f"{level} scan chain {chain}", result["flops"] > 0 and order_ok and end_ok,
                     f"{result['flops']} flops" + (f" after {' '.join(result['partitions'])}" if result["partitions"] else "")
                     + ("" if order_ok else f", expected {' '.join(expected_partitions)}")
                     + (f", ends on {result['last']}" if result["last"] and not end_ok else ""))
    report.check(f"{level} scan coverage", total == len(flops), f"{total} of {len(flops)} scan flops on the chains")
    plain = [name for name, inst in insts.items() if re.match(r"(DFF|DHL|DLL)", inst["master"])]
    report.check(f"{level} scan flops", not plain, f"{len(plain)} flops without scan")
    enable = data["ports"].get("scan_en", {}).get("net")
    report.check(f"{level} scan enable", enable is not None and bool(loads.get(enable)), "scan_en drives its loads"
                 if enable and loads.get(enable) else "scan_en is not connected")


def check_layers(report, data, level):
    settings = flow_settings(level)
    maximum = settings.get("MAX_ROUTING_LAYER")
    report.check(f"{level} routing layers", maximum == MAX_LAYER[level],
                 f"flow routes {settings.get('MIN_ROUTING_LAYER', '?')} to {maximum or '?'} (planned up to {MAX_LAYER[level]})")
    signal_layers = {layer for port in data["ports"].values() if port["sig"] not in ("POWER", "GROUND")
                     for layer, _ in port["shapes"]}
    highest = max((layer_number(layer) for layer in signal_layers), default=0)
    report.check(f"{level} signal pin layers", highest <= layer_number(MAX_LAYER[level]),
                 f"up to M{highest}")
    supply_limit = TOP_SUPPLY_LAYER if level == "cwl_top" else MAX_LAYER[level]
    highest = max((layer_number(layer) for layer in data["special_layers"]), default=0)
    report.check(f"{level} supply layers", highest <= layer_number(supply_limit), f"grid up to M{highest}")


def is_fill(master_name, master):
    return master["type"] == "CORE_SPACER" or master_name.startswith(("FILLER", "DECAP"))


def utilization(data):
    area = 0.0
    for inst in data["insts"]:
        master = data["masters"][inst["master"]]
        if is_fill(inst["master"], master):
            continue
        area += master["width"] * master["height"]
    core = data["core"]
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


# Count standard cells other than fill and taps by threshold voltage
def check_slvt(report, data, level):
    cells = 0
    slvt = 0
    for inst in data["insts"]:
        master = data["masters"][inst["master"]]
        if master["block"] or is_fill(inst["master"], master) or master["type"] == "CORE_WELLTAP":
            continue
        cells += 1
        slvt += inst["master"].endswith("_SL")
    share = 100 * slvt / cells if cells else 100.0
    report.check(f"{level} SLVT share", cells > 0 and share <= SLVT_MAX,
                 f"{share:.1f}% of {cells} cells (at most {SLVT_MAX:.0f}%)")


def check_level(report, level, source, lefs, routed=False):
    print(f"Reading {level} from {source}")
    data = load(source, lefs)
    if level == "cwl_top":
        check_outline(report, data)
        check_partitions(report, data)
        check_top_pins(report, data)
        check_partition_masters(report, data)
        print(f"INFO cwl_top utilization: {utilization(data):.1f}%")
    elif routed:
        print(f"INFO {level} utilization: {utilization(data):.1f}% routed, held to its target only when placed")
        check_macros(report, data, level)
    else:
        target = TARGET_UTILIZATION[level]
        value = utilization(data)
        report.check(f"{level} utilization", target - UTILIZATION_BELOW <= value <= target + UTILIZATION_ABOVE,
                     f"{value:.1f}% (target {target:.0f}%, allowed {target - UTILIZATION_BELOW:.0f} to {target + UTILIZATION_ABOVE:.0f})")
        check_macros(report, data, level)
    check_scan(report, data, level)
    check_layers(report, data, level)
    check_slvt(report, data, level)


def placed_database(level):
    return ROOT / "build/flow" / level / "results/asap7" / level / "base/3_place.odb"


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4:])
        return 0
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan and scan plan")
    for level in LEVELS:
        parser.add_argument(f"--{level.removeprefix('cwl_')}", metavar="ODB_OR_DEF", help=f"placed {level}")
    parser.add_argument("--routed", action="store_true",
                        help="routed levels: report the utilization, which is a starting target, without judging it")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF input, after the platform's")
    arguments = parser.parse_args()
    sources = {level: getattr(arguments, level.removeprefix("cwl_")) for level in LEVELS}
    if not any(sources.values()):
        sources = {level: placed_database(level) for level in LEVELS}
    lefs = [PLATFORM_LEF / "asap7_tech_1x_201209.lef"] + sorted(PLATFORM_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef")) \
        + [Path(lef) for lef in arguments.lef]

    report = Report()
    for level in LEVELS:
        source = sources[level]
        if source is None:
            report.skip(level, "not given")
        elif not Path(source).exists():
            report.check(level, False, f"{source} does not exist")
        else:
            check_level(report, level, str(source), lefs, arguments.routed)
    print(f"{report.failures} failures" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
