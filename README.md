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

The RTL of main holds four mends of the adaptive pick and the
acknowledgment timeout (Gyre-LTX Specification, section 2.1.4; Gyre-LTX
Interface and Register Guide, section 4.5). A refused ordered head picks a
new link when its flow holds nothing on its link, and its bucket follows; a
head shares a taken link rather than take one that is paused or short of
credit; a link that no other port uses ranks above the port's current link;
and the timeout fires at or above `ACK_TIMEOUT`. The testbench's run
`mends` fails on the RTL before them and passes on main, and the flowset
pipeline model checks the new pick (Gyre-LTX Protocol Models, section 5.3).

**Main is not signed off.** The last finished layout of main's RTL is
that of runs mend_1, mend_2 and mend_3 (`runs/mend_1.rst`,
`runs/mend_2.rst`, `runs/mend_3.rst`), development runs in one build
folder, started empty for run mend_1 and made stage by stage with the make
targets of `make signoff`, with the flow as it stood at commit `b0f49df`
(spare cells, Gyre-LTX Integration Notes, section 11; long nets of
near-critical paths routed on M6 and M7 after routing). Its four sign-offs
pass, but the own targets script fails on the clock arrival across the
levels (see the open list). The flow on main has changed since: the top's
tree stage aims the partitions' clock pins and its route stage routes
their clock trunk on M6 and M7 (commit `3c81c9a`, Gyre-LTX Specification,
section 4.4), and the post-route stage fails on routing violations that
its detailed route leaves (`753399e`), routes again in a new session after
a pin without access point (`d4cc880`) and keeps the router's own lines out
of its log (`44ddb2e`). Run signoff_6 (`runs/signoff_6.rst`), a
development run from an empty build folder with the make targets of `make
signoff` at its default thread counts, begun at `8f2b1e9` and moved to
`21120d1` (no RTL, constraint or flow file changes between them), is the
first layout of that flow to reach the top's final database and views: the
top's post-route stage passed after three passes (setup +9.0 ps at SS, hold
+2.9 ps at FF at 980.4 ps), the partition gives `SIGNOFF PASS` in both
bins with `--record` and with `--release`, and the own targets script's
clock arrival across the levels passes on its final databases. The top's
sign-off had passed every check but DRC, which was still running, and the
mutants check (open on its tool row) when the run was written down; its
second bin, the other own scripts and flat timing have not finished on it
(see the open list). That run's build folder was gone at the start of the
next session: run signoff_7 (`runs/signoff_7.rst`) rebuilt it from an
empty build folder at `f334eea` (the same flow) in the same way, as far as
the top's detailed route, and every stage printed run signoff_6's
figures; the partition gave `SIGNOFF PASS` in both bins with `--record`
again, with the same figures. The last finished layout of all four
configurations is still that of runs mend_1 to mend_3, which gives:

