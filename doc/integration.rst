Integration
===========

``srb_top`` is the reduce-at-enqueue shared buffer of one four-port group of the switch, and the switch places sixteen copies of it.
Each copy is a hard block of 460 x 394 um in ASAP7 on a core clock ``clk`` of 952 ps and an APB clock ``pclk`` of 10 ns.
It holds four copies of the hardened partition ``srb_partition`` around a spine of 110 um (y = 142 to 252 um), which carries the ingress ports, both crossbars, the egress ports and the APB registers.
What the ports do is specified in the Interface document, and this note gives what the switch needs to place, clock, reset, feed and test the block.

Builds
------

Every figure below names the build or run that made it.
A figure that the final sign-off run will change stands in the one table of its topic, with its run in a column of its own.

.. list-table::
   :header-rows: 1

   * - level
     - layout built from
     - sign-off run
     - verdict
   * - ``srb_partition``
     - commit ``2506918``
     - release run within the make signoff run of commit ``826f2ac``
     - SIGNOFF PASS, 29 checks
   * - ``srb_top``
     - commit ``b9d85aa``, with the partition of ``2506918``
     - release run within the make signoff run of commit ``826f2ac``
     - SIGNOFF PASS, 30 checks

Release 1.0.1
^^^^^^^^^^^^^

Release 1.0.1 keeps the RTL and the partition's layout of release 1.0 (the same DEF, byte for byte).
The partition's timing views are now written from the hand-off's parasitics (section Timing views), and the top's synthesis and layout read them, so the top was built again.
The make signoff run of commit ``d6bdbb8`` rebuilt both levels from a clean checkout and passed all 17 of its parts, with both sign-off runs in release mode (SIGNOFF PASS, 29 checks for ``srb_partition`` and 30 checks for ``srb_top``).
The table gives the figures of that run that differ from release 1.0.
The rest of these notes give the figures of release 1.0 and name its runs, and they hold for the partition in both releases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run of ``826f2ac``
     - release 1.0.1, run of ``d6bdbb8``
   * - top, synthesized cells
     - 45,008
     - 45,148
   * - top, cell area (um2)
     - 11,323.8
     - 11,048.1
   * - top, setup slack at SS (ps)
     - +77.5
     - +119.9
   * - top, hold slack at FF (ps)
     - +13.2
     - +8.7
   * - flat timing across both levels, setup at SS and hold at FF (ps)
     - +21.6, +12.6
     - +21.6, +10.2
   * - one-hop hold at FF, into and out of a partition (ps)
     - 50.4, 51.4
     - 42.0, 36.6
   * - one-hop hold at SS, least of both directions (ps)
     - 102.5
     - 75.1
   * - top, port-register skew about the mean arrival, ``clk`` and ``pclk`` (ps)
     - 16.2, 1.6
     - 8.3, 1.3
   * - top, worst clock slew at TT (ps)
     - 27.9
     - 27.0
   * - top, static drop on ``VDD``, and summed over both levels (%)
     - 1.70, 1.81
     - 1.68, 1.81
   * - power of a copy on the workload at TT (mW)
     - 249.4
     - 249.3
   * - SLVT share, top and all cells
     - 1.77%, 4.00%
     - 2.19%, 4.11%
   * - mutants caught at the top, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20

