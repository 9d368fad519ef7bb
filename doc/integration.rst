Integration
===========

The top ``srb_top`` places four copies of the hardened partition ``srb_partition`` around its spine.
This note gives what the top takes from the partition, the budgets that every copy is built to, and the clock latency that the top's tree is balanced against.
Figures come from the routed partition and the routed top unless marked as estimates.

Placements
----------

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

All pins are on M5 on the partition's spine edge, so in every placement they face the spine.
The east origins lie on the M5 track grid, which keeps the pins on the top's tracks in all four copies.

Views
-----

The partition's final stage writes every view from its routed database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - used at the top for
   * - abstract
     - ``srb_partition.lef``
     - floorplan, placement and routing (224 x 142 um, 578 pins, obstructions over every layer it uses)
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

The timing views are written one corner a session, from the partition's SDC without its driving cells.
With several corners loaded, every view takes the slow clock-to-output.
A driving cell on the clock port would be counted into every arc of the model.

Every top stage that reads a view depends on its file, so a new partition view reruns the top from synthesis.
The top's sign-off reads the same three views and the partition's GDS.

Port budgets
------------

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
Because the top's registers are balanced to the partition's registers, these windows apply directly to the station paths.

Clock latency
-------------

The partition's tree, read from its routed database with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - mean insertion (ps)
     - skew (ps)
   * - SS
     - 12,098
     - 250.3
     - 29.2
   * - FF
     - 12,098
     - 142.5
     - 18.8

The views carry the same delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on the ``clk`` pin.
The top's clock stage reads those tables at the slew of its own taps, adds them to the arrival at each partition's ``clk`` pin, and delays its own register and gate trees until they meet that time.

.. list-table::
   :header-rows: 1

   * - corner
     - arrival at the partition pins (ps)
     - partition registers (ps)
     - top registers, mean (ps)
   * - SS
     - 214.5 to 215.0
     - 465
     - 450.5
   * - FF
     - 129.0 to 129.5
     - 272
     - 262.2

The partition registers' time is the routed arrival at its pins plus its mean insertion.
The balance is struck at SS with estimated wires, where both sides came out about 70 ps later than routed.
On the routed top of commit ``cb781e1`` the top's registers come 15 ps (SS) and 10 ps (FF) ahead of the partitions' registers, which the one-hop hold figures below already include.

Hold on the one-hop paths
-------------------------

Paths of one hop between the levels keep 30 ps of hold margin.
The top's clock stage and its routed repair both raise the capture pins' hold uncertainty so that these paths keep 36 ps in the partition's view, against 10 ps for every other path.
Flat timing reads them up to 6 ps worse than the view, and confirms the 30 ps with both levels' routed netlists and extracted parasitics.
The table gives the flat figures of the build of commit ``cb781e1`` (``make top-flat-timing``).

.. list-table::
   :header-rows: 1

   * - corner
     - worst one-hop hold into a partition (ps)
     - worst one-hop hold out of a partition (ps)
   * - SS
     - 125.2
     - 106.4
   * - FF
     - 52.1
     - 53.3

Scan
----

Chain ``c`` (0 to 7) enters at ``scan_in[c]``, passes partitions 0 to 3 in turn and then the top's own ``clk`` segment, and leaves at ``scan_out[c]``.
The top's segments start at ``u_partition3/scan_out[c]``.
Chain 8 holds every ``pclk`` register of the top.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - partition flops
     - top flops
     - total
   * - 0 to 7
     - ``clk``
     - 4 x 1,512 or 4 x 1,513
     - 1,990 or 1,991
     - 8,038 to 8,043
   * - 8
     - ``pclk``
     -
     - 249
     - 249

The top's shift test runs its routed netlist with each partition as a shift register of its routed chain lengths.
The partition's own test covers its chains flop by flop.
