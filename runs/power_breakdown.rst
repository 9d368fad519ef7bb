Power breakdown
===============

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

Release 1.1 on the workload
---------------------------

These tables classify the sign-off power check's tables of release 1.1's layout (the whole ``--record`` runs of both levels on a build of the flow of commit ``c2be40e``, whose DEF files the release run rebuilt byte for byte), by the same command::

  make power-breakdown THREADS=2 POWER_BUILD=build POWER_OUT=build/power/new11 POWER_STEPS="clocks signoff"

The totals match the check's figures (54.737 and 226.303 mW).
A partition's logic power falls from 12.214 to 8.856 mW, the top's own cells from 16.936 to 7.354 mW, and the top's logic power with four partitions from 65.794 to 42.777 mW.
The register clock pins and the clock tree take most of the fall, as the data register gates stay closed in more than four cycles out of five on the workload (run record Clock-gate checks for release 1.1).
The top's hold cells rise from 0.056 to 0.222 mW (run record Power recovery in the layout).

Partition:

===================  ===============================  =====  ======  =====
Group                Detail                           Cells  mW      %    
===================  ===============================  =====  ======  =====
SRAMs                fakeram_256x128                  8      38.100  69.6 
SRAMs                fakeregfile_128x64               1      7.781   14.2 
clock network        clock buffers and inverters      451    1.745   3.2  
clock network        clock gates                      15     0.008   0.0  
clock network        register clock pins (estimate)   12102  3.841   7.0  
registers            data, output and leakage         12102  0.361   0.7  
combinational logic                                   48670  1.747   3.2  
hold cells           hold*                            3491   0.201   0.4  
scan wiring          scan-only buffers                71     0.004   0.0  
scan wiring          scan_en buffer tree              550    0.000   0.0  
port buffers         input*, output*                  554    0.078   0.1  
repair buffers       load_slew*                       12     0.003   0.0  
repair buffers       rebuffer*                        3316   0.803   1.5  
repair buffers       remap*                           981    0.066   0.1  
total                                                        54.737  100.0
logic power          total less the SRAMs as counted         8.856   16.2 
===================  ===============================  =====  ======  =====

================================  =====
Register unit                     mW   
================================  =====
gen_bank[*]                       3.030
u_egress                          0.856
srb_partition (beat_data)         0.133
srb_partition (input_data)        0.110
u_count_table                     0.032
gen_credit[*]                     0.010
srb_partition (input_header)      0.005
srb_partition (beat_header)       0.005
srb_partition (initial_credits)   0.005
srb_partition (credit_return)     0.004
srb_partition (event_error)       0.003
srb_partition (select_port_pin)   0.003
srb_partition (reset_pin)         0.001
srb_partition (select_valid_pin)  0.001
srb_partition (input_valid)       0.001
srb_partition (beat_valid)        0.001
================================  =====

================================  =====
Logic unit (cone)                 mW   
================================  =====
gen_bank[*]                       1.623
u_egress                          0.102
srb_partition (beat_data)         0.009
output ports                      0.005
u_count_table                     0.004
srb_partition (credit_return)     0.002
gen_credit[*]                     0.002
srb_partition (event_error)       0.001
srb_partition (beat_header)       0.000
srb_partition (select_valid_pin)  0.000
u_beat_gate                       0.000
srb_partition (beat_valid)        0.000
srb_partition (input_valid)       0.000
srb_partition (initial_credits)   0.000
================================  =====

=============  =====
Leakage class  mW   
=============  =====
LVT            0.011
RVT            0.008
SLVT           0.043
SRAM macros    1.160
=============  =====

Hold cells that reach scan inputs only: 322, 0.006 mW.
Total 54.737 mW against 54.737 mW: -0.00 % (within 2.0 %).

Top:

===================  ===============================  =====  =======  =====
Group                Detail                           Cells  mW       %    
===================  ===============================  =====  =======  =====
partitions           srb_partition                    4      218.949  96.8 
clock network        clock buffers and inverters      982    1.799    0.8  
clock network        clock gates                      28     0.016    0.0  
clock network        register clock pins (estimate)   16177  2.809    1.2  
registers            data, output and leakage         16177  0.328    0.1  
combinational logic                                   26955  0.618    0.3  
hold cells           hold*                            9085   0.222    0.1  
scan wiring          scan-only buffers                173    0.009    0.0  
scan wiring          scan_en buffer tree              1079   0.004    0.0  
port buffers         input*, output*                  2055   0.170    0.1  
repair buffers       load_slew*                       7718   0.800    0.4  
repair buffers       rebuffer*                        5708   0.579    0.3  
repair buffers       remap*                           117    0.002    0.0  
total                                                        226.303  100.0
logic power          total less the SRAMs as counted         42.777   18.9 
===================  ===============================  =====  =======  =====