The layout figures of the top come from the make signoff run of commit ``b9d85aa``, which rebuilt both levels from a clean checkout.
Its partition layout is the one of ``2506918`` (the same DEF, byte for byte).
The make signoff run of commit ``826f2ac`` rebuilt both levels from a clean checkout as well, and its layout is byte for byte the one of ``b9d85aa`` (DEF, netlist and parasitics), so the layout figures hold for both runs.
The sign-off figures of both levels (drop, power, sign-off's clocks and slacks, DRC windows and mutants) and the shift tests come from the make signoff run of ``826f2ac``, which passed all 16 of its parts, with both sign-off runs in release mode.
The build of ``b9d85aa`` differs from the build of ``cb781e1`` in these points:

- Hold is no longer repaired at global route, so the top holds 9,104 hold cells instead of 12,007 and 71,158 placed cells instead of 74,061, fill and taps not counted (run record Hold repair at the top).
- The top's supply pins lie on its M8 and M9 straps only (run record Top floorplan check, section Supply pins).
- The top's timing views are written from its constraints without their driving cells.
- ``make handoff`` writes the hand-off of both levels (next section).

Sign-off of the top reads the partitions through their timing views, and flat timing of both levels' routed netlists (``make top-flat-timing``) checks the paths between them.
The run record Closure: make signoff from a clean checkout gives the run of ``826f2ac``, and the run record Third pass, section Whole runs of the top, the earlier whole run of the top, on the build of ``cb781e1``.

Hand-off
--------

The hand-off is built by ``make handoff`` under ``build/handoff/LEVEL/``, for LEVEL ``srb_partition`` and ``srb_top``, and is not committed.
The switch needs the ``srb_top`` set, and the ``srb_partition`` set holds the same kinds of file for flat analysis across both levels.

.. list-table::
   :header-rows: 1

   * - file under ``build/handoff/srb_top/``
     - contents
   * - ``srb_top.gds``
     - layout, merged with the partitions' layout under their four placements
   * - ``srb_top.lef``
     - abstract, 460 x 394 um, signal pins by side and layer as in Pins, ``VDD`` and ``VSS`` pins on the M8 and M9 straps only, obstructions over M1 to M9
   * - ``srb_top_SS.lib``, ``srb_top_TT.lib``, ``srb_top_FF.lib``
     - timing views, one corner a session, from the constraints without their driving cells and with the hand-off's parasitics (section Timing views)
   * - ``srb_top.v``
     - final netlist with every cell, fill and taps included, for layout comparison
   * - ``srb_top_logic.v``
     - final netlist without physical-only cells (fill, taps, decap), the same as the flow's ``6_final.v``, for timing, simulation and equivalence
   * - ``srb_top_SS.spef``, ``srb_top_TT.spef``, ``srb_top_FF.spef``
     - parasitics of the three corners, all from one extraction with one set of rules and identical to what sign-off reads (the files differ only in their date line)
   * - ``srb_top_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner (``SS``, ``TT``, ``FF``), with the budgets' clock references resolved at that corner, so that each reads in a plain OpenSTA session
   * - ``srb_top.odb``, ``srb_top.def``
     - routed database and DEF

The ``srb_partition`` set has the same entries under ``build/handoff/srb_partition/`` with the partition's name, and its abstract is the one that the top is built on (section The partition inside the top).

.. list-table::
   :header-rows: 1

   * - level
     - hand-off built from
   * - ``srb_partition``
     - routed database of the layout of commit ``2506918``
   * - ``srb_top``
     - routed database of the make signoff run of commit ``b9d85aa``

The timing views are written one corner a session, because with several corners loaded every view takes the slow corner's clock-to-output.
They are written without the driving cells of the constraints, because a driving cell on a clock port would be counted into every arc of the model.
The kit has no layout for either SRAM (``fakeram_256x128``, ``fakeregfile_128x64``), so the GDS holds them as empty cells and the layout is compared to their LEF pins only.

``make handoff-check`` reads the hand-off back in sessions of its own, and on the hand-off of ``b9d85aa`` it found the following:

- The written constraints of each mode and corner time the worst endpoints exactly as the original ones do when read as sign-off reads them, and give sign-off's worst setup and hold slack at SS, TT and FF in both modes (run record Hand-off constraints at every corner and in shift mode).
- In shift mode the written constraints hold ``scan_en`` at its loads, with the clock gates' SE pins at 0, because the kit's gate held at SE = 1 passes no rising edge in OpenSTA and every register behind it would be left unconstrained. Holding SE at 0 changes no rising edge, since the gate's rising arc has no condition.
- In shift mode at the top ``check_setup`` lists the four partitions' ``rst_n`` pins as unconstrained, because with ``test_mode`` high they are reached from the ``rst_n`` port only, under a ``set_max_delay`` bound with hold cut. Their setup is timed, and sign-off counts them as constrained.
- The abstract, the three parasitics files and the two netlists are as the table gives them.

The check also times every view of both levels against its netlist (next section).
The views of release 1.0 were written from the router's own extraction and fail it at every corner, and the views written from the hand-off's parasitics pass it.

Timing views
^^^^^^^^^^^^

The views of both levels are written from the hand-off's parasitics, so that they time the block as sign-off and the hand-off's netlist and parasitics do.
The release views were written from the router's extraction instead, and read hold at the ingress inputs up to 20 ps more optimistic than the netlist at SS (13 to 20 ps at the worst pin of each port, run record Timing views against their netlists).
The top's layout of release 1.0 (``b9d85aa``) was built on the partition's views of that kind, and the top of release 1.0.1 is built again on the partition's views from the hand-off's parasitics (section Release 1.0.1).

A view's arcs start at its clock pin (``clk`` or ``pclk``), and a view contains:

- the insertion delay from the pin, in every arc and as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables,
- the level's own derates (0.95 early, 1.05 late) on its clock and data paths, in the setup and hold arcs,
- the library setup and hold times and the hand-off's parasitics,
- tables over the transitions at the data and clock pins and over the load at the outputs, from an ideal edge at every input.

The integrator adds the rest, as the check below does:

- the budget's reference, which is the mean arrival at the level's registers, from its clock pin (first table below),
- the clock uncertainty of 30 ps for setup and 8 ps for hold, which no view contains,
- derates of 0.95 early and 1.05 late on the views' clock-to-output arcs, which carry none, and the switch's own derates and common-path credit on its paths up to the clock pins (a view offers no common path inside),
- the drivers and loads on the switch's side, and at a driven input the hold of the second table below.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - mean arrival from the clock pin, SS, TT, FF (ps)
     - derate on the view's arcs
   * - ``srb_top``
     - ingress and egress inputs, ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``
     - ``clk``
     - 427.5, 320.2, 258.6
     - none
   * - ``srb_top``
     - ingress and egress outputs, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 427.5, 320.2, 258.6
     - 0.95 early, 1.05 late
   * - ``srb_top``
     - APB inputs, ``scan_in[8]``
     - ``pclk``
     - 107.2, 86.0, 73.2
     - none
   * - ``srb_top``
     - APB outputs, ``scan_out[8]``
     - ``pclk``
     - 107.2, 86.0, 73.2
     - 0.95 early, 1.05 late
   * - ``srb_partition``
     - inputs
     - ``clk``
     - 220.8, 162.5, 129.6
     - none
   * - ``srb_partition``
     - outputs
     - ``clk``
     - 220.8, 162.5, 129.6
     - 0.95 early, 1.05 late

These arrivals are timed from an ideal edge at the pin.
Sign-off and the top's budgets put the constraints' ``BUFx4`` driving cell on ``clk``, which adds 35.7 ps at SS (463.2 ps against 427.5 ps), so the sign-off figures of section Clocks at the pins include it.
The budgets' own reference register is taken at its early arrival for hold, 27.9 ps (SS) and 16.0 ps (FF) ahead of the mean, without common-path credit, so the netlist under the level's own constraints reads hold that much lower than a view counted from the mean.

A view gives each input one lumped capacitance, the whole of its net's, so a driver is timed into that lump more slowly than into the resistive net, and the view reads hold more optimistic than the netlist.
With the constraints' ``BUFx4`` on every data input, the view's hold slack exceeds the netlist's by up to the figures below, which the integrator adds to the hold requirement of a driven pin.
Other drivers were not measured.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - hold to add at a driven pin, SS, TT, FF (ps)
   * - ``srb_top``
     - ingress inputs
     - 10.7, 8.7, 7.1
   * - ``srb_top``
     - ``egressN_grant``
     - 1.7, 2.2, 2.2
   * - ``srb_top``
     - APB inputs
     - 24.1, 18.2, 13.6
   * - ``srb_top``
     - ``scan_in``, ``scan_en``
     - 13.5, 10.4, 8.2
   * - ``srb_top``
     - ``scan_out``, on the path from a driven ``scan_en``
     - 5.4, 4.8, 4.0
   * - ``srb_partition``
     - inputs
     - 2.6, 2.6, 2.6

``rst_n`` and ``presetn`` of the top are not timed from the view.
Their bound (952 ps from the pin to every register, and 10 ns from ``presetn`` to the APB outputs) ignores the clock latency, which a view cannot carry, and the integrator must apply it as section Port budgets gives it.

``make handoff-check`` times each level's view of each corner in a wrapper and the netlist with that corner's parasitics (the top's with the partition's view of the same corner), both under the level's constraints with every budget counted from the clock pin and with the uncertainty and derates above.
A view passes when at every port it reads at most 2 ps more and at most 20 ps less slack than the netlist, for setup and hold.
The 2 ps covers the interpolation of the views' tables.
An output arc folds the port's wire into a table over the load, and the APB outputs, whose wires to the pins add 45 ps at SS, read up to 1.2 ps above the netlist on the top's layout of release 1.0.1 (0.4 ps on the layout of release 1.0).
The 20 ps covers the router's timer, which writes the views: it gives a few cells with state-dependent arcs other delays than sign-off's timer does, and this made the view up to 17.1 ps pessimistic (never optimistic) at the top, at SS.
A view written without the derates fails the check, with the inputs up to 36 ps optimistic.

Pins
----

The DEF of the make signoff run of commit ``b9d85aa`` holds 2,313 signal pins and ``VDD`` and ``VSS``, whose pins are 62 M8 and 11 M9 strap shapes for each net.
Spans are along the edge, from the die's south-west corner, and give the centers of the first and last pin of each group.
Within a side, the pins of different ports are interleaved, and the abstract gives each pin's place.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - side
     - layers
     - span (um)
   * - ``clk``
     - 1
     - west
     - M4
     - y = 223.068
   * - ``rst_n``
     - 1
     - west
     - M4
     - y = 246.396
   * - ``ingress0_*``
     - 282
     - west
     - M4 (162), M6 (120)
     - y = 219.900 to 251.916
   * - ``ingress1_*``
     - 282
     - west
     - M4 (167), M6 (115)
     - y = 217.104 to 251.820
   * - ``ingress2_*``
     - 282
     - west
     - M4 (159), M6 (123)
     - y = 142.160 to 176.912
   * - ``ingress3_*``
     - 282
     - west
     - M4 (162), M6 (120)
     - y = 142.092 to 174.780
   * - ``egress0_*``
     - 270
     - east
     - M4 (164), M6 (106)
     - y = 153.900 to 244.956
   * - ``egress1_*``
     - 270
     - east
     - M4 (164), M6 (106)
     - y = 145.680 to 240.492
   * - ``egress2_*``
     - 270
     - east
     - M4 (170), M6 (100)
     - y = 146.700 to 248.848
   * - ``egress3_*``
     - 270
     - east
     - M4 (164), M6 (106)
     - y = 159.056 to 234.588
   * - ``pclk``
     - 1
     - north
     - M7
     - x = 225.872
   * - ``presetn``
     - 1
     - north
     - M5
     - x = 224.556
   * - ``apb_*``
     - 81
     - north
     - M5 (45), M7 (36)
     - x = 224.016 to 235.920
   * - ``scan_*``, ``test_mode``
     - 20
     - north
     - M5 (11), M7 (9)
     - x = 224.592 to 235.020

The west pins lie in the two bands beside the keep-out (y = 142 to 177 and 217 to 252 um), the east pins within the spine (y = 142 to 252 um), and the north pins over the channel between the north partitions (x = 224 to 235.968 um).
The south edge has no pins.

PLL keep-out
^^^^^^^^^^^^

The block leaves x = 0 to 40 um, y = 177 to 217 um on its west edge free for the switch's PLL.
The area has a hard placement blockage, no rows (so no rails), and routing blockages on M1 to M7, and the DEF holds no wire of the block there on M1 to M7.
Only the supply straps on M8 and M9 cross it: the M8 straps of the spine, 1.6 um wide at 10.8 um for each net, and the M9 straps of ``VSS`` at x = 12.5 um and of ``VDD`` at x = 37.5 um.
The PLL must therefore keep to M7 and below inside the keep-out.

Clocks at the pins
------------------

The switch's tree delivers ``clk`` and ``pclk`` to the pins of every copy.
Every copy is the same layout, so equal arrival at the sixteen ``clk`` pins gives equal arrival at their registers, and the table gives what each copy adds from its pin to its registers.
The port budgets count from the mean arrival at the top's own registers (next section), so that mean is the time that the switch's registers on these ports must be balanced to.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - pin to the top's registers, min, mean, max (ps), report
     - port registers' skew about the mean (ps), report
     - report build
     - pin to the top's registers, mean (ps), sign-off
     - port registers' skew (ps), sign-off
     - sign-off run
   * - ``clk``
     - SS
     - 436.9, 453.2, 472.9
     - 11.7 inputs, 13.9 outputs
     - ``b9d85aa``
     - 463.3
     - 11.3
     - ``826f2ac``
   * - ``clk``
     - TT
     - not measured
     - not measured
     -
     - 340.5
     - 7.7
     - ``826f2ac``
   * - ``clk``
     - FF
     - 250.6, 263.6, 277.6
     - 8.1 inputs, 7.3 outputs
     - ``b9d85aa``
     - 271.0
     - 6.7
     - ``826f2ac``
   * - ``pclk``
     - SS
     - 133.8, 136.1, 137.1
     - 2.3
     - ``b9d85aa``
     - 139.5
     - 1.6
     - ``826f2ac``
   * - ``pclk``
     - TT
     - not measured
     - not measured
     -
     - 103.2
     - 0.9
     - ``826f2ac``
   * - ``pclk``
     - FF
     - 75.8, 76.7, 77.8
     - 1.1
     - ``b9d85aa``
     - 84.0
     - 1.0
     - ``826f2ac``

The report columns come from the top's clock report (``make top-clock-report``), which reads the routed database with the flow's parasitics at SS and FF only, so it has no TT figures.
The sign-off columns come from sign-off's clocks check in the make signoff run of ``826f2ac``, which times the layout on its own and, on the same layout as ``b9d85aa``, reads 3 to 10 ps later than the report.
The partitions' registers lie within the range of the top's (section Clock latency), so the third column also bounds every ``clk`` register of the block.
In the make signoff run of ``826f2ac``, sign-off's skew figure for the whole tree is 31.5 ps, and its worst clock slew is 27.9 ps at TT (limit 60 ps).
The skew window at the port registers is 47.6 ps for ``clk`` (5% of the period) and 500 ps for ``pclk``.

As the partition's views do, the top's timing views carry this insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on ``clk`` and ``pclk``, so the switch's clock tree can balance the copies against them directly.

Port budgets
------------

Every ingress and egress port is registered at the pins, so the switch sees one register at each of them.
Each budget is the external delay that the top was built and signed off with, counted from the mean clock arrival at the top's registers in every corner (``at_mean_arrival`` in the top's constraints, which takes the register nearest that mean as the reference).
The partitions are macros at the top and are left out of that mean.
Both clocks have 30 ps of setup and 8 ps of hold uncertainty, with derates of 0.95 early and 1.05 late.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external max, min (ps)
     - left inside the top (ps)
     - worst delay inside at SS (ps), bus plan
     - slack at SS (ps), bus plan
     - bus plan build
     - slack at SS (ps), sign-off
     - sign-off run
   * - ``ingressN_valid``, ``ingressN_header``, ``ingressN_data``
     - ``clk``
     - 330, 0
     - 592
     - 339.7
     - 175.4
     - ``b9d85aa``
     -
     -
   * - ``ingressN_ready``
     - ``clk``
     - 330, 0
     - 592
     -
     -
     -
     - 159.2 or more
     - ``826f2ac``
   * - ``egressN_grant``
     - ``clk``
     - 430, 0
     - 492
     -
     -
     -
     -
     -
   * - ``egressN_request``, ``egressN_valid``, ``egressN_cell``, ``egressN_data``
     - ``clk``
     - 430, 0
     - 492
     - 350.7
     - 126.9
     - ``b9d85aa``
     - 159.2
     - ``826f2ac``
   * - ``apb_*``
     - ``pclk``
     - 4,000, 0
     - 5,970
     - 609.1
     - 5,304.7
     - ``b9d85aa``
     -
     -
   * - ``scan_in``, ``scan_out``
     - ``clk`` (0 to 7), ``pclk`` (8)
     - 30% of the period, 0
     -
     -
     -
     -
     -
     -

