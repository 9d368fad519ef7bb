Trial netlist and placement
===========================

The first synthesis of both levels at full size set the sizing parameter and the placed timing that the later runs start from.
Synthesis ran at the slow corner with the RVT, LVT and SLVT libraries and the registers kept, then each level was floorplanned, had its flops swapped for scan flops, and was placed and globally routed with estimated parasitics and ideal clocks.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - registers
     - SLVT share
   * - ``srb_partition``
     - 65,000
     - 63,355
     - 12,098
     - 8.8%
   * - ``srb_top``
     - 32,000
     - 46,299
     - 16,033
     - 1.3%

The partition came within 3% of its estimate, so ``BANKS`` stays at 2.
The top came 45% over its estimate, because the eight-entry output FIFO of each egress port is built of flops (9,684 of the top's registers) and its read multiplexers.
Both counts lie well under the specification's planned sizes for sign-off (130,000 and 64,000 cells).

Placed timing
-------------

Setup at SS with 5% derates, 10% on the SRAMs and 30 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - level
     - placed WNS
     - global route WNS
     - TNS at global route
     - overflow
   * - ``srb_partition``
     - +12.9
     - -26.8
     - -104
     - 0
   * - ``srb_top``
     - +114.5
     - +29.7
     - 0
     - 0

Both levels were within the aim of about 5% of the period (-48 ps) at placement.
The partition's worst paths were the egress staging multiplexer (``u_egress.read_port`` to ``staging_data``, a 256-bit steer of four staging registers) and the forwarding select into the lane's align stage; placement repair and the later clock tree stage cleared both.
At the top the far ingress stations did not go to mid-spine on their own, leaving up to 270 um to the east partitions' pins, so they are held in two regions at x = 150 to 200 um.

Unchecked
---------

Timing here uses ideal clocks and estimated wires, and the partition's view at the top came from its placed database without a clock tree.
