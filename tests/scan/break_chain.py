# Broken scan netlist generator

import argparse
import re
import sys
from pathlib import Path

# Keep bytecode caches out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import NetlistError, Tracer, read_modules  # noqa: E402

MODES = {
    "swap": "swap the SI connections of a flop on chain 0 and a flop on chain 1",
    "open": "tie the SI pin of a flop on chain 0 low, which opens the chain",
    "scan-enable": "tie the SE pin of a flop on chain 0 low, which the trace does not see",
}


def instance_span(text, name):
    # Find the statement of one instance, whose name may be escaped
    match = re.search(rf"^\s*\S+\s+\\?{re.escape(name)}\s*\(", text, re.M)
    if match is None:
        raise NetlistError(f"instance {name} not found in the netlist text")
    end = text.index(";", match.end())
    return match.start(), end


def pin_span(text, span, pin):
    start, end = span
    match = re.compile(rf"\.{pin}\(\s*(.*?)\s*\)\s*[,)]", re.S).search(text, start, end)
    if match is None:
        raise NetlistError(f"pin {pin} not found")
    return match.start(1), match.end(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan chain broken")
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--level", required=True)
    parser.add_argument("--input", required=True, type=Path, help="netlist of the level to break")
    parser.add_argument("--netlist", action="append", default=[], help="partition netlists, at the top")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    # Trace the level to pick flops in the middle of chains 0 and 1
    text = arguments.input.read_text()
    sources = [(str(arguments.input), text)] + [(path, Path(path).read_text()) for path in arguments.netlist]
    tracer = Tracer(read_modules(sources))
    first = tracer.trace(arguments.level, 0).members
    second = tracer.trace(arguments.level, 1).members
    if not first or not second:
        raise NetlistError(f"{arguments.level} has no own flop on chain 0 or 1")
    victim = first[len(first) // 2]
    partner = second[len(second) // 2]

    # Edit the pins in the text
    victim_span = instance_span(text, victim)
    if arguments.mode == "swap":
        partner_span = instance_span(text, partner)
        victim_pin = pin_span(text, victim_span, "SI")
        partner_pin = pin_span(text, partner_span, "SI")
        edits = [(*victim_pin, text[partner_pin[0]:partner_pin[1]]),
                 (*partner_pin, text[victim_pin[0]:victim_pin[1]])]
        detail = f"{victim} and {partner}"
    else:
        pin = "SI" if arguments.mode == "open" else "SE"
        edits = [(*pin_span(text, victim_span, pin), "1'b0")]
        detail = victim
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(replace(text, edits))
    print(f"break_chain: {MODES[arguments.mode]}: {detail}")
    print(f"break_chain: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
