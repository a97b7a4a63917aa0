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

**The design is not signed off.** The latest `make signoff` from a clean
checkout (commit 482910c, `runs/signoff_482910c.rst`) gave SIGNOFF PASS for
the lane. The gather partition meets setup (+11.2 ps) and fails two items,
each on one register: hold by 0.7 ps on a scan input in func mode, and port
skew (50.2 ps against 44.4 ps) at one return register
(`runs/gather_fill_inputs.rst`). The top passes every check but the levels
check, which follows the gather. Flat timing meets setup in both modes and
misses hold by 1.2 ps on 10 lane-to-merge endpoints. The bench shows the
rate and the latency bound, and every miss stands in `signoff/pending` with
its figure and cause. Release 1.0 (tag `v1.0`, `runs/release_1_0.rst`) is
the build before the gather's clock tree changes.

The RTL is frozen at commit c669bc0, with a die of 361.80 um by 180.90 um
(65,449.6 um2), the gather partition 168.858 um by 176.58 um and the lane
61.506 um by 67.77 um, from the starting utilizations of 50% and 54%
(`doc/plan.rst`, RTL freeze). An RTL change after the freeze needs a reason
from a report, a review finding or a failing test.

## Targets and results

Every figure comes from the sign-off build of commit 482910c (`make -j2
NUM_CORES=7 signoff`, `runs/signoff_482910c.rst`) unless its source says
otherwise. Paths that touch the SRAMs and register files rest on their
typical-only views, and the top's own sign-off times the partitions by
their abstracts, so those figures are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained rate | at most 11.0 cycles per query | 10.06 | bench `workload`, every level's sign-off run |
| Sustained rate, steady pan of one slot | at most 11.0 | 12.00 (miss) | model `rates`, `pan_one_slot`; DR9 |
| Latency, no conflict or back-pressure | at most 30 cycles | 26 | bench `latency` |
| Clock, SS 0.63 V 100 C, routed and extracted | 888 ps, setup met | lane +9.3 ps, gather +11.2 ps, top +47.1 ps; flat +9.3 ps | `signoff run`; `scripts/flat_timing.py` |
| Hold at FF, routed and extracted | met | lane +16.8 ps, gather -0.7 ps (miss, 1 endpoint), top +8.1 ps; flat -1.2 ps (miss, 10 endpoints) | `signoff run`; `scripts/flat_timing.py` |
| Clock slew at TT | at most 60 ps | lane 21.6, gather 39.0, top 35.5 | `signoff run` |
| Port-register skew | 5% of the period (44.4 ps) | lane 17.4, gather 50.2 (miss, 1 register), top 28.0 | `signoff run` |
| Budget revision | exactly one, port slack before and after | revision 1; worst port slack 57.1 ps before, 7.5 ps after (gather fill inputs, release 1.0) | `runs/budget_revision.rst` |
| Starting utilization | gather 50%, lane 54% | 50% and 54% at floorplan; routed 53.0% and 60.2% | `flow/*/floorplan.mk`, `signoff run` |
| Channels between partitions | at most 12 um | 11.718, 11.892 and 11.934 um | `scripts/check_floorplan.py` |
| Outline | 2:1 | 361.80 x 180.90 um | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells per level | lane 30.3%, gather 12.1%, top 9.0% (routed) | `scripts/check_floorplan.py --routed` |
| Static IR drop | top 1.8%, partitions 1.2% | lane 0.52%, gather 0.72%, top 0.94% | `signoff run` (ir) |
| Power, workload | | lane 24.0 mW, gather 81.4 mW, top 183.8 mW in all | `signoff run` (power) |
| Scan | eight chains per level, every chain shifts | every chain of every level shifts; top chains run through the gather, all four lanes and 501 or 502 top flops | `tests/scan/run_scan.sh` |
| Cells | about 113,000 (estimate) | 83,592 logic cells at synthesis; planned size corrected | `doc/plan.rst` |
| Coverage | 90% of lines and branches | 100% at every level | `signoff run` (coverage), in CI |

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
make -j2 NUM_CORES=7 signoff
```

rebuilds every level from a clean checkout to GDS, runs the full
`signoff run` at every level with `--record`, the floorplan, scan and Vt
check on the placed and the routed levels, the scan shift simulation
(`tests/scan/run_scan.sh`), the four-state reset check and the flat timing
(`scripts/flat_timing.py`),
and writes and checks the hand-off views (`make handoff`).
With `-j2` the two partitions build side by side and are judged while the top builds; the release build took 2 hours on 15 cores. Single stages run as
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

- The gather partition misses hold by 0.7 ps at FF in func mode on one
  scan input endpoint, and port skew by 5.8 ps at one return register
  (`runs/gather_fill_inputs.rst`). A repair on the routed database was
  tried and its incremental routing did not converge; moving port
  registers in the tree stage closed both but cost 7.0 ps of setup on three
  other endpoints, and neither is kept.
- The top cannot pass its levels check while the gather fails.
- Flat timing misses hold by 1.2 ps on 10 endpoints from lane 3's row
  registers into the window merge, which the top's own sign-off by
  abstracts meets.
- A steady pan on one slot takes 12 cycles per query (DR9).
- Mutant survivors that the bench cannot reach are listed with their
  reasons in `runs/mutants.rst`.