An input budget of 330 ps means that the switch's launch, its wires and its buffers must deliver ingress data to the pin within 330 ps of the top's mean clock arrival, and an output budget of 430 ps that the switch's wires and its capture setup take at most 430 ps from the pin.
A minimum of 0 ps means that an input holds its value until the top's mean clock arrival, and that an output changes no earlier than that (in the make signoff run of ``826f2ac`` the worst output did so 59.0 ps later, at FF).
Sign-off's worst output setup slack over all outputs bounds ``ingressN_ready`` and the egress outputs, and its setup slack over every path (+77.5 ps at SS in the make signoff run of ``826f2ac``) covers the grant.
The bus plan columns come from the Bus plan document, section Delays.
Shift mode keeps the functional budgets and runs both clocks at 10 ns.

``rst_n`` and ``presetn`` have no clock and no budget.
From either pin through its synchronizer's clear to every register's reset, the paths are held to one core period (952 ps), and ``presetn`` to the APB outputs to one APB period.
Sign-off's recovery slack from ``rst_n`` to the synchronizer's last stage is 414.7 ps at SS in the make signoff run of ``826f2ac``.

Resets
------

Both resets are active low, asserted asynchronously and released through a three-stage synchronizer on their own clock.
Each must stay low for at least 1 ns (Interface document, section Clocks and resets).
In functional use ``scan_en`` and ``test_mode`` are tied low, and ``test_mode`` high instead passes both pins straight to the registers.

