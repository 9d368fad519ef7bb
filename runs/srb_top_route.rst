Top from placement to GDS
=========================

This run takes ``srb_top`` from synthesis through scan, placement, the clock tree, global and detailed route, the routed repair and fill to the final DEF, the GDS with the four partitions merged, and flat timing across both levels.
The partition's routed views, netlist, parasitics and GDS were used throughout.
It ran at 4 threads.

First detailed route
--------------------

The first detailed route did not converge.
After five iterations it still had over 8,000 violations, all within 80 um of the west edge, beside the keep-out::

  [INFO DRT-0199]   Number of violations = 33212.
  ...
  [INFO DRT-0199]   Number of violations = 9066.
  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 153% near (37.6, 172.1) um.

Placement had put the ingress ports, the crossbar and later their hold buffers into the 60 um next to the west edge, at 57 to 70% cell density in the bands beside the keep-out, while the spine from x = 90 to 330 um held almost nothing (under 15%).
Global placement now runs with a 35% density cap over x = 0 to 70 um in both bands and beside the keep-out, and the cap is removed before legalization.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - detailed route
   * - packed beside the keep-out
     - 0.9% of the die over 100%, two edges short
     - 33,212 violations after the first pass, 9,066 after five
   * - density cap
     - 0.2% over 100%, no overflow
     - 0 or 1 violations, 95 to 145 s

Stages
------

Setup is at SS and hold the worse of SS and FF, in ps.
Placement is timed with ideal clocks, the later stages with propagated clocks, and from detailed route on with extracted parasitics.
Area is the design's, including the four partitions (127,232 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - area (um\ :sup:`2`)
   * - placement
     - +95.7
     - 0
     -
     -
     -
     - 137,462 (76%)
   * - clock tree
     - +2.7
     - 0
     - +10.2
     -
     -
     - 137,938
   * - global route
     - +100.3
     - 0
     - +10.8
     - 0
     -
     - 138,899 (77%)
   * - detailed route
     - +105.6
     - 0
     - +2.1
     -
     - 0
     - 138,899
   * - routed repair
     - +105.6
     - 0
     - +10.2
     -
     - 0
     - 138,899
   * - final, filled
     - +105.6
     - 0
     - +10.2
     -
     - 0
     - 138,899

The routed repair restores the 10 ps hold margin that extraction took from a few paths.
In an earlier build the router left one corner-spacing marker on M1, so that stage now first reroutes every net that the router's checker names, and fails if a marker or negative slack remains.

GDS
---

The GDS merge reads the top's DEF with the cell and partition abstracts, fills the standard cells from the kit's GDS and the partition from its own, with the partition's via and fill cells renamed.
KLayout's DEF reader placed both FS copies one partition height too low (y = 110 to 252 um instead of 252 to 394 um), while flipped standard cells came out right.
The merge now moves every copy of a hardened block so that its layout's lower left corner lies on its DEF location, and the result was checked::

  m0 0,1576000 (0,252;224,394)
  m0 943872,1576000 (235.968,252;459.968,394)
  r0 0,0 (0,0;224,142)
  r0 943872,0 (235.968,0;459.968,142)

The fake SRAMs have no layout and stay empty.

Flat timing
-----------

Both levels' routed netlists with their extracted parasitics (the partition's once for each copy by ``read_spef -path``), in mission mode with propagated clocks:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
     - worst one-hop hold, into a partition
     - worst one-hop hold, out of a partition
   * - SS
     - +29.7
     - +30.9
     - +95.1
     - +85.7
   * - FF
     - +301.6
     - +10.4
     - +34.1
     - +44.3

The worst setup path at SS is inside a partition, in a bank lane, as in the partition's own run.
The top's own paths keep at least 105 ps.
Every one-hop path keeps its 30 ps of hold margin.

Unchecked
---------

The partitions' chains were not simulated flop by flop at the top.
Static IR drop of the two levels summed over the SRAM rows was not run here (it needs both levels' sign-off power runs).
