# Partition abstracts against the top's placement

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUMP = ROOT / "scripts" / "handoff_placement.tcl"
PARTITIONS = ("cwl_gather", "cwl_lane")
PLACED = ("PLACED", "FIXED", "LOCKED", "FIRM", "COVER")

# Orientations that turn the outline, and the LEF symmetry each one needs
TURNED = ("R90", "R270", "MXR90", "MYR90")
SYMMETRY = {"R0": set(), "MX": {"X"}, "MY": {"Y"}, "R180": {"X", "Y"},
            "R90": {"R90"}, "R270": {"X", "Y", "R90"}, "MXR90": {"X", "R90"}, "MYR90": {"Y", "R90"}}


class LefError(Exception):
    pass


def microns(text):
    return round(float(text) * 1000)


# Read the macros of a LEF: size, symmetry, and each pin's direction, use and
# shapes. Any statement that the reader does not know stops it.
def read_lef(path):
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        for part in text.split(";"):
            words = part.split()
            if words:
                statements.append((number, words))
    macros = {}
    macro = pin = None
    layer = None
    section = "top"
    for number, words in statements:
        keyword = words[0]
        if section == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "END"):
                if keyword == "END" and words[1:] not in (["UNITS"], ["LIBRARY"]):
                    raise LefError(f"{path} line {number}: unexpected {' '.join(words)}")
                continue
            if keyword == "UNITS":
                continue
            if keyword == "MACRO":
                macro = {"name": words[1], "class": None, "size": None, "symmetry": set(), "pins": {}}
                macros[words[1]] = macro
                section = "macro"
                continue
        elif section == "macro":
            if keyword == "CLASS":
                macro["class"] = words[1]
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (microns(words[1]), microns(words[3]))
                continue
            if keyword == "SYMMETRY":
                macro["symmetry"] = set(words[1:])
                continue
            if keyword in ("FOREIGN", "ORIGIN", "SITE"):
                continue
            if keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
                continue
            if keyword == "OBS":
                section = "obs"
                continue
            if keyword == "END" and words[1:] == [macro["name"]]:
                section = "top"
                continue
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE":
                continue
            if keyword == "PORT":
                section = "port"
                continue
            if keyword == "END" and len(words) == 2:
                section = "macro"
                continue
        elif section == "port":
            if keyword == "LAYER":
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5:
                pin["shapes"].add((layer, *(microns(value) for value in words[1:])))
                continue
            if keyword == "END" and len(words) == 1:
                section = "pin"
                continue
        elif section == "obs":
            if keyword in ("LAYER", "RECT"):
                continue
            if keyword == "END" and len(words) == 1:
                section = "macro"
                continue
        raise LefError(f"{path} line {number}: cannot read '{' '.join(words)}' in {section}")
    if section != "top":
        raise LefError(f"{path} ends inside a {section}")
    return macros


# Dump the top's block instances, their connections and their masters
def read_placement(odb, output):
    environment = dict(os.environ, HANDOFF_TOP_ODB=str(odb), HANDOFF_PLACEMENT=str(output))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(DUMP)]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        raise LefError(f"reading {odb} failed (exit {result.returncode}): {result.stdout[-500:]}{result.stderr[-500:]}")
    placement = {"instances": {}, "connected": {}, "masters": {}}
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "instance":
            name, master, orient, status = fields[1:5]
            box = [microns(value) for value in fields[5:9]]
            placement["instances"][name] = {"master": master, "orient": orient, "status": status, "box": box}
        elif kind == "connected":
            placement["connected"].setdefault(fields[1], {})[fields[2]] = fields[3]
        elif kind == "master":
            placement["masters"][fields[1]] = {"size": (microns(fields[2]), microns(fields[3])), "pins": {}}
        elif kind == "pin":
            placement["masters"][fields[1]]["pins"][fields[2]] = {"direction": fields[3], "use": fields[4],
                                                                "shapes": set()}
        elif kind == "shape":
            shape = (fields[3], *(microns(value) for value in fields[4:8]))
            placement["masters"][fields[1]]["pins"][fields[2]]["shapes"].add(shape)
        else:
            raise LefError(f"{output}: cannot read '{line}'")
    return placement


def use_class(use):
    return use if use in ("POWER", "GROUND") else "SIGNAL"


def direction_class(direction):
    return direction.split()[0] if direction else ""


def size_text(size):
    return f"{size[0] / 1000:.3f} x {size[1] / 1000:.3f}"


