Hold repair at the top
======================

The routed top of commit ``cb781e1`` has 12,007 hold cells out of its 74,061 placed cells (fill and tap cells not counted).
They are broken down below by the paths they serve, with the cause of each group and two changes to the flow.
Every figure is at FF with extracted parasitics, from the routed database, unless the text says otherwise.

Counting
--------

A hold cell is an instance named ``hold*``, the names that the hold repair gives its buffers.
There are 11,949 kit hold buffers (``HB1xp67`` to ``HB4xp67``) and 58 plain ``BUFx2`` and ``BUFx4`` among them.
Another 326 ``HB`` cells carry other names (325 port buffers ``input*`` and one ``load_slew*``), which the repair sized down; they are left out.
Hold cells that drive each other form a chain, and the 12,007 cells make 7,024 chains.
Each chain is classed by the endpoints that its last cells reach and by the startpoints behind its first cell.
The delay that a chain inserts is the sum of its cells' own delays.
The delay that hold needed is read with every hold cell's delay set to zero (wires kept): the endpoint's slack then falls short of its target (10 ps, or 36 ps where the one-hop uncertainty is raised) by that amount.
Power is from the sign-off power report (typical corner, per instance), where the top's own cells draw 17.08 mW.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - cells
     - area um2
     - power uW
     - inserted ps a chain
     - needed ps a chain
     - slack, mean and worst
     - clock, global route, routed repair
   * - scan links between top registers
     - 2,708
     - 5,221
     - 335.2
     - 17.2
     - 34.2
     - 8.6
     - 38.4, 19.1
     - 2,157, 2,439, 625
   * - top registers, other
     - 2,155
     - 3,056
     - 184.1
     - 36.2
     - 18.6
     - 4.3
     - 40.3, 27.0
     - 650, 2,110, 296
   * - scan links into registers that capture a partition output
     - 1,082
     - 1,645
     - 110.9
     - 7.7
     - 30.0
     - 17.0 (0.2 against 10 ps)
     - 50.5, 40.1
     - 938, 1, 706
   * - partitions to stations
     - 294
     - 1,053
     - 62.5
     - 6.5
     - 47.3
     - 3.5
     - 83.9, 53.5
     - 155, 591, 307
   * - stations to partition pins
     - 400
     - 611
     - 40.5
     - 24.3
     - 27.7
     - 7.4
     - 58.7, 52.7
     - 373, 0, 238
   * - ingress pins
     - 371
     - 403
     - 29.5
     - 13.3
     - 24.4
     - 16.1
     - 35.1, 27.3
     - 234, 153, 16
   * - egress, APB, reset
     - 14
     - 18
     - 1.0
     - 0.1
     - 17.9
     - 4.3
     - 34.0, 22.7
     - 6, 10, 2
   * - total
     - 7,024
     - 12,007
     - 763.8
     - 105.4
     - 28.4
     - 8.7
     -
     - 4,513, 5,304, 2,190

The "top registers, other" class is the ingress ports' own registers (1,979 cells, ``g_ingress`` to ``g_ingress``) and the egress FIFO reads (1,070 cells, ``g_egress`` entries to ``egress_data``).
No hold cell feeds an egress output port or a partition's ``rst_n``, and no APB path needs more than two.
The hold cells hold 1.5% of the top's own cell area (51,032 um2) and 0.6% of its power.

Causes
------

Across every class the chains insert about three times the delay that hold needed (28.4 ps against 8.7 ps a chain).
Two things in the flow deliver it, and neither is a margin of the constraints.

- **Repair on estimates.** The clock stage repairs hold on placement estimates and global route repairs it again on its own estimates, with the full margin each time. On the two paths compared, those estimates read capture clocks 15 to 20 ps later against their launch clocks than extraction does (below), so 5,304 cells went in at global route, 2,110 of them on top register paths that need 4.3 ps a chain on the routed layout. The other classes carry the same excess.
- **One-hop uncertainty on whole registers (b).** The raised hold uncertainty (``TOP_ONE_HOP_HOLD_MARGIN`` 36 against ``TOP_HOLD_MARGIN`` 10) is set on the clock pins of the partitions and of every register that captures a partition output. It then applies to every check at those registers, so the 1,082 scan links into the station registers are held to 36 ps. Against their own 10 ps they need 0.2 ps a chain, and 84 of the 1,082 chains need any delay at all.

Within the classes:

- **Scan links (e).** Each link runs from a register's output straight to its neighbour's ``SI``, about 45 ps at FF. Between leaf clusters under different clock gates the capture clock comes later, by 43.7 ps in the example below (31.3 ps after the common-path credit), and with 8 ps of uncertainty and 8.7 ps of hold time that link needs 13.3 ps more to keep its 10 ps margin. These links need hold buffers in shift mode too, because hold does not depend on the period.
- **One-hop paths.** The view's hold requirement at a partition input is the input flop's own (136.8 ps from the ``clk`` pin at FF against 142.5 ps of insertion). The partition's 60 ps minimum input budget (a) is therefore no demand on the top. The top's registers come 10 ps ahead of the partitions' at FF (c), and the need of 7.4 and 3.5 ps a chain comes almost wholly from the raised uncertainty (b): against 10 ps none of these chains needs a cell. The worst one-hop slack still comes out 16 to 17 ps above 36, and flat timing reads the worst paths only 0.2 to 0.6 ps worse than the view (52.1 and 53.3 flat against 52.7 and 53.5 in the view), not the 6 ps that ``flow/top.mk`` allows.
- **Ingress pins (d).** The input budget of 0 ps counts from the register nearest the mean clock arrival, taken early (242.8 ps), and the capture clock is taken late (274.1 ps) with no common path to credit. The 5% derates on about 270 ps of clock make up most of the 31.3 ps, so these 16.1 ps a chain are needed.