==============  =====
Register unit   mW   
==============  =====
g_station[*]    0.602
u_ingress_xbar  0.584
g_egress[*]     0.564
g_ingress[*]    0.542
u_regs          0.418
u_response_wr   0.188
u_egress_xbar   0.186
u_command_wr    0.023
u_command_rd    0.019
u_apb_bridge    0.006
u_reset_core    0.004
u_response_rd   0.002
u_reset_apb     0.000
==============  =====

=====================  =====
Logic unit (cone)      mW   
=====================  =====
u_ingress_xbar         0.261
g_egress[*]            0.115
g_station[*]           0.088
g_ingress[*]           0.068
u_partition[*] inputs  0.064
output ports           0.012
u_egress_xbar          0.007
u_regs                 0.001
u_apb_bridge           0.001
u_response_wr          0.000
u_command_wr           0.000
u_command_rd           0.000
u_response_rd          0.000
u_reset_core           0.000
u_reset_apb            0.000
=====================  =====

=============  =====
Leakage class  mW   
=============  =====
LVT            0.008
RVT            0.009
SLVT           0.030
=============  =====

Hold cells that reach scan inputs only: 1423, 0.009 mW.
Total 226.303 mW against 226.303 mW: +0.00 % (within 2.0 %).

Idle runs
---------

The idle bench (``tests/power/idle_tb.sv``) drives the resets as the testbench does, holds every ingress valid, egress grant and APB input low with ``scan_en`` and ``test_mode`` at 0, and dumps 4,000 ``clk`` cycles from the first edge after every ingress port is ready.
Only a ready after the release of ``rst_n`` opens the window, because the ports can read ready as the registers power up.
The bench fails if a credit, completion or egress beat appears in the window.

The whole chip runs from its routed netlists (top and four partitions) in Icarus Verilog with the kit's cell models, and one run serves both levels.
The dump holds every net of the top's scope and of ``u_partition0``, and the power script reads each level with the same TT Liberty, parasitics and SRAM figures as the workload tables.
Registers, latches and SRAM words start at 0 in this run, since an X that nothing overwrites leaves its nets without activity.
The clock is 0.952 ns with 1 ps resolution (the cell models would otherwise set 10 ps and round the half period).
In both builds the ports were ready 145 cycles after ``rst_n`` rose and the last initial credit left the partition 140 cycles after it, as the Interface document (section Resets) gives for functional use.
The 142 cycles of the earlier Verilator run most likely came from that simulator's run of the netlist rather than from the bench, whose reset drive is unchanged (see the self-check).

