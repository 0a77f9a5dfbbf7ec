# Gyre-LTX

Gyre-LTX is the lossless multipath link transmitter of a training
accelerator's scale-up endpoint, implemented on the ASAP7 kit. Packets arrive
on four 256-bit ingress ports, are spread over four links by a flowset-based
multipath allocator and a 4x4 crossbar in the top level (`gyre_ltx`), and
leave through four copies of a hardened link partition (`gyre_link`) that
queue flits per virtual lane, honour per-priority pause, add sequence numbers
and CRC-32, and keep a 256-flit replay buffer. Registers are reached over
AXI4-Lite. The block is designed for 1.02 GHz in its first speed bin and
1.0625 GHz after timing ECO.

![Top level with its four partitions, routed (runs signoff_2 and signoff_4, whose pictures of the final database are the same file; power grid, fill and wires on M6 and above hidden)](runs/pictures/signoff_2_top.png)

The first speed bin is **signed off** at both levels: run signoff_2, one
`make signoff RECORD=--record` begun on an empty build folder, gives
`SIGNOFF PASS gyre_link`, `SIGNOFF PASS gyre_link_eco` and
`SIGNOFF PASS gyre_ltx` (980.4 ps), flat timing passes in both modes at
every corner, and every own script passes (Run signoff_2, section 6).
RTL freeze is declared at commit `cbbf34f`. The run's stages ran at commits
`68af4b5` (every stage of both levels up to the top's detailed route) and
`5866f46` (the top's post-route stage, final database and views, and the
top's sign-off); the run went on in the same folder across sessions, and its
top sign-off step was run by hand with 12 jobs in place of the script's 4
(the record says so). The **second bin** (941.2 ps, 1.0625 GHz) is
**signed off** at both levels by timing ECO on those routed databases: the
partition needs no change (`SIGNOFF PASS gyre_link_eco`), and the top,
after five ECO rounds that touched 820 instances (1.33%), gives
`SIGNOFF PASS gyre_ltx_eco` with the release bars (setup +3.7 ps, hold
+7.6 ps; top_eco record, section 13); flat timing, the scan flush and the
targets pass on the second-bin databases too (the four-state simulation
reads the synthesized netlist that both bins share). With the release bars
(`signoff run ... --release`), all four configurations pass on run
signoff_2's databases (Run signoff_2, section 8, and top_eco record,
section 13). Release 1.0 is
commit `8e721f5`. Its release run, signoff_4, began as one
`make signoff RECORD=--record` on a clean clone with an empty build folder
and built both levels to GDS in both bins; `signoff run ... --release`
passed on all four configurations of its databases, and the own scripts and
flat timing passed on both bins. Every figure of that run equals run
signoff_2's. Its stages ran at `e18cf28`, whose inputs to every stage and
sign-off configuration are those of `8e721f5` (the two differ in the order
of `scripts/signoff.sh` only). The first `make signoff` of that run was
stopped when a round's detailed route beside the top's sign-off ran out of
memory, and its later steps ran by hand; a second `make signoff` in the
same folder, at the order of release 1.0, found every stage up to date and
ran all its sign-offs, own scripts and flat timing without a stop
(`signoff: 12 passed, 0 failed`), writing `runs/signoff.csv` with
`--record` for all four configurations (Run signoff_4, section 7).

## Release 1.1, in progress

Release 1.1 adds spare cells for metal-only changes to both levels
(Gyre-LTX Integration Notes, section 11): clusters of twelve cells created
after global placement, within 30 um of every logic cell, and the post-route
stage now repairs hold in a session of each corner that misses it alone.
Main holds this flow; release 1.0 is rebuilt from its commit `8e721f5`.
Run spares_1, a development run made stage by stage with the make targets
of `make signoff`, has so far closed the partition again on the new base in
both bins (`SIGNOFF PASS gyre_link`, setup +33.6 ps, hold +7.3 ps;
`SIGNOFF PASS gyre_link_eco`, setup +20.0 ps at 941.2 ps with no instance
touched; record `runs/link_spares.rst`). The top is placed and routed with
its spares, and its post-route stage, with hold repaired at FF alone (147
hold buffers), ends with setup +6.8 ps at SS and hold +2.6 ps at FF in its
judging sessions (record `runs/top_spares.rst`). The top's sign-off on that
database had passed every check that had ended (slack among them) while
its clocks check still ran, and has no verdict here. Its ECO rounds, the
own scripts, flat timing and the release run of version 1.1 have not run. `runs/signoff.csv` holds run spares_1's rows for
`gyre_link` and `gyre_link_eco` and release 1.0's for the top, so the top's
rows are renewed by the next `--record` run. Until release 1.1 is made, the
figures below are release 1.0's.

## Targets and results

The figures come from the runs named in the last column, recorded in `runs/`,
on the frozen RTL of commit `cbbf34f`. Run signoff_4, the release run,
measured every sign-off, flat-timing and targets figure of run signoff_2
again, with the same result to the last digit. Sign-off figures are at 980 ps, or
941.2 ps where the row says so, on extracted parasitics with 5% OCV and 10% on the typical-only SRAM views, so
every figure that rests on an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 980 ps (1.02 GHz), partition | WNS >= 0, every mode and corner | +66.2 ps (func, SS) | signoff_1 and signoff_2, sign-off |
| Hold with 8 ps uncertainty, partition | WNS >= 0 at every corner | +5.6 ps (func, FF) | signoff_1 and signoff_2, sign-off |
| Setup at 980.4 ps, top | WNS >= 0 | +7.3 ps (func, SS), `u_link3/cr_free_vl[1]` into the allocator's occupancy counters | signoff_2, sign-off |
| Hold at 980.4 ps, top | WNS >= 0 | +7.0 ps (FF, both modes) | signoff_2, sign-off |
| Flat timing of the block | as each level | func: setup +2.6 ps at SS (partition 3 into the occupancy counters), hold +7.0 ps at FF; shift: setup +4,594.6 ps at SS, hold +7.0 ps at FF; paths to SI false in functional mode where SE is held at 0 | `scripts/flat_timing.sh` on signoff_2 |
| Setup at 941.2 ps (1.0625 GHz, by ECO), partition | WNS >= 0 after ECO | +29.9 ps (func, SS), hold +5.6 ps (FF); no instance touched | signoff_1 and signoff_2, sign-off of gyre_link_eco |
| Setup at 941.2 ps (1.0625 GHz, by ECO), top | WNS >= 0 after ECO | +3.7 ps (func, SS), `sweep_busy` into the pick loop's order registers, after five rounds (flavour swaps, sizes, flavour swaps, hold, SLVT on two scan output paths) | signoff_2 second bin, sign-off of gyre_ltx_eco with `--release` (top_eco section 13) |
| Hold at 941.2 ps, top | WNS >= 0 at FF, both modes | +7.6 ps (FF, both modes) | the same |
| Instances touched by ECO | at most 3% of each level | partition 0, top 820 (1.33%) | sign-off of gyre_link_eco and gyre_ltx_eco (frozen check) |
| Flat timing, second bin | as each level | func: setup +3.7 ps at SS (the top's pick loop), hold +7.6 ps at FF; shift: hold +7.6 ps at FF; FLAT PASS (round 4's result had failed by 4.6 ps on `scan_out[14]`) | `scripts/flat_timing.sh` on signoff_2's second bin, top_eco sections 12 and 13 |
| Throughput at 941.2 ps | 1,088 Gb/s | 1,088.2 Gb/s | bench run in the sign-off of gyre_ltx_eco |
| Throughput, four links | 1,088 Gb/s | 1,088.2 Gb/s in both measuring windows | bench run workload |
| SLVT share | at most 25% of cells | gyre_link 3.3%, gyre_ltx 9.2%; second bin gyre_link 3.3%, gyre_ltx 10.4% | `make targets` on signoff_2, and with `CHECK_SUFFIX=_eco` |
| Partition starting utilization | 54% | 53.4% at floorplan, 57.5% routed | link_trial_placement, link_route_4 |
| Static IR drop, shared 1% partition and 2% top | 3% per rail in all | partition 0.47%, top 0.82%; 1.29% summed | signoff_2 sign-off, `make targets` |
| Channels between partitions | at most 12 um | 7.99 to 8.04 um | top_trial_placement |
| Outline | about 2:1 | 438.4 x 219.2 um, 2.00:1 | top_trial_placement |
| M7 reserved for the network spine | one third of the tracks | 2,323 of 6,850 (33.9%) | top_trial_placement |
| Cells | about 100,000 | 115,342: 61,454 in the top and 13,472 in each partition (cells that the targets script counts) | `make targets` on signoff_2 |
| Clock arrival across the levels | the project's bound of 5% of the period (49 ps) | SS: top registers 483 ps, partitions' registers 491 to 496 ps, SRAMs 460 ps (top) and 520 to 524 ps (partitions); FF: top registers 291 ps, every group within 28 ps of them | `make targets` on signoff_2 |
| SRAMs | 32 | 32 (4 in the top, 7 per partition) | `make targets` |
| Credit return | within 5 cycles of the partition's pins | 4 register stages on each of the 32 paths | `make targets` |
| Coverage | 90% of lines and branches | gyre_ltx 99.8% and 99.7%, gyre_link 100% and 100% | top_route_3 and link_route_4 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | gyre_ltx 30 and 19, gyre_link 29 and 20, with the extra bench run | bench runs of commit `2428b17` |
| DRC and LVS | no class of error beyond a stock block's | partition: DRC passes (on 36 of 130 windows that the tool drew; 16,410 markers in 14 rules stock blocks break too), LVS passes; top: DRC passes (0 violations on 194 of 968 windows; 377,064 markers in 17 rules stock blocks break too), LVS passes (metal and vias traced to pins, no LVS deck) | signoff_1 (partition), signoff_2 (top) sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/` (gyre_ltx), `link/` (gyre_link), `common/` (SRAM, clock gate and reset synchronizer wrappers) |
| `models/` | Behavioural models of the four SRAM macros with their LEF pins |
| `tb/` | Self-checking top-level testbench, link partner model and reference model |
| `protocol/` | Murphi models of the link protocol and the flowset pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make` |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off tool |
| `scripts/` | The project's own checks: floorplan targets, scan flush, four-state simulation, targets that `signoff` does not measure, flat timing, CI and `make signoff` |
| `tests/cases/` | Bad inputs that each own check is shown to fail on |
| `doc/` | Specification, interface and register guide, design review, integration notes, protocol models |
| `runs/` | Run register, run records with layout pictures, and `signoff.csv` |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and `signoff`, the project's sign-off tool. Only `SIGNOFF PASS`
from `signoff` counts as signed off. `make model` needs rumur, which it
installs from Debian's packages when missing.

## Test command

    make ci

It runs `signoff run ... --only lock,design,bench,mutants,coverage` on both
levels. Beside these, the partition is placed from RTL and its views are
written from the placed database, and the top is synthesized and floorplanned
against those views. `signoff run --early` judges the partition's placed
database and the top's synthesized netlist, and the floorplan checks judge
the partition's placed database and the top's floorplan database. The
partition's placement stages fail on an unconstrained endpoint, an illegal
macro or an unconnected supply pin, and every stage that reads the SDC fails
on a name that matches nothing. The steps run side by side, each with its log in
`build/ci/`, and the run ends with each step's time and a count of passed
and failed steps. `CI_JOBS` sets the cores of each sign-off run (8) and
`CI_THREADS` the threads of each flow step (4).

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff` on each level, the own scripts (`make own-checks`) and flat timing
(`make flat-timing`), with the top's flow beside the partition's sign-off
and second bin. It takes hours and runs outside CI;
`make signoff RECORD=--record` renews `runs/signoff.csv`. Other targets:
`make link-STAGE` and `make top-STAGE` for the stages synth, floorplan, gpl,
place, cts, grt, route, eco and final (each stage is redone only when the
content of its inputs changes), `make link-handoff` and `make top-handoff`
(routed database, GDS and views), `make link-eco-rounds`,
`make link-eco-final` and `make link-eco-handoff` (timing ECO rounds to
941.2 ps on the signed-off database, its result in `build/gyre_link_eco`
and its views; `top-eco-*` likewise for the top), `make model` (protocol models, outside CI),
and `IMAGE_SPARES=1 make link-image IMAGE_SOURCE=4_place.odb` (the spare
clusters over the placement; `IMAGE_AREA` draws part of a level).

## Status

Closed: specification, interface guide and review table; protocol models;
RTL at full size, frozen at `cbbf34f`; testbench with eleven runs and an
extra 2.1-million-cycle run for a long counter, all passing, with coverage
and mutants above their bars at both levels; constraints for both modes; the
flow from synthesis to GDS and hand-off views; the first bin at 980.4 ps,
signed off at both levels by run signoff_2 (`SIGNOFF PASS gyre_link` and
`SIGNOFF PASS gyre_ltx`, with `--record`), with flat timing passing in both
modes at SS, TT and FF and the project's own scripts passing (scan flush,
four-state simulation, targets, flat timing), each shown to fail on a bad
input kept in `tests/cases/` or named in its run record; the partition's
second bin at both levels (`SIGNOFF PASS gyre_link_eco` in runs signoff_1
and signoff_2, `SIGNOFF PASS gyre_ltx_eco` after five ECO rounds), with
flat timing, the scan flush and the targets passing on the second-bin
databases, and views of both bins written by `make link-handoff`,
`make top-handoff`, `make link-eco-handoff` and `make top-eco-handoff`;
`signoff run ... --release` on signoff_2's databases gives
`SIGNOFF PASS gyre_link: 30 passed`, `SIGNOFF PASS gyre_link_eco: 30
passed`, `SIGNOFF PASS gyre_ltx: 31 passed` and `SIGNOFF PASS
gyre_ltx_eco: 32 passed` (Run signoff_2, section 8; top_eco record,
section 13). Release 1.0, commit `8e721f5`: run signoff_4 made both bins
of both levels from an empty build folder and passed every sign-off, own
script and release run above again, with the same figures. `runs/signoff.csv`
holds the rows that the `--record` runs of its second `make signoff` wrote
for all four configurations (Run signoff_4, section 7).

