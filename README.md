# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top: four partitions around the spine, PLL keep-out on the west edge](doc/srb_top.png)

**Release 1.0** is commit `826f2ac`, the commit of the `make signoff` run that the figures below come from.

**Status.** Both levels are signed off. One `make signoff` run from a clean checkout of commit `826f2ac` rebuilt both levels to GDS, ran the whole sign-off of each under the release bars (`signoff run --release`), and ran every project check: SIGNOFF PASS for `srb_partition` (29 checks) and `srb_top` (30 checks), and 16 of 16 parts passed (run record Closure: make signoff from a clean checkout). `signoff/pending` is empty.

**RTL freeze.** The RTL is frozen at commit `cb40cce`. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the `make signoff` run of commit `826f2ac` on a clean checkout (run record Closure: make signoff from a clean checkout): the sign-off runs of both levels, the project's checks in that run, and the testbench's workload run.
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +28.2, top +77.5 (with the partition's view), flat across both levels +21.6 | sign-off `slack`; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +12.2, top +13.2, flat +12.6 at FF | as above |
| one-hop hold between levels | 30 ps margin | 50.4 into and 51.4 out of a partition at FF; 102.5 at SS | flat timing |
| scan shift at 100 MHz | slack >= 0 | setup +8,706 (partition), +5,271 (top) at SS; hold as in mission mode | sign-off `slack`, mode `shift`; `make check-scan top-check-scan` |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | 17.00 cycles per eight cells | bench `+test=workload` |
| ingress, egress, APB budgets | 330, 430, 4,000 ps | met in both modes at every corner | sign-off `sdc`, `slack`; `make top-bus-delays` |
| port-register skew about the mean arrival | <= 47.6 ps | partition 9.5, top 16.2 (`clk`), 1.6 (`pclk`) | sign-off `clocks` |
| partition starting utilization | 63% | 62.8% planned, 67.8% placed, 69% routed with the SRAMs | `make check-floorplan`, final area |
| channel between partitions, PLL keep-out | <= 12 um; nothing below M8 | 11.968 um; no cell, row or shape on M1 to M7 inside | `make check-floorplan` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified, supply pins on M8 and M9 | sign-off `routing`; `make check-floorplan` |
| SLVT cells | <= 28% | partition 4.55%, top 1.77%, all 4.00% | `make vt-share` |
| static IR drop, partition and top shares, and their sum | <= 0.5%, <= 2.5%, <= 3% | 0.27%, 1.70% (VDD), summed over the SRAM rows 1.81% | sign-off `ir` at each level; `make ir-sum` |
| power on the workload at TT (estimate, typical-only SRAM models) | | 249.4 mW a copy, 58.09 mW a partition | sign-off `power` |
| mutants caught, all and control logic | >= 85%, >= 70% | partition 28 of 30, 16 of 20; top 29 of 30, 17 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | partition 99.5%, 99.5%; top 98.9%, 98.7% | sign-off `coverage` |
| cells | about 290,000; 65,000 and 32,000 estimated, 1.5 times allowed | 298,392 synthesized (partition 63,346 x 4, top 45,008) | sign-off `size` |
| die area | goals 31,808 and 181,240 um2 | 224 x 142 and 460 x 394 um | sign-off `goals` |

## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of twelve runs, with the clock gates specified (Interface, section Clock gating) and tested through resets with every gated unit busy.
- Both levels placed, clock tree, routed, ECO, GDS, abstracts and timing views at SS, TT and FF, and the hand-off (`make handoff`, read back by `make handoff-check`) with the Integration notes.
- `make signoff` from a clean checkout, with both levels' release runs and every project check passing (run record Closure: make signoff from a clean checkout).
- Floorplan checks of both levels in CI, with seven bad copies of the top's DEF that fail it (run record Top floorplan check).
- Hold repair broken down by class; 2,903 hold cells that global route put in on its estimates are gone (run record Hold repair at the top).

Open: nothing in `signoff/pending`. `runs/signoff.csv` holds the figures of the earlier whole runs (partition on the layout of `2506918`, top on the build of `cb781e1`), because a release run cannot record; the release runs judged this build within 2% of them.

Weaknesses that stand:
- Surviving mutants. Partition: an inverted term of a bank's activity that another term covers, a bank-queue row bit that is recomputed before use, and four control-logic mutants that only open a clock gate more often or, in one case, leave a gate to its other terms during reset, which covers every register that holds state. Top: the count table's write clock inverted (a write half a cycle early shows at no port in a simulation without cell delays), two clock-gate enables of the same kind, and the command FIFO's full flag, which cannot be reached because the APB bridge holds one command in flight. No test at the ports or registers can show a gate that opens too often.
- The hand-off constraints are resolved at SS. At FF sign-off takes another reference register, up to 2 ps apart, and in shift mode the registers behind clock gates are untimed with the kit's stock Liberty.
- The top's SS timing view gave 80 to 102 ps of hold at the ingress inputs where timing the netlist gave 68 ps, on the views of the build before the last hold change; the cause is not found, and the new views were not compared.
- The ready time after a core reset in test mode is bounded by the bench at 300 cycles and not specified.
- Power and drop rest on typical-only SRAM models, and the DRC deck ran on a sample of windows at each level (368 of 1,840 at the top, 69 of 345 in the partition).
- Global route at the top ends with one track of overflow, which detailed route resolves with no violation.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `srb_pkg.sv` first |
| `tb/` | reference model, testbench, memory models, four-state reset check |
| `tests/` | unit test of the FP32 lane, the one-bank build of the bench, bad copies of the top's DEF for its floorplan check |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final, views and hand-off stages of each level, and their make fragments |
| `scripts/` | the project's own checks (floorplans, routed-figure gate, SLVT share, clock and bus reports, flat timing, summed IR drop, hand-off read-back) and the `make signoff` driver |
| `signoff/` | sign-off configuration of each level, the specification's limits, the pending list |
| `doc/` | plan, interface specification, design review, bus plan, integration notes |
| `runs/` | run table, run records, `signoff.csv` |
| `tools/` | everything that names the implementation tools: command lines, synthesis script, run scripts, versions (`tools/README.rst`) |

## Building

The build needs the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`, default `/opt/orfs/flow`), the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the hand-off's parasitics and constraints, and the `signoff` command, which judges the result.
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


The implementation tools, their versions and which tool runs each step are described in `tools/` (its README). Sign-off needs the `signoff` command; only its SIGNOFF PASS counts as signed off.
