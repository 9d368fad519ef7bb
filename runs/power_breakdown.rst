Power breakdown of release 1.0.1
================================

Release 1.0.1 (commit ``d6bdbb8``, clean-checkout ``make signoff`` build) signs off at 58.09 mW for the partition and 249.31 mW for the top, at TT on the workload test.
The SRAMs take 45.88 mW of each partition as the sign-off power check counts them, so the logic power is 12.21 mW in a partition and 65.79 mW at the top, of which 16.94 mW are the top's own cells.
This record splits both figures by group and unit for release 1.1, whose aim is to recover power.
Every figure is in mW at TT.

Method
------

The workload tables are the sign-off power check's own per-instance tables (``signoff/LEVEL/power/instances.tsv`` of the build), which the breakdown script reads and classifies.
Their totals match the check's figures to within 1e-9 mW, so no workload figure below is the breakdown's own, except where it is marked as an estimate.

- SRAMs are counted as the check counts them: each macro's Liberty power plus the ``[power] macro_mw`` figure of the partition's limits (4.0 mW for ``fakeram_256x128``, 2.0 mW for ``fakeregfile_128x64``).
  At the top each partition counts with the 58.09 mW of its own run.
- The clock network is found from the netlist: every cell reached from ``clk`` and ``pclk`` through buffers, inverters, clock gates and clock logic, down to register, latch, macro and partition clock pins.
- Registers are the ``SDF*`` and ``DFF*`` cells, by the first level of hierarchy of their names.
  Registers at the level's own scope are named by their register (``beat_data``, ``input_data``).
- Combinational cells have no hierarchy in their names (``_064383_``).
  Each one is charged to the units whose register data pins, macro pins or output ports it reaches, in equal parts where it reaches several.
  A cell that reaches only scan inputs (``SI``) is counted as scan wiring.
- Hold cells are the instances named ``hold*``.
  Those whose fanout reaches only scan inputs are also counted separately.
- Scan wiring is the ``scan_en`` buffer tree, the buffers whose fanout reaches only scan inputs, and lockup latches.
- Port buffers are ``input<N>`` and ``output<N>``, repair buffers ``rebuffer*``, ``load_slew*`` and ``remap*``.
- Leakage is summed by the cell suffix (``_R``, ``_L``, ``_SL``).

The register clock-pin share is an estimate.
It is each register's internal power recomputed by the power script with every pin but ``CLK`` held at zero activity, with both clocks toggling at their periods, and capped at the register's internal power in the sign-off table.
Gated registers (the bank registers and the egress port registers, behind their clock gates) are thus counted as if always clocked before the cap, which overstates their clock pins where the cap does not bind.
The rest of the register power (data, output and leakage) is the remainder.

Commands
--------

All figures come from one make target, which reads the given build folder and writes under ``build/power``::

  make power-breakdown THREADS=4 POWER_BUILD=/var/cache/srb/relbuild/REL
  make power-breakdown THREADS=4 POWER_BUILD=/var/cache/srb/relbuild/REL POWER_STEPS="clocks signoff"

The steps are ``clocks`` (register clock pins), ``idle`` (gate-level idle run and its power), ``workload`` (the self-check) and ``signoff`` (classification of the sign-off tables).

Partition on the workload
-------------------------

======================  ==============================  ======  ======  =====
Group                   Detail                          Cells   mW      %
======================  ==============================  ======  ======  =====
SRAMs                   ``fakeram_256x128``             8       38.097  65.6
SRAMs                   ``fakeregfile_128x64``          1       7.781   13.4
Clock network           buffers and inverters           360     2.629   4.5
Clock network           clock gates                     4       0.003   0.0
Clock network           register clock pins (estimate)  12,098  6.090   10.5
Registers               data, output and leakage        12,098  0.607   1.0
Combinational logic                                     50,523  1.745   3.0
Hold cells              ``hold*``                       5,165   0.212   0.4
Scan wiring             ``scan_en`` tree                589     0.000   0.0
Scan wiring             scan-only buffers               18      0.000   0.0
Port buffers            ``input*``, ``output*``         557     0.081   0.1
Repair buffers          ``rebuffer*``                   3,355   0.805   1.4
Repair buffers          ``remap*``                      613     0.041   0.1
Repair buffers          ``load_slew*``                  4       0.001   0.0
Total                                                           58.093  100.0
Logic power             total less SRAMs                        12.214  21.0
======================  ==============================  ======  ======  =====

