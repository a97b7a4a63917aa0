# Correlation window lookup engine

The engine returns correlation windows to the recurrent update engine of an
optical-flow accelerator. For each query it adds the flow estimate to the pixel
position, scales it to four pyramid levels, reads 10 rows of 10 INT8 taps per
level from crops that the DMA has staged in 16 SRAMs, and returns a 9 x 9
window per level, interpolated bilinearly to 12 bits, as nine 441-bit beats.
It is built in ASAP7 at 1.125 GHz as a top level `cwl_top` with two hardened
partitions: the gather partition `cwl_gather` (8 crop SRAMs) and the lane
`cwl_lane` (2 register files), hardened once and placed four times.

![Placed top level: gather partition at the west, four lanes 2 x 2](runs/cwl_top_place.png)

The design is **not signed off**. The levels are synthesized at full size and
placed; clock trees, routing, GDS and the full `signoff run` are the next
work. What is open is listed below and in `signoff/pending`.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained rate | at most 11.0 cycles per query | 10.06 | bench `workload` on RTL (`signoff run --only bench`), commit c669bc0 |
| Sustained rate, steady pan of one slot | at most 11.0 | 12.00 (miss) | model `rates`, `pan_one_slot`; see DR9 |
| Latency, no conflict or back-pressure | at most 30 cycles | 26 | bench `latency` on RTL |
| Clock, SS 0.63 V 100 C, placed | 888 ps, WNS within 5% (-45 ps) | lane -26.0 ps, gather 0 (+6.0), top 0 (+66.2) | `runs/runs.csv` (runs `lane_place_outline_54`, `gather_place_outline_50`, `top_place_gather_outline_50`), placed before the clock tree |
| Hold at FF | met after repair | not yet run (needs clock trees and routing) | |
| Starting utilization | gather 50%, lane 54% | gather 50%, lane 54% at floorplan; placed 51.9% and 57.0% | `flow/*/floorplan.mk`, `runs/runs.csv` |
| Channels between partitions | at most 12 um | 11.99 um and 11.84 um | `scripts/check_floorplan.py` on the placed top |
| Outline | 2:1 | 361.80 x 180.90 um | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells per level | lane 24.8%, gather 12.7%, top 8.7% | placement reports |
| Static IR drop | under 3% per rail (top 1.8%, partitions 1.2%) | not yet run | |
| Cells | about 113,000 (estimate) | 83,592 logic cells; planned size corrected | `doc/plan.rst`, `runs/first_synthesis.rst` |
| Scan | eight chains per level, full scan | chains stitched at every level; shift simulation not yet written | `flow/common/scan.tcl` |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two memory macros for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the cycle-accurate Python reference model |
| `constraints/` | one SDC per level, with the modes `func`, `scan` and the flow's own |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level (see `flow/README.rst`) |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions that the sign-off command reads |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the budgets and the design review table |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | vectors and cases written by the project, and the four-state reset check |

## Tools

The project needs the tools installed on an ASAP7 physical-design machine:
the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with its
built-in `read_slang`), the ASAP7 kit in `$PDK_ROOT`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

## Running

The test command, which CI runs, is:

```sh
make ci
```

It checks the locked limits, runs the model's self-test, the floorplan check
on its bad case, the bench with its mutants at every level, the four-state
reset check, the gather partition to global placement with its checks, every
level through placement with the floorplan check, and `signoff run --early`
at every level. Single stages run as `make synth-cwl_lane`,
`make place-cwl_gather`, `make top` and so on (see `flow/README.rst`).
`build/` may be a link to a scratch folder; every result is rebuilt from the
committed files.

## Open items

- Clock trees, routing, GDS, the hand-off views and a full `signoff run` at
  every level have not been run.
- A steady pan on one slot takes 12 cycles per query (DR9).
- Flat timing across the levels, the scan shift simulation and the static IR
  drop have not been run.
- Bench weaknesses found by mutants are listed in `runs/mutants.rst`.
