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

![Top level with its four partitions, routed (run top_route_2)](runs/pictures/top_route_2_final.png)

The design is **not signed off**. RTL freeze is declared at commit `cbbf34f`.
The partition signs off: `SIGNOFF PASS gyre_link` on run link_route_4. The
top has been routed to GDS once (run top_route_2, on the flow of commit
`97a2ddd` and the partition views of link_route_3) and every check of
`signoff` has run on it, most of them on its routed database before the ECO
stage (DRC, LVS and timing on the final GDS and database); it fails setup at SS, port skew, slew and static IR drop, listed in
`signoff/pending`. A later top run with a reworked clock tree (top_route_3)
meets setup at global route but has not been routed. The timing ECO to
1.0625 GHz has not been started.

## Targets and results

The figures come from the runs named in the last column, recorded in `runs/`,
on the frozen RTL of commit `cbbf34f`. Sign-off figures are at 980 ps on
extracted parasitics with 5% OCV and 10% on the typical-only SRAM views, so
every figure that rests on an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 980 ps (1.02 GHz), partition | WNS >= 0, every mode and corner | +46.9 ps (func, SS) | link_route_4, sign-off |
| Hold with 8 ps uncertainty, partition | WNS >= 0 at every corner | +4.6 ps (func, FF) | link_route_4, sign-off |
| Setup at 980.4 ps, top | WNS >= 0 | -99.0 ps (partition 3 scan output to `scan_out[13]`), -46.3 ps between registers (head queue), 105 endpoints; +7.1 ps at global route in the later run | top_route_2 sign-off on the final database; top_route_3 |
| Hold at 980.4 ps, top | WNS >= 0 | +4.8 ps (FF) | top_route_2 sign-off on the final database |
| Flat timing of the block | as each level | func: setup -59.0 ps at SS, hold +6.9 ps at FF | `scripts/flat_timing.sh` on top_route_2 and link_route_3 |
| Setup at 941 ps (1.0625 GHz, by ECO) | WNS >= 0 after ECO | not run: the timing ECO has not started | |
| Throughput, four links | 1,088 Gb/s | 1,088.2 Gb/s in both measuring windows | bench run workload |
| SLVT share | at most 25% of cells | gyre_link 3.2%, gyre_ltx 10.1% | link_route_4, top_route_2 |
| Partition starting utilization | 54% | 53.4% at floorplan, 57.5% routed | link_trial_placement, link_route_4 |
| Static IR drop, shared 1% partition and 2% top | 3% per rail in all | partition 0.47%, top 5.88% (VSS, over the partitions) | link_route_4, top_route_2 |
| Channels between partitions | at most 12 um | 7.99 to 8.04 um | top_trial_placement |
| Outline | about 2:1 | 438.4 x 219.2 um, 2.00:1 | top_trial_placement |
| M7 reserved for the network spine | one third of the tracks | 2,323 of 6,850 (33.9%) | top_trial_placement |
| Cells | about 100,000 | 114,471: 59,851 in the top and 13,655 in each partition (placed cells without taps and fill) | link_route_4, top_route_2 |
| Clock arrival across the levels | the project's bound of 5% of the period (49 ps) | not measured: the clock script crashed (segmentation fault of openroad) on the top's final database; top skew 128.3 ps, partition 49.3 ps | `make targets` on the final databases of top_route_2 and link_route_3 |
| SRAMs | 32 | 32 (4 in the top, 7 per partition) | `make targets` |
| Credit return | within 5 cycles of the partition's pins | 4 register stages on each of the 32 paths | `make targets` |
| Coverage | 90% of lines and branches | gyre_ltx 99.81% and 99.72%, gyre_link 100% and 100% | top_route_2 and link_route_4 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | gyre_ltx 30 and 19, gyre_link 29 and 20, with the extra bench run | bench runs of commit `2428b17` |
| DRC and LVS | no class of error beyond a stock block's | partition: DRC clean, LVS passes; top: LVS passes (metal and vias traced to pins, no LVS deck), DRC passes (on 194 of 968 windows that the tool drew; 92,484 markers in rules stock blocks break too) | link_route_4, top_route_2 |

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
levels, places the partition and the top from RTL, writes the partition's
placed views, runs `signoff run --early` on both placed databases and the
floorplan checks, and ends with a count of passed and failed steps. Each flow
stage fails on an unconstrained endpoint, an SDC name that matches nothing,
an illegal macro or an unconnected supply pin.

`make signoff` builds both levels from a clean checkout to GDS, runs
`signoff` on each level, the own scripts (`make own-checks`) and flat timing
(`make flat-timing`). It takes hours and runs outside CI;
`make signoff RECORD=--record` renews `runs/signoff.csv`. Other targets:
`make link-STAGE` and `make top-STAGE` for the stages synth, floorplan, gpl,
place, cts, grt, route, eco and final (each stage is redone only when the
content of its inputs changes), `make link-handoff` and `make top-handoff`
(routed database, GDS and views), `make model` (protocol models, outside CI).

## Status

Closed: specification, interface guide and review table; protocol models;
RTL at full size, frozen at `cbbf34f`; testbench with eleven runs and an
extra 2.1-million-cycle run for a long counter, all passing, with coverage
and mutants above their bars at both levels; constraints for both modes; the
flow from synthesis to GDS and hand-off views; the partition signed off
(link_route_4); the project's own scripts (scan flush, four-state
simulation, targets, flat timing), each shown to fail on a bad input kept in
`tests/cases/`, except the summed IR line, shown by hand.

Open, as listed in `signoff/pending` and in `runs/`:

- gyre_ltx on top_route_2: setup at SS (-46.3 ps between registers in the
  head queue, -99.0 ps from partition 3's scan outputs to `scan_out[13]`),
  port skew (64.3 ps on 12 ingress registers against 49), slew on 78 pins
  at SS, and static IR drop 5.88% against 2% over the partitions. That run's partitions were clocked 60 to 130 ps after the top's
  registers; run top_route_3 gives the partitions their own clock tree and
  meets setup at global route, but has not been routed.
- The cross-level clock arrival line of `make targets`, which could not run
  (openroad crashed in the clock script on the top's final database).
- Flat timing: shift-mode hold reads -77.7 ps flat against +26.1 ps in the
  top's sign-off on one `axi_clk` to `clk` path, where the flat session gives
  `axi_clk` no latency ahead of its gate; not resolved.
- Mutants #98 (link fields loaded while `lnk_valid` is low, which the
  interface leaves free, and the correct design also changes them on a stop)
  and #28 of the partition (`cfg_rdata` without `cfg_ack`, unseen at the
  top's pins) survive without a test.
- The timing ECO to 941 ps and its sign-off configuration.
