# Scan shift simulation of a final netlist

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Keep bytecode caches out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import SCAN_FLOP, NetlistError, Tracer, read_modules  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CHAINS = 8
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")
MACRO_MODELS = ("fakeram_256x128.sv", "fakeregfile_64x64.sv")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"sync.*first_stage")
START = time.monotonic()


class CheckFailed(Exception):
    pass


def say(message):
    print(f"[{time.monotonic() - START:7.1f}s] {message}", flush=True)


def run(command, log, what):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise CheckFailed(f"{what} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))


def read_netlists(paths, folder):
    # Copy each netlist under the name of its module before reading it, so
    # that a flow step rewriting the file cannot change it between the two.
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for path in paths:
        if not Path(path).is_file():
            raise CheckFailed(f"netlist {path} does not exist")
        text = Path(path).read_text()
        match = re.search(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
        if match is None:
            raise CheckFailed(f"{path} holds no module")
        copy = folder / f"{match.group(1)}.v"
        copy.write_text(text)
        say(f"copied {path} to {copy}")
        sources.append((str(copy), text))
    return sources


def trace_chains(modules, level):
    tracer = Tracer(modules)
    chains = []
    for chain in range(CHAINS):
        try:
            result = tracer.trace(level, chain)
        except NetlistError as error:
            raise CheckFailed(f"chain {chain} cannot be traced: {error}")
        chains.append(result)
        route = " ".join(result.partitions + ["own flops"])
        say(f"chain {chain}: {result.flops} flops, {result.inversions} inversions (parity {result.parity}), "
            f"{result.repeaters} repeaters, through {route}, last {result.last}")
    return tracer, chains


def check_structure(tracer, chains, level):
    problems = []

    # Require every scan flop of every level on exactly one chain
    for name in sorted({module for module, _ in tracer.traced}):
        members = [flop for chain in range(CHAINS) for flop in tracer.traced[(name, chain)].members]
        flops = tracer.graph(name).flops
        unique = set(members)
        say(f"{name}: {len(unique)} of {len(flops)} scan flops on the chains")
        if len(unique) != len(members):
            problems.append(f"{name}: {len(members) - len(unique)} flops sit on two chains")
        if unique != set(flops):
            missing = sorted(set(flops) - unique)
            problems.append(f"{name}: {len(missing)} scan flops on no chain, e.g. {missing[:3]}")

    # Require the partitions in order, the gather first and then the lanes
    module = tracer.modules[level]
    partitions = [name for name, (master, _) in module.instances.items() if master in tracer.modules]
    expected = sorted(partitions, key=lambda name: (module.instances[name][0] != "cwl_gather", name))
    for chain, result in enumerate(chains):
        if result.partitions != expected:
            problems.append(f"chain {chain} passes {' '.join(result.partitions) or 'no partition'}, "
                            f"expected {' '.join(expected)}")
        if result.flops == 0:
            problems.append(f"chain {chain} holds no flop")
        if SYNCHRONIZER_FIRST_STAGE.search(result.last):
            problems.append(f"chain {chain} ends on a synchronizer's first stage, {result.last}")
    return problems


def library_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise CheckFailed(f"no TT Liberty file for {group} {threshold} in {folder}")
            files.append(found[-1])
    return files


def build_cell_models(build):
    # Let Yosys turn the Liberty functions into behavioural cells
    folder = build / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "asap7_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in library_files())
    script += f"write_verilog -noattr {models}\n"
    (folder / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(folder / "cells.ys")], folder / "yosys.log", "yosys")
    names = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))
    say(f"built {len(names)} cell models from the Liberty files into {models}")
    return models, names


def model_sources(build, modules, cell_names):
    # Collect a model for every master, with empty ones for physical-only cells
    hand_models = [HERE / "icg_cell.sv"] + [ROOT / "rtl/macros" / name for name in MACRO_MODELS]
    known = set(cell_names) | set(modules)
    for path in hand_models:
        known |= set(re.findall(r"^module\s+(\S+)", path.read_text(), re.M))
    masters = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            masters.setdefault(master, []).append(bool(pins))
    stubs = []
    missing = []
    for master, connected in sorted(masters.items()):
        if master in known:
            continue
        if PHYSICAL_ONLY.match(master) and not any(connected):
            stubs.append(master)
        else:
            missing.append(master)
    if missing:
        raise CheckFailed(f"no model or netlist for {', '.join(missing)}")
    stub_file = build / "cells" / "physical_cells.v"
    stub_file.write_text("".join(f"module {name} ();\nendmodule\n" for name in stubs))
    if stubs:
        say(f"gave {len(stubs)} physical-only masters empty models: {' '.join(stubs)}")
    return hand_models + [stub_file]


