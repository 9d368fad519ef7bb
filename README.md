# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top: four partitions around the spine, PLL keep-out on the west edge](doc/srb_top.png)

**Status.** Both levels are signed off. The whole `signoff` run of `srb_partition` (its layout built from commit `2506918`) ends in SIGNOFF PASS (27 checks), and so does the whole run of `srb_top` on the build of commit `cb781e1` with the sources of commit `84d2abe` (29 checks, `runs/third_pass.rst`). Commit `b57412d` then added an exact test of the ingress ready time after reset; with it, `signoff run --only bench,coverage,mutants,gatesim` passes at both levels (`runs/third_pass.rst`).

**RTL freeze.** The RTL is frozen at commit `cb40cce`. Its last change replaced the test bypass of the reset synchronizer by a kit gate, because the crossings check found the raw reset pins reaching every register through a term that synthesis had added (`runs/second_pass.rst`). Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Partition figures come from its layout built from commit `2506918`, which no later commit changes, and its whole sign-off run; top and flat figures from the build of commit `cb781e1` and the top's whole sign-off run on it (`runs/third_pass.rst`); latency and rate from the testbench's workload run.
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +28.2, top +77.1 (sign-off, with the partition's view), flat across both levels +21.6 | sign-off `slack` at each level; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +12.2, top +13.4 (sign-off), flat +12.6 at FF | as above |
| one-hop hold between levels | 30 ps margin | 52.1 at FF, 106.4 at SS | flat timing |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | 17.00 cycles per eight cells | bench `+test=workload` |
| buffering toward a held egress port | 27 cells | 27 for every bank toward every port | bench `+test=egress_capacity` |
| partition starting utilization | 63% | 63.7% at floorplan, 69% routed (21,974 um2 with the SRAMs) | `make check-floorplan`, final area report |
| channel between partitions | <= 12 um | 11.968 um (M5 grid) | top floorplan |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified; signals are routed from M2 at both levels, cell pins are on M1 | flow settings; sign-off `routing` passed at both levels |
| SLVT cells | <= 28% | partition 4.6%, top 1.7%, all 4.0% | `make vt-share` on the routed netlists |
| static IR drop, partition share | <= 0.5% | 0.27% | partition sign-off `ir` |
| static IR drop, top share, and the sum of both levels | <= 2.5%, <= 3% | top 1.71% VDD, 1.67% VSS; summed over the SRAM rows 1.81% on each | top sign-off `ir`; `scripts/ir_sum.py` |
| mutants caught | >= 85% | partition 26 of 30 (86.7%); top 28 of 30 (93.3%) in its whole run, 29 of 30 (96.7%) with the reset-ready test; control logic: partition 16 of 20, top 17 of 20 | sign-off `mutants` |
| cells | about 290,000 | 298,392 synthesized (partition 63,346 x 4, top 45,008) | synthesized netlists |

## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of twelve runs; bench, coverage and mutants pass at both levels.
- Partition: placed, clock tree, routed, ECO, GDS, abstract and timing views at SS, TT and FF, and SIGNOFF PASS on its whole run, with DRC, LVS, IR drop, clocks, slack and gate-level simulation among the 27 checks.
- Top: scan, clock tree balanced to the partitions, routed with no router violation, GDS with the four partitions, bus plan with extracted delays (`doc/bus_plan.rst`), flat timing across both levels, and an M7 and M8 supply mesh over the partitions.
- Top: routed from M2 like the partition, and SIGNOFF PASS on its whole run (build of commit `cb781e1`), DRC, LVS, IR drop with the partitions' power, the constraint audit (`sdc`, `clocks`, `constrained`, `exceptions`) and slack in both modes among the checks (`runs/third_pass.rst`).

Open (each row is in `signoff/pending` with its figure):
- 14 unread top inputs (the header's reserved bits and `apb_paddr[1:0]`) are counted as unconstrained endpoints by the flow's own timing check; sign-off's `constrained` check does not count them.
- The locked cell limits are twice the specification's estimates; both levels meet either.

Weaknesses that stand:
- Four partition mutants survive (two lost resets that the partition reset flushes, an inverted term of a bank's activity that another term covers, a bank-queue row bit that is recomputed), and four of its control-logic mutants (clock-gate enables forced on, or off during reset).
- One top mutant survives: the count table's write clock inverted, which the bench does not tell from the true clock (by reasoning, a write half a cycle early shows at no port in a simulation without cell delays; no test shows it). Three of the top's control-logic mutants survive: two clock-gate enables (forced on, or off during reset), and the command FIFO's full flag stuck clear, which no test can reach because the APB bridge holds at most one command in flight.
- The bench has no test that reads clock gating: an enable forced on only costs power and shows at no port.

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
| `make -j 4 handoff` | for each level in `build/handoff/LEVEL/`: the routed `.odb` and DEF, GDS (the top's with the four partitions merged), LEF abstract, Liberty at SS, TT and FF, the final netlist and `LEVEL_logic.v` without fill, taps and decap, SPEF at SS, TT and FF, and SDC of the modes `func` and `shift` with the port budgets resolved for plain OpenSTA; `make handoff-check` reads them back |
| `make xcheck vt-share check-floorplan` | the project's own checks |
| `make signoff` | from an empty `build/`: both levels to GDS, views and hand-off, the whole sign-off run of the partition and then of the top, and the project's checks (scan shift at both levels, four-state reset, flat timing with the one-hop table, SLVT share, utilization and floorplans, port-register clocks, bus delays, summed IR drop), with one summary in `build/make_signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars |
| `bash .ci/run` | what CI runs |
| `signoff run signoff/srb_partition.toml`, then `signoff/srb_top.toml` | sign-off, partition first |
