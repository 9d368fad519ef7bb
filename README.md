# Montgomery-SRB

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of an accelerator scale-up switch.
Four ingress ports deliver contributions of sixteen BF16 values, each naming one of 2,048 cells and the number of contributions that the cell expects.
The block sums them in FP32 in four hardened partitions of two banks each (36 SRAMs in all), rounds each finished cell to BF16 and offers it on one of four egress ports.
APB registers on their own clock count errors and completed cells.
It is built in ASAP7 at 1.05 GHz as two levels, `srb_partition` (placed four times) and `srb_top`.

![Routed top of release 1.2.2: four partitions around the spine, PLL keep-out on the west edge, spare cell groups as grey squares](doc/srb_top.png)

**Release 1.2.2** is commit `a5da823`. It mends APB accesses after resets: on release 1.2.1, when `rst_n` rose before `presetn`, as at an ordinary power-up, the first accesses after `presetn` ended with `apb_pslverr`, because the bridge took the core's leftover crossing request for a core in reset. The core now sends a resetting flag of its own across the crossing, and in every order and overlap of the two resets an access that starts while the core is in reset ends with an error, and one that starts at least one `pclk` cycle after `presetn` and ten after `rst_n` is carried out (Interface, section Resets; run record APB accesses after both resets). Release 1.2.1's `STATUS` register and `ID` 0x53524202 are now in `rtl/` and `tb/`, and the top was laid out again from them; the partition is rebuilt from unchanged sources. Its make signoff run from a clean checkout (`SIGNOFF_ARGS=--record`) passed 22 of its 23 parts in 92 minutes, with SIGNOFF PASS for `srb_partition` (28 checks) and `srb_top` (29 checks), every project check, the hand-off and its read-back, and `make ir-sum`; the one failed part is `make rate`, the listed miss below, so the run's verdict is MAKE SIGNOFF OPEN (run record Closure: make signoff from a clean checkout, section Release 1.2.2).

**Not signed off: the sustained rate.** Eight cells in 17 cycles holds only for orders of arrival in which no two ingress ports offer contributions to one partition in the same cycle. With a random order of each round's cells on every port the block completes eight cells every 24.09 cycles, and with the ports' walks one cycle apart every 20 to 24 (`make rate`, run record Sustained rate by order of arrival). An ingress port offers only its head contribution to the crossbar, so a head that waits holds back those behind it. The miss stands in `signoff/pending`, and the make signoff run is OPEN on it.

**Earlier releases.** Release 1.2.1 (`77dd165`) added `STATUS` as a metal-only ECO on release 1.2's routed top. `make signoff` rebuilds it from its own commit's tree and signs it off as `srb_top_eco`: the make signoff run of `3ec3244` gave SIGNOFF PASS for `srb_partition`, `srb_top` and `srb_top_eco` (31 checks) in one run, with the same DEF and GDS at both levels as release 1.2.2's run and every project check passing but the listed rate miss (run record Closure: make signoff from a clean checkout, section make signoff with release 1.2.1's ECO). Release 1.2 (`314cc45`) added the spare cells, the revision tie cells and the reworked hold repair at the top (run record Closure: make signoff from a clean checkout, sections Release 1.2 and 1.2.1).

**RTL freeze.** The RTL was frozen at commit `cb40cce`. Release 1.1 changed it for the data register gates, release 1.2 for the revision tie cells (`rtl/srb_revision.sv`), and release 1.2.2 for `STATUS` and the crossing's resetting flag.

## Targets and results