def build_simulator(build, level, sources):
    # Compile the C++ without optimization on two threads. The shift itself
    # takes about a second at the top, so building is most of the run time.
    objects = build / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "--top-module", level, "--prefix", "Vscan_dut",
               "-Mdir", str(objects), "-o", "scan_sim", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(path) for path in sources] + [str(HERE / "scan_harness.cpp")]
    say(f"verilating {level} ({len(sources)} files), log in {build / 'verilator.log'}")
    run(command, build / "verilator.log", "verilator")
    say("simulator built")
    return objects / "scan_sim"


def write_pattern(path, cycles, seed):
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    path.write_text("".join(f"{value:02x}\n" for value in pattern))
    return pattern


def compare(pattern, observed, chains, label):
    problems = []
    if len(observed) != len(pattern):
        return [f"{label}: {len(observed)} samples for {len(pattern)} cycles"]
    for chain, result in enumerate(chains):
        length = result.flops
        mismatches = []
        for cycle in range(length - 1, len(pattern)):
            expected = (pattern[cycle - length + 1] >> chain & 1) ^ result.parity
            if (observed[cycle] >> chain & 1) != expected:
                mismatches.append(cycle)
        compared = len(pattern) - length + 1
        say(f"{label} chain {chain}: {compared} bits compared, {len(mismatches)} mismatches")
        if mismatches:
            problems.append(f"{label} chain {chain}: {len(mismatches)} of {compared} bits differ, "
                            f"first at cycle {mismatches[0]}")
    return problems


def simulate(simulator, build, pattern_file, pattern, chains, runs):
    problems = []
    for label, options in runs:
        output = build / f"scan_out_{label}.hex"
        say(f"shifting {len(pattern)} cycles with {label} initial state")
        run([str(simulator), str(pattern_file), str(output)] + options, build / f"sim_{label}.log", "simulation")
        observed = [int(line, 16) for line in output.read_text().split()]
        problems += compare(pattern, observed, chains, label)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, help="module to simulate, e.g. cwl_lane")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; give the partitions' netlists too at the top")
    parser.add_argument("--build", required=True, type=Path, help="folder for every generated file")
    parser.add_argument("--margin", type=int, default=300, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    arguments = parser.parse_args()
    build = arguments.build.resolve() / arguments.level

    try:
        # Read the netlists, find a model for every master and trace the chains
        say(f"scan shift check of {arguments.level} in {build}")
        sources = read_netlists(arguments.netlist, build / "netlists")
        try:
            modules = read_modules(sources)
        except NetlistError as error:
            raise CheckFailed(str(error))
        if arguments.level not in modules:
            raise CheckFailed(f"no netlist defines {arguments.level}")
        for name, module in modules.items():
            flops = sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
            say(f"read {name}: {len(module.instances)} instances, {flops} scan flops")
        models, cell_names = build_cell_models(build)
        extra = model_sources(build, modules, cell_names)
        tracer, chains = trace_chains(modules, arguments.level)
        problems = check_structure(tracer, chains, arguments.level)
        if problems:
            raise CheckFailed("\n".join(problems))

        # Build the simulator
        simulator = build_simulator(build, arguments.level, [models] + extra + [Path(path) for path, _ in sources])

        # Shift from two initial states so that no compared bit can depend on one
        cycles = max(result.flops for result in chains) + arguments.margin
        pattern_file = build / "pattern.hex"
        pattern = write_pattern(pattern_file, cycles, arguments.seed)
        runs = [("zero", ["+verilator+rand+reset+0"]),
                ("random", ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed + 1}"])]
        problems = simulate(simulator, build, pattern_file, pattern, chains, runs)
        if problems:
            raise CheckFailed("\n".join(problems))
    except (CheckFailed, OSError) as failure:
        print(str(failure), flush=True)
        say(f"FAIL scan shift {arguments.level}")
        return 1

    lengths = " ".join(str(result.flops) for result in chains)
    say(f"PASS scan shift {arguments.level}: chain lengths {lengths}, {cycles} cycles shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