.. list-table::
   :header-rows: 1

   * - reset
     - while it is low
     - after it rises
   * - ``rst_n`` alone
     - From the first rising ``clk`` edge, every ingress ``ready``, egress ``request`` and ``valid`` is low and ``cell`` and ``data`` are zero. Sums, counts, held contributions and waiting cells are lost, and the registers return to their reset values. An APB access that was waiting for the core, or that starts during the reset, ends with ``apb_pslverr`` high.
     - Each partition clears its count table, and the ingress ports become ready at a fixed edge (table below). ``CONFIG`` bit 8 rises once every partition has cleared its table.
   * - ``presetn`` alone
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low. The core goes on taking, summing and delivering cells, and the registers keep their values. An access in progress is dropped with its response.
     - An access that starts in the first ``pclk`` cycle after the release, or later, is carried out normally, and ``apb_pready`` stays low until the crossing has left reset.

.. list-table::
   :header-rows: 1

   * - after the release
     - figure
     - source
   * - ingress ports ready after ``rst_n`` rises
     - from the 145th rising ``clk`` edge, or from the 146th where the release comes so close to an edge that the synchronizer takes it one edge later
     - specification, and the bench read 145 at every release of ``+test=core_reset`` (sources of commit ``b57412d``)
   * - APB access after ``rst_n`` rises that ends with ``apb_pslverr`` high
     - one that starts within 3 ``pclk`` cycles
     - specification
   * - APB access after ``rst_n`` rises that is carried out normally
     - one that starts 10 ``pclk`` cycles or more later
     - specification
   * - ``apb_pready`` low after ``presetn`` rises
     - at most 20 ``pclk`` cycles
     - specification