The figures come from release 1.2.2's `make signoff` run on a clean checkout of `a5da823` (both levels' sign-off, the project's checks in that run and the testbench's workload run), but for the idle power, which rests on release 1.2's layouts, and the hold-cell counts, which `scripts/hold_cells.tcl` gave on that run's final databases.
The partition's GDS in that run is release 1.2's byte for byte.
The make signoff run of `3ec3244` built the same DEF and GDS at both levels, and its sign-off figures equal these.
Slack is in ps.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack >= 0 | partition +22.3, top +138.9 (with the partition's view), flat across both levels +17.5 | sign-off `slack`; `make top-flat-timing` |
| hold at SS and FF | slack >= 0 | partition +11.8, top +9.3, flat +4.7 at FF | as above |
| one-hop hold between levels | 30 ps margin | 35.4 into and 38.7 out of a partition at FF; 73.7 at SS | flat timing |
| scan shift at 100 MHz | slack >= 0 | setup +8,777 (partition), +5,203 (top) at SS; hold as in mission mode | sign-off `slack`, mode `shift`; `make check-scan top-check-scan` |
| ingress latency, equal in every partition and bank | <= 11 cycles | 10, spread 0 | bench `+test=workload` |
| egress latency, equal in every partition and bank | <= 8 cycles | 1, spread 0 | bench `+test=workload` |
| sustained rate | 8 cells in 17 cycles | **missed** for orders in which ingress ports meet on a partition: 24.09 cycles per eight cells with a random order of each round's cells, 20 to 24 with the ports' walks one cycle apart (34.11 at one bank, target 34); 17.00 with walks in step and in the workload run | `make rate`; bench `+test=workload` |
| every port's value in every cycle | as release 1.2.1 | 0 differences in 12 runs (the apb_reset run without its reset order test); after scan shift a partition's `out_cell` and `out_data` while `out_valid` is low are counted apart | `make lockstep` |
| ready after a core reset | 145th or 146th edge, 141st in test mode | as specified | bench `+test=core_reset` |
| ingress, egress, APB budgets | 330, 430, 4,000 ps | met in both modes at every corner | sign-off `sdc`, `slack`; `make top-bus-delays` |
| hand-off constraints and views | sign-off's figures; views within +2 and -20 ps of the netlist | as sign-off in both modes at SS, TT and FF; views within the bounds | `make handoff-check` |
| port-register skew about the mean arrival | <= 47.6 ps | partition 10.2, top 12.2 (`clk`), 1.2 (`pclk`) | sign-off `clocks`; `make top-clock-report` |
| partition starting utilization | 63% | 62.8% planned, 67.6% placed, 69% routed with the SRAMs | `make check-floorplan`, final area |
| channel between partitions, PLL keep-out | <= 12 um; nothing below M8 | 11.968 um; no cell, row or shape on M1 to M7 inside | `make check-floorplan` |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 supply | as specified | sign-off `routing`; `make check-floorplan` |
| SLVT cells | <= 28% | partition 3.36%, top 1.54%, all 3.03% | `make vt-share` |
| static IR drop, partition and top shares, and their sum | <= 0.5%, <= 2.5%, <= 3% | 0.31%, 1.58% (VDD), summed 1.71% | sign-off `ir` at each level; `make ir-sum` |
| power on the workload at TT (estimate, typical-only SRAM models) | | 225.7 mW a copy (249.3 in 1.0.1), 54.65 mW a partition (58.09) | sign-off `power` |
| logic power on the workload (less the SRAMs as counted) | at least 10% below 1.0.1 | partition 8.88 mW (12.21), top 42.68 mW (65.79), of which the top's own cells 7.14 mW (16.94) | sign-off `power` |
| idle logic power | at most half of 1.0.1's | partition 1.66 mW (5.23), top 8.90 mW (34.51), on release 1.2's layouts; not measured again on release 1.2.2's top | `make power-breakdown`, idle run on the layouts of release 1.2 and of 1.0.1 |
| scan-link hold cells | at most half of 1.0.1's | partition 329 (2,429), top 815 (3,361) | `scripts/hold_cells.tcl` on the release layouts |
| top hold cells | at most 5,220 (release 1.0.1) | 4,461 | `scripts/hold_cells.tcl` on the release layout |
| spare cells | about 1% of each level's cells, every cell within 30 um of a complete group | partition 736 (1.0% of 70,181), every cell within 19.8 um (bar 24); top 690 (1.1% of 62,211), within 26.4 um (bar 30) | `make check-spares` |
| mutants caught, all and control logic | >= 85%, >= 70% | partition 27 of 30, 16 of 20; top 28 of 30, 17 of 20 | sign-off `mutants` |
| coverage, lines and branches | >= 90% | partition 99.5%, 99.5%; top 98.9%, 98.7% | sign-off `coverage` |
| cells | about 290,000; 65,000 and 32,000 estimated, 1.5 times allowed | 290,703 synthesized (partition 61,853 x 4, top 43,291) | sign-off `size` |
| die area | goals 31,808 and 181,240 um2 | 224 x 142 and 460 x 394 um | sign-off `goals` |

## Spare cells

Each level carries 46 groups of spare cells, placed after global placement by `scripts/spares.tcl` on a grid over the rows, with extra groups where a late change is likeliest (plan, section Spare cells).
Every input is tied to the group's own tie cell, every output is open, and every spare but the flop is `dont_touch`.
The spare flops are scan flops on the functional clock tree and on a scan chain, so that a used one keeps full scan.
Counts and reach are those of `make check-spares` on the final DEF files of the release 1.2.2 run (the partition's are release 1.2's).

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
| spare cells, share of the level's other cells | 736, 1.0% of 70,181 | 690, 1.1% of 62,211 |
| groups: grid, extra | 40, 6 (count table, bank queues) | 35, 11 (APB registers, bridge, FIFOs, crossbars) |
| distance to the nearest complete group: median, most, bar | 9.1, 19.8, 24 um | 13.6, 26.4, 30 um |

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

Release 1.2.2's top, laid out again, has 4,461: 773 at partition pins, 1,695 at ports, 1,178 at other registers and 815 on scan links (its partition is release 1.2's).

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

