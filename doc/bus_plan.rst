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
During global placement the cell density there is capped at 35% (x = 0 to 70 um in both bands, and x = 40 to 70 um beside the keep-out).
The cells then spread east along the wires that the buses need anyway, global routing ends with one track of overflow, and the router closes with no violation.

Budgets
-------

Between registers of the top, a segment has one core cycle less the setup uncertainty, 952 - 30 = 922 ps.
A segment into a partition pin has the partition's input budget (520 ps from the mean clock), and a segment out of one has its output budget (500 ps).
Segments at the top's pins have the cycle less the port's own budget (330 ps at ingress, 430 ps at egress).
Because the top's registers are balanced to the partitions' registers (see the integration notes), these budgets need no allowance for skew between the levels.

Delays
------

The delays below are measured on the routed top of the make signoff run of commit ``b9d85aa`` with extracted parasitics at SS, 5% derates included, by ``scripts/bus_delays.tcl`` (``make top-bus-delays``).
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
     - 339.7
     - 175.4
     - 0
   * - port registers to crossbar
     - 922
     - 759.9
     - 119.5
     - 33
   * - crossbar to stations 0, 1 (SW, NW)
     - 922
     - 196.0, 234.0
     - 657.6, 639.8
     - 296, 324
   * - stations 0, 1 to partition pins
     - 520
     - 243.6, 214.8
     - 479.2, 490.8
     - 564, 563
   * - crossbar to stations 2, 3 (SE, NE)
     - 922
     - 323.0, 350.9
     - 535.7, 503.1
     - 514, 527
   * - stations 2, 3 to partition pins
     - 520
     - 421.4, 437.9
     - 239.9, 287.5
     - 1,094, 1,079
   * - partitions 0, 1 to stations
     - 500
     - 367.7, 368.0
     - 244.4, 292.5
     - 783, 807
   * - partitions 2, 3 to stations
     - 500
     - 180.0, 184.3
     - 525.6, 499.7
     - 549, 520
   * - stations 0 to 3 to egress FIFOs
     - 922
     - 748.4, 754.9, 742.3, 742.4
     - 128.5, 121.4, 105.8, 107.4
     - 35, 38, 184, 174
   * - select, egress crossbar to stations 0 to 3
     - 922
     - 124.6, 141.0, 150.4, 148.7
     - 765.4, 736.1, 722.7, 726.8
     - 2, 2, 2, 2
   * - select, stations 0 to 3 to partition pins
     - 520
     - 497.8, 436.8, 193.7, 173.6
     - 268.9, 341.1, 575.1, 590.5
     - 15, 15, 4, 5
   * - credit, partitions 0 to 3 to stations
     - 500
     - 179.8, 156.6, 127.3, 146.8
     - 532.1, 548.0, 565.4, 538.4
     - 0
   * - credit, stations 0 to 3 to crossbar counters
     - 922
     - 357.7, 384.4, 432.0, 593.8
     - 538.2, 497.2, 459.5, 295.4
     - 0, 0, 1, 2
   * - done, partitions 0 to 3 to stations
     - 500
     - 318.3, 320.2, 48.8, 57.1
     - 354.2, 371.9, 618.2, 610.3
     - 0
   * - done, stations 0 to 3 to egress crossbar
     - 922
     - 818.4, 816.9, 819.4, 821.4
     - 73.4, 75.3, 72.1, 70.0
     - 0
   * - egress registers to pins
     - 492
     - 350.7
     - 126.9
     - 2,798
   * - APB pins to bridge
     - 5,970
     - 609.1
     - 5304.7
     - 0
   * - core reset to partitions
     - 922
     - 529.4
     - 256.4
     - 0
   * - scan hops between partitions
     - 922
     - 356.4
     - 188.7
     - 54

Every segment is within its budget.
The tightest are the ``done_valid`` return (70 to 75 ps of slack), the egress FIFO writes (106 to 129 ps) and the port registers into the crossbar (120 ps), where the delay is mostly arbitration, the FIFO's write selection and the crossbar's multiplexers, not wire.
The M7 and M8 supply mesh over the partitions took about 50 ps from these paths against the build before it, because the wires over the partitions lost a fifth of M7.
The station paths into the east partitions carry the most repeaters, because their wires run the length of the partition column and their hold buffers sit on the same wires.

The scan hops are timed here at the core period, as the implementation runs leave ``scan_en`` free.
In shift mode they have 10 ns.
