#!/usr/bin/env python3
# Correlation window lookup reference model

import os
import sys

# Keep bytecode caches out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from timing_model import Engine, run_packets  # noqa: E402,F401
from window_model import (  # noqa: E402,F401
    Configuration,
    Crops,
    Query,
    Request,
    compute_request,
    decode_configuration,
    decode_query,
    encode_configuration,
    encode_query,
    pack_beat,
    stream_beats,
    unpack_beat,
    window_beats,
)

USAGE = """usage:
  python3 model/cwl_model.py rates [MAPPING]
  python3 model/cwl_model.py latency [MAPPING]
  python3 model/cwl_model.py sweep [MAPPING]
  python3 model/cwl_model.py search
  python3 model/cwl_model.py vectors OUTDIR
  python3 model/cwl_model.py timing OUTDIR
  python3 model/cwl_model.py bankpkg FILE
  python3 model/cwl_model.py selftest"""


def main(arguments):
    command = arguments[0] if arguments else None

    if command == "rates" and len(arguments) <= 2:
        from performance import print_rates
        return print_rates(*arguments[1:])
    if command == "latency" and len(arguments) <= 2:
        from performance import print_latency
        return print_latency(4, *arguments[1:])
    if command == "sweep" and len(arguments) <= 2:
        from bank_mapping import MAPPING
        from pan_sweep import run_sweep
        return run_sweep(arguments[1] if len(arguments) == 2 else MAPPING)
    if command == "search" and len(arguments) == 1:
        from mapping_search import main as search
        return search()
    if command == "vectors" and len(arguments) == 2:
        from vectors import write_vectors
        write_vectors(arguments[1])
        return 0
    if command == "timing" and len(arguments) == 2:
        from timing_vectors import write_timing_vectors
        write_timing_vectors(arguments[1])
        return 0
    if command == "bankpkg" and len(arguments) == 2:
        from bank_package import write_bank_package
        write_bank_package(arguments[1])
        return 0
    if command == "selftest" and len(arguments) == 1:
        from selftest import run_selftest
        return run_selftest()

    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