With one switch reset on all sixteen copies, each copy may become ready on either of the two edges, so the switch must take a contribution only on ``ready`` and never count cycles across copies.
The full rules are in the Interface document, section Resets.

Power
-----

The supply is 0.7 V on ``VDD`` and ``VSS``.
The switch feeds the block on its M9 straps, and the block's own grid carries the current down to its cells and the partitions.

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - direction
     - width (um)
     - pitch for each net (um)
   * - M9
     - whole die, ``VSS`` at x = 12.5 + 50k, ``VDD`` at x = 37.5 + 50k
     - vertical
     - 1.6
     - 50
   * - M8
     - spine
     - horizontal
     - 1.6
     - 10.8
   * - M8
     - over the partitions
     - horizontal
     - 1.6
     - 5.4
   * - M7
     - over the partitions
     - vertical
     - 0.544
     - 5.4
   * - M3
     - spine
     - vertical
     - 0.09
     - 10.8
   * - M1, M2
     - spine rows
     - rails
     - 0.018
     - row height

The DEF of ``b9d85aa`` also has one M9 pair over the channel between the columns (``VDD`` at x = 228.676 um, ``VSS`` at x = 231.316 um), broken over the middle of the spine (y = 154 to 238.8 um).
M8 and M9 carry nothing but the supply.