Release 1.2 adds 46 ungated spare flops a level and lowers the top's hold cells. Its make signoff run of `314cc45` gives 54.94 mW a partition on the workload (logic 9.06 mW) and 227.20 mW a copy (the top's own cells 7.42 mW, with its partitions 43.66 mW). The idle run on the same layouts (`tests/power/breakdown.sh` with the steps `clocks` and `idle`, on a build whose DEF files equal the run's) gives 1.66 mW of partition logic and 8.90 mW for the top with its partitions. Every power target of release 1.1 still holds. Release 1.2.2's run gives 54.65 mW a partition (logic 8.88 mW) and 225.73 mW a copy (the top's own cells 7.14 mW, with its partitions 42.68 mW); its idle power was not measured again.


## What is closed and what is open

Closed:
- RTL of every unit, the reference model and a self-checking testbench of twelve runs, with the clock gates specified (Interface, section Clock gating) and tested through resets with every gated unit busy.
- Release 1.1's 68 data register gates (24 at the top, 11 in each partition), specified with their exact enables (Interface, section Data register gates) and held to their registers' work in every cycle by `make check-gates`, with its own design review (Design review, T1 to T8).
- Release 1.2's spare cells at both levels, placed by a script that finds the rows, keep-outs and units by query, on the clock tree and scan chains, with `make check-spares` in CI (seen to fail with groups or flops removed, run record Spare cells at both levels). Equivalence (`make eq`) reads a copy of each netlist in which the spare flops become wires from their tie to the next scan input, since they have no partner in the RTL.
- `ID[7:0]` on tie-cell pairs (Interface, section APB registers; plan, section Revision), kept by synthesis and placed side by side.
- The top's hold cells at 4,721, under release 1.0.1's 5,220, with both levels' power targets held (section Hold cells).
- Partition mutant 22 shown equivalent at the ports, and the rule of use after scan shift tested in the core_reset run at RTL and at gate level (run record Testbench for release 1.2).
- Release 1.2.2's APB crossing: a resetting flag from the core, read by the bridge from the fourth edge after its own reset and recorded for each access, so that accesses around both resets follow one rule in every order; the bench's reset order test (in the apb_reset run) fails on release 1.2.1's RTL and passes on this one (run record APB accesses after both resets).
- `STATUS` and revision 2 in `rtl/` and `tb/`, checked in CI with every other RTL check; release 1.2.1's ECO rebuilt by make signoff from its own commit's tree (`make eco-release`).
- The routed-figure gate holds each level's unread input ports to the list that its structure check allows, and `make flow-gate-faults` (in CI) shows it failing on one more unread input and on an allowed one read.
- Both levels placed, clock tree, routed, ECO, GDS, abstracts and timing views at SS, TT and FF, and the hand-off (`make handoff`, read back by `make handoff-check`) with the Integration notes, whose current-release tables are written from the make signoff run's build (`make notes-figures`, `make notes-check`).
- `runs/signoff.csv` renewed by each release's own make signoff run (`SIGNOFF_ARGS=--record`, which sign-off does not take together with `--release`).

Open: the sustained rate for orders of arrival in which ingress ports meet on a partition (`srb_top_sustained_rate` in `signoff/pending`, `make rate`: 24.09 cycles per eight cells with a random order, target 17).

Weaknesses that stand:
- Surviving mutants. Partition 17, 20, 90, 94 and 110 and top 94 sit in a clock gate's enable, and `make check-gates` fails on each of them applied to a copy of the RTL, but sign-off's bench sees only the ports, where a gate that opens too often changes nothing. Partition 101 and top 90 hold an SRAM pair's enable on in a write slot, which only costs power and which neither the ports nor the gate check show. Partition 22 holds bit 7 of a bank queue's row copy at 1. It is equivalent at the ports: the copy is read only at a refill of the head after an issue, and the wrong wait bit it gives stands for the one cycle in which the bank cannot issue anyway. `+test=queued_rounds` now makes the copy's lookup differ in every bank queue, and the mutant still changes no port (run record Testbench for release 1.2). Top 106, the command FIFO's full flag, cannot be reached, because the APB bridge holds one command in flight and both pointers cross through synchronizers of equal depth.
- A core reset and an APB reset must follow scan shift before functional use (Design review, T1; Interface, section Scan and test). The core_reset run shifts random values with `scan_en` high three times, applies both resets and checks the ports, a replay of the power-on trace, the registers and random traffic, and it passes on the RTL and in sign-off's gate-level runs of both final netlists. With the core reset alone, APB accesses on the final top netlist can hang until `presetn`, because chain 8 runs on `pclk` through the APB half of the crossing: `+test=scan_shift_reset +apb_before_apb_reset` keeps that order outside the sign-off lists as a listed miss (run record Testbench for release 1.2).
- The RTL is shown equal to release 1.2.1 at every port by a two-state lockstep run of every test but the reset order test; there is no four-state lockstep and no sequential equivalence proof between the two RTL versions.
- The top's hold cells are at 4,461, under release 1.0.1's 5,220, but sign-off's hold slack at the top is about +9 ps where release 1.1 had +16.0, since no end is padded beyond the flow's margin, and flat timing of both levels reads +4.7 ps of hold at FF (release 1.2: +10.1), the one-hop margins about 35 ps (still above 30). Balancing the ingress groups one step early was tried in release 1.2 and not kept, because it moved flat timing's input reference (run record Hold cells at the top). The top's clock tree still has more buffers and levels than release 1.0.1's (run record Power recovery in the layout).
- Surviving top mutants 14 and 23 sit in the new crossing logic: 14 inverts the acknowledge term of the bridge's own request and delays its reset handshake by a cycle at most, and 23 changes the length of the core's sixteen-edge hold of the resetting flag. Neither changes a port in the bench's runs, and no test has been written for them yet (run record Closure, section Release 1.2.2).
- Threshold voltage and size recovery on positive slack was tried four times on the partition and nothing was kept: the setup repair that follows undoes it (run record Power recovery in the layout).
- No lockup latches are used: the chains cross leaf clusters 305 times in the partition and 640 times at the top, and those links rely on hold cells.
- The idle figures count the three partitions not in the dump at partition 0's figure, and the power script was not compared with sign-off's power check on the workload, because the gate-level workload run with the routed top failed in the simulator (run record Power breakdown).
- A timing view gives each input one lumped capacitance. `make handoff-check` measures the hold to add at a driven pin with the constraints' `BUFx4` only, and in functional mode only. The 20 ps allowed below the netlist rests on the largest difference seen between the timers.
- In the shift-mode constraints the clock gates' SE pins stand at 0 for 1, which is exact for the rising edge only. `check_setup` lists the four partitions' `rst_n` pins as unconstrained in shift mode at the top, because their hold is cut as for every asynchronous input; their setup is timed.
- The gate checks do not run with `scan_en` high, on the netlists, or in the one-bank build, and no bench run needs the 146th edge of the functional ready time.
- Power and drop rest on typical-only SRAM models, and the DRC deck ran on a sample of windows at each level.
- `make lockstep` reads release 1.2.1's RTL from the repository's history (`77dd165`) and applies its STATUS patch, so it needs a clone with that commit, and CI does not run it. It leaves out the reset order test, where the two releases answer differently by design. After scan shift, a partition's `out_cell` and `out_data` while `out_valid` is low can differ between the two runs, because unreset data registers keep what the shift left; the Interface document (section Data register gates) states it, the top's ports do not show it, and the lockstep counts those cycles apart.
- Spare flops are on the clock tree and ungated, so 46 clock pins a level toggle in every cycle; the idle logic power of the partition rose from 1.48 to 1.66 mW and of the top with its partitions from 8.15 to 8.90 mW between releases 1.1 and 1.2, still under half of release 1.0.1's.
- The spare groups at the top hold one `NOR2` each, so a change that needs many two-input NORs uses `AOI22` or `OAI22` cells in their place, as release 1.2.1's patch did. Release 1.2.2 is laid out again, so every spare is free.
- `ID` reads 0x53524202 in releases 1.2.1 and 1.2.2, since the register set is the same, so software cannot tell by `ID` whether the APB reset order fix is present.
- A core reset shorter than a `pclk` period is seen by the bridge through the flag's sixteen-edge hold; no test gives such a reset inside the three edges in which the bridge leaves its own reset. The test's stopped-`pclk` cases cannot fail on release 1.2.1's RTL, because a stopped clock adds no edges to count after `rst_n`. The random reset probe that found two of the three corrections ran in a scratch bench outside the repository.
- The access flop that records a core reset has no reset of its own and is cleared by `apb_psel` low, so an APB master that holds `apb_psel` high through `presetn` keeps whatever it held.
- `make rate` reads signals inside the top by name for its diagnostics, and its orders are a chosen set (walks, random, skewed walks); a renamed signal stops it with exit 2.
- The Interface's port view of the ingress latency (21 cycles from a count-1 contribution to its egress request, every partition and bank) and the access lengths behind its bounds (7 cycles, 15 for the first after `presetn`) were measured in scratch benches; the testbench holds accesses to the stated bounds but does not measure the 21 cycles.
- The testbench does not compile in Icarus (it did not before release 1.2.2 either), which `tests/power/gate_activity.sh` uses; the bench runs in Verilator.
- Release 1.2.1's clearing-edge test finds the edge through a counter, with APB accesses started at one phase of `pclk` to `clk` only.
- The revision guard in `flow/top/revision.tcl` (16 tie cells) was seen to fail on a netlist without them; the tie cells' side-by-side placement is not checked by a script of its own.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `srb_pkg.sv` first |
| `tb/` | reference model, testbench, memory models, four-state reset check, clock-gate check |
| `tests/` | unit test of the FP32 lane, the one-bank build of the bench, bad copies of the top's DEF for its floorplan check and of each level's DEF for the routed-figure gate, the gate check of release 1.1 and its fault copies of the RTL, the lockstep comparison with release 1.2.1, the rate bench by order of arrival, the idle-power bench |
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
| `make flow-gate` | routed figures of each level held against `signoff/pending`, and the unread input ports against the list that each level's structure check allows |
| `make flow-gate-faults` | copies of each level's final DEF with one more input left without a load, and of the top's gate report with an allowed input read, each of which the gate must fail |
| `make eq` | the last netlist of each level proved equal to the RTL |
| `make partition-final top-final` | also the GDS, abstract and timing views |
| `make -j 4 handoff` | for each level in `build/handoff/LEVEL/`: the routed `.odb` and DEF, GDS (the top's with the four partitions merged), LEF abstract, Liberty at SS, TT and FF, the final netlist and `LEVEL_logic.v` without fill, taps and decap, SPEF at SS, TT and FF, and SDC of the modes `func` and `shift` at SS, TT and FF with the port budgets resolved for plain OpenSTA; `make handoff-check` reads the constraints back against the original ones, and times each corner's view against its netlist with the hand-off's parasitics, from an ideal edge and with the constraints' driving cell on the data inputs (`build/handoff_checks/driven_hold.rst`) |
| `make lockstep` | every test run beside release 1.2.1 (the RTL of `77dd165` with its STATUS patch), every output of both levels compared in every cycle; the apb_reset run leaves out its reset order test, where the responses differ by design |
| `make power-breakdown` | power by class at both levels on the sign-off workload and on an idle run (`POWER_BUILD`, `POWER_STEPS`) |
| `make xcheck vt-share check-floorplan check-gates one-bank` | the project's own checks (`check-gates` runs every test with each clock gate's enable checked in every cycle, those of release 1.1 included) |
| `make rate` | the sustained rate for several orders of arrival at two banks and at one; fails while any order misses 8 cells in 17 cycles (34 at one bank) |
| `make signoff` | empties `build/` first, then builds both levels to GDS, views and hand-off and release 1.2.1's ECO (below), runs the whole sign-off of the partition, of the top and then of the ECO, and the project's checks (scan shift at both levels, four-state reset, clock-gate enables, lockstep with release 1.2.1, flat timing with the one-hop table, SLVT share, utilization and floorplans, spare reach, the routed-figure gate and its fault copies, port-register clocks, bus delays, the rate by order of arrival, the hand-off's read-back, summed IR drop), with one summary in `build/make_signoff/summary.txt`; a failed part listed in `signoff/pending` as `(make PART)` leaves it OPEN rather than FAIL; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars |
| `make notes-figures`, `make notes-check` | the current-release tables of the Integration notes (`doc/figures/`) written again from the build of a make signoff run, or compared with it |
| `bash .ci/run` | what CI runs |
| `signoff run signoff/srb_partition.toml`, then `signoff/srb_top.toml` | sign-off, partition first |


### Release 1.2.1's metal-only ECO

Release 1.2.1 was built as a metal-only ECO on release 1.2's routed top, from the patches in `eco/status_register/`.
Those patches are now part of `rtl/` and `tb/`, so `rtl/` and `flow/` no longer hold the frozen release 1.2 from which the ECO starts.
`make eco-release` therefore takes the tree of commit `fbb7390` (release 1.2.1 with its corrected bench) from the repository's history into `build/release_1_2_1` and makes the partition, release 1.2's base top and the ECO there, with the scripts, patches and checksums of that commit (`scripts/eco_*.py`, `flow/top/eco_*.tcl`, the ECO's make include and mapping script in `tools/`, `flow/release_1_2.sha256`, the same files as in this tree).
`make eco-release-base-check` holds the base DEF and the partition GDS to release 1.2's checksums, and `make eco-release-scan` and `make eco-release-flat-timing` run that tree's scan shift and flat timing on the ECO'd top.
Sign-off reads the ECO through `signoff/srb_top_eco.toml` and `designs/srb_top_eco.json`, whose paths point into that tree, with the Interface document of release 1.2.1 as its specification.
It needs a clone that holds commit `fbb7390`, and CI does not run it.
The cone search needs python-sat, which the tree's make installs from `requirements.txt` into its venv `build/release_1_2_1/build/venv/`.

The implementation tools, their versions and which tool runs each step are described in `tools/` (its README). Sign-off needs the `signoff` command; only its SIGNOFF PASS counts as signed off.