By unit, with the clock-pin estimate of each unit's registers:

==================================  =========  ==============  ==================  ===============
Unit                                Registers  Registers (mW)  Clock pins (est.)   Logic cone (mW)
==================================  =========  ==============  ==================  ===============
``gen_bank[*]``                     9,280      3.036           2.836               1.622
``u_egress``                        2,221      2.793           2.570               0.096
``beat_data``                       256        0.391           0.293               0.009
``input_data``                      256        0.365           0.293               below 0.001
``beat_header``, ``input_header``   38         0.050           0.044               below 0.001
``u_count_table``                   25         0.032           0.029               0.006
other                               22         0.029           0.025               0.012
==================================  =========  ==============  ==================  ===============

The bank registers would draw 10.65 mW of clock-pin power if they were clocked every cycle, so their existing gates keep 28 % of it.
Leakage is 1.160 mW in the SRAM macros and 0.054 mW in the cells (SLVT 0.035, LVT 0.011, RVT 0.008).
Of the 5,165 hold cells, 2,459 (0.044 mW) reach only scan inputs.

Top on the workload
-------------------

======================  ==============================  ======  =======  =====
Group                   Detail                          Cells   mW       %
======================  ==============================  ======  =======  =====
Partitions              4 x 58.093                      4       232.372  93.2
Clock network           buffers and inverters           590     4.534    1.8
Clock network           clock gates                     4       0.002    0.0
Clock network           register clock pins (estimate)  16,177  8.853    3.6
Registers               data, output and leakage        16,177  1.333    0.5
Combinational logic                                     28,620  0.642    0.3
Hold cells              ``hold*``                       5,220   0.056    0.0
Scan wiring             ``scan_en`` tree                726     0.002    0.0
Scan wiring             scan-only buffers               54      0.007    0.0
Port buffers            ``input*``, ``output*``         2,067   0.164    0.1
Repair buffers          ``rebuffer*``                   6,145   0.670    0.3
Repair buffers          ``load_slew*``                  6,561   0.663    0.3
Repair buffers          ``remap*``                      316     0.011    0.0
Total                                                           249.308  100.0
Logic power             total less 4 x 45.878 SRAM              65.794   26.4
Own cells               total less the partitions                16.936   6.8
======================  ==============================  ======  =======  =====

==================  =========  ==============  ==================  ===============
Unit                Registers  Registers (mW)  Clock pins (est.)   Logic cone (mW)
==================  =========  ==============  ==================  ===============
``g_station[*]``    2,224      2.971           2.549               0.091
``g_ingress[*]``    2,228      2.853           2.552               0.144
``g_egress[*]``     9,664      1.838           1.652               0.117
``u_ingress_xbar``  1,173      1.684           1.344               0.215
``u_regs``          327        0.415           0.375               0.001
``u_response_wr``   147        0.187           0.168               below 0.001
``u_egress_xbar``   144        0.185           0.165               0.006
other FIFOs, sync   270        0.053           0.048               0.001
==================  =========  ==============  ==================  ===============

Logic that feeds the partitions' inputs directly draws 0.056 mW and logic that feeds output ports 0.011 mW.
Cell leakage is 0.038 mW (SLVT 0.022, RVT 0.009, LVT 0.007).
Of the 5,220 hold cells, 3,361 (0.015 mW) reach only scan inputs.

Idle runs
---------

The idle bench (``tests/power/idle_tb.sv``) drives the resets as the testbench does, holds every ingress valid, egress grant and APB input low with ``scan_en`` and ``test_mode`` at 0, and dumps 4,000 ``clk`` cycles from 64 cycles after the ready edge.
It fails if a credit, completion or egress beat appears in the window.
The top's routed netlist ran around RTL partitions in Verilator with the kit's cell models and the SRAM models of ``tb/``.
The ports were ready 142 cycles after ``rst_n`` rose, and the last initial credit left the partition 138 cycles after it.

The dump did not carry every pin.
Verilator folds the outputs of flops and complex gates into the inlined cell models, so only 49 % of the top's 267,547 pins took their activity from the dump, and the power script stopped at its 5 % bar, as it must.
With the bar lifted, OpenSTA propagates activity to the other half from the annotated pins, and the top's own cells draw the figures below.
They are estimates, not the engine's figures from a full dump.