The drop analysis rests on an assumed bump map until the switch fixes its own.
Each net is fed from M9 bumps at a 50 um pitch on its own straps, with three feed points across each bump pad, 6 um apart.
``VDD`` bumps sit at x = 37.5 + 50i and ``VSS`` bumps at x = 12.5 + 50i (i = 0 to 8), both at y = 25 + 50j (j = 0 to 7), 216 points for each net.
A sparser bump map raises the top's drop, which is the larger share.

.. list-table::
   :header-rows: 1

   * - static drop
     - ``VDD``
     - ``VSS``
     - limit
     - sign-off run
   * - partition, its own grid (sign-off)
     - 0.27% (1.90 mV)
     - 0.25% (1.77 mV)
     - 0.5%
     - ``826f2ac``
   * - top, with the partitions' power (sign-off)
     - 1.70% (11.93 mV)
     - 1.67% (11.71 mV)
     - 2.5%
     - ``826f2ac``
   * - both levels summed over the SRAM rows (``make ir-sum``)
     - 1.814%
     - 1.813%
     - 3%
     - ``826f2ac``

The sum adds the top's drop at each partition's supply pins to the partition's own drop at each SRAM, where the current is densest.
Even the two worst figures added, wherever they lie, give 1.98% on ``VDD`` (make signoff run of ``826f2ac``), within 3%.

.. list-table::
   :header-rows: 1

   * - power at TT on the bench's ``+test=workload`` (3,301.5 ns)
     - mW
     - sign-off run
   * - one partition (clock 2.63, registers 6.70, logic 2.89, SRAMs 45.88, estimate)
     - 58.09
     - ``826f2ac``
   * - four partitions (estimate)
     - 232.37
     - ``826f2ac``
   * - the top's own cells (clock 4.61, registers 10.19, logic 2.27)
     - 17.07
     - ``826f2ac``
   * - one copy of ``srb_top`` (estimate)
     - 249.4
     - ``826f2ac``
   * - sixteen copies (estimate)
     - 3,991
     - ``826f2ac``

The SRAMs' power comes from their models, which are typical only, so every power figure that includes them, and the drops that they feed, are estimates.
The activity comes from a simulation without cell delays, so glitch power is left out.

Scan
----

The block is full scan with nine chains, and the reset synchronizers are not scanned.
Chain ``c`` (0 to 7) enters at ``scan_in[c]``, passes partitions 0, 1, 2 and 3 in turn, then the top's own ``clk`` segment ``c``, and leaves at ``scan_out[c]``.
The top's segment ``c`` starts at ``u_partition3/scan_out[c]``.
Chain 8 holds every ``pclk`` register of the top.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops in each partition
     - flops in the top
     - total
     - build
   * - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 1,512
     - 1,990
     - 8,038
     - ``b9d85aa`` with ``2506918``
   * - 3, 7
     - ``clk``
     - 1,513
     - 1,991
     - 8,043
     - ``b9d85aa`` with ``2506918``
   * - 8
     - ``pclk``
     -
     - 249
     - 249
     - ``b9d85aa``

``scan_en`` high shifts every chain and opens every clock gate.
Each chain ends on an AND with ``scan_en`` ahead of its port buffer, so ``scan_out`` is low while ``scan_en`` is low, as in the RTL.
In shift mode both clocks run at 10 ns, and in the make signoff run of ``826f2ac`` sign-off's worst shift-mode slack is +5.271 ns setup (SS) and +13.2 ps hold (FF).

