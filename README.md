# Correlation window lookup engine

The engine returns correlation windows to the recurrent update engine of an
optical-flow accelerator. For each query it adds the flow estimate to the pixel
position, scales it to four pyramid levels, reads 10 rows of 10 INT8 taps per
level from crops that the DMA has staged in 16 SRAMs, and returns a 9 x 9
window per level, interpolated bilinearly to 12 bits, as nine 441-bit beats.
It is built in ASAP7 at 1.125 GHz as a top level `cwl_top` with two hardened
partitions: the gather partition `cwl_gather` (8 crop SRAMs) and the lane
`cwl_lane` (2 register files), hardened once and placed four times.

![Routed top level: gather partition at the west, four lanes 2 x 2, M8 and M9 supply straps over all](runs/cwl_top_route.png)

The design is **not signed off**. Every level has been routed to GDS and
judged by a full `signoff run` in both modes (`runs/signoff.csv`). The lane
gives SIGNOFF PASS. The gather partition fails only the clock slew limit at
the typical corner, and the top fails clock slew, port skew at one register,
data slew on eight pins and IR drop. Every miss stands in `signoff/pending`
with its figure and cause, and the records in `runs/` say what was run.

The RTL is frozen at commit c669bc0, with a die of 361.80 um by 180.90 um
(65,449.6 um2), the gather partition 168.858 um by 176.58 um and the lane
61.506 um by 67.77 um, from the starting utilizations of 50% and 54%
(`doc/plan.rst`, RTL freeze). An RTL change after the freeze needs a reason
from a report, a review finding or a failing test.

## Targets and results

Figures from routed levels come from the full sign-off runs of the
commits named: the lane's third route and the gather's second route (working
tree of b75376c), and the top's first route (c2942f9). Paths that touch the
SRAMs and register files rest on their typical-only views and are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained rate | at most 11.0 cycles per query | 10.06 | bench `workload`, every level's sign-off run |
| Sustained rate, steady pan of one slot | at most 11.0 | 12.00 (miss) | model `rates`, `pan_one_slot`; DR9 |
| Latency, no conflict or back-pressure | at most 30 cycles | 26 | bench `latency` |
| Clock, SS 0.63 V 100 C, routed and extracted | 888 ps, setup met | lane +10.0 ps, gather +9.5 ps, top +24.8 ps; flat +10.0 ps | `signoff run`; `runs/flat_timing.rst` |
| Hold at FF, routed and extracted | met | lane +13.6 ps, gather +5.5 ps, top +2.9 ps; flat +2.9 ps | `signoff run`; `runs/flat_timing.rst` |
| Clock slew at TT | at most 60 ps | lane 30.5, gather 72.0 (miss), top 73.9 (miss) | `signoff run` |
| Port-register skew | 5% of the period (44.4 ps) | lane 13.2, gather 36.7, top 47.7 (miss) | `signoff run` |
| Starting utilization | gather 50%, lane 54% | 50% and 54% at floorplan; placed 51.9% and 57.0% | `flow/*/floorplan.mk`, `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 11.72, 11.89 and 11.93 um | `scripts/check_floorplan.py` on the routed top |
| Outline | 2:1 | 361.80 x 180.90 um | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells per level | lane 29.4%, gather 11.1%, top 6.6% (routed) | `scripts/check_floorplan.py --routed` |
| Static IR drop | top 1.8%, partitions 1.2% | lane 0.53%, gather 0.83%, top 2.98% (miss) | `signoff run` (ir) |
| Power, workload | | lane 23.9 mW, gather 82.7 mW, top 185.2 mW in all | `signoff run` (power) |
| Scan | eight chains per level, every chain shifts | lane 134 to 135 flops, gather 489 to 490, top 1,526 to 1,532 through all levels; every chain shifts | `tests/scan/run_scan.sh` |
| Cells | about 113,000 (estimate) | 83,592 logic cells at synthesis; planned size corrected | `doc/plan.rst` |
| Coverage | 90% of lines and branches | passed at every level | `signoff run` (coverage), in CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the two memory macros for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the cycle-accurate Python reference model |
| `constraints/` | one SDC per level, with the modes `func`, `scan` and the flow's own |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level (see `flow/README.rst`) |
| `scripts/` | the floorplan, scan and Vt check, and flat timing |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions that the sign-off command reads |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the budgets and the design review table |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | vectors and cases written by the project, the four-state reset check and the scan shift simulation |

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
on its bad case, the bench with its mutants and coverage at every level, the
four-state reset check, the gather partition to global placement with its
checks, every level through placement with the floorplan check, and
`signoff run --early` at every level. It took 23 minutes from an empty build
folder on commit c5ff7af.

```sh
make signoff
```

rebuilds every level from a clean checkout to GDS, runs the full
`signoff run` at every level with `--record`, the floorplan, scan and Vt
check on the placed and the routed levels, the scan shift simulation
(`tests/scan/run_scan.sh`) and the flat timing (`scripts/flat_timing.py`),
and writes and checks the hand-off views (`make handoff`).
It takes about three hours on 8 cores. Single stages run as
`make synth-cwl_lane`, `make route-cwl_gather`, `make final-cwl_top` and so
on (see `flow/README.rst`). `build/` may be a link to a scratch folder; every
result is rebuilt from the committed files, and a stage runs again only when
the content of its inputs changed.

## Hand-off views

`make handoff` writes into `build/handoff/LEVEL/` the netlist, SPEF, GDS
and one plain SDC for each of the modes `func` and `scan` of every level, and
the LEF and one Liberty a corner (SS, TT, FF) of each partition, all from the
final databases. One SPEF serves every corner, since the platform has one
set of extraction rules. The SDCs have their port budgets resolved against
the layout and read without the sign-off tool. Each SDC is read back in a
fresh OpenSTA session, and each LEF is compared with the top's placement of
the partition (`flow/README.rst`, Hand-off views).

## Open items

- The gather partition's and the top's gated clock trees exceed the 60 ps
  clock slew limit at TT on 33 and 5 pins. An ECO that upsizes the clock
  gates and leaf buffers is planned and has not been run.
- The top's static IR drop is 2.98% (VDD) and 2.48% (VSS) against 1.8%. Cells
  in the strip north of the gather lack a nearby strap, and the lanes' supply
  pins are reached by M7 straps 10.8 um apart.
- One port register of the top is up to 47.7 ps (FF) from the mean against 44.4 ps,
  and eight window merge data pins exceed the 320 ps slew limit at SS.
- The top cannot pass its levels check while the gather fails.
- A steady pan on one slot takes 12 cycles per query (DR9).
- Bench weaknesses found by mutants are listed in `runs/mutants.rst`.
- `make signoff` has been run stage by stage in this form, not yet in one
  piece from a clean checkout.