==============================  ==============  ==================
Group                           Idle (mW)       Workload (mW)
==============================  ==============  ==================
Clock buffers and inverters     4.370           4.534
Register clock pins (estimate)  7.657           8.853
Registers, data and leakage     1.756           1.333
Combinational logic             0.008           0.642
Repair, port and hold buffers   0.023           1.564
Clock gates and scan wiring     0.003           0.011
Total of the top's own cells    13.818          16.936
==============================  ==============  ==================

The idle top keeps 82 % of its workload power, because the clock network and the registers' clock pins do not depend on traffic.
The idle register data power is above the workload's because the flop outputs' activity is propagated rather than dumped, so that row is not reliable.
The register clock pins in the idle column come from the idle run itself, so the gated ``g_egress`` registers count with their gates closed (1.425 mW of register power against 1.838 on the workload).

The partition's idle run and the self-check (the same script on a gate-level workload run of the partition, to be compared with 58.09 mW) were not finished.
Verilator took over 35 minutes to compile the RTL top with four netlist partitions, and the build was stopped.

Checks seen to fail
-------------------

- The power script was given a SPEF that does not exist and stopped with ``POWER FAIL no TT parasitics ...`` and exit 1.
- The top's first idle dump traced only the netlist's nets.
  The script found 54.48 % of the pins without activity from it and stopped with exit 1.
  With the cells' ports traced as well, 50.57 % were still missing and it stopped again.
- The breakdown script was given the top's table with the partition's netlist and stopped with ``53196 instances of the table are not in .../srb_partition/6_final.v`` and exit 1.
  It also stops when its groups do not add up to the level's total, which did not happen on either level.

Causes and expected savings
---------------------------

The logic power is almost all clock.
In a partition the clock tree and the registers' clock pins take 8.72 of the 12.21 mW, and at the top 13.39 of the 16.94 mW of its own cells.
The registers' data, the combinational logic and the buffers take the rest, and cell leakage is below 0.06 mW at either level.
Every partition figure counts four times at the chip.

- Clock gating of the enable-loaded registers of release 1.1.
  The clock pins of the partition's input and count-check registers (``beat_*``, ``input_*``, 0.63 mW) and of ``u_egress`` (staging, completion queues and output register, 2.57 mW) add up to 3.20 mW.
  The top's ingress ports (2.55 mW), ingress crossbar (1.34 mW) and data stations (2.55 mW) add up to 6.44 mW, and the egress port output register is part of the 1.65 mW of ``g_egress``.
  The bank registers' existing gates keep 28 % of their free-running clock-pin power on the workload.
  If the new gates do as well, the saving is 72 % of those clock pins: 2.3 mW a partition and 4.6 mW at the top, 13.8 mW at the chip (5.5 % of 249.3 mW), and close to all of it when idle.
  The leaf buffers below each new gate stop as well, which is not counted here.
- Scan-chain ordering by clock cluster.
  The hold cells that reach only scan inputs draw 0.044 mW in a partition (2,459 cells) and 0.015 mW at the top (3,361 cells), 0.19 mW at the chip.
  The gain is in area and placement rather than power.
- Threshold-voltage and size recovery on positive slack.
  Cell leakage is 0.054 mW in a partition and 0.038 mW at the top, so a swap to RVT saves well under 0.3 mW at the chip.
  The repair buffers draw 0.85 mW in a partition and 1.34 mW at the top (4.7 mW at the chip).
  Their count is the bound, and removing a third of them would save about 1.6 mW.
- A smaller clock tree.
  The clock buffers and inverters draw 2.63 mW in a partition and 4.53 mW at the top, 15.1 mW at the chip, so every 10 % off the tree's power saves 1.5 mW.

Each saving is taken from the workload tables above: the clock-pin estimate for gating, the groups' own power for the others.
They overlap where gating removes leaf buffers that a smaller tree would also remove.

Not checked
-----------

- The partition's idle figures and the self-check against the sign-off check's 58.09 mW.
- A dump that carries every pin of the top.
  A build with module inlining turned off, so that the cells' ports stay in the trace, was started but not run to the end.
- The enable duty of the registers to be gated, which the gating estimate assumes from the bank gates.
- The top's ready edge at 142 cycles in the gate-level idle bench, where the testbench expects 145 or 146.
  The bench does not stop on it, and it was not looked into.