``make top-check-scan`` (``tools/scan_shift_top.sh``) simulates the top's routed netlist with both clocks at 10 ns and each partition as a shift register of its routed chain lengths.
It shifts random bits for twice the longest chain plus 64 cycles and compares every bit that leaves a chain, inverted where the chain has an odd number of flops, and then drops ``scan_en`` and expects every ``scan_out`` low.
The partition's own test (``make check-scan``) shifts its eight chains flop by flop in its routed netlist.

.. list-table::
   :header-rows: 1

   * - shift test
     - result
     - run
   * - top, chains of 8,038 flops
     - 8,112 bits checked on each, passed
     - ``826f2ac``
   * - top, chains of 8,043 flops (3 and 7)
     - 8,107 bits checked on each, passed
     - ``826f2ac``
   * - top, chain 8 (249 flops)
     - 15,901 bits checked, passed
     - ``826f2ac``
   * - partition, chains of 1,512 flops (0 to 2 and 4 to 6)
     - 1,578 bits checked on each, passed
     - ``826f2ac``
   * - partition, chains of 1,513 flops (3 and 7)
     - 1,577 bits checked on each, passed
     - ``826f2ac``

With chain 3 listed one flop longer than stitched, the top's test fails with 4,034 wrong bits (run record Top scan chains, section Shift test).

The partition inside the top
----------------------------

The top places four copies of ``srb_partition`` and is signed off with them, so the switch does not handle the partition itself.
This section gives what the top takes from the partition, for flat analysis across both levels.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - origin (um)
     - orientation
   * - ``u_partition0``
     - SW
     - 0, 0
     - R0
   * - ``u_partition1``
     - NW
     - 0, 252
     - MX
   * - ``u_partition2``
     - SE
     - 235.968, 0
     - R0
   * - ``u_partition3``
     - NE
     - 235.968, 252
     - MX

All partition pins are on M5 on its spine edge, so in every placement they face the spine.
The east origins lie on the M5 track grid (4,916 pitches of 48 nm), which keeps the pins on the top's tracks in all four copies.

Abstract and views
^^^^^^^^^^^^^^^^^^

The abstract is 224 x 142 um with 578 pins and obstructions over M1 to M6.
Drawn with the spine edge north (R0), its 576 signal pins lie on M5 at y = 142 um: ingress and credit pins at x = 2.0 to 104.0 um, reset, test, scan and ``clk`` at x = 104.0 to 117.5 um (``clk`` at 111.804 um), and egress, select, status and event pins at x = 118.1 to 221.5 um.
``VDD`` and ``VSS`` are pins on its M6 straps, which run the partition's width at 5.4 um for each net and which the top's M7 and M8 mesh meets.

.. list-table::
   :header-rows: 1

   * - view
     - file in the partition's build
     - used at the top for
   * - abstract
     - ``srb_partition.lef``
     - floorplan, placement and routing
   * - timing, slow
     - ``views/srb_partition_SS.lib``
     - synthesis, setup repair, clock balance and sign-off's slow corner
   * - timing, typical
     - ``views/srb_partition_TT.lib``
     - sign-off's typical corner (power, clock slew)
   * - timing, fast
     - ``views/srb_partition_FF.lib``
     - hold repair and sign-off's fast corner
   * - netlist
     - ``6_final.v``
     - flat timing, in place of the views
   * - parasitics
     - ``6_final.spef``
     - flat timing, read once for each copy with ``read_spef -path``
   * - layout
     - ``6_final.gds``
     - merged into the top's GDS under each of the four placements

Every top stage that reads a view depends on its file, so a new partition view reruns the top from synthesis.
The top's sign-off reads the same three views and the partition's GDS.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Every partition input is registered at its pin and every output comes from a flop.
The partition's side of each path is then one short wire at its edge, and one set of budgets holds in all four placements.
The budgets count from the mean clock arrival at the partition's registers, as the partition's constraints set them.

.. list-table::
   :header-rows: 1

   * - ports
     - max (ps)
     - min (ps)
   * - inputs (``in_*``, ``select_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``test_mode``)
     - 520
     - 60
   * - outputs (``credit_return``, ``done_valid``, ``out_*``, ``event_*``, ``scan_out``)
     - 500
     - 0

Seen from the top, a station launches into a partition pin and must arrive between 60 and 520 ps after the partition's registers are clocked.
A partition output must reach its station within 500 ps of that clock, less the station's setup time.
The routes, stations and the delay of every segment against these budgets are in the Bus plan document, sections Routes and Delays.

Clock latency
^^^^^^^^^^^^^

