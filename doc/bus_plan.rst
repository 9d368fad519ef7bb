Bus plan
========

About 2,100 data wires cross the spine of ``srb_top`` between the ingress pins on the west edge, the four partitions and the egress pins on the east edge.
Every long bus is cut into register-to-register segments by the port registers, the crossbar output registers, one station for each partition and path, and the egress FIFOs.
No bus passes through a partition, so no feedthroughs are used in any of the four placements.

Routes
------

.. list-table::
   :header-rows: 1

   * - bus
     - wires
     - route and layers
     - stations
   * - ingress pins to crossbar
     - 4 x 282
     - bands beside the keep-out, M4 and M6
     - the port register at the pins
   * - crossbar to NW and SW
     - 2 x 278
     - spine on M4 and M6, down on M5 to the pins
     - one next to the partition's pins
   * - crossbar to NE and SE
     - 2 x 278
     - spine on M4 and M6, down on M5
     - one at mid-spine (placement region x = 150 to 200 um)
   * - NW and SW to egress FIFOs
     - 2 x 278
     - spine on M4 and M6, up on M5 from the pins
     - one at mid-spine
   * - NE and SE to egress FIFOs
     - 2 x 278
     - spine on M4 and M6, up on M5
     - one next to the partition's pins
   * - select, credit, ``done_valid`` and events
     - 4 x 12
     - with the partition's egress and ingress buses
     - one each, beside the bus's own station
   * - egress FIFOs to pins
     - 4 x 270
     - east end of the spine, M4 and M6
     - the egress register at the pins
   * - APB, scan and resets
     - about 150
     - channel between NW and NE on M5 and M7
     - none (10 ns)

Signals use M1 to M7 and the power grid alone uses M8 and M9.
The PLL keep-out (x = 0 to 40 um, y = 177 to 217 um) is blocked on M1 to M7.

The bands beside the keep-out first failed detailed routing, with 33,000 violations after the first pass, because placement had packed the ingress ports, the crossbar and their hold buffers into the 60 um next to the west edge while the middle of the spine stayed empty.
During global placement we cap the cell density there at 35% (x = 0 to 70 um in both bands, and x = 40 to 70 um beside the keep-out).
The cells then spread east along the wires that the buses need anyway, global routing ends without overflow, and the router closes with no violation.

Budgets
-------

Between registers of the top, a segment has one core cycle less the setup uncertainty, 952 - 30 = 922 ps.
A segment into a partition pin has the partition's input budget (520 ps from the mean clock), and a segment out of one has its output budget (500 ps).
Segments at the top's pins have the cycle less the port's own budget (330 ps at ingress, 430 ps at egress).
Because the top's registers are balanced to the partitions' registers (see the integration notes), these budgets need no allowance for skew between the levels.

Delays
------

The delays below are measured on the routed top with extracted parasitics at SS, 5% derates included, by ``scripts/bus_delays.tcl`` (``make top-bus-delays``).
Each delay is the longest among the segment's 64 worst paths, from the launch clock at a register (or the data at a pin) to the data at the capture pin, so clock to output, logic, repeaters and wires, and each slack the least among them.
Repeaters are the buffers and inverters, hold buffers included, on the wires that lead straight from the segment's starts to its ends, counted in the routed netlist.
The script fails when a segment passes its budget or its slack is negative.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - delay (ps)
     - slack (ps)
     - repeaters
   * - ingress pins to port registers
     - 592
     - 345.6
     - 174.9
     - 0
   * - port registers to crossbar
     - 922
     - 714.8
     - 156.4
     - 8
   * - crossbar to stations 0, 1 (SW, NW)
     - 922
     - 219.2, 193.7
     - 645.9, 672.2
     - 325, 314
   * - stations 0, 1 to partition pins
     - 520
     - 239.9, 225.1
     - 460.1, 440.9
     - 433, 425
   * - crossbar to stations 2, 3 (SE, NE)
     - 922
     - 339.6, 323.4
     - 493.4, 508.5
     - 518, 473
   * - stations 2, 3 to partition pins
     - 520
     - 426.6, 440.8
     - 318.8, 281.9
     - 1,104, 1,111
   * - partitions 0, 1 to stations
     - 500
     - 304.4, 387.7
     - 310.4, 309.1
     - 826, 841
   * - partitions 2, 3 to stations
     - 500
     - 181.1, 181.4
     - 541.8, 524.4
     - 510, 491
   * - stations 0 to 3 to egress FIFOs
     - 922
     - 718.3, 714.2, 710.3, 696.1
     - 138.9, 143.2, 147.1, 161.2
     - 36, 32, 101, 128
   * - select, egress crossbar to stations 0 to 3
     - 922
     - 131.9, 147.7, 140.0, 125.3
     - 745.9, 718.2, 731.6, 763.2
     - 2, 3, 2, 2
   * - select, stations 0 to 3 to partition pins
     - 520
     - 418.2, 411.9, 189.2, 188.1
     - 326.2, 336.9, 548.6, 560.0
     - 15, 16, 4, 5
   * - credit, partitions 0 to 3 to stations
     - 500
     - 167.9, 187.9, 158.2, 122.3
     - 545.7, 523.8, 544.5, 569.8
     - 0
   * - credit, stations 0 to 3 to crossbar counters
     - 922
     - 334.9, 365.6, 446.4, 408.1
     - 560.6, 514.8, 437.9, 476.3
     - 0, 0, 1, 0
   * - done, partitions 0 to 3 to stations
     - 500
     - 309.3, 291.6, 103.2, 54.4
     - 377.5, 393.5, 596.3, 635.0
     - 0
   * - done, stations 0 to 3 to egress crossbar
     - 922
     - 752.4, 750.5, 782.8, 742.4
     - 129.4, 132.7, 108.8, 141.6
     - 0, 0, 0, 1
   * - egress registers to pins
     - 492
     - 337.2
     - 131.7
     - 2,862
   * - APB pins to bridge
     - 5,970
     - 405.7
     - 5,514.1
     - 0
   * - core reset to partitions
     - 922
     - 367.7
     - 442.8
     - 0
   * - scan hops between partitions
     - 922
     - 344.8
     - 181.2
     - 58

Every segment is within its budget.
The tightest are the egress FIFO writes and the ``done_valid`` return, at 109 to 161 ps of slack, where the delay is mostly the FIFO's write selection and the egress crossbar's arbitration, not wire.
The station paths into the east partitions carry the most repeaters, because their wires run the length of the partition column and their hold buffers sit on the same wires.

The scan hops are timed here at the core period, as the implementation runs leave ``scan_en`` free.
In shift mode they have 10 ns.
