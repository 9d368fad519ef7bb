Spare cells at both levels
==========================

Both levels were built again to final with spare cell groups placed after global placement, as described in the plan, section Spare cells.
The runs started from a copy of the release 1.1 build, so every stage from synthesis on was rerun at both levels with ``THREADS=4``.
Figures of release 1.1 are from that build's own reports.

Spares
------

Every spare placed survived to the final layout, and every group is complete at both levels.

.. list-table::
   :header-rows: 1

   * - type
     - partition
     - top
   * - ``nand2``
     - 92
     - 92
   * - ``nor2``
     - 92
     - 46
   * - ``inv``
     - 138
     - 92
   * - ``aoi22``
     - 92
     - 46
   * - ``oai22``
     - 46
     - 92
   * - ``xor2``
     - 46
     - 46
   * - ``buf``
     - 46
     - 92
   * - ``hb1``
     - 46
     - 46
   * - ``sdfh``
     - 46
     - 46
   * - ``tiehi``, ``tielo``
     - 46 each
     - 46 each
   * - total
     - 736 in 46 groups
     - 690 in 46 groups

At the top, 44 spare flops are on ``clk`` and 2 on ``pclk`` (the APB bridge's group and the command FIFO's group).

Reach
-----

``make check-spares`` measures the distance from every standard cell to the nearest complete group on the final DEF::

  level srb_partition
  standard cells 70181
  distance to the nearest complete group: median 9.1 um, most 19.8 um (output5751 at 139.6 141.2)
  cells beyond 24.0 um: 0
  spare reach srb_partition: PASS

  level srb_top
  standard cells 66375
  distance to the nearest complete group: median 13.8 um, most 26.2 um (_067282_ at 382.7 214.9)
  cells beyond 30.0 um: 0
  spare reach srb_top: PASS

The farthest cells lie within 0.3 um of the grid's geometric figures (19.9 and 26.5 um).

The check was shown to fail by ``make spare-faults`` and ``make top-spare-faults`` (``tests/spare_faults.sh``), which drop groups 0 to 9 from a copy of the final DEF, and every spare flop from another::

  fault groups_removed: failed as it must
    distance to the nearest complete group: median 10.2 um, most 64.7 um (_072242_ at 25.6 5.7)
    cells beyond 24.0 um: 5933
  fault flops_removed: failed as it must
    incomplete groups 0 (no sdfh); 1 (no sdfh); ...
    cells beyond 24.0 um: 70181
  spare_faults: all 3 cases right

At the top, the first fault left 9,732 cells beyond 30 um (most 63.8 um).
The first try of the fault script passed the mix to the check unquoted, and all three cases, the good DEF included, were reported wrong.
The script now passes the command through ``eval``.

Timing and area
---------------

Slack is from each level's final stage report (setup at SS, hold at FF).
Hold cells are counted by ``scripts/hold_cells.tcl``, clock buffers by ``scripts/cell_mix.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition
     - top 1.1
     - top
   * - setup slack, ps
     - +20.4
     - +17.5
     - +126.8
     - +119.4
   * - hold slack, ps
     - +12.2
     - +12.3
     - +16.5
     - +10.1
   * - cells (no taps or fill)
     - 70,213
     - 70,917
     - 70,077
     - 67,065
   * - cell area, um2
     - 21,708 (69%)
     - 21,819 (69%)
     - 138,573 (76%)
     - 138,435 (76%)
   * - placed utilization (floorplan check)
     - 67.3%
     - 67.6%
     -
     -
   * - hold cells
     - 3,491
     - 3,478
     - 9,085
     - 4,916
   * - clock buffers, mean levels
     - 451, 6.68
     - 463, 6.62
     - 982, 13.04
     - 924, 12.41
   * - clock skew, all registers, SS and FF, ps
     - 24.4, 19.0
     - 26.4, 19.9
     -
     -

Both levels' router and DRC reports are clean, and the partition keeps its 576 signal pins.
The top's hold cells fell from 9,085 to 4,916, mostly at partition pins and other registers, and its hold slack from +16.5 to +10.1 ps, which is still at the 10 ps margin.
The top was rebuilt on the new partition's views, and its clock arrives about 10 ps earlier at SS (mean 508.6 against 519.3 ps).
The share of this change that is due to the spares and the share due to the rebuilt partition views were not separated.

Flat timing of the routed top (``make top-flat-timing``) meets setup and hold at both corners (worst +17.5 ps at SS, +10.3 ps hold at FF).
The one-hop hold between the levels at FF is at least 36.3 ps on inputs and 42.0 ps on outputs, above the 30 ps target but below release 1.1's 50.9 and 53.5 ps.

Clock tree and scan
-------------------

The spare flops joined the trees, and the top's clock report counts them (15,969 ``clk`` and 254 ``pclk`` pins, 44 and 2 more than in release 1.1).
The partition's skew over all 12,148 registers is 26.4 ps at SS, within its 30 ps target.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - pass at both levels (keep-out empty, channels 11.968 um, 9 chains with all 16,217 scan flops)
   * - ``make check-scan``
     - pass, 8 chains of 1,518 and 1,519 flops
   * - ``make top-check-scan``
     - pass, 9 chains (``clk`` 1,995 and 1,996 top flops, ``pclk`` 251)
   * - sign-off structure and crossings, partition
     - pass (6 of 6 and 2 of 2 items)
   * - sign-off structure and crossings, top
     - pass (7 of 7 and 7 of 7 items)

Partition chain 7 now ends on ``spare_39_sdfh_0``.

Not checked
-----------

The full sign-off of either level, equivalence, the hand-off and power were not run on this build.
``make check-spares`` was not yet run inside a whole CI or ``make signoff`` run, only by itself.
The idle power of the spare flops' clock pins is therefore not measured.
