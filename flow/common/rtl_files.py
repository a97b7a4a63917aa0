# RTL file list of one level

import re
import sys
from pathlib import Path


def main():
    rtl = Path(sys.argv[1])
    top = sys.argv[2]
    partitions = set(sys.argv[3:])
    modules = {path.stem: path for path in rtl.glob("*.sv")}
    text = {name: path.read_text() for name, path in modules.items()}

    # Follow every module name that a kept file mentions, and stop at the
    # hardened partitions named after the top
    kept = [top]
    pending = [top]
    while pending:
        source = text[pending.pop()]
        for name in sorted(modules):
            if name not in kept and name not in partitions and re.search(rf"\b{name}\b", source):
                kept.append(name)
                pending.append(name)

    # List packages first
    packages = sorted(name for name in kept if name.endswith("_pkg"))
    others = sorted(name for name in kept if not name.endswith("_pkg"))
    print(" ".join(str(modules[name]) for name in packages + others))


if __name__ == "__main__":
    main()