The partition's tree, from its clock report on the routed database with extracted parasitics, and from its sign-off:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - insertion, min, mean, max (ps)
     - report build
     - mean (ps), sign-off
     - sign-off run
   * - SS
     - 12,098
     - 231.3, 242.2, 249.7
     - ``2506918``
     - 241.2
     - ``826f2ac``
   * - TT
     - 12,098
     - not measured
     -
     - 174.6
     - ``826f2ac``
   * - FF
     - 12,098
     - 131.6, 137.6, 144.7
     - ``2506918``
     - 137.7
     - ``826f2ac``

The views carry the same delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on the ``clk`` pin.
The top's clock stage reads those tables at the slew of its own taps, adds them to the arrival at each partition's ``clk`` pin, and delays its own register and gate trees until they meet that time.

.. list-table::
   :header-rows: 1

   * - corner
     - arrival at the partition pins (ps)
     - partition registers, mean (ps)
     - top registers, mean (ps)
     - build
   * - SS
     - 217.7 to 218.1
     - 459.9 to 460.3
     - 453.2
     - ``b9d85aa`` with ``2506918``
   * - FF
     - 130.5 to 131.0
     - 268.1 to 268.6
     - 263.6
     - ``b9d85aa`` with ``2506918``

The partition registers' time is the routed arrival at its pins plus its mean insertion.
The balance is struck at SS with estimated wires, where both sides came out about 70 ps later than routed.
On the routed top of ``b9d85aa`` the top's registers come about 7 ps (SS) and 5 ps (FF) ahead of the partitions' registers, which the one-hop hold figures below already include.

Hold on the one-hop paths
^^^^^^^^^^^^^^^^^^^^^^^^^

Paths of one hop between the levels keep 30 ps of hold margin.
The top's clock stage and its routed repair both raise the capture pins' hold uncertainty so that these paths keep 36 ps in the partition's view, against 10 ps for every other path.
Flat timing reads them up to 6 ps worse than the view, and confirms the 30 ps with both levels' routed netlists and extracted parasitics (``make top-flat-timing``).

.. list-table::
   :header-rows: 1

   * - corner
     - worst one-hop hold into a partition (ps)
     - worst one-hop hold out of a partition (ps)
     - build
   * - SS
     - 123.7
     - 102.5
     - ``b9d85aa`` with ``2506918``
   * - FF
     - 50.4
     - 51.4
     - ``b9d85aa`` with ``2506918``

On the build of ``b9d85aa``, flat timing gives +21.6 ps of setup at SS and +12.6 ps of hold at FF over both levels, the worst paths lying inside a partition.

Not checked
-----------

.. list-table::
   :header-rows: 1

   * - item
     - why
   * - ``clk`` and ``pclk`` at TT over every register, and the arrival at the partition pins at TT
     - The top's clock report runs SS and FF only. Sign-off gives the TT mean and skew at the port registers alone.
   * - spread of parasitics between corners
     - One set of extraction rules serves SS, TT and FF, so the three SPEF files carry the same wires (138.8 pF at the top of ``b9d85aa``).
   * - crosstalk
     - The flow's extraction holds no coupling capacitance, and no noise analysis was run.
   * - SRAM timing, power and layout
     - The SRAM models are typical only and the kit has no layout for them. Paths through them, their power and the drops they feed are estimates, and the layout is compared to their LEF pins only.
   * - DRC over the whole die
     - In the make signoff run of ``826f2ac`` the deck ran on 368 of the top's 1,840 windows and 69 of the partition's 345. The 135,586 markers at the top and 28,574 in the partition lie in rules that stock blocks also break (17 at the top, 12 in the partition) and are not judged.
   * - devices in the layout comparison
     - ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins and no device was extracted. At the top the partitions were traced to their pins only.
   * - antenna
     - The kit has no antenna rules.
   * - dynamic drop and electromigration
     - The drop analysis is static, with ideal supplies at the assumed bump points.
   * - glitch power
     - The activity comes from a simulation without cell delays.
   * - scan capture, at-speed test and fault coverage
     - Only shifting is tested, and no fault list was run.
   * - clock crossings beyond their structure
     - Gray coding, pulse widths and data stability across the APB crossing are left to the bench, and shift mode was not searched.
   * - the block among its neighbours
     - Nothing of the switch (its bump map, its wires over the block, the PLL, the placement of sixteen copies) was part of any run.
   * - timing views at driven inputs
     - ``make handoff-check`` compares the views with the netlists from an ideal edge at every input. The hold to add at a driven pin (section Timing views) was measured once, with a ``BUFx4``, on the layouts of release 1.0.

In the make signoff run of ``826f2ac``, the bench catches 29 of 30 mutants and 17 of 20 control mutants at the top (survivors 16, 90, 94 and 106), and 28 of 30 and 16 of 20 in the partition (survivors 17, 21, 90, 94, 100 and 109). The README, section What is closed and what is open, gives the reason that no test shows each of them.
