# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top of release 1.1: four partitions around the spine, PLL keep-out on the west edge](doc/srb_top.png)

**Release 1.1** is commit `a170ab5`, the commit of the `make signoff` run that the figures below come from. It lowers the block's power at the outlines, port pins and cycle behaviour of release 1.0.1 (`d6bdbb8`): 68 clock gates on the data registers that load only with a beat, scan chains ordered on the built clock tree, and a gate tree of its own at the top. Logic power on the workload falls by 27% in a partition and by 35% at the top, and idle logic power to 28% and 24% of release 1.0.1's (section Power).

**Status.** Both levels are signed off. One `make signoff` run from a clean checkout of commit `a170ab5` rebuilt both levels to GDS, ran the whole sign-off of each under the release bars (`signoff run --release`), the lock check of the testbench included, and ran every project check, the hand-off's read-back and the lockstep comparison with release 1.0.1 included: SIGNOFF PASS for `srb_partition` and `srb_top`, and 18 of 18 parts passed (run record Closure: make signoff from a clean checkout, section Release 1.1). `signoff/pending` is empty.

**RTL freeze.** The RTL was frozen at commit `cb40cce`. Release 1.1 changes it for the data register gates only, with the power breakdown as the reason (run record Power breakdown); no port changes its value in any cycle.

## Targets and results

Every figure comes from the `make signoff` run of commit `a170ab5` on a clean checkout: the sign-off runs of both levels, the project's checks in that run, and the testbench's workload run.
The idle power and the hold-cell counts come from runs on the same layouts (the DEF files of that run, byte for byte), as their rows say.
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +32.0, top +134.5 (with the partition's view), flat across both levels +20.4 | sign-off `slack`; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +11.7, top +16.0, flat +12.2 at FF | as above |
| one-hop hold between levels | 30 ps margin | 50.9 into and 53.5 out of a partition at FF; 93.7 at SS | flat timing |
| scan shift at 100 MHz | slack >= 0 | setup +8,774 (partition), +5,334 (top) at SS; hold as in mission mode | sign-off `slack`, mode `shift`; `make check-scan top-check-scan` |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | 17.00 cycles per eight cells | bench `+test=workload` |
| every port's value in every cycle | as release 1.0.1 | 0 differences in 12 runs | `make lockstep` |
| ready after a core reset | 145th or 146th edge, 141st in test mode | as specified | bench `+test=core_reset` |
| ingress, egress, APB budgets | 330, 430, 4,000 ps | met in both modes at every corner | sign-off `sdc`, `slack`; `make top-bus-delays` |
| hand-off constraints and views | sign-off's figures; views within +2 and -20 ps of the netlist | as sign-off in both modes at SS, TT and FF; views within the bounds | `make handoff-check` |
| port-register skew about the mean arrival | <= 47.6 ps | partition 14.9, top 21.0 (`clk`), 0.7 (`pclk`) | sign-off `clocks` |
| partition starting utilization | 63% | 62.8% planned, 67.3% placed, 69% routed with the SRAMs | `make check-floorplan`, final area |
| channel between partitions, PLL keep-out | <= 12 um; nothing below M8 | 11.968 um; no cell, row or shape on M1 to M7 inside | `make check-floorplan` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified | sign-off `routing`; `make check-floorplan` |
| SLVT cells | <= 28% | partition 5.02%, top 2.71%, all 4.55% | `make vt-share` |
| static IR drop, partition and top shares, and their sum | <= 0.5%, <= 2.5%, <= 3% | 0.21%, 1.58% (VDD), summed 1.72% | sign-off `ir` at each level; `make ir-sum` |
| power on the workload at TT (estimate, typical-only SRAM models) | | 226.3 mW a copy (249.3 in 1.0.1), 54.74 mW a partition (58.09) | sign-off `power` |
| logic power on the workload (less the SRAMs as counted) | at least 10% below 1.0.1 | partition 8.86 mW (12.21), top 42.78 mW (65.79), of which the top's own cells 7.35 mW (16.94) | sign-off `power`, `make power-breakdown` |
| idle logic power | at most half of 1.0.1's | partition 1.48 mW (5.23), top 8.15 mW (34.51) | `make power-breakdown`, idle run on the release layouts and on those of 1.0.1 |
| scan-link hold cells | at most half of 1.0.1's | partition 319 (2,429), top 1,416 (3,361) | `scripts/hold_cells.tcl` on the release layouts (run record Power recovery in the layout) |
| mutants caught, all and control logic | >= 85%, >= 70% | partition 27 of 30, 16 of 20; top 30 of 30, 17 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | partition 99.5%, 99.5%; top 98.9%, 98.7% | sign-off `coverage` |
| cells | about 290,000; 65,000 and 32,000 estimated, 1.5 times allowed | 290,670 synthesized (partition 61,853 x 4, top 43,258) | sign-off `size` |
| die area | goals 31,808 and 181,240 um2 | 224 x 142 and 460 x 394 um | sign-off `goals` |

## Power

Power at TT, in mW, split by class by `make power-breakdown` (run record Power breakdown).
The workload columns are the sign-off power check's own per-instance tables: release 1.0.1 from its make signoff run of `d6bdbb8`, release 1.1 from the sign-off runs of this release's layout.
The idle columns come from the project's idle run (clocks running, no traffic, 4,000 cycles from the ready edge) with the same power engine, parasitics and SRAM figures.
The register clock-pin rows are estimates, and at the top the four partitions count with partition 0's figure.

| class | partition, workload, 1.0.1 | 1.1 | partition, idle, 1.0.1 | 1.1 | top's own cells, workload, 1.0.1 | 1.1 | top's own cells, idle, 1.0.1 | 1.1 |
|---|---|---|---|---|---|---|---|---|
| clock buffers and inverters | 2.629 | 1.745 | 1.567 | 0.559 | 4.534 | 1.799 | 4.370 | 1.074 |
| clock gates | 0.003 | 0.008 | 0.001 | 0.005 | 0.002 | 0.016 | 0.001 | 0.010 |
| register clock pins (estimate) | 6.090 | 3.841 | 2.931 | 0.681 | 8.853 | 2.809 | 7.657 | 0.888 |
| registers, data, output and leakage | 0.607 | 0.361 | 0.675 | 0.173 | 1.333 | 0.328 | 1.507 | 0.209 |
| combinational logic | 1.745 | 1.747 | 0.049 | 0.049 | 0.642 | 0.618 | 0.009 | 0.014 |
| hold cells | 0.212 | 0.201 | 0.011 | 0.014 | 0.056 | 0.222 | 0.023 | 0.025 |
| repair and port buffers | 0.928 | 0.950 | (with hold) | (with hold) | 1.508 | 1.551 | (with hold) | (with hold) |
| scan wiring | 0.000 | 0.004 | 0.000 | 0.001 | 0.009 | 0.013 | 0.002 | 0.004 |
| logic power | 12.214 | 8.856 | 5.234 | 1.481 | 16.936 | 7.354 | 13.570 | 2.224 |
| SRAMs as the power check counts them | 45.878 | 45.881 | 40.81 | 40.81 | | | | |

The top's logic power with its four partitions falls from 65.79 to 42.78 mW on the workload (-35%) and from 34.51 to 8.15 mW idle (24% of release 1.0.1's).
A partition's logic falls by 27% on the workload and to 28% idle.
The copy draws 226.30 mW on the workload against 249.31 mW.
Leakage of the cells is 0.062 mW in a partition (0.054 in release 1.0.1) and 0.047 mW at the top (0.038), most of it in SLVT cells.

## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of thirteen runs, with the clock gates specified (Interface, section Clock gating) and tested through resets with every gated unit busy. The testbench was locked at its release 1.0.1 form for release 1.1, so that release was measured on the same workload.
- Release 1.1's 68 data register gates (24 at the top, 11 in each partition) on the ingress, crossbar, station, staging, completion-queue and output registers, specified with their exact enables (Interface, section Data register gates). `make check-gates` holds each new gate's enable to its registers' work in every cycle of every test and catches every fault copy in `tests/gates/gate_faults.sh`, the gate-enable survivors of sign-off's mutants included (run record Clock-gate checks for release 1.1). `make lockstep` runs every test beside release 1.0.1 and compares every output of both levels in every cycle (run record Data register clock gates). The change had its own design review (Design review, T1 to T8).
- Scan chains ordered on the built clock tree, one leaf cluster or gate at a time (run record Power recovery in the layout).
- Power broken down by class at both levels on the workload and on an idle run, before and after (run record Power breakdown), with the idle run made by the project's own script (`make power-breakdown`).
- Both levels placed, clock tree, routed, ECO, GDS, abstracts and timing views at SS, TT and FF, and the hand-off (`make handoff`, read back by `make handoff-check`) with the Integration notes, whose current-release tables are written from the make signoff run's build (`make notes-figures`, `make notes-check`).
- `make handoff-check` times every view against its netlist from an ideal edge and with the constraints' `BUFx4` on every data input, and writes the hold to add at a driven pin that the Integration notes include (run record Hold to add at a driven pin).
- The hand-off's constraints are one file per mode and corner and give sign-off's worst slack at SS, TT and FF in both modes (run record Hand-off constraints at every corner and in shift mode).
- `runs/signoff.csv` renewed from a whole `--record` run of each level on the build of this release's layout.
- `make signoff` from a clean checkout, with both levels' release runs and every project check passing.

