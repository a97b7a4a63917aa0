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

**Releases.** Release 1.1, built from commit 73db046 and recorded in
bb7523d, is signed off at every level: one `make -j2 NUM_CORES=7 signoff`
from a clean checkout of 73db046 with an empty build folder
(`runs/signoff_73db046.rst`) gave SIGNOFF PASS for the lane, the gather
partition and the top, flat timing was met in both modes, every scan chain
shifted, the four-state reset check and the floorplan, scan and Vt check
passed, and `signoff run --release` gave SIGNOFF PASS at each level.
Release 1.0 was built from commit 9a5bd28 and recorded in a7775e7 and
0ab56ec (not signed off). Rebuild a release by checking out its build
commit and running `make -j2 NUM_CORES=7 signoff` with an empty build
folder (`doc/integration.rst`, Handover note).

**Head: release 1.2 in progress, not signed off.** Release 1.1 missed one
requirement: a steady pan on one slot took 12.00 cycles per query against
11.0. The head changes the gather's bank mapping for reads and fills
(`doc/plan.rst`, Banks), chosen with the cycle model
(`runs/bank_mapping.rst`), so that every steady pan on one slot takes 11.00
cycles in the model and in the bench. One `make -j2 NUM_CORES=7 signoff` of
commit 35ae781 from a clean checkout (`runs/signoff_35ae781.rst`) gave
SIGNOFF PASS for the lane, but SIGNOFF FAIL for the gather partition on its
clock tree alone (clock slew 138.5 ps against 60, port skew 53.9 ps against
44.4; setup +9.6 ps and hold +8.6 ps are met) and for the top on its own
port skew (49.2 ps on three port registers) and on the gather's verdict.
These misses stand in `signoff/pending`. Commit 042c63c makes the top's
global routing repeat between builds (`runs/top_repeatability.rst`). The
targets below are release 1.1's figures unless a row names the head.

The RTL is frozen at commit c669bc0, with a die of 361.80 um by 180.90 um
(65,449.6 um2), the gather partition 168.858 um by 176.58 um and the lane
61.506 um by 67.77 um, from the starting utilizations of 50% and 54%
(`doc/plan.rst`, RTL freeze). An RTL change after the freeze needs a reason
from a report, a review finding or a failing test.

## Targets and results

Every figure comes from the sign-off build of commit 73db046 (release 1.1,
`make -j2 NUM_CORES=7 signoff`, `runs/signoff_73db046.rst`) unless its
source says otherwise. Rows that name the head give the sign-off build of
commit 35ae781 (`runs/signoff_35ae781.rst`), which is not signed off.
Paths that touch the SRAMs and register files rest on their
typical-only views, and the top's own sign-off times the partitions by
their abstracts, so those figures are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained rate | at most 11.0 cycles per query | 10.06; head 10.03 | bench `workload`, every level's sign-off run |
| Sustained rate, steady pan of one slot | at most 11.0 | head 11.00 (release 1.1: 12.00) | model `sweep`, bench `pan` (`FIGURE pan_one_slot_interval_cycles`); DR9, DR12 |
| Latency, no conflict or back-pressure | at most 30 cycles | 26 | bench `latency` |
| Clock, SS 0.63 V 100 C, routed and extracted | 888 ps, setup met | lane +9.3 ps, gather +8.5 ps, top +54.6 ps; flat +8.5 ps in both modes; head: gather +9.6 ps, top +31.4 ps | `signoff run`; `scripts/flat_timing.py` |
| Hold at FF, routed and extracted | met | lane +16.8 ps, gather +10.8 ps, top +1.7 ps; flat +1.7 ps in both modes; head: gather +8.6 ps, top +4.6 ps | `signoff run`; `scripts/flat_timing.py` |
| Clock slew at TT | at most 60 ps | lane 21.6, gather 39.3, top 39.0; head: gather 138.5 (fails), top 36.2 | `signoff run` |
| Port-register skew | 5% of the period (44.4 ps) | lane 17.4, gather 22.1, top 18.7; head: gather 53.9 and top 49.2 (both fail) | `signoff run` |
| Budget revision | exactly one, port slack before and after | revision 1; worst port slack 57.1 ps before, 7.5 ps after (gather fill inputs, release 1.0) | `runs/budget_revision.rst` |
| Starting utilization | gather 50%, lane 54% | 50% and 54% at floorplan; routed 53.1% and 60.2% | `flow/*/floorplan.mk`, `signoff run` |
| Channels between partitions | at most 12 um | 11.718, 11.892 and 11.934 um | `scripts/check_floorplan.py` |
| Outline | 2:1 | 361.80 x 180.90 um | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells per level | lane 30.3%, gather 11.9%, top 8.6% (routed) | `scripts/check_floorplan.py --routed` |
| Static IR drop | top 1.8%, partitions 1.2% | lane 0.52%, gather 0.66%, top 0.94% | `signoff run` (ir) |
| Power, workload | | lane 24.0 mW, gather 81.5 mW, top 184.2 mW in all | `signoff run` (power) |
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
`signoff run --early` at every level. The three levels' benches run at
once, beside the flows of the two partitions, and each level's early check
starts once that level is placed. On commit 88b056f, beside a sign-off
build on the same machine (load about 23 on 15 cores), CI took 25 min 56 s.
The functional checks ended after about 11 minutes (bench, coverage and
mutants 2.6, 3.6 and 6.4 minutes for the lane, the gather and the top, the
four-state check 10.5). The physical checks set the time: the gather's
synthesis and placement 15 minutes (global placement 346 s), the top's
synthesis and placement 6.5 minutes after the gather's views, its reports
1.3 and the three early checks 2.2, which now run beside the flows except
the top's. On commit d266885, on an otherwise idle machine, CI passed in
20 min 36 s from an empty build folder.

