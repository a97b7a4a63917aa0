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

**Releases.** Release 1.3, built from commit 523fe21, is signed off at
every level: one `make -j2 NUM_CORES=7 signoff` from a clean checkout of
523fe21 with an empty build folder (`runs/signoff_523fe21.rst`) gave
SIGNOFF PASS for the lane, the gather partition and the top, and
`signoff run --release` gave SIGNOFF PASS at each level. Flat timing was
met for setup at SS and for hold at SS and FF in both modes, and the
hand-off views were written and checked. Against release 1.2, the
design's assertions are off while `scan_en` is high, mode `scan` times
`scan_en` and the registers behind clock gates under the 40% port budget
at every level and in the hand-off scan SDCs, flat timing checks hold at
SS as well, and the bench shifts the scan chains in mid-traffic
(`runs/scan_mode_timing.rst`). No design logic, flow step or flow-mode
constraint changed, and every sign-off figure that both builds recorded is
the same, except the timed endpoints and exceptions, which now count mode
`scan` in full. Release 1.2 was built from commit b382b4c
(signed off, `runs/signoff_b382b4c.rst`), release 1.1 from commit 73db046
and recorded in bb7523d (signed off, `runs/signoff_73db046.rst`), release
1.0 from commit 9a5bd28 and recorded in a7775e7 and 0ab56ec (not signed
off). Rebuild a release by checking out its build commit and running
`make -j2 NUM_CORES=7 signoff` with an empty build folder
(`doc/integration.rst`, Handover note). The repository carries no tags;
releases are named by their commits.

The RTL is frozen at commit c669bc0, with a die of 361.80 um by 180.90 um
(65,449.6 um2), the gather partition 168.858 um by 176.58 um and the lane
61.506 um by 67.77 um, from the starting utilizations of 50% and 54%
(`doc/plan.rst`, RTL freeze). An RTL change after the freeze needs a reason
from a report, a review finding or a failing test.

## Targets and results

Every figure comes from the sign-off build of commit 523fe21 (release 1.3,
`make -j2 NUM_CORES=7 signoff`, `runs/signoff_523fe21.rst`) unless its
source says otherwise; each figure below that release 1.2's build
(`runs/signoff_b382b4c.rst`) also measured has the same value there, and
release 1.1's figures are in `runs/signoff_73db046.rst`. Paths that touch
the SRAMs and register files
rest on their typical-only views, and the top's own sign-off times the
partitions by their abstracts, so those figures are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained rate | at most 11.0 cycles per query | 10.03 (release 1.1: 10.06) | bench `workload`, every level's sign-off run |
| Sustained rate, steady pan of one slot | at most 11.0 | 11.00 (release 1.1: 12.00) | model `sweep`, bench `pan` (`FIGURE pan_one_slot_interval_cycles`); DR9, DR12 |
| Latency, under the condition in `doc/plan.rst` (Latency budget) | at most 30 cycles | 26 | bench `latency` |
| Clock, SS 0.63 V 100 C, routed and extracted | 888 ps, setup met | lane +9.3 ps, gather +6.8 ps, top +41.9 ps; flat +7.1 ps (mode `func`) and +344.3 ps (mode `scan`) | `signoff run`; `scripts/flat_timing.py` |
| Hold, routed and extracted | met | lane +16.8 ps, gather +11.6 ps (FF), top +5.2 ps at FF and +2.9 ps at SS (the scan hop into `u_query_unit.req_valid`); flat +2.9 ps at SS and +5.2 ps at FF in both modes | `signoff run`; `scripts/flat_timing.py` |
| Clock slew at TT | at most 60 ps | lane 21.6, gather 37.5, top 34.9 | `signoff run` |
| Port-register skew | 5% of the period (44.4 ps) | lane 17.4, gather 31.9, top 34.6 | `signoff run` |
| Budget revision | exactly one, port slack before and after | revision 1; worst port slack 57.1 ps before, 7.5 ps after (gather fill inputs, release 1.0) | `runs/budget_revision.rst` |
| Starting utilization | gather 50%, lane 54% | 50% and 54% at floorplan; routed 56.0% and 60.2% | `flow/*/floorplan.mk`, `signoff run` |
| Channels between partitions | at most 12 um | 11.718, 11.892 and 11.934 um | `scripts/check_floorplan.py` |
| Outline | 2:1 | 361.80 x 180.90 um | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells per level | lane 30.3%, gather 10.2%, top 9.1% (routed) | `scripts/check_floorplan.py --routed` |
| Static IR drop | top 1.8%, partitions 1.2% | lane 0.52%, gather 1.00%, top 0.94% | `signoff run` (ir) |
| Power, workload | | lane 23.9 mW, gather 83.6 mW, top 185.8 mW in all | `signoff run` (power) |
| Scan | eight chains per level, every chain shifts | every chain of every level shifts; top chains run through the gather, all four lanes and 501 or 502 top flops | `tests/scan/run_scan.sh` |
| Cells | about 113,000 (estimate) | 89,967 logic cells over all levels (sign-off's `all_levels_cells` at the top; 83,592 in the plan's count at the RTL freeze); planned size corrected | `doc/plan.rst` |
| Coverage | 90% of lines and branches | lines 100% (lane), 99.65% (gather), 99.76% (top); branches 100% at every level | `signoff run` (coverage), in CI |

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
With `-j2` the two partitions build side by side and are judged while the top builds; the build of 73db046 took 2 hours 24 minutes on 15 cores, and that of 523fe21 5 hours 23 minutes, with the three `--release` runs beside it, on a slower machine of 15 cores (the gather's detailed route alone 75 minutes, the top's final database 4 hours 4 minutes after the start). Single stages run as
`make synth-cwl_lane`, `make route-cwl_gather`, `make final-cwl_top` and so
on (see `flow/README.rst`). `build/` may be a link to a scratch folder; every
result is rebuilt from the committed files, and a stage runs again only when
the content of its inputs or its command changed. The command includes the
thread count, so a later target on a build (`make handoff`, say) must be
given the build's `NUM_CORES`, or it runs the stages again.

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