Open: nothing in `signoff/pending`.

Release 1.2.1 (`STATUS` and revision 0x02) is a metal-only ECO on release 1.2's routed top (run record Metal-only ECO of the top for release 1.2.1).
Its patch of 37 spare gates, one spare flop and two tie moves passes sign-off's `frozen`, `equiv` and `rtl`, with M5 to M9 and their vias unchanged.
It misses setup at SS by 1,287 ps and leaves four router violations, because the spares it needs lie 65 to 140 um apart, so the ECO'd top is not signed off.

Weaknesses that stand:
- Surviving mutants. Partition 17, 20, 90, 94 and 110 and top 94 sit in a clock gate's enable, and `make check-gates` fails on each of them applied to a copy of the RTL, but sign-off's bench sees only the ports, where a gate that opens too often changes nothing. Partition 101 and top 90 hold an SRAM pair's enable on in a write slot, which only costs power and which neither the ports nor the gate check show. Partition 22 holds bit 7 of a bank queue's row copy at 1. It is equivalent at the ports: the copy is read only at a refill of the head after an issue, and the wrong wait bit it gives stands for the one cycle in which the bank cannot issue anyway. `+test=queued_rounds` now makes the copy's lookup differ in every bank queue, and the mutant still changes no port (run record Testbench for release 1.2). Top 106, the command FIFO's full flag, cannot be reached, because the APB bridge holds one command in flight and both pointers cross through synchronizers of equal depth.
- A core reset must follow scan shift before functional traffic, because a closed data register gate keeps what the shift left (Design review, T1). `+test=scan_shift_reset` follows this rule and passes on the RTL and the synthesized top. On the final top netlist the core side is restored by `rst_n` alone, but APB accesses may never end until `presetn` is pulsed too, because chain 8 runs on `pclk` and scrambles the APB half of the crossing. The Interface document (section Scan and test) now requires `presetn` as well before the first APB access after scan shift, and the run follows it. The first order, register reads after the core reset alone, is kept as `+test=scan_shift_reset +apb_before_apb_reset`, outside the sign-off lists: it fails on the final top netlist and stands as a listed miss (the APB half of the crossing is not reset from `rst_n`).
- The new RTL is shown equal to release 1.0.1 at every port by a two-state lockstep run of every test and, for the two registers that drive ports, by an induction argument; there is no four-state lockstep and no sequential equivalence proof between the two RTL versions.
- The top's 28 gated clock trees are balanced to the register tree and the partitions at SS in steps of one delay buffer (24 ps), so they land up to 22 ps apart at FF. The top therefore holds 9,085 hold cells against 5,220 in release 1.0.1, although its scan-link hold cells fell to 42%, and its clock tree has more buffers and levels (982 buffers, 13.0 levels on average, against 590 and 10.2). The aim of a smaller clock tree is not met at the top; its clock network power fell with the gates all the same (run record Power recovery in the layout).
- Threshold voltage and size recovery on positive slack was tried four times on the partition and nothing was kept: the setup repair that follows undoes it (run record Power recovery in the layout).
- No lockup latches are used: the chains cross leaf clusters 305 times in the partition and 640 times at the top, and those links rely on hold cells.
- The idle figures count the three partitions not in the dump at partition 0's figure, and the power script was not compared with sign-off's power check on the workload, because the gate-level workload run with the routed top failed in the simulator (run record Power breakdown).
- A timing view gives each input one lumped capacitance. `make handoff-check` measures the hold to add at a driven pin with the constraints' `BUFx4` only, and in functional mode only. The 20 ps allowed below the netlist rests on the largest difference seen between the timers.
- In the shift-mode constraints the clock gates' SE pins stand at 0 for 1, which is exact for the rising edge only. `check_setup` lists the four partitions' `rst_n` pins as unconstrained in shift mode at the top, because their hold is cut as for every asynchronous input; their setup is timed.
- The gate checks do not run with `scan_en` high, on the netlists, or in the one-bank build, and no bench run needs the 146th edge of the functional ready time.
- Power and drop rest on typical-only SRAM models, and the DRC deck ran on a sample of windows at each level.
- `make lockstep` reads release 1.0.1's RTL from the repository's history, so it needs a clone with commit `d6bdbb8`, and CI does not run it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `srb_pkg.sv` first |
| `tb/` | reference model, testbench, memory models, four-state reset check, clock-gate check |
| `tests/` | unit test of the FP32 lane, the one-bank build of the bench, bad copies of the top's DEF for its floorplan check, the gate check of release 1.1 and its fault copies of the RTL, the lockstep comparison with release 1.0.1, the idle-power bench |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final, views and hand-off stages of each level, and their make fragments |
| `scripts/` | the project's own checks (floorplans, routed-figure gate, SLVT share, clock and bus reports, flat timing, summed IR drop, hand-off read-back, driven-pin hold), the scan order by leaf cluster, hold-cell and cell-mix counts, the power breakdown, the Integration notes' tables, and the `make signoff` driver |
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
| `make partition-final top-final` | also the GDS, abstract and timing views; with `TOP_ECO=1` (the default) the top is release 1.2's base in `build/srb_top/` with the metal-only ECO of `eco/` on it in `build/srb_top_eco/`, and `TOP_ECO=0` builds release 1.2's top alone |
| `make top-base-check` | the base's DEF and the partition's GDS held to release 1.2's checksums (`flow/release_1_2.sha256`) |
| `make eco-sources` | the patches of `eco/` applied to copies of `rtl/` and `tb/` in `build/eco/`; a patch that does not apply cleanly stops it |
| `make -j 4 handoff` | for each level in `build/handoff/LEVEL/`: the routed `.odb` and DEF, GDS (the top's with the four partitions merged), LEF abstract, Liberty at SS, TT and FF, the final netlist and `LEVEL_logic.v` without fill, taps and decap, SPEF at SS, TT and FF, and SDC of the modes `func` and `shift` at SS, TT and FF with the port budgets resolved for plain OpenSTA; `make handoff-check` reads the constraints back against the original ones, and times each corner's view against its netlist with the hand-off's parasitics, from an ideal edge and with the constraints' driving cell on the data inputs (`build/handoff_checks/driven_hold.rst`) |
| `make lockstep` | every test run beside a reference, every output of both levels compared in every cycle; with the ECO on, the patched copy beside release 1.2's RTL in `rtl/`, which may differ only in the APB response at `ID` and `STATUS` (0x000 and 0x00C), and otherwise the RTL beside release 1.0.1 from the repository's history |
| `make power-breakdown` | power by class at both levels on the sign-off workload and on an idle run (`POWER_BUILD`, `POWER_STEPS`) |
| `make xcheck vt-share check-floorplan check-gates one-bank` | the project's own checks (`check-gates` runs every test with each clock gate's enable checked in every cycle, those of release 1.1 included); with the ECO on, the RTL checks read the patched copies |
| `make signoff` | from an empty `build/`: both levels to GDS, views and hand-off (with the ECO on, the base, its check against release 1.2 and then the ECO), the whole sign-off run of the partition and then of the top (`signoff/srb_top_eco.toml` with the ECO on), and the project's checks (scan shift at both levels, four-state reset, clock-gate enables, lockstep with release 1.0.1, flat timing with the one-hop table, SLVT share, utilization and floorplans, port-register clocks, bus delays, the hand-off's read-back, summed IR drop), with one summary in `build/make_signoff/summary.txt`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make notes-figures`, `make notes-check` | the current-release tables of the Integration notes (`doc/figures/`) written again from the build of a make signoff run, or compared with it |
| `bash .ci/run` | what CI runs |
| `signoff run signoff/srb_partition.toml`, then `signoff/srb_top_eco.toml` | sign-off, partition first; `signoff/srb_top.toml` signs off release 1.2's top |


### ECOs

A change asked for as an ECO leaves `rtl/`, `tb/` and the stage scripts of the frozen release as they are, so that make rebuilds the frozen database.
Each ECO has a folder in `eco/` with its RTL and bench changes as patches (`patch -p1`, made with `git diff`), which make applies to the copies in `build/eco/`.
Release 1.2.1 is `eco/status_register/`: the `STATUS` register and revision 2 (`rtl.patch`), and its model and bench with `+test=status` (`tb.patch`).
The ECO's synthesis reads the patched copy, and its stages work on the base's routed database with every other wire held.
Its sign-off configuration `signoff/srb_top_eco.toml` includes the top's limits, reads `designs/srb_top_eco.json` (the patched copies under `build/eco/`), and holds the layout to the base's DEF in `[frozen]`.
The cone search needs python-sat, which make installs from `requirements.txt` into the venv `build/venv/`.

The implementation tools, their versions and which tool runs each step are described in `tools/` (its README). Sign-off needs the `signoff` command; only its SIGNOFF PASS counts as signed off.
