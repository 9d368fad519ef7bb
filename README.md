# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top of release 1.0.1: four partitions around the spine, PLL keep-out on the west edge](doc/srb_top.png)

**Release 1.0.1** is commit `d6bdbb8`, the commit of the `make signoff` run that the figures below come from. It corrects release 1.0 (`826f2ac`): the timing views agree with the netlists, the hand-off's constraints give sign-off's figures at every corner and in both modes, and the testbench checks the clock gates' enables, the memory clocks and the test-mode ready time. The RTL and the partition's layout are those of release 1.0, and the top is built again on the partition's new views.

**Status.** Both levels are signed off. One `make signoff` run from a clean checkout of commit `d6bdbb8` rebuilt both levels to GDS, ran the whole sign-off of each under the release bars (`signoff run --release`), and ran every project check, the hand-off's read-back included: SIGNOFF PASS for `srb_partition` (29 checks) and `srb_top` (30 checks), and 17 of 17 parts passed (run record Closure: make signoff from a clean checkout, section Release 1.0.1, commit d6bdbb8). `signoff/pending` is empty.

**RTL freeze.** The RTL is frozen at commit `cb40cce`. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the `make signoff` run of commit `d6bdbb8` on a clean checkout: the sign-off runs of both levels, the project's checks in that run, and the testbench's workload run.
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +28.2, top +119.9 (with the partition's view), flat across both levels +21.6 | sign-off `slack`; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +12.2, top +8.7, flat +10.2 at FF | as above |
| one-hop hold between levels | 30 ps margin | 42.0 into and 36.6 out of a partition at FF; 75.1 at SS | flat timing |
| scan shift at 100 MHz | slack >= 0 | setup +8,706 (partition), +5,327 (top) at SS; hold as in mission mode | sign-off `slack`, mode `shift`; `make check-scan top-check-scan` |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | 17.00 cycles per eight cells | bench `+test=workload` |
| ready after a core reset | 145th or 146th edge, 141st in test mode | as specified | bench `+test=core_reset` |
| ingress, egress, APB budgets | 330, 430, 4,000 ps | met in both modes at every corner | sign-off `sdc`, `slack`; `make top-bus-delays` |
| hand-off constraints and views | sign-off's figures; views within +2 and -20 ps of the netlist | both modes at SS, TT and FF as sign-off; views within +1.2 and -14.8 ps | `make handoff-check` |
| port-register skew about the mean arrival | <= 47.6 ps | partition 9.5, top 8.3 (`clk`), 1.3 (`pclk`) | sign-off `clocks` |
| partition starting utilization | 63% | 62.8% planned, 67.8% placed, 69% routed with the SRAMs | `make check-floorplan`, final area |
| channel between partitions, PLL keep-out | <= 12 um; nothing below M8 | 11.968 um; no cell, row or shape on M1 to M7 inside | `make check-floorplan` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified, supply pins on M8 and M9 | sign-off `routing`; `make check-floorplan` |
| SLVT cells | <= 28% | partition 4.55%, top 2.19%, all 4.11% | `make vt-share` |
| static IR drop, partition and top shares, and their sum | <= 0.5%, <= 2.5%, <= 3% | 0.27%, 1.68% (VDD), summed over the SRAM rows 1.81% | sign-off `ir` at each level; `make ir-sum` |
| power on the workload at TT (estimate, typical-only SRAM models) | | 249.3 mW a copy, 58.09 mW a partition | sign-off `power` |
| mutants caught, all and control logic | >= 85%, >= 70% | partition 28 of 30, 16 of 20; top 30 of 30, 17 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | partition 99.5%, 99.5%; top 98.9%, 98.7% | sign-off `coverage` |
| cells | about 290,000; 65,000 and 32,000 estimated, 1.5 times allowed | 298,532 synthesized (partition 63,346 x 4, top 45,148) | sign-off `size` |
| die area | goals 31,808 and 181,240 um2 | 224 x 142 and 460 x 394 um | sign-off `goals` |

## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of twelve runs, with the clock gates specified (Interface, section Clock gating) and tested through resets with every gated unit busy.
- Both levels placed, clock tree, routed, ECO, GDS, abstracts and timing views at SS, TT and FF, and the hand-off (`make handoff`, read back by `make handoff-check`) with the Integration notes.
- The timing views of both levels are written from the hand-off's parasitics, which sign-off reads too, and agree with the netlists at every port group, corner and level within +2 and -20 ps; the Integration notes give what each view contains and what the integrator adds (run record Timing views against their netlists). The top is built on the partition's new views.
- The hand-off's constraints are one file per mode and corner and give sign-off's worst slack at SS, TT and FF in both modes, with the registers behind the clock gates timed in shift mode (run record Hand-off constraints at every corner and in shift mode).
- Each clock gate is specified closed outside its conditions and scan shift, and `make check-gates` checks every gate's enable against the unit's work in every cycle of every test (run record Clock-gate checks). The 68 gates of release 1.1 on the ingress, spine and egress data registers are checked in the same runs, with the fault copies of the RTL in `tests/gates/gate_faults.sh` (run record Clock-gate checks for release 1.1). `GATES_RTL` points `make check-gates` at another RTL folder.
- The memory models check each memory clock edge against `clk`, which catches the count table's inverted write clock, and the ready time after a core reset in test mode is specified (141st edge) and held by the bench (run record Memory clock check and test-mode ready time).
- `make signoff` from a clean checkout, with both levels' release runs and every project check passing.
- Floorplan checks of both levels in CI, with seven bad copies of the top's DEF that fail it (run record Top floorplan check).

Open: nothing in `signoff/pending`. `runs/signoff.csv` was renewed from the build of this release: the partition's whole run, and at the top runs of the checks slack, placement, routing, power, size and bench with `--record`. The top's timed endpoints, exceptions and excepted endpoints come from its constraint audit, which a whole top run gives, and stay from the whole run of an earlier build because that run did not fit before the release run; the release run's `record` check compares them within 2%.

Weaknesses that stand:
- Surviving mutants. Top 94 and partition 17, 90, 94 and 109 open a bank's clock gate in more cycles. `make check-gates` fails on each of them applied to a copy of the RTL, but sign-off's bench sees only the ports, where a gate that opens too often changes nothing. Top 90 and partition 100 hold an SRAM pair's enable on, so the pair is read in idle cycles whose data nothing uses, which neither the ports nor the gate check show. Partition 21 is a bank-queue row bit that is recomputed before use. Top 106, the command FIFO's full flag, cannot be reached: the APB bridge pushes a command only after the previous response has been popped, and the read pointer and the response's write pointer cross through synchronizers of equal depth, so the writer never sees more than one of the four words in use, and the flag rises only during a crossing reset, when the write is already held off.
- A timing view gives each input one lumped capacitance, so with a driver on a data input it reads hold more optimistic than the netlist. The Integration notes give the hold to add at a driven pin, which `make handoff-check` measures with the constraints' `BUFx4` on every data input; other drivers were not tried. The 20 ps allowed below the netlist rests on the largest difference seen between the timers, and the views are compared in functional mode only.
- In the shift-mode constraints the clock gates' SE pins stand at 0 for 1, which is exact for the rising edge only, so pulse-width checks through the gates are not compared with sign-off's. `check_setup` lists the four partitions' `rst_n` pins as unconstrained in shift mode at the top, because their hold is cut as for every asynchronous input; their setup is timed.
- The gate check does not run with `scan_en` high, on the netlists, or in the one-bank build, and no bench run needs the 146th edge of the functional ready time.
- Power and drop rest on typical-only SRAM models, and the DRC deck ran on a sample of windows at each level (368 of 1,840 at the top, 69 of 345 in the partition).
- Global route at the top ends with one track of overflow, which detailed route resolves with no violation.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `srb_pkg.sv` first |
| `tb/` | reference model, testbench, memory models, four-state reset check, clock-gate check |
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
| `make -j 4 handoff` | for each level in `build/handoff/LEVEL/`: the routed `.odb` and DEF, GDS (the top's with the four partitions merged), LEF abstract, Liberty at SS, TT and FF, the final netlist and `LEVEL_logic.v` without fill, taps and decap, SPEF at SS, TT and FF, and SDC of the modes `func` and `shift` at SS, TT and FF with the port budgets resolved for plain OpenSTA; `make handoff-check` reads the constraints back against the original ones, and times each corner's view against its netlist with the hand-off's parasitics, from an ideal edge and with the constraints' driving cell on the data inputs (`build/handoff_checks/driven_hold.rst`) |
| `make xcheck vt-share check-floorplan check-gates` | the project's own checks (`check-gates` runs every test with each clock gate's enable checked in every cycle, those of release 1.1 included) |
| `make signoff` | from an empty `build/`: both levels to GDS, views and hand-off, the whole sign-off run of the partition and then of the top, and the project's checks (scan shift at both levels, four-state reset, clock-gate enables, flat timing with the one-hop table, SLVT share, utilization and floorplans, port-register clocks, bus delays, the hand-off's read-back, summed IR drop), with one summary in `build/make_signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make notes-figures`, `make notes-check` | the current-release tables of the Integration notes (`doc/figures/`) written again from the build of a make signoff run, or compared with it |
| `bash .ci/run` | what CI runs |
| `signoff run signoff/srb_partition.toml`, then `signoff/srb_top.toml` | sign-off, partition first |


The implementation tools, their versions and which tool runs each step are described in `tools/` (its README). Sign-off needs the `signoff` command; only its SIGNOFF PASS counts as signed off.
