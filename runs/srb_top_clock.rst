Top clock tree and balance
==========================

This run builds the top's clock trunk, its register and gate trees and ``pclk``'s tree, and balances them against the partitions' insertion delay.

Trunk
-----

``clk`` enters on the west edge at y = 217.7 um.
Three ``BUFx12`` stand on the spine axis (y = 197 um) at x = 44, 137 and 230 um, east of the keep-out.
The one at the spine's center feeds a tap at x = 112 um and one at x = 348 um, each driving the two clock pins of its partition column 55 um north and south, plus a tap for the top's registers and a tap for the four clock gates of the egress FIFOs.
The tree builder works only below the register tap, below each gate and on ``pclk`` (``-clk_nets``).

Gated trees
-----------

The first build hung the clock gates on the register tree, so the gated registers came about 200 ps after the others::

  [INFO CTS-0901]  Latency 277.1 - 296.7 ps, skew 19.6 ps ...     (register tree)
  [INFO CTS-0901]  Latency 175.7 - 177.5 ps, skew 1.7 ps ...      (behind one gate)
  [WARNING CTS-0928] By the timer the registers of clk lie 303.3 ps apart

The gates now have their own tap, and the stage delays every group (partitions, ungated registers, each gate) by ``BUFx4`` cells ahead of its tap until all meet the latest at SS within half a buffer (25 ps).
The partitions' time is the arrival at their ``clk`` pins plus the ``max_clock_tree_path`` and ``min_clock_tree_path`` tables of the view, read at the tap's slew.

.. list-table::
   :header-rows: 1

   * - group
     - delay buffers
     - SS (ps)
     - FF (ps)
   * - partitions
     - 0
     - 541.1
     - 334.8
   * - ungated registers
     - 1
     - 542.9
     - 332.2
   * - gates of egress ports 0 to 3
     - 2, 2, 2, 1
     - 540.6 to 546.6
     - 331.7 to 335.1

These are estimated wires.
Routed and extracted, the top's registers average 464.8 ps at SS and 270.4 ps at FF, and the partitions' registers about 470 and 274 ps (``6_final_clock.rpt`` and the partition's own clock report).
The port registers lie within 7.7 ps of the mean at SS and 5.6 ps at FF, against a window of 47.6 ps.

Hold repair
-----------

The first hold repair stopped at the tool's cap of a fifth of the cells with 5,270 ends failing and the worst at -25 ps.
Most were the ingress inputs, whose zero minimum input delay counts from the mean clock arrival while the 5% derates split that arrival by about 34 ps at FF, and the scan links between leaf clusters.
The cap is raised to 40%, and the kit's ``HB`` hold cells, barred with the other weak cells, are allowed during hold repair only.
That halved the count.

.. list-table::
   :header-rows: 1

   * - attempt
     - hold buffers
     - worst hold (ps)
   * - ``BUFx2`` only, cap 20%
     - 11,630 (cap reached)
     - -25.3
   * - ``HB`` cells allowed, cap 40%
     - 5,664 at the tree, 12,897 hold cells in the final netlist
     - +11.3

Paths of one hop between the levels get their capture pins' hold uncertainty raised by 20 ps during repair, for 30 ps of margin against the 10 ps of every other path.

Constraint fix
--------------

The first setup repair chased ``scan_en`` into the ``pclk`` flops at -182 ps, because the clock-crossing bound held it to one core period.
Implementation runs now give that path the same ten core cycles as the rest of ``scan_en``.
Sign-off holds ``scan_en`` by case analysis and is not touched by this.