- A synthesis of the scheduler alone at SS gives its grant loop 10 cell
  levels against release 1.1's 13, but 78 ps more delay, so the script's
  own delay line fails (`scripts/scheduler_depth.sh`,
  `runs/bank_mapping.rst`); the routed gather meets setup at +6.8 ps in
  releases 1.2 and 1.3.
- One gather mutant survives the bench (29 of 30 caught): a clock gate
  forced open that reloads lane 1's return data while its valid is low,
  which only the gather's own ports show (`runs/mutants.rst`).
- Lone queries whose levels meet in a bank can take up to 34 cycles (32
  with release 1.1's mapping). The 30-cycle bound holds only under the
  condition that `doc/plan.rst` (Latency budget) states, which also asks
  that the queries transfer at least 10 cycles apart; the model gives a
  lone conflict-free query 26 (`runs/bank_mapping.rst`).
- The builds repeat at a fixed thread count: two top builds of b382b4c on
  the same partition views, and the full builds of 2e40526 and 523fe21,
  whose flow inputs are the same, gave equal databases at every stage
  except the partitions' global route (`runs/top_repeatability.rst`).
  The partitions' global route runs on seven threads and its database differed by checksum between the two full
  builds, though the routed databases were equal; one pair does not show
  that it repeats every time.
- The top's hold is thin: +2.9 ps at SS on the scan hop from the query
  unit's `credits[0]` into `req_valid`'s SI, and +5.2 ps at FF into the
  window merge's lane 0 buffer. The flow holds 10 ps of margin, and
  sign-off reads less on these paths (`runs/signoff_523fe21.rst`).
- The gather's routed slew is repaired by a split of nets over 290 ps
  after routing (`runs/gather_route_slew.rst`); output ports are left to
  the parent, and `fwd_query_valid` reads 351 ps at the flow's port load.
- The partitions' timing views carry late arcs only, so a parent reads hold
  at their outputs too well unless it derates them, as the top's flow does
  (`doc/integration.rst`, `runs/top_merge_hold.rst`).
- The flow repairs a few inputs against more hold than sign-off asks (the
  gather's `scan_in`, the top's `scan_en`), since the flow's or the top's
  view of them read better than sign-off's or flat timing's
  (`flow/README.rst`).
- Paths through the SRAMs and register files rest on their typical-only
  views with a 10% derate; replace the memories with your library's.
- CI took 2,424 s on the landing of 523fe21, about twice the 1,235 to
  1,525 s of the landings before it, against a target near 20 minutes.
  The sign-off builds of 2e40526 and 523fe21 ran their long steps slower by
  a similar factor (the gather's detailed route 83 and 75 minutes, where
  release 1.2's build took about 45), so a slower machine is the likely
  cause; CI was not timed step by step on it.
- Mutant survivors that the bench cannot reach are listed with their
  reasons in `runs/mutants.rst`.
