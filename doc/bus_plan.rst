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

The delays below are measured on the routed top of commit ``7535fce`` with extracted parasitics at SS, 5% derates included, by ``scripts/bus_delays.tcl`` (``make top-bus-delays``).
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
     - 332.4
     - 183.2
     - 0
   * - port registers to crossbar
     - 922
     - 751.7
     - 133.0
     - 31
   * - crossbar to stations 0, 1 (SW, NW)
     - 922
     - 188.8, 233.7
     - 675.4, 641.4
     - 296, 324
   * - stations 0, 1 to partition pins
     - 520
     - 224.6, 225.1
     - 485.0, 484.9
     - 461, 469
   * - crossbar to stations 2, 3 (SE, NE)
     - 922
     - 352.4, 350.5
     - 510.5, 503.3
     - 517, 541
   * - stations 2, 3 to partition pins
     - 520
     - 432.5, 458.2
     - 292.2, 272.8
     - 1,128, 1,154
   * - partitions 0, 1 to stations
     - 500
     - 378.9, 370.0
     - 225.2, 292.3
     - 837, 869
   * - partitions 2, 3 to stations
     - 500
     - 185.8, 182.3
     - 527.0, 506.2
     - 514, 498
   * - stations 0 to 3 to egress FIFOs
     - 922
     - 710.3, 715.6, 713.2, 711.7
     - 160.7, 160.0, 160.3, 157.9
     - 35, 44, 186, 187
   * - select, egress crossbar to stations 0 to 3
     - 922
     - 124.3, 141.5, 156.7, 160.3
     - 765.2, 735.6, 717.0, 714.3
     - 2, 2, 2, 2
   * - select, stations 0 to 3 to partition pins
     - 520
     - 463.4, 445.4, 190.7, 177.4
     - 299.0, 319.9, 574.2, 603.9
     - 15, 16, 4, 4
   * - credit, partitions 0 to 3 to stations
     - 500
     - 180.6, 142.6, 127.1, 133.3
     - 532.1, 563.9, 564.4, 555.0
     - 0
   * - credit, stations 0 to 3 to crossbar counters
     - 922
     - 356.8, 389.4, 437.4, 537.7
     - 539.5, 491.3, 455.2, 351.3
     - 0, 0, 1, 2
   * - done, partitions 0 to 3 to stations
     - 500
     - 326.3, 309.3, 51.4, 62.3
     - 351.3, 359.4, 613.4, 598.5
     - 0
   * - done, stations 0 to 3 to egress crossbar
     - 922
     - 739.7, 754.5, 750.4, 760.2
     - 146.4, 132.8, 135.6, 127.0
     - 0
   * - egress registers to pins
     - 492
     - 326.1
     - 146.9
     - 2,801
   * - APB pins to bridge
     - 5,970
     - 550.8
     - 5364.1
     - 0
   * - core reset to partitions
     - 922
     - 510.2
     - 277.4
     - 0
   * - scan hops between partitions
     - 922
     - 338.4
     - 239.6
     - 57

Every segment is within its budget.
The tightest are the ``done_valid`` return (127 to 146 ps of slack), the port registers into the crossbar (133 ps) and the egress FIFO writes (158 to 161 ps), where the delay is mostly arbitration, the FIFO's write selection and the crossbar's multiplexers, not wire.
The station paths into the east partitions carry the most repeaters, because their wires run the length of the partition column and their hold buffers sit on the same wires.

The scan hops are timed here at the core period, as the implementation runs leave ``scan_en`` free.
In shift mode they have 10 ns.