Reports
-------

A scan link between two egress FIFOs, 41.4 ps inserted where 13.3 ps were needed::

   249.0 ^ g_egress[2].u_egress_port.entry_data[4][196]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   293.7 v g_egress[2].u_egress_port.entry_data[4][196]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   321.4 v hold12944/Y (HB2xp67_ASAP7_75t_R)
   335.2 v hold24870/Y (HB1xp67_ASAP7_75t_R)
   ...
   292.7 ^ g_egress[1].u_egress_port.entry_data[1][196]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  300.7   clock uncertainty
   -12.4  288.3   clock reconvergence pessimism
     8.7  297.0   library hold time
    38.1   slack (MET)

A partition output into a station.
The routed layout before the routed repair had 46.8 ps here (20.8 ps with the raised uncertainty, above the 10 ps margin), and the three cells that repair added raise it to 83.6 ps::

   121.4 ^ u_partition2/clk (srb_partition)
   324.1 v u_partition2/out_data[74] (srb_partition)
   337.9 v hold28159/Y (HB1xp67_ASAP7_75t_R)
   349.8 v hold28616/Y (HB1xp67_ASAP7_75t_R)
   362.9 v hold29438/Y (HB1xp67_ASAP7_75t_R)
   ...
   274.0 ^ g_station[2].u_out_beat.q[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    83.6   slack (MET)

The same path on the global-route estimates, with no hold cells yet, against the routed layout before the routed repair:

.. list-table::
   :header-rows: 1

   * - estimate
     - data arrival (ps)
     - required (ps)
     - slack (ps)
   * - global route
     - 344.3
     - 317.7
     - 26.6
   * - routed, extracted
     - 324.7
     - 278.0
     - 46.8

Trial: no hold repair at global route
-------------------------------------

The hold repair was taken out of the global route stage (commit ``133f994``), and every margin was kept.
The top was rebuilt from global route in its own build, and flat timing was run on the result.
The stage's other repairs still report 97 hold buffers, as they did before, but none of them is left under a hold name in either build.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold cells (clock, global route, routed repair)
     - 12,007 (4,513, 5,304, 2,190)
     - 9,104 (4,513, 0, 4,591)
   * - hold cell area (um2)
     - 763.8
     - 594.9
   * - top cells
     - 74,061
     - 71,158
   * - flow setup, hold (ps)
     - +69.7, +13.5
     - +70.0, +13.8
   * - top area, cells and partitions (um2)
     - 138,848
     - 138,679
   * - global route overflow, router violations after routed repair
     - 1 track, 0
     - 1 track, 0
   * - flat setup at SS, hold at FF (ps)
     - +21.6, +12.6
     - +21.6, +12.6
   * - flat one-hop hold at FF, into and out of a partition (ps)
     - 52.1, 53.3
     - 50.4, 51.4

The top register class fell from 3,056 to 1,690 cells and the scan links between top registers from 5,221 to 3,801.
The one-hop classes and the raised scan links hardly moved (1,056, 571 and 1,649 cells, from 1,053, 611 and 1,645), because the clock stage and the routed repair put those cells in.

Trial: one-hop margin only in the routed repair
-----------------------------------------------

The two proposals of the first trial were tried together on top of it.
The clock stage repaired every path to the plain 10 ps, and the routed repair ran twice: every path to 10 ps first, then the one-hop paths to 36 ps with the scan inputs of the capture registers (those that no partition drives, 1,106 pins) held out by a hold false path for that pass only.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - one-hop margin in the routed repair
   * - hold cells (clock, routed repair first and second pass)
     - 9,104
     - 9,414 (3,321, 3,535, 2,558)
   * - flow setup, hold (ps)
     - +70.0, +13.8
     - +131.5, +12.9
   * - flat setup at SS, hold at FF (ps)
     - +21.6, +12.6
     - +21.6, +12.6
   * - flat one-hop hold at FF, into and out of a partition (ps)
     - 50.4, 51.4
     - 52.4, 54.6

It added 310 cells, and the second pass alone put 2,558 cells on 319 endpoints.
The worst one-hop paths were unchanged, because they carry no hold cell: the worst path into a partition (``g_station[0].u_in_beat.q[193]`` to ``u_partition0/input_data[193]``) has 52.4 ps with no buffer on it, so the 16 ps above 36 is the layout's own and no repair put it there.
The change was not kept.

Outcome
-------

The flow keeps the first trial (no hold repair at global route) with every margin as it was.
The 9,104 cells that remain serve needs of the routed layout: scan links between leaf clusters under different clock gates (about 13 ps each), the ingress pins against the derated clock (16 ps a chain), and the one-hop margin of 36 ps in the partition's view, which flat timing confirms to within 1 ps.
The scan links into the capture registers keep the raised margin, since scoping it away cost more cells than it saved.

Not checked
-----------

The trial layout has not been through sign-off, and its power was not measured (the hold cells' share is estimated from area at about 0.5%).
The scan shift test was not run on it.
The classification scripts were run from the build folder and are not part of the repository.
Synthesis ran again in the trial build because its netlist was older than its stamp. The netlist it wrote has the same size, and the stages up to the clock tree kept their stamps.