How run signoff_2 was made, so that it can be judged: `make signoff` began
on an empty build folder at commit `5614128` and was moved forward to
`68af4b5` before the stages those commits change had run; it went on in the
same folder in later sessions, and the top's post-route stage, final
database and views ran at `5866f46`, which changed that stage. Its top
sign-off step was run by hand, as the script runs it but with 12 jobs, and
the own scripts likewise, after the make was stopped while the top's flow
went on (Run signoff_2, section 6). The top's second bin was then made in
the same folder by hand, with the make targets and commands that
`make signoff` runs: rounds 1 and 2 at `5866f46` and `aa20d68`, rounds 3
and 4 at `e93672b`, round 5 and the views at `1ea2dfc`, each sign-off with
10 jobs (top_eco record, sections 9 to 13).

How release 1.0 was made: `make signoff RECORD=--record THREADS=8
SIGNOFF_JOBS=8` on a clean clone with an empty build folder, started at
`b02c9d6` and moved at once to `e18cf28` (a change of `scripts/signoff.sh`
only), ran the partition's flow, sign-off and second bin, the top's flow to
its views and the top's sign-off. That commit's script ran the top's ECO
rounds beside the top's sign-off, and round 2's detailed route was ended by
the kernel for memory; the make was stopped, and the rest of its steps
(ECO rounds 2 to 5 and views, the own scripts and flat timing of both
bins) ran by hand in the same folder as the script runs them, with no top
sign-off beside a round's detailed route. The second bin's `--record`
sign-off of the top, started beside the two release runs of the top, was
ended by the kernel for memory. Commit `8e721f5` puts the rounds after the
top's sign-off again and is release 1.0. The `--release` runs followed on
the run's databases. In a later session the same folder was still there,
and `make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=12` ran again in
it at `768519f` (whose scripts are those of `8e721f5`): every stage was up
to date, and its twelve steps (each level's flow, as up to date, and
sign-off in both bins, the own scripts and flat timing of both bins) passed
without a stop in under two hours, with every figure of the first pass;
its `--record` runs wrote `runs/signoff.csv`, and the second bin's
`--release` run of the top was repeated against those rows (Run
signoff_4, section 7).

Open, as listed in `signoff/pending` and in `runs/`:

- Release 1.1 (section above): the top's post-route stage, sign-off and
  second bin on the base with spare cells, the own scripts and flat timing
  of both bins, and the release run from an empty build folder.
- Mutants #98 of the top (link fields loaded while `lnk_valid` is low) and
  #28 of the partition (`cfg_rdata` driven while `cfg_ack` is low) survive.
  Each changes an output only in cycles in which the Gyre-LTX Interface and
  Register Guide leaves its value free (sections 4.1 and 7), so no testbench
  written from the specification can catch them. Both mutant checks pass,
  so they stand in `signoff/pending` under the project's own keys.
