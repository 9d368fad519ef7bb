# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top: four partitions around the spine, PLL keep-out on the west edge](doc/srb_top.png)

**Status: not signed off.** Both levels are routed to GDS with no router violation and positive flow and flat timing, but neither level has a whole `signoff` run that ends in SIGNOFF PASS. The open items are listed in `signoff/pending` and below.

## Targets and results

Layout, flat-timing, equivalence and SLVT figures come from a clean run of `.ci/run` on commit `2506918`; latency and rate from the testbench's workload run; drop from the sign-off runs recorded under `runs/`.
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +21.6, top +98.3, flat across both levels +21.6 | flow final stage; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +12.6, top +10.3, flat +11.6 at FF | flow final stage; flat timing |
| one-hop hold between levels | 30 ps margin | 31.7 at FF, 88.9 at SS | flat timing |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | 17.00 cycles per eight cells | bench `+test=workload` |
| partition starting utilization | 63% | 63.7% at floorplan, 69% routed (21,974 um2 with the SRAMs) | `make check-floorplan`, final area report |
| channel between partitions | <= 12 um | 11.968 um (M5 grid) | top floorplan |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified | flow settings; partition sign-off `routing` passed |
| SLVT cells | <= 28% | partition 4.6%, top 1.8%, all 4.0% | `make vt-share` on the routed netlists |
| static IR drop, partition share | <= 0.5% | VDD 0.27%, VSS 0.25% | `signoff --only ir,slack` (`runs/srb_partition_signoff.rst`) |
| static IR drop, top share, and the sum of both levels | <= 2.5%, <= 3% | not established: the top's run read 1.36% without the partitions' power | `runs/signoff_final_layouts.rst` |
| cells | about 290,000 | 367,503 routed (partition 73,286 x 4, top 74,359, hold and port buffers included), 299,700 synthesized | routed and synthesized netlists |

## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of eleven runs; `signoff --only lock,design,bench,coverage` passes at both levels.
- Mutants at the top: 28 of 30 over all modules and 17 of 20 in control logic.
- Partition: placed, clock tree, routed, ECO, GDS, abstract and timing views at SS, TT and FF. A whole sign-off run on the final layout passed every check but the mutant score (26 checks, among them slack, clocks, IR drop, DRC, LVS, equivalence and gate-level simulation), and wrote the partition's row of `runs/signoff.csv`.
- Top: scan, clock tree balanced to the partitions within 6 ps, routed with no router violation, GDS with the four partitions, bus plan with extracted delays (`doc/bus_plan.rst`), flat timing across both levels. Sign-off on the final layout passed slack, electrical, gate-level simulation, equivalence, RTL match, structure, placement and power.

Open (each row is in `signoff/pending` with its figure):
- Partition: the mutant score with the partition's own draw (25 of 30, against 26). It is the partition's only open item.
- Top: the reset crossing of `presetn` into the APB handshake flops, LVS and DRC on the final layout, and the top's IR drop with the partitions' power and the summed two-level drop.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `srb_pkg.sv` first |
| `tb/` | reference model, testbench, memory models, four-state reset check |
| `tests/` | unit test of the FP32 lane, the one-bank build of the bench |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages of each level, and their make fragments |
| `scripts/` | the project's own checks (floorplan, routed-figure gate, SLVT share, clock and bus reports, flat timing, summed IR drop, scan shift) |
| `signoff/` | sign-off configuration of each level, the specification's limits, the pending list |
| `doc/` | plan, interface specification, design review, bus plan, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the implementation tools: command lines, synthesis script, run scripts, versions (`tools/README.rst`) |

## Building

The build needs the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, and the `signoff` command, which judges the result.
Outputs go to `build/`.

| command | what it does |
|---|---|
| `make ci-flow` | both levels from synthesis to the routed database, with flat timing and the scan shift tests |
| `make flow-gate` | routed figures of each level held against `signoff/pending` |
| `make eq` | the last netlist of each level proved equal to the RTL |
| `make partition-final top-final` | also the GDS, abstract and timing views |
| `make xcheck vt-share check-floorplan` | the project's own checks |
| `bash .ci/run` | what CI runs |
| `signoff run signoff/srb_partition.toml`, then `signoff/srb_top.toml` | sign-off, partition first |
