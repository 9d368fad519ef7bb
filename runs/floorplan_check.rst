Top floorplan check
===================

``make check-floorplan`` now holds the routed top (``build/srb_top/6_final.def``) to its floorplan, besides the placed partition as before.
The check reads its limits from the top floorplan script (die, spine, keep-out, M5 pitch, pin bands and layers, partition places, supply nets), ``flow/top.mk`` (chains behind the last partition), the SDC's scan ports (the clock of each chain) and the locked limits (top signal and supply layers).
The 12 um channel limit is the only figure the script holds itself, because no setting carries it.
The run was on the current build of both levels, the top routed from M2 as signed off in the third pass, with the check of ``d1ef9b7``.

Routed top
----------

``make check-floorplan`` took 57 s, 27 s of it for the top.
Every rule holds::

  note: keep-out x 0 to 40, y 177 to 217 um: 0 instances, rows or shapes on M1 to M7 inside, rows 407
  note: M3 supply shapes over x 0 to 40 stop at y 176.864 and restart at 217.066, 0 reach inside
  note: channels channel between the south pair 11.968, channel between the north pair 11.968, west gap 0.000, east gap 0.032, south gap 0.000, north gap 0.000 um (limit 12)
  note: signal nets 76411 on M1 to M7
  note: scan chains 9 (chain:clock:flops) 0:clk:1990 1:clk:1990 2:clk:1990 3:clk:1991 4:clk:1990 5:clk:1990 6:clk:1990 7:clk:1991 8:pclk:249, scan flops 16171, on chains 16171
  check_floorplan_top: passed
  check_floorplan: passed

.. list-table::
   :header-rows: 1

   * - rule
     - measured
   * - keep-out, M1 to M7
     - nothing inside; nearest supply shape a VDD M1 rail 0.018 um east of it, nearest signal shape an M3 wire of ``ingress2_data[191]`` 0.019 um south of it
   * - M3 straps over the keep-out's width
     - VDD 144.436 to 176.864 and 217.336 to 249.764 um, VSS 144.166 to 176.594 and 217.066 to 249.494 um
   * - west pins, band north of the keep-out (217 to 252 um)
     - 566 (``clk``, ``rst_n``, ingress 0 and 1) at 217.088 to 251.928 um
   * - west pins, band south of the keep-out (142 to 177 um)
     - 564 (ingress 2 and 3) at 142.080 to 176.928 um
   * - east pins, spine (142 to 252 um)
     - 1,080 egress pins at 145.664 to 248.864 um
   * - north pins, over the channel (224 to 235.968 um)
     - 103 APB, scan and test pins at 224.000 to 235.936 um
   * - south edge
     - no signal pin
   * - partitions
     - ``u_partition0`` and ``u_partition2`` R0 at y = 0, ``u_partition1`` and ``u_partition3`` MX at y = 252, x = 0 and 235.968 um
   * - channels and gaps
     - 11.968 um between the columns, 0.032 um to the east edge, 0 elsewhere
   * - layers
     - signal wiring on M1 to M7, VDD and VSS alone on M8 and M9
   * - scan
     - 9 chains as the SDC names them, every flop clocked by its chain's clock, all 16,171 scan flops on a chain

The chains are traced from ``u_partition3/scan_out[0..7]`` and from the ``scan_in[8]`` port through ``SI`` and ``QN`` and any buffers between them.
Each flop's clock is traced back through buffers, inverters and clock gates to a port.

Bad copies
----------

``make top-floorplan-faults`` edits one line of a copy of the DEF for each fault and requires the check to fail with the expected message.
It took 3 min 34 s::

  original: passed
  fault instance_in_keepout: failed as it must
    FAIL: in the keep-out: instance _045050_ (INVx1_ASAP7_75t_R) at (20.034, 197.100)
  fault pin_on_south_edge: failed as it must
    FAIL: pin egress0_cell[0] is on the bottom edge at 299.966 to 300.035 um, wanted right 142 to 252
    FAIL: 1 signal pins on the south edge, such as ['egress0_cell[0]']
  fault partition_moved: failed as it must
    FAIL: u_partition2 is at (234.912, 0.000), the floorplan places it at (235.968, 0.000)
    FAIL: u_partition2 is neither at x = 0 nor flush with the east edge
  fault partition_turned: failed as it must
    FAIL: u_partition1 is N, the floorplan places it MX
    FAIL: u_partition1 at the north edge is N, not MX
  fault signal_wire_on_m8: failed as it must
    FAIL: 1 signal nets have wires or vias on M8, such as ['_002386_']
  fault strap_in_keepout: failed as it must
    FAIL: in the keep-out: supply VSS on M3 at (1.305, 210.000) (1.395, 249.494)
  floorplan_faults: every fault failed the check, the original passed

A missing chain file and a DEF cut short both fail the check as unreadable (``FAIL: cannot read the inputs``).

Supply pins
-----------

The first run found VDD and VSS pin shapes on M1, M2 and M7 at the die's edges, where the rails and the partitions' M7 straps end, M7 among them on the south edge.
The block is fed from the switch's bumps on M9, so the floorplan now keeps supply pins on M8 and M9 only, and the check fails a supply pin on a signal layer.
On the DEF of the first run it fails as it must::

  FAIL: supply pins on signal layers: ['VDD on M1', 'VDD on M2', 'VDD on M7', 'VSS on M1', 'VSS on M2', 'VSS on M7']

The top rebuilt with the change passes, with 62 M8 and 11 M9 pin shapes on each supply, and a seventh fault (a VDD pin shape moved from M8 to M7) joins the bad copies.

Open points
-----------

- The check traces each chain from its head but does not follow the last flop to its ``scan_out`` gate; ``make top-check-scan`` shifts every chain end to end.
- The moved partition stays within the channel limit (10.944 um), so only the origin and flush rules catch it.
