# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top of release 1.2: four partitions around the spine, PLL keep-out on the west edge, spare cell groups as grey squares](doc/srb_top.png)

**Release 1.2.1** is commit `77dd165`. It adds the `STATUS` register at 0x00C (bit 0 `DROPPED`, write one to clear) and reads `ID` as 0x53524202, as a metal-only ECO on release 1.2's routed top: its make signoff run from a clean checkout rebuilt release 1.2's base top and partition byte for byte (`make top-base-check`), mapped the change onto 37 spare gates and one spare flop beside the register file, moved two revision bits between their tie cells and routed the changed nets on M2 to M4 with every other wire held, and passed 20 of its 22 parts, SIGNOFF PASS for `srb_partition` among them. Its top sign-off (`signoff/srb_top_eco.toml`, with `[frozen]`) was killed when the host ran out of memory with release 1.2's second top sign-off beside it, and was run again as a whole on the same build: 29 checks passed, frozen, equiv with the resynthesized patched RTL, rtl, slack, electrical, clocks, drop, DRC, LVS, the constraint audit and mutants (30 of 30, 17 of 20) among them, and `make ir-sum` gave 1.72%. Its gatesim failed in the core_reset run, on a testbench monitor that read `apb_prdata` between scan shift and the `presetn` that the rule of use requires after it; the bench was corrected (`8b0fa31`, `1e9d251`), and sign-off's gatesim with the corrected bench passed 24 of 24 on the same ECO'd netlist. Release 1.2.1 is therefore not signed off in one run (run record Closure: make signoff from a clean checkout, section Release 1.2.1).

**Release 1.2** is commit `314cc45`. It makes the block ready for a change after the masks are made, at the outlines, port pins and cycle behaviour of release 1.1 (`a170ab5`): 46 groups of spare cells at each level (736 cells in the partition, 690 at the top, section Spare cells), `ID[7:0]` on eight pairs of tie cells so that a revision changes in metal alone, and a reworked clock balance and hold repair at the top, which take its hold cells from 9,085 to 4,721 (section Hold cells). Both levels are signed off: its make signoff run from a clean checkout passed 17 of 19 parts, SIGNOFF PASS for `srb_partition` among them, and the top's sign-off, which had stopped when the host's disk filled, passed as a whole second run on the same build (SIGNOFF PASS, 29 checks), with `make ir-sum` after it (run record Closure: make signoff from a clean checkout, section Release 1.2). `signoff/pending` is empty.

**RTL freeze.** The RTL was frozen at commit `cb40cce`. Release 1.1 changed it for the data register gates, and release 1.2 for the revision tie cells (`rtl/srb_revision.sv`), which leave every port value as it was. Release 1.2.1 leaves `rtl/` and `tb/` as they are and carries its change as patches in `eco/status_register/`.

## Targets and results