The power engine passes activity on only from ports and register outputs.
It never starts at a macro's clocked outputs, so the SRAMs' read data (and the partitions' outputs at the top) and every pin that only they reach were left without activity, although the dump holds them.
The conversion script therefore lists the pins that hold one value through the window, and the power script disconnects every macro output in that list before it computes the power.
Their loads then become start points and take the dump's values.
A held output switches no charge, so no power is lost with it, and the cut pins leave the pin count.
A macro output that changes in the window stays connected and counts as without activity.
The pins still without activity from the dump are those of the free-running clock network, which the engine drives with its own clock activity.

The run takes about 1 minute to compile and 4 minutes to simulate, and each level about 3 minutes in the power script.

Commands, for each build folder::

  make power-breakdown THREADS=3 POWER_BUILD=/var/cache/srb/relbuild/REL POWER_OUT=build/power/rel POWER_STEPS=idle
  make power-breakdown THREADS=3 POWER_BUILD=/var/cache/srb/build POWER_OUT=build/power/new POWER_STEPS=idle

Both levels of both builds were read with the sign-off runs' own TT extraction.
For the new build it appeared during these runs, and its top extraction differs from the one the earlier run of this record had read.

New build (68 new clock gates), idle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============================= ==================  ===========
Group                         Partition (mW)      Top's own
                                                  cells (mW)
============================= ==================  ===========
Clock buffers and inverters   0.559               1.074
Clock gates                   0.005               0.010
Register clock pins (est.)    0.681               0.888
Registers, data and leakage   0.173               0.209
Combinational logic           0.049               0.014
Repair, port and hold buffers 0.014               0.025
Scan wiring                   0.001               0.004
Logic power                   1.481               2.224
============================= ==================  ===========

Pins without activity from the dump: 0.27 % of 298,029 in the partition and 0.57 % of 267,464 at the top.
At the top, 13 partition outputs change in the window and stay connected, which leaves 98 pins without activity besides the 1,433 of the clock network.
The partition totals 42.29 mW with its SRAMs (40.81 mW as counted), and ``u_egress`` holds 0.79 of the 0.85 mW of register power.
The top's logic power with four partitions is 2.224 + 4 x 1.481 = 8.150 mW, against 34.51 mW idle and 65.79 mW on the workload for release 1.0.1.

The cut macro outputs change the new build's figures only where pins gained the dump's activity.
The per-instance tables of the same dump were compared before and after, with the top read from the earlier extraction in both cases.
Every instance whose power changed has a pin that gained activity, and internal and switching power are unchanged to 1e-6 mW:

===========================  ===========  ===========  ===========  ===========
Figure                       Partition,   Partition,   Top,         Top,
                             before       after        before       after
===========================  ===========  ===========  ===========  ===========
Pins counted                 299,117      298,029      268,591      267,464
Pins without activity        4.79 %       0.27 %       3.55 %       0.57 %
Instances whose power moved               2,231                     3,165
Leakage, all cells (mW)      1.2351       1.2368       0.05329      0.05330
Logic power (mW)             1.4798       1.4814       2.2207       2.2207
===========================  ===========  ===========  ===========  ===========

The top's own cells come to 2.224 mW with the sign-off extraction of the new build, against 2.221 mW with the earlier one.

Release 1.0.1, idle
^^^^^^^^^^^^^^^^^^^

============================= ==================  ===========
Group                         Partition (mW)      Top's own
                                                  cells (mW)
============================= ==================  ===========
Clock buffers and inverters   1.567               4.370
Clock gates                   0.001               0.001
Register clock pins (est.)    2.931               7.657
Registers, data and leakage   0.675               1.507
Combinational logic           0.049               0.009
Repair, port and hold buffers 0.011               0.023
Scan wiring                   0.000               0.002
Logic power                   5.234               13.570
============================= ==================  ===========

Pins without activity from the dump: 0.99 % of 308,063 in the partition and 3.07 % of 266,407 at the top, all of them on the free-running clock network (3,038 and 8,179 pins).
The partition totals 46.05 mW with its SRAMs (40.81 mW as counted).
The top's logic power with four partitions is 13.570 + 4 x 5.234 = 34.506 mW, against 65.79 mW on the workload.
Idle, release 1.0.1 thus draws 43 % of its partition logic power and 80 % of its top's own power on the workload, almost all of it in the clock tree and the registers' clock pins.

Before the macro outputs were cut, the power script stopped at its bar on both levels of release 1.0.1: 5.36 % of 309,151 partition pins (13,526 without activity and 3,038 with the clock's own) and 5.36 % of 267,547 top pins.
The same script now gives every one of those 13,526 partition pins the dump's activity.
The estimate of the earlier Verilator run (13.82 mW for the top's own cells, with half the pins propagated) is withdrawn, because that simulation of the netlist was wrong (see the self-check).

Estimates
^^^^^^^^^

Two kinds of idle figure are estimates.
The register clock-pin share is the estimate described under Method.
The top's logic power with four partitions, and the partitions' row of the top's table, count every partition with the figures of ``u_partition0``, the only partition in the dump.
The bench holds the four partitions' inputs alike, but the other three were not measured.
Every other idle figure is the power script's own result from the dump.

Self-check on the workload
^^^^^^^^^^^^^^^^^^^^^^^^^^

The self-check runs the testbench (``+test=workload``) on the top's routed netlist around RTL partitions, which Icarus cannot compile (structure patterns in the RTL, classes in the testbench package), so it runs in Verilator.
Verilator left the netlist's ``_N_`` nets out of the dump until ``--trace-underscore`` was given, which is why only half the pins were annotated before.
The run itself failed: ports ready 143 cycles after ``rst_n`` rose (before the 145 allowed), wrong egress data from cycle 235 and cells not delivered.
The likely cause is the order in which Verilator evaluates the netlist's zero-delay clock tree against the RTL partitions' clock, which was not confirmed. The run cannot be trusted, and no self-check figure was obtained.
The command was::

  make power-breakdown THREADS=2 POWER_BUILD=/var/cache/srb/relbuild/REL POWER_OUT=build/power/rel POWER_STEPS=workload

Checks seen to fail
-------------------

- The first whole-chip idle run opened its window at 0.952 ns, because the ports read ready before the reset, and the bench stopped with ``IDLE FAIL traffic at cycle 2 inside the window`` on both builds.
- The same run with registers left at X stopped at the 5 % bar (5.36 % at both levels of release 1.0.1).
- The power script was given a list of held pins with a line separated by a space instead of a tab.
  It stopped with ``POWER FAIL unparsed line in .../held_bad.tsv`` and exit 1.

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

- The idle power of the three partitions that are not in the dump.
- The activity of the free-running clock network, which the engine sets from the clock period rather than from the dump.
- The self-check against the sign-off check's 16.94 mW for the top's own cells.
- The sign-off power tables of the new build, which had not appeared when this record was written.