| Configuration | Result of runs mend_1 to mend_3 (flow at `b0f49df`) |
|---|---|
| `gyre_link` (980.4 ps) | `SIGNOFF PASS`, setup +28.7 ps at SS, hold +12.1 ps at FF, with `--record` (run mend_2, on run mend_1's database) |
| `gyre_link_eco` (941.2 ps) | `SIGNOFF PASS`, setup +7.5 ps, hold +12.3 ps, its four scan output drivers resized (0.06% of instances touched by sign-off's count), with `--record` (run mend_3) |
| `gyre_ltx` (980.4 ps) | `SIGNOFF PASS`, setup +3.5 ps at SS (`u_link3/scan_out[3]` to `scan_out[15]`), hold +3.2 ps at FF, with `--record` (run mend_2) |
| `gyre_ltx_eco` (941.2 ps) | `SIGNOFF PASS`, setup +9.9 ps at SS (`sweep_busy` to the pick's `best_all_q[6]`), hold +3.2 ps at FF, 1.26% of instances touched, with `--record` (run mend_3) |

On that layout flat timing passes in both bins (`FLAT PASS`; second bin
func setup +0.2 ps at SS, from `ing0_valid` to port 0's `ready_q`), and
the own scripts pass in both bins except the clock arrival across the
levels. `runs/signoff.csv` holds run mend_2's rows for the partition's
and the top's first bin and run mend_3's for both second bins.

The signed-off release is **release 1.0**, commit `8e721f5`, on the RTL
before the mends (frozen at `cbbf34f`), without spare cells. All four
configurations give `SIGNOFF PASS` with `--release` on its release run
signoff_4 (`runs/signoff_4.rst`), and its own scripts and flat timing pass
in both bins. It is rebuilt from a clean checkout of `8e721f5` with an
empty build folder by `make signoff RECORD=--record THREADS=8
SIGNOFF_JOBS=8`, then `signoff run signoff/NAME.toml --release` for each
configuration. Release 1.1, which was to add the spare cells, was not made.
Its flow is part of main, and run spares_1 (`runs/link_spares.rst`,
`runs/top_spares.rst`) laid out the RTL before the mends with it.

![Top level of main with its four partitions, routed (run mend_2; power grid, fill and wires on M6 and above hidden)](runs/pictures/mend_2_top.png)

## Targets and results

Each figure names its run, recorded in `runs/`. Runs mend_1, mend_2 and
mend_3 are main's RTL, on one base, with the flow at `b0f49df`;
runs signoff_2 and signoff_4 are release 1.0's, on the RTL before the
mends, and run signoff_4 measured every figure of signoff_2 again with the
same result. Sign-off figures are at 980.4 ps, or 941.2 ps where the row
says so, on extracted parasitics with 5% OCV and 10% on the typical-only
SRAM views, so every figure that rests on an SRAM is an estimate.

| Target | Specification | Main's RTL, flow at `b0f49df` (runs mend_1 to mend_3) | Release 1.0 (runs signoff_2 and signoff_4) |
|---|---|---|---|
| Setup at 980.4 ps, partition | WNS >= 0, every mode and corner | +28.7 ps (func, SS), sign-off (mend_2) | +66.2 ps, sign-off |
| Hold with 8 ps uncertainty, partition | WNS >= 0 at every corner | +12.1 ps (FF), sign-off (mend_2) | +5.6 ps, sign-off |
| Setup at 941.2 ps (by ECO), partition | WNS >= 0 after ECO | +7.5 ps (SS), hold +12.3 ps (FF), four scan output drivers resized (0.06% of instances touched by sign-off's count), sign-off of gyre_link_eco (mend_3) | +29.9 ps, no instance touched |
| Setup at 980.4 ps, top | WNS >= 0 | +3.5 ps (func, SS), `u_link3/scan_out[3]` to `scan_out[15]`, sign-off (mend_2; run mend_1 read -35.9 ps there before the post-route stage was mended) | +7.3 ps, sign-off |
| Hold at 980.4 ps, top | WNS >= 0 | +3.2 ps at FF, sign-off (mend_2) | +7.0 ps, sign-off |
| Setup and hold at 941.2 ps (by ECO), top | WNS >= 0 after ECO | +9.9 ps at SS (`sweep_busy` to the pick's `best_all_q[6]`) and +3.2 ps at FF, after five rounds touching 782 instances (1.26%), sign-off of gyre_ltx_eco (mend_3) | +3.7 ps and +7.6 ps after five rounds touching 820 instances (1.33%) |
| Flat timing of the block | as each level | first bin: func setup +3.8 ps at SS, hold +6.7 ps at FF, shift passes, `FLAT PASS` (mend_2); second bin: func setup +0.2 ps at SS, hold +6.8 ps at FF, shift passes, `FLAT PASS` (mend_3) | func setup +2.6 ps, hold +7.0 ps; shift passes (signoff_2); second bin +3.7 ps and +7.6 ps |
| Throughput, four links | 1,088 Gb/s | 1,088.2 Gb/s in both measuring windows, and 1,073.3 Gb/s in the window with partners of 16 to 48 slots (bench run workload, sign-off of gyre_link) | 1,088.2 Gb/s (the third window, which release 1.0's bench does not have, gives 972.6 Gb/s on its RTL; run mend_1, section 2) |
| Credit return | within 5 cycles of the partition's pins | 4 register stages on each of the 32 paths (`make targets`, mend_2) | 4 register stages on each of the 32 paths (`make targets`) |
| Coverage | 90% of lines and branches | gyre_ltx 99.6% and 99.5%, gyre_link 100% and 100% (sign-off, mend_2) | gyre_ltx 99.8% and 99.7%, gyre_link 100% and 100% |
| Mutants | 26 of 30, and 14 of 20 in control | gyre_ltx 30 and 19, gyre_link 29 and 20 (sign-off, mend_2) | gyre_ltx 30 and 19, gyre_link 29 and 20 |
| Spare cells | at least 1% of each level's cells, every logic cell within 30 um (Integration Notes, section 11) | partition 192 cells in 16 clusters (1.84%), 25.8 um; top 864 cells in 72 clusters (1.75% of its 49,439 placed cells), 26.4 um (place stage report) | none |
| Power | reported | partition 63.1 mW (980.4 ps, mend_2), 64.6 mW (941.2 ps, mend_3); top 309.2 mW (980.4 ps, mend_2), 317.2 mW (941.2 ps, mend_3), sign-off | partition 62.7 mW, top 304.9 mW |
| DRC and LVS | no class of error beyond a stock block's | both levels pass both (sign-off) | both levels pass |
| Outline, channels, M7 tracks, SRAMs | 2:1, at most 12 um, one third, 32 | the floorplan of release 1.0, unchanged | 438.4 x 219.2 um, 7.99 to 8.04 um, 33.9%, 32 (top_trial_placement, `make targets`) |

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
`make signoff RECORD=--record` renews `runs/signoff.csv`. `THREADS` sets
the threads of each flow stage (8), `TOP_THREADS` those of the top's flow
and second bin, which run alone once the partition's steps are done
(`THREADS` unless given), and `SIGNOFF_JOBS` the cores of each sign-off
run (8). A detailed route repeats exactly only at the same thread count,
so a run record names the counts it ran with. Other targets:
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

Closed on main: specification, interface guide, integration notes and
review table, corrected and describing the mended design; protocol models,
with the new pick of a refused ordered head; RTL at full size with the four
mends (commit `a3618d0`); testbench with twelve runs and an extra
2.1-million-cycle run for a long counter, all passing on both levels, with
coverage above its bar, the partition's mutants above theirs and the top's
not judged by sign-off (open list); constraints for both modes; the flow
from synthesis to GDS and hand-off views, with spare cells in both levels'
place stage, post-route hold repair in a session of each corner that
misses alone, and long nets of near-critical paths routed on M6 and M7
after routing. Release 1.0 (commit `8e721f5`) is signed off in both bins
at both levels, as above.

Not closed: main's layout. Runs mend_2 and mend_3 gave `SIGNOFF PASS` with
`--record` for all four configurations and `FLAT PASS` in both bins with
the flow at `b0f49df`, but the own targets script fails there (open list).
The flow on main, with the top's new tree and trunk, has taken both levels
to their final databases and views in run signoff_6, but not the top's
second bin (open list); run signoff_7 took them again as far as the top's
detailed route.

Every ECO round of release 1.0 runs on run mend_3's base too, in the form
that run mend_3 gave it (`eco/gyre_ltx/round1.tcl` to `round5.tcl`,
`eco/gyre_link/round1.tcl`), and the partition has a second round.
On the base that `make signoff` builds from commit `8f2b1e9` at its
default thread counts, these rounds leave the top's second bin 9.1 ps short
of setup at SS, and on that base, rebuilt in run signoff_6, round 1 leaves
-29.7 ps (open list). The top's chain now has a round 1b
(`eco/gyre_ltx/round1b.tcl`) between rounds 1 and 2, written for that
miss: on each net of a path under 10 ps at SS whose wire takes 25 ps or
more to the path's pin, the loads with 40 ps of slack or more move behind
a new buffer beside the driver, and a two-pin net of 40 um or more goes to
M6 and M7. Its edit step has run only as a trial on the top's routed
database before the post-route stage, whose route was stopped unfinished
(run signoff_7, section 4), so its gain is not known; it has not run in
the chain on a final database, and rounds 2 to 5 keep the margins set on run mend_2's
base. The chain without round 1b, as it ran on runs mend_3 and
signoff_6, runs at commit `f334eea`; release 1.0's forms of the rounds run
at commit `8e721f5`.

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

- Clock arrival across the levels (`clocks_hierarchy` in
  `signoff/pending`). On the last finished layout (runs mend_1 to mend_3,
  flow at `b0f49df`) the own targets script fails `clocks_hierarchy_SS`
  and `_FF` in both bins: the partitions' registers are clocked 80 to
  126 ps (SS) and 67 to 99 ps (FF) after the top's, against its window of
  5% of the period (49.0 ps in the first bin, 47.1 ps in the second).
  There the global router gave the partitions' clock trunk M2 and M3
  guides, so their pins were reached 60 to 70 ps after the tree stage's
  estimate, and the tree aimed the pins with the view's insertion, which
  lies below both of the partition's register groups (run mend_3,
  section 8). The flow on main routes that trunk on M6 and M7 and aims
  the pins at the middle of the two groups (Gyre-LTX Specification,
  section 4.4). On the final databases of both levels of run signoff_6,
  the first bin of main's flow, the targets script passes
  `clocks_hierarchy_SS` and `_FF` at 980.4 ps: the partitions' flops come
  2 to 7 ps before the top's flops and their SRAMs 21 to 26 ps after at SS
  (Run signoff_6, section 5). The second bin of that flow has not been
  made, so the items stay open there, and the rest of the own scripts and
  flat timing have not run on that layout. Every other own check passes
  in both bins of the last finished layout
  (scan flush of all 24 chains, four-state simulation, SLVT share, SRAMs,
  credit return, IR drop, spares, spares alike in base and second bin). On
  it, the late partitions cost margin at the ports in flat timing, whose
  mean clock arrival counts the partitions' registers: the second bin's
  path from `ing0_valid` to port 0's `ready_q` reads +0.2 ps flat against
  +27.5 ps at the top.
- The top's second bin misses setup at 941.2 ps. `make signoff` on a
  clean checkout of `8f2b1e9` at its default thread counts fails
  `gyre_ltx_eco` on setup at SS by 9.1 ps, from port 0's
  `front_vl_select[7]` to the enable of a clock gate (3 of 19,815
  endpoints), with 1.0955% of the instances touched, against the figures
  that `runs/signoff.csv` holds from run mend_3 (+9.9 ps, 1.2648%). The
  rounds' margins were set on run mend_2's base. Run signoff_6 rebuilt
  that base: at 941.2 ps its judges read -30.2 ps at SS, and round 1's
  flavour swaps leave -29.7 ps (on run mend_2's base, -8.1 ps). The worst
  paths, to port 0's queue clock gates, `refused_q` and the allocator's
  `credit_q`, all pass one net, `net12977` from `place12978`, whose far
  load reads a slew of 305 ps at SS and a stage delay of 155 ps, where
  the cells are SLVT already: 47 of the 49 missing endpoints pass its
  99.9 ps of wire to `place12977` (Run signoff_6, section 4). Round 1b
  is written for that net and the others of its kind; only its edit step
  has run, as a trial on the routed database before the post-route stage
  (run signoff_7, section 4), rounds 1b to 5 have not run on the base, and the
  three items stand in `signoff/pending`.
- The sign-off mutants check cannot judge the top (`tool:` rows
  `gyre_ltx:mutants` and `gyre_ltx_eco:mutants`). With no mutant on, it
  fails run `ordered` on the RTL as Yosys reads it, where the write-back
  of a changed bucket leaves the bucket invalid, while the bench check
  passes that run on the RTL. `make mutant-runs` (`scripts/mutant_runs.sh`)
  stands in for the mutants of `tests/mutants/list`: each must fail the
  run named beside it, which must pass on the RTL as it is. It holds one
  mutant, the inverted table read of the write-back in `ltx_flowset`
  (line 178), and run `ordered` catches it ("moved from link 1 before
  packet 832 was acknowledged"). It is not part of `make ci`, since its
  two bench builds took 14 minutes each on a loaded machine. At commit
  `21120d1`, run by hand, it passes on its list ("MUTANT RUNS PASS: 1 of 1
  caught") and fails on its bad input (`tests/cases/mutant_uncaught.list`,
  the same mutant against run `regs`): "FAIL mutant flowset_writeback_read:
  +test=regs +seed=10 does not catch it (BENCH PASS)", "MUTANT RUNS FAIL:
  1 of 1".
- Main is not signed off: no `make signoff` from a clean checkout with an
  empty build folder has finished on main's RTL. Runs signoff_5 and
  signoff_6 began from empty build folders, but their clones were moved to
  later commits and their steps were run by hand, so they are development
  runs; run signoff_7 began from an empty build folder and stopped after
  the top's detailed route. On this machine the top's flow alone took
  about eight hours at 8 threads in run signoff_6 (post-route stage
  16,176 s), so `make signoff` can finish only in a build folder that is
  kept from one working session to the next. Of the `--release` runs on main's RTL, only the partition's have
  run (run signoff_6: `SIGNOFF PASS` in both bins); the top's cannot pass
  while the two tool rows of its mutants check stand.
- In every pass of the top's post-route stage (runs signoff_5 and
  signoff_6) the SE pin of `f2_window_low[7]` in port 2's flowset has no
  access point in the router after its net has been routed again. The
  stage routes that net again in a new session, and in run signoff_6 it
  ended without a routing violation, but why the pin loses its access
  point was not found.
- An ordered head whose flow still holds flits on a stopped link waits for
  the link's restart, as order requires, so a partner that never returns
  stops that head's port (Specification, section 2.1.4). The flowset
  pipeline model checks the new pick of a refused ordered head in one edge,
  while the RTL takes two cycles for it. The hazards of those two cycles
  are argued in the RTL's comments only, and no run of the bench aims at
  them.
- Mutants #97 of the top (link fields loaded while `lnk_valid` is low) and
  #28 of the partition (`cfg_rdata` driven while `cfg_ack` is low) survive.
  Each changes an output only in cycles in which the Gyre-LTX Interface and
  Register Guide leaves its value free (sections 4.1 and 7), so no testbench
  written from the specification can catch them. Both mutant checks pass,
  so they stand in `signoff/pending` under the project's own keys.