The figures of release 1.2 come from its `make signoff` run on a clean checkout of `314cc45` (the partition's sign-off, the project's checks in that run and the testbench's workload run, and the top's second whole sign-off run on that run's build), and those of release 1.2.1 from its own run of `77dd165`, as the last rows say.
The idle power and the hold-cell counts come from runs on the same layouts (the DEF files of that run, byte for byte).
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +22.3, top +96.7 (with the partition's view), flat across both levels +17.5 | sign-off `slack`; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +11.8, top +9.2, flat +10.1 at FF | as above |
| one-hop hold between levels | 30 ps margin | 36.2 into and 36.4 out of a partition at FF; 59.2 at SS | flat timing |
| scan shift at 100 MHz | slack >= 0 | setup +8,777 (partition), +5,327 (top) at SS; hold as in mission mode | sign-off `slack`, mode `shift`; `make check-scan top-check-scan` |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | 17.00 cycles per eight cells | bench `+test=workload` |
| every port's value in every cycle | as release 1.0.1 | 0 differences in 12 runs; after scan shift a partition's `out_cell` and `out_data` while `out_valid` is low are counted apart | `make lockstep` |
| ready after a core reset | 145th or 146th edge, 141st in test mode | as specified | bench `+test=core_reset` |
| ingress, egress, APB budgets | 330, 430, 4,000 ps | met in both modes at every corner | sign-off `sdc`, `slack`; `make top-bus-delays` |
| hand-off constraints and views | sign-off's figures; views within +2 and -20 ps of the netlist | as sign-off in both modes at SS, TT and FF; views within the bounds | `make handoff-check` |
| port-register skew about the mean arrival | <= 47.6 ps | partition 10.2, top 9.9 (`clk`), 1.9 (`pclk`) | sign-off `clocks` |
| partition starting utilization | 63% | 62.8% planned, 67.6% placed, 69% routed with the SRAMs | `make check-floorplan`, final area |
| channel between partitions, PLL keep-out | <= 12 um; nothing below M8 | 11.968 um; no cell, row or shape on M1 to M7 inside | `make check-floorplan` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified | sign-off `routing`; `make check-floorplan` |
| SLVT cells | <= 28% | partition 3.36%, top 2.15%, all 3.13% | `make vt-share` |
| static IR drop, partition and top shares, and their sum | <= 0.5%, <= 2.5%, <= 3% | 0.31%, 1.59% (VDD), summed 1.72% | sign-off `ir` at each level; `make ir-sum` |
| power on the workload at TT (estimate, typical-only SRAM models) | | 227.2 mW a copy (249.3 in 1.0.1), 54.94 mW a partition (58.09) | sign-off `power` |
| logic power on the workload (less the SRAMs as counted) | at least 10% below 1.0.1 | partition 9.06 mW (12.21), top 43.66 mW (65.79), of which the top's own cells 7.42 mW (16.94) | sign-off `power` |
| idle logic power | at most half of 1.0.1's | partition 1.66 mW (5.23), top 8.90 mW (34.51) | `make power-breakdown`, idle run on the release layouts and on those of 1.0.1 |
| scan-link hold cells | at most half of 1.0.1's | partition 329 (2,429), top 1,075 (3,361) | `scripts/hold_cells.tcl` on the release layouts |
| top hold cells | at most 5,220 (release 1.0.1) | 4,721 | `scripts/hold_cells.tcl` on the release layout |
| spare cells | about 1% of each level's cells, every cell within 30 um of a complete group | partition 736 (1.0% of 70,181), every cell within 19.8 um (bar 24); top 690 (1.0% of 65,696), within 26.3 um (bar 30) | `make check-spares` |
| mutants caught, all and control logic | >= 85%, >= 70% | partition 27 of 30, 16 of 20; top 30 of 30, 17 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | partition 99.5%, 99.5%; top 98.9%, 98.7% | sign-off `coverage` |
| cells | about 290,000; 65,000 and 32,000 estimated, 1.5 times allowed | 290,968 synthesized (partition 61,853 x 4, top 43,556) | sign-off `size` |
| die area | goals 31,808 and 181,240 um2 | 224 x 142 and 460 x 394 um | sign-off `goals` |
| release 1.2.1: only M1 to M4 and their vias change | M5 to M9, V4 to V9 and every base layer identical; no cell added or moved | only M1 to M4 and the vias between them change (`scripts/def_layer_diff.py` on the base and ECO'd DEF files); 0 changes on M5 to M9, V4 to V9, base layers, ports, pins, pin order and outline; 1 cell added and 1 removed (the spare flop under the register's name), 0 resized or moved, 86 nets rerouted | sign-off `frozen` in `signoff/srb_top_eco.toml` |
| release 1.2.1: timing and function after the ECO | every release 1.2 target | sign-off of the ECO'd top: setup +96.9, hold +9.2 at FF (its worst paths are the base's), equiv with the resynthesized patched RTL and rtl passing, electrical, drop and clocks (drop 1.59%, summed 1.72%), DRC, LVS and mutants passing in its second whole run, and gatesim passing with the corrected bench; flat one-hop hold at FF 36.2 ps in and 36.4 out, flat setup +17.5 at SS; scan shift on 9 chains; lockstep against release 1.2 differs only in the responses at 0x000 and 0x00C (2,764 cycles in 12 runs) | release 1.2.1's make signoff run |

## Spare cells

Each level carries 46 groups of spare cells, placed after global placement by `scripts/spares.tcl` on a grid over the rows, with extra groups where a late change is likeliest (plan, section Spare cells).
Every input is tied to the group's own tie cell, every output is open, and every spare but the flop is `dont_touch`.
The spare flops are scan flops on the functional clock tree and on a scan chain, so that a used one keeps full scan.
Counts and reach are those of `make check-spares` on the final DEF files of the release 1.2 run.

| cell | partition | top |
|---|---|---|
| `NAND2x1` | 92 | 92 |
| `NOR2x1` | 92 | 46 |
| `INVx1` | 138 | 92 |
| `AOI22x1` | 92 | 46 |
| `OAI22x1` | 46 | 92 |
| `XOR2x1` | 46 | 46 |
| `BUFx2` | 46 | 92 |
| `HB1xp67` (hold delay) | 46 | 46 |
| `SDFHx1` (scan flop) | 46 | 46 |
| `TIEHIx1`, `TIELOx1` | 46 each | 46 each |
| spare cells, share of the level's other cells | 736, 1.0% of 70,181 | 690, 1.0% of 65,696 |
| groups: grid, extra | 40, 6 (count table, bank queues) | 35, 11 (APB registers, bridge, FIFOs, crossbars) |
| distance to the nearest complete group: median, most, bar | 9.1, 19.8, 24 um | 13.6, 26.3, 30 um |

`ID[7:0]` comes from eight pairs of `TIEHIx1` and `TIELOx1` in `u_regs.u_revision`, placed side by side in one row beside the register file, so that a new revision moves a wire of about one cell's width on M1 and M2.

## Hold cells

Hold cells by class, counted by `scripts/hold_cells.tcl` on the final databases of release 1.1 (`a170ab5`) and release 1.2 (`314cc45`).
At the top, the routed repair had padded some 2,700 ends that already met their margin, and the gated groups landed up to 22 ps apart at FF.
The balance now trims each group's delay buffers for SS and FF together, and both hold repairs mend only the ends that miss (run record Hold cells at the top).

| class | partition 1.1 | partition 1.2 | top 1.1 | top 1.2 |
|---|---|---|---|---|
| macro and partition pins | | 1,897 | 2,435 | 706 |
| ports | | 67 | 2,166 | 1,638 |
| registers, other | | 1,185 | 3,068 | 1,302 |
| scan links | 319 | 329 | 1,416 | 1,075 |
| total | 3,491 | 3,478 | 9,085 | 4,721 |

## Power

Power at TT, in mW, split by class by `make power-breakdown` (run record Power breakdown).
The workload columns are the sign-off power check's own per-instance tables: release 1.0.1 from its make signoff run of `d6bdbb8`, release 1.1 from the sign-off runs of its layout (`a170ab5`).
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

Release 1.2 adds 46 ungated spare flops a level and lowers the top's hold cells. Its make signoff run of `314cc45` gives 54.94 mW a partition on the workload (logic 9.06 mW) and 227.20 mW a copy (the top's own cells 7.42 mW, with its partitions 43.66 mW). The idle run on the same layouts (`tests/power/breakdown.sh` with the steps `clocks` and `idle`, on a build whose DEF files equal the run's) gives 1.66 mW of partition logic and 8.90 mW for the top with its partitions. Every power target of release 1.1 still holds.


## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of twelve runs, with the clock gates specified (Interface, section Clock gating) and tested through resets with every gated unit busy.
- Release 1.1's 68 data register gates (24 at the top, 11 in each partition), specified with their exact enables (Interface, section Data register gates) and held to their registers' work in every cycle by `make check-gates`, with its own design review (Design review, T1 to T8).
- Release 1.2's spare cells at both levels, placed by a script that finds the rows, keep-outs and units by query, on the clock tree and scan chains, with `make check-spares` in CI (seen to fail with groups or flops removed, run record Spare cells at both levels). Equivalence (`make eq`) reads a copy of each netlist in which the spare flops become wires from their tie to the next scan input, since they have no partner in the RTL.
- `ID[7:0]` on tie-cell pairs (Interface, section APB registers; plan, section Revision), kept by synthesis and placed side by side.
- The top's hold cells at 4,721, under release 1.0.1's 5,220, with both levels' power targets held (section Hold cells).
- Partition mutant 22 shown equivalent at the ports, and the rule of use after scan shift tested in the core_reset run at RTL and at gate level (run record Testbench for release 1.2).
- Release 1.2.1 as a metal-only ECO on release 1.2's routed top, from patches in `eco/status_register/` applied to copies of `rtl/` and `tb/`, mapped onto spares beside the register file and routed on M2 to M4 with every other wire held, under its own sign-off configuration (run record Metal-only ECO of the top for release 1.2.1). The partition's GDS and views are release 1.2's.
- Both levels placed, clock tree, routed, ECO, GDS, abstracts and timing views at SS, TT and FF, and the hand-off (`make handoff`, read back by `make handoff-check`) with the Integration notes, whose current-release tables are written from the make signoff run's build (`make notes-figures`, `make notes-check`).
- `runs/signoff.csv` renewed by each release's own make signoff run (`SIGNOFF_ARGS=--record`, which sign-off does not take together with `--release`).

Open: nothing in `signoff/pending`.

Weaknesses that stand:
- Surviving mutants. Partition 17, 20, 90, 94 and 110 and top 94 sit in a clock gate's enable, and `make check-gates` fails on each of them applied to a copy of the RTL, but sign-off's bench sees only the ports, where a gate that opens too often changes nothing. Partition 101 and top 90 hold an SRAM pair's enable on in a write slot, which only costs power and which neither the ports nor the gate check show. Partition 22 holds bit 7 of a bank queue's row copy at 1. It is equivalent at the ports: the copy is read only at a refill of the head after an issue, and the wrong wait bit it gives stands for the one cycle in which the bank cannot issue anyway. `+test=queued_rounds` now makes the copy's lookup differ in every bank queue, and the mutant still changes no port (run record Testbench for release 1.2). Top 106, the command FIFO's full flag, cannot be reached, because the APB bridge holds one command in flight and both pointers cross through synchronizers of equal depth.
- A core reset and an APB reset must follow scan shift before functional use (Design review, T1; Interface, section Scan and test). The core_reset run shifts random values with `scan_en` high three times, applies both resets and checks the ports, a replay of the power-on trace, the registers and random traffic, and it passes on the RTL and in sign-off's gate-level runs of both final netlists. With the core reset alone, APB accesses on the final top netlist can hang until `presetn`, because chain 8 runs on `pclk` through the APB half of the crossing: `+test=scan_shift_reset +apb_before_apb_reset` keeps that order outside the sign-off lists as a listed miss (run record Testbench for release 1.2).
- The new RTL is shown equal to release 1.0.1 at every port by a two-state lockstep run of every test and, for the two registers that drive ports, by an induction argument; there is no four-state lockstep and no sequential equivalence proof between the two RTL versions.
- The top's hold cells are at 4,721, under release 1.0.1's 5,220, but sign-off's hold slack at the top is now about +10 ps where release 1.1 had +16.0, since no end is padded beyond the flow's margin, and the one-hop margins fell from about 51 ps to 36 ps (still above 30). Balancing the ingress groups one step early gave 3,439 hold cells and was not kept, because it moved flat timing's input reference (run record Hold cells at the top). The top's clock tree still has more buffers and levels than release 1.0.1's (run record Power recovery in the layout).
- Threshold voltage and size recovery on positive slack was tried four times on the partition and nothing was kept: the setup repair that follows undoes it (run record Power recovery in the layout).
- No lockup latches are used: the chains cross leaf clusters 305 times in the partition and 640 times at the top, and those links rely on hold cells.
- The idle figures count the three partitions not in the dump at partition 0's figure, and the power script was not compared with sign-off's power check on the workload, because the gate-level workload run with the routed top failed in the simulator (run record Power breakdown).
- A timing view gives each input one lumped capacitance. `make handoff-check` measures the hold to add at a driven pin with the constraints' `BUFx4` only, and in functional mode only. The 20 ps allowed below the netlist rests on the largest difference seen between the timers.
- In the shift-mode constraints the clock gates' SE pins stand at 0 for 1, which is exact for the rising edge only. `check_setup` lists the four partitions' `rst_n` pins as unconstrained in shift mode at the top, because their hold is cut as for every asynchronous input; their setup is timed.
- The gate checks do not run with `scan_en` high, on the netlists, or in the one-bank build, and no bench run needs the 146th edge of the functional ready time.
- Power and drop rest on typical-only SRAM models, and the DRC deck ran on a sample of windows at each level.
- `make lockstep` reads release 1.0.1's RTL from the repository's history when the ECO is off, so it needs a clone with commit `d6bdbb8`, and CI does not run it. After scan shift, a partition's `out_cell` and `out_data` while `out_valid` is low differ from release 1.0.1's, because unreset data registers keep what the shift left; the Interface document (section Data register gates) states it, the top's ports do not show it, and the lockstep counts those cycles apart.
- Spare flops are on the clock tree and ungated, so 46 clock pins a level toggle in every cycle; the idle logic power of the partition rose from 1.48 to 1.66 mW and of the top with its partitions from 8.15 to 8.90 mW between releases 1.1 and 1.2, still under half of release 1.0.1's.
- The spare groups at the top hold one `NOR2` each, and release 1.2.1's patch uses 32 of the 36 two-input spares of the six groups beside the register file, with `AOI22` and `OAI22` cells standing in for `NOR2` and `NAND2`; a further change in the register file has to reach into the 38 um grid.
- Release 1.2.1's clearing-edge test finds the edge through a counter, with APB accesses started at one phase of `pclk` to `clk` only.
- The revision guard in `flow/top/revision.tcl` (16 tie cells) was seen to fail on a netlist without them; the tie cells' side-by-side placement is not checked by a script of its own.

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
Release 1.2.1 is `eco/status_register/`: the `STATUS` register and revision 2 (`rtl.patch`), and its model and bench, whose STATUS test opens the `error_counts` run (`tb.patch`).
The ECO's synthesis reads the patched copy, and its stages work on the base's routed database with every other wire held.
Its sign-off configuration `signoff/srb_top_eco.toml` includes the top's limits, reads `designs/srb_top_eco.json` (the patched copies under `build/eco/`), and holds the layout to the base's DEF in `[frozen]`.
The cone search needs python-sat, which make installs from `requirements.txt` into the venv `build/venv/`.

The implementation tools, their versions and which tool runs each step are described in `tools/` (its README). Sign-off needs the `signoff` command; only its SIGNOFF PASS counts as signed off.