def compare(name, lef_path, placement, failures, notes):
    def fail(text):
        failures.append(f"{name}: {text}")
        print(f"lef check: FAIL {name}: {text}", flush=True)

    if not lef_path.is_file():
        fail(f"abstract {lef_path} is missing")
        return
    try:
        macros = read_lef(lef_path)
    except LefError as error:
        fail(str(error))
        return
    if name not in macros:
        fail(f"{lef_path} holds no MACRO {name}")
        return
    macro = macros[name]
    master = placement["masters"].get(name)
    instances = {key: value for key, value in placement["instances"].items() if value["master"] == name}
    if master is None or not instances:
        fail(f"the top places no instance of {name}")
        return
    if macro["class"] != "BLOCK":
        fail(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] is None:
        fail("the LEF gives no SIZE")
        return

    # Size of the abstract against the master that the top was built with
    if macro["size"] != master["size"]:
        fail(f"LEF SIZE {size_text(macro['size'])} um, the top's {name} is {size_text(master['size'])} um")

    # Outline of each instance from its orientation and the LEF SIZE
    for instance, placed in sorted(instances.items()):
        width, height = macro["size"]
        if placed["orient"] in TURNED:
            width, height = height, width
        box = placed["box"]
        found = (box[2] - box[0], box[3] - box[1])
        if placed["status"] not in PLACED:
            fail(f"{instance} is {placed['status']}, not placed")
        if found != (width, height):
            fail(f"{instance} ({placed['orient']}) covers {size_text(found)} um, "
                 f"the LEF SIZE gives {size_text((width, height))} um")
        needed = SYMMETRY.get(placed["orient"])
        if needed is None:
            fail(f"{instance} has an unknown orientation {placed['orient']}")
        elif not needed <= macro["symmetry"]:
            missing = " ".join(sorted(needed - macro["symmetry"]))
            fail(f"{instance} is placed {placed['orient']}, and the LEF states no SYMMETRY {missing}")

    # Pins that the top connects against the LEF's pins
    lef_pins = macro["pins"]
    for instance in sorted(instances):
        connected = placement["connected"].get(instance, {})
        missing = sorted(pin for pin in connected if pin not in lef_pins)
        if missing:
            fail(f"{instance} connects {len(missing)} pins that the LEF lacks: {' '.join(missing[:8])}")
        open_pins = sorted(pin for pin, data in lef_pins.items()
                           if use_class(data["use"]) == "SIGNAL" and pin not in connected)
        if open_pins:
            notes.append(f"{name}: {instance} leaves {len(open_pins)} LEF pins open: {' '.join(open_pins[:8])}")

    # Every pin of the abstract against the pin that the top read
    extra = sorted(pin for pin in lef_pins if pin not in master["pins"])
    if extra:
        fail(f"the LEF has {len(extra)} pins that the top's {name} lacks: {' '.join(extra[:8])}")
    lacking = sorted(pin for pin in master["pins"] if pin not in lef_pins)
    if lacking:
        fail(f"the LEF lacks {len(lacking)} pins of the top's {name}: {' '.join(lacking[:8])}")
    differing = []
    for pin in sorted(set(lef_pins) & set(master["pins"])):
        ours, theirs = lef_pins[pin], master["pins"][pin]
        if direction_class(ours["direction"]) != theirs["direction"]:
            differing.append(f"{pin} direction {ours['direction']} against {theirs['direction']}")
        elif use_class(ours["use"]) != use_class(theirs["use"]):
            differing.append(f"{pin} use {ours['use']} against {theirs['use']}")
        elif ours["shapes"] != theirs["shapes"]:
            differing.append(f"{pin} shapes differ")
    if differing:
        fail(f"{len(differing)} pins differ from the top's {name}: {'; '.join(differing[:6])}")

    count = sum(len(placement["connected"].get(instance, {})) for instance in instances)
    places = ", ".join(f"{instance} {placed['orient']}" for instance, placed in sorted(instances.items()))
    print(f"lef check: {name}: {len(lef_pins)} LEF pins, SIZE {size_text(macro['size'])} um, "
          f"{len(instances)} instances ({places}), {count} connections", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare each partition's abstract with the top's placement of it")
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--top", type=Path, default=ROOT / "build" / "flow" / "cwl_top" / "results" / "asap7"
                        / "cwl_top" / "base" / "6_final.odb", help="the top's final database")
    parser.add_argument("--lef", nargs=2, action="append", metavar=("PARTITION", "LEF"), default=[],
                        help="check this file in place of the partition's hand-off LEF")
    arguments = parser.parse_args()

    top = arguments.top
    lefs = {name: arguments.handoff / name / f"{name}.lef" for name in PARTITIONS}
    for name, path in arguments.lef:
        if name not in PARTITIONS:
            parser.error(f"{name} is not a partition")
        lefs[name] = Path(path)
    failures, notes = [], []
    if not top.is_file():
        print(f"lef check: FAIL the top's database {top} is missing")
        return 1
    try:
        placement = read_placement(top, arguments.handoff / "checks" / "placement.tsv")
    except LefError as error:
        print(f"lef check: FAIL {error}")
        return 1
    print(f"lef check: top {top}", flush=True)
    for name, path in lefs.items():
        print(f"lef check: {name}: {path}", flush=True)
        compare(name, path, placement, failures, notes)
    for note in notes:
        print(f"lef check: note: {note}")
    if failures:
        print(f"lef check: FAIL {len(failures)} faults")
        return 1
    print("lef check: every abstract matches the top's placement and connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
