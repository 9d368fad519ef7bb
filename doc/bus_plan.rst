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

The delays below are measured on the routed top of commit ``8d7f9fd`` with extracted parasitics at SS, 5% derates included, by ``scripts/bus_delays.tcl`` (``make top-bus-delays``).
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
     - 367.1
     - 154.7
     - 0
   * - port registers to crossbar
     - 922
     - 766.7
     - 116.1
     - 30
   * - crossbar to stations 0, 1 (SW, NW)
     - 922
     - 194.2, 228.2
     - 675.5, 647.1
     - 296, 324
   * - stations 0, 1 to partition pins
     - 520
     - 217.3, 224.1
     - 479.5, 500.0
     - 462, 469
   * - crossbar to stations 2, 3 (SE, NE)
     - 922
     - 322.3, 336.9
     - 540.8, 518.8
     - 514, 527
   * - stations 2, 3 to partition pins
     - 520
     - 450.7, 440.3
     - 245.0, 286.8
     - 1,094, 1,079
   * - partitions 0, 1 to stations
     - 500
     - 379.5, 352.5
     - 230.0, 293.1
     - 783, 807
   * - partitions 2, 3 to stations
     - 500
     - 153.9, 176.5
     - 524.8, 500.6
     - 413, 346
   * - stations 0 to 3 to egress FIFOs
     - 922
     - 752.6, 757.2, 744.0, 746.2
     - 122.6, 117.5, 103.5, 104.8
     - 29, 31, 173, 155
   * - select, egress crossbar to stations 0 to 3
     - 922
     - 124.7, 140.7, 155.3, 150.4
     - 764.8, 736.5, 716.0, 723.0
     - 2, 2, 2, 2
   * - select, stations 0 to 3 to partition pins
     - 520
     - 465.8, 463.3, 196.0, 172.9
     - 301.1, 314.3, 569.3, 607.7
     - 15, 15, 4, 4
   * - credit, partitions 0 to 3 to stations
     - 500
     - 176.6, 150.5, 135.5, 137.6
     - 536.8, 554.8, 553.2, 549.1
     - 0
   * - credit, stations 0 to 3 to crossbar counters
     - 922
     - 359.2, 387.9, 436.3, 590.2
     - 536.5, 494.4, 456.1, 300.2
     - 0, 0, 1, 2
   * - done, partitions 0 to 3 to stations
     - 500
     - 284.5, 286.8, 49.3, 63.7
     - 388.7, 397.8, 620.1, 597.5
     - 0
   * - done, stations 0 to 3 to egress crossbar
     - 922
     - 819.3, 818.2, 822.9, 823.5
     - 72.4, 74.6, 68.3, 67.2
     - 0
   * - egress registers to pins
     - 492
     - 349.6
     - 124.2
     - 2,798
   * - APB pins to bridge
     - 5,970
     - 584.3
     - 5330.5
     - 0
   * - core reset to partitions
     - 922
     - 523.5
     - 266.2
     - 0
   * - scan hops between partitions
     - 922
     - 351.2
     - 189.9
     - 54

Every segment is within its budget.
The tightest are the ``done_valid`` return (67 to 75 ps of slack), the egress FIFO writes (104 to 123 ps) and the port registers into the crossbar (116 ps), where the delay is mostly arbitration, the FIFO's write selection and the crossbar's multiplexers, not wire.
The M7 and M8 supply mesh over the partitions took about 50 ps from these paths against the build before it, because the wires over the partitions lost a fifth of M7.
The station paths into the east partitions carry the most repeaters, because their wires run the length of the partition column and their hold buffers sit on the same wires.

The scan hops are timed here at the core period, as the implementation runs leave ``scan_en`` free.
In shift mode they have 10 ns.
