Partition from placement to the final database
==============================================

This run takes ``srb_partition`` from the placed database through scan stitching, the clock tree, global and detailed route, the routed repair and fill to the final DEF, GDS, LEF abstract and timing views.
It ran at 4 threads. The figures are those of the layout after the two fixes of the sign-off record.

Clock tree
----------

The tree is built of ``BUFx4``, ``BUFx8`` and ``BUFx12`` LVT cells with the clock wires priced on M5 (``set_wire_rc -clock -layer M5``), a 30 ps skew bound and no clones of the four clock gates.
The ten SRAM clock pins are taken off the clock before the tree. Afterwards each gets a ``BUFx4`` LVT of its own, driven from the net above the nearest leaf buffer of its gate's subtree (``4_cts_macros.rpt``, 4 to 10 um from that buffer). The first run put the pins straight on the leaf nets, which broke the sign-off's clock slew limit, as the sign-off record tells.
The SDC is then read again with ``::clock_tree_built`` set, so that the port budgets count from the mean arrival, and setup is repaired at SS and hold at FF with a 10 ps margin.

::

  [INFO CTS-0099]  Sinks 12098
  [INFO CTS-0901]  Latency 263.5 - 277.8 ps, skew 14.3 ps, largest slew at a register 48.8 ps, wire 16769 um
  [INFO RSZ-0032] Inserted 2402 hold buffers.

The tree has 340 buffers. Hold repair adds about 4,970 buffers over the clock tree, global route and routed repair stages, most of them on the shift paths from one flop's QN to the next flop's SI, which have no logic between them.

Clock arrival at the port registers (``6_final_clock.rpt``, extracted):

.. list-table::
   :header-rows: 1

   * - registers
     - corner
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - behind inputs
     - SS
     - 280
     - 248.8
     - 252.4
     - 256.7
     - 7.9
   * - ahead of outputs
     - SS
     - 277
     - 243.0
     - 251.9
     - 257.9
     - 15.0
   * - all
     - SS
     - 12,098
     - 240.9
     - 252.4
     - 260.0
     - 19.1
   * - behind inputs
     - FF
     - 280
     - 140.5
     - 145.8
     - 154.2
     - 13.7
   * - ahead of outputs
     - FF
     - 277
     - 140.1
     - 147.8
     - 152.9
     - 12.8
   * - all
     - FF
     - 12,098
     - 134.4
     - 143.8
     - 154.5
     - 20.2

Stages
------

Setup is at SS and hold at FF. Slack up to global route is on estimated wires, from detailed route on extracted ones.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS
     - cell area, macros in (um2)
     - wall (s)
     - peak (GB)
   * - placement (ideal clock)
     - +15.5
     - +61.2
     - 0
     - 21,477 (68%)
     - 23
     - 0.8
   * - clock tree and repair
     - +34.9
     - +10.0
     - 0
     - 21,745 (69%)
     - 53
     - 1.5
   * - global route and repair
     - +20.4
     - +10.1
     - 0
     - 21,891 (69%)
     - 25
     - 1.4
   * - detailed route
     - +29.7
     - +6.8
     - 0
     - 
     - 34
     - 1.8
   * - routed repair (one round kept)
     - +29.7
     - +12.6
     - 0
     - 
     - 28
     - 1.9
   * - fill and outputs
     - +29.7
     - +12.6
     - 0
     - 21,954 (69%)
     - 17
     - 1.5

Global route ended without overflow (``Total 2956322 840892 28.44% 0 / 0 / 0``).
Detailed route closed in six iterations (5,848, 961, 224, 72, 37, 0 violations) and the router's check of the final database found none.
The routed repair kept one round, which added 787 hold buffers (``Round 1 kept: setup slack 29.662, total 0.000, hold slack 12.555``).
Hold at the one-hop ports is 33.4 ps at the inputs (``input_data[41]``) and 38.9 ps at the outputs (``out_cell[1]``), above the 30 ps that the top needs.
The SRAM inputs meet their 50 ps hold requirement at both corners.

The earlier stages took 23 s for synthesis, 3 s for the floorplan, 1.5 s for the scan swap and 2.5 s for the stitch. The GDS took 15 s, each timing view 11 s and the clock report 10 s, all under 2 GB.
A whole rerun from synthesis to the views takes under five minutes, and ``make ci-flow`` (up to detailed route) about three.

Not checked here
----------------

Power, drop, DRC and LVS are left to the sign-off run.