```sh
make -j2 NUM_CORES=7 signoff
```

rebuilds every level from a clean checkout to GDS, runs the full
`signoff run` at every level with `--record`, the floorplan, scan and Vt
check on the placed and the routed levels, the scan shift simulation
(`tests/scan/run_scan.sh`), the four-state reset check and the flat timing
(`scripts/flat_timing.py`),
and writes and checks the hand-off views (`make handoff`).
With `-j2` the two partitions build side by side and are judged while the top builds; the build of 73db046 took 2 hours 24 minutes on 15 cores. Single stages run as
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

- Release 1.2 (the head) is not signed off. Its sign-off build of 35ae781
  failed on the gather's clock tree: the tree stage hung two flops on a
  third-level branch of the register tree (138.5 ps edge) and loaded the
  leaf of `u_query_ingress.send_input` with 72 pins (port skew 53.9 ps),
  and the top's port skew reached 49.2 ps on three registers
  (`runs/signoff_35ae781.rst`, `signoff/pending`). The gather's tree stage
  has not been run again with a fix.
- A synthesis of the scheduler alone at SS gives its grant loop 10 cell
  levels against release 1.1's 13, but 78 ps more delay, so the script's
  own delay line fails (`scripts/scheduler_depth.sh`,
  `runs/bank_mapping.rst`); the placed gather meets setup at +9.6 ps.
- One gather mutant survives the bench (29 of 30 caught): a clock gate
  forced open that reloads lane 1's return data while its valid is low,
  which only the gather's own ports show (`runs/mutants.rst`).
- Lone queries whose levels meet in a bank can take up to 34 cycles (32
  with release 1.1's mapping); the 30-cycle bound holds for queries without
  bank conflicts, which the model shows at 26 (`runs/bank_mapping.rst`).
- Release 1.1's top hold on the scan hop differed between clean builds
  (+1.7 and +3.0 ps) because global routing on seven threads did not
  repeat; the top now routes globally on one thread with 2 ps more hold
  margin. Two builds of one commit with that setting have not been
  compared end to end (`runs/top_repeatability.rst`).
- The top's worst hold path, the scan hop from the window merge's
  `read_pointer` into `write_pointer`, holds by 1.7 ps at FF in the top's
  sign-off and in flat timing; `read_pointer` is now clocked about 60 ps
  earlier by its own leaf buffer (`runs/top_port_registers.rst`).
- The partitions' timing views carry late arcs only, so a parent reads hold
  at their outputs too well unless it derates them, as the top's flow does
  (`doc/integration.rst`, `runs/top_merge_hold.rst`).
- The flow repairs a few inputs against more hold than sign-off asks (the
  gather's `scan_in`, the top's `scan_en`), since the flow's or the top's
  view of them read better than sign-off's or flat timing's
  (`flow/README.rst`).
- Paths through the SRAMs and register files rest on their typical-only
  views with a 10% derate; replace the memories with your library's.
- Mutant survivors that the bench cannot reach are listed with their
  reasons in `runs/mutants.rst`.
