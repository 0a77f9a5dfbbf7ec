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

![Placed top level with its four partitions](runs/pictures/gyre_ltx_place.png)

The design is **not signed off**. Both levels are synthesized and placed on
their designed floorplans. Clock trees, routing, GDS, the full sign-off and
the ECO to 1.0625 GHz have not been run yet.

## Targets and results

The figures come from runs of commit 955aea6, named in the last column and
recorded in `runs/`; the bench figures are from `make ci` at that commit. Timing is at the slow corner with 5%
OCV, ideal clocks and placement-estimated wires, and rests on typical-only
SRAM views, so every slack is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 980.4 ps (1.02 GHz) | WNS >= 0 at sign-off | gyre_link +108.1 ps, gyre_ltx +35.9 ps at placement | link_trial_placement, top_trial_placement_2 |
| Setup at 941 ps (1.0625 GHz, by ECO) | WNS >= 0 after ECO | gyre_link +85.7 ps, gyre_ltx -3.5 ps at placement | same |
| Throughput, four links | 1,088 Gb/s | 935.2 Gb/s (mixed-length unordered part); 1,088.2 with one VL of 8-flit packets per link and another VL paused | bench run workload |
| SLVT share | at most 25% of cells | gyre_link 6.0%, gyre_ltx 12.5% after placement | same |
| Partition starting utilization | 54% | 53.4% at floorplan | link_trial_placement |
| Channels between partitions | at most 12 um | 7.99 to 8.04 um | top_trial_placement |
| Outline | about 2:1 | 438.4 x 219.2 um, 2.00:1 | top_trial_placement |
| M7 reserved for the network spine | one third of the tracks | 2,323 of 6,850 (33.9%) | top_trial_placement |
| Cells | about 100,000 | 84,158 placed (42,518 top, 10,410 per partition) | both trial placements |
| SRAMs | 32 | 32 (4 in the top, 7 per partition) | both trial placements |
| Credit return | within 5 cycles of the partition's pins | 4 cycles by construction | Gyre-LTX Specification, section 2.3 |
| Hold at FF, IR drop, DRC, LVS | per the specification | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/` (gyre_ltx), `link/` (gyre_link), `common/` (SRAM, clock gate and reset synchronizer wrappers) |
| `models/` | Behavioural models of the four SRAM macros with their LEF pins |
| `tb/` | Self-checking top-level testbench, link partner model and reference model |
| `protocol/` | Murphi models of the link protocol and the flowset pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make` |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions read by the sign-off tool |
| `scripts/` | The project's own checks (floorplan targets, CI) |
| `doc/` | Specification, interface and register guide, design review, integration notes, protocol models |
| `runs/` | Run register and run records with layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `signoff`, the
project's sign-off tool. `make model` needs rumur, which it installs from
Debian's packages when missing.

## Test command

    make ci

It runs `signoff run ... --only lock,design,bench` on both levels, places
the partition and the top from RTL, writes the partition's views, runs
`signoff run --early` on both placed databases and the floorplan checks, and
ends with a count of passed and failed steps. Each flow stage fails on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply pin.

Other targets: `make link-place`, `make top-place` (each stage is redone only
when the content of its inputs changes), `make link-check`, `make top-check`,
`make model` (protocol models, outside CI, about eight minutes).

## Status

Closed: specification, interface guide and review table; protocol models;
RTL of both levels at full size; testbench with eleven runs, ten of which pass; constraints for both
modes; synthesis, scan insertion and placement of both levels on designed
floorplans; early sign-off of both levels.

Open: the fairness run and the throughput goal, listed in `signoff/pending`; timing of
the top at 941 ps (-3.5 ps at placement); clock trees, routing, GDS, views
from routed databases, the full sign-off in both modes, coverage, mutants,
flat timing, the scan shift simulation and the four-state simulation; RTL
freeze and the timing ECO. The floorplan check was shown to fail on a bad
input by hand (`make link-check MAX_ROUTING_LAYER=M7`, and a copy of the
placed partition with one SRAM flipped); no fault entry plants this yet.
