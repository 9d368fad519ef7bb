Power recovery in the layout
============================

Release 1.0.1 stitched the scan chains after placement, before the clock tree existed.
Each chain walked columns of about 100 flops, so consecutive flops often sat under different leaf buffers or clock gates.
Every such link needs hold cells, because the capture clock can arrive later than the launch clock and the scan link itself is short.
These links were the largest class of hold cells at both levels.

Change
------

The chains are now stitched again in the clock tree stage, right after the tree is built and before any repair (``scripts/scan_order.tcl``, sourced by both ``cts.tcl``).

- A cluster is the set of flops on one leaf net.
  Leaf nets are found after the tree is built, so a cluster is the flops of one leaf buffer, or of one gate where the gate drives its flops directly.
- The chains of one clock share their flops.
  Clusters are sorted into vertical strips by their centres, one strip a chain, and each strip is walked in columns, south and north in turn.
  Inside a cluster the flops are taken by nearest neighbour.
- The joined order is cut again at the old chain lengths, so a chain boundary splits at most one cluster.
  Each chain keeps its clock, its head, its scan-out pin and its length, and ``scan_chains.txt`` of the stitch stage stays valid for the shift tests.
- A chain still never ends on a synchronizer stage.
- The repair that follows sees the final order, and the stage writes ``4_cts_scan.rpt`` with the crossings of each chain before and after.

No lockup latches were added.
The remaining crossings are few enough for hold cells, and a latch would bring a cell type that neither the shift test nor the equivalence check has met.

Cluster crossings (links between two leaf nets) fell as follows:

==========  =============  ============
level       1.0.1          this change
==========  =============  ============
partition   3,530          305
top         5,396          640
==========  =============  ============

Results
-------

Both levels were rebuilt from the 1.0.1 build.
The partition reran from the clock tree stage.
The top reran from synthesis, because the partition's views changed.
Hold cells are instances named ``hold*`` in the routed database, grouped into chains as in the record Hold repair at the top (``scripts/hold_cells.tcl``).
The classes here are coarser than in that record: scan links (every load is an ``SI`` pin), ports, macro and partition pins, and the remaining register paths.

Hold cells, partition:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0.1 chains
     - 1.0.1 cells
     - 1.0.1 um2
     - new chains
     - new cells
     - new um2
   * - scan links
     - 1,917
     - 2,429
     - 201.8
     - 93
     - 120
     - 9.5
   * - macro pins
     - 858
     - 1,852
     - 147.6
     - 871
     - 1,906
     - 151.7
   * - registers, other
     - 758
     - 884
     - 70.3
     - 757
     - 1,051
     - 83.8
   * - total
     - 3,533
     - 5,165
     - 419.7
     - 1,721
     - 3,077
     - 245.0

Hold cells, top:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0.1 chains
     - 1.0.1 cells
     - 1.0.1 um2
     - new chains
     - new cells
     - new um2
   * - scan links
     - 3,286
     - 3,361
     - 234.2
     - 1,024
     - 1,050
     - 70.7
   * - partition pins
     - 513
     - 542
     - 35.2
     - 558
     - 596
     - 39.5
   * - ports
     - 260
     - 264
     - 23.0
     - 177
     - 177
     - 13.9
   * - registers, other
     - 1,020
     - 1,053
     - 72.5
     - 687
     - 691
     - 46.0
   * - total
     - 5,079
     - 5,220
     - 364.9
     - 2,446
     - 2,514
     - 170.1

Scan-link hold cells fell to 5% of 1.0.1's in the partition and to 31% at the top, against a target of half.
The top's remaining scan links include those into the registers that capture a partition output, which keep the raised one-hop hold margin during repair.

Other figures, from the routed databases (``scripts/cell_mix.tcl``), the clock reports (``6_final_clock.rpt``, extracted) and sign-off with ``--only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.0.1
     - partition new
     - top 1.0.1
     - top new
   * - cells (no tap or fill)
     - 73,286
     - 71,141
     - 66,480
     - 64,239
   * - RVT, LVT, SLVT (%)
     - 82.43, 13.03, 4.55
     - 83.80, 12.55, 3.64
     - 92.48, 5.33, 2.19
     - 92.56, 5.80, 1.64
   * - clock buffers
     - 360
     - 360
     - 590
     - 735
   * - clock levels to a register, mean and most
     - 5.49, 6
     - 5.49, 6
     - 10.20, 11
     - 10.60, 11
   * - mean insertion at SS, FF (ps)
     - 242.2, 137.6
     - 243.6, 138.6
     - 450.4, 261.7
     - 459.6, 267.9
   * - register arrival spread at SS, FF (ps)
     - 18.4, 13.1
     - 14.6, 13.5
     - 24.0, 17.4
     - 36.5, 21.4
   * - routed repair, setup and hold (ps)
     - +28.6, +12.4
     - +21.6, +12.6
     - +122.7, +10.1
     - +110.5, +10.0
   * - sign-off setup at SS (ps)
     - +28.2
     - +32.2
     - +119.9
     - +118.5
   * - sign-off hold at SS, FF (ps)
     - not read, +12.2
     - +26.0, +10.1
     - not read, +8.7
     - +18.2, +4.5

The partition's tree is unchanged, because the order is set after the tree is built.
The top's tree differs because the top was placed again from a new synthesis netlist, and its stage repair added clock buffers.
The top's worst hold at FF is an ingress input (``ingress2_data[4]`` into ``g_ingress[2].u_ingress_port.head_data[4]``), not a scan link.

Both shift tests pass on the new netlists (``make check-scan``: 8 chains, ``make top-check-scan``: 9 chains).

With the data register gates
----------------------------

The RTL of the data register gates (``b390a14``) was taken, and both levels were rebuilt from synthesis with the new order.
Sign-off ran with ``--only slack,electrical`` on both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cluster crossings, stitched and ordered
     - 4,450, 342
     - 6,202, 677
   * - hold cells: scan links, macro or partition pins, ports, registers, total
     - 319, 2,123, 72, 977, 3,491
     - 1,380, 2,525, 2,448, 4,226, 10,579
   * - routed repair, setup and hold (ps)
     - +20.3, +12.2
     - +97.5, +10.1
   * - clock buffers, levels mean and most
     - 451, 6.68, 9
     - 966, 11.79, 19
   * - RVT, LVT, SLVT (%)
     - 80.97, 14.01, 5.02
     - 91.04, 6.49, 2.47
   * - clock gates whose ``SE`` reaches ``scan_en`` through buffers and inverter pairs
     - 15 of 15
     - 28 of 28
   * - sign-off setup at SS, hold (ps)
     - +32.0, +11.7
     - +82.8, +9.3
   * - sign-off electrical
     - pass
     - fail, 2 pins

Scan-link hold cells stay under half of 1.0.1's at both levels (13% and 41%), and both shift tests pass.
The top's other classes grew, because the balance of its gated trees holds at SS only.
Every gate now has its own group of delay buffers ahead of its clock pin, and the groups meet within 22 ps at SS (673 to 695 ps) but spread from 415 to 457 ps at FF, with the ungated registers earliest.
Paths from the ungated registers and the ingress ports into the gated ones therefore need hold cells at FF.
Insertion at the top rose from about 535 ps to 690 ps at SS.
The top fails sign-off's electrical check on two delay buffers of the gate balance (``clk_delay10614/A`` at 331.6 ps and ``clk_delay10549/A`` at 329.3 ps against 320 ps, at SS).
The routed repair had left one pin over its limit in 1.0.1 as well, but that pin passed sign-off.
The balance should weigh FF as well, or group gates of similar delay behind a shared tap, before this RTL is signed off.

Threshold voltage and size
--------------------------

The router's power recovery (``repair_timing -recover_power 100``) was tried in four ways on the partition and not kept:

- After the clock tree with a margin of 30 ps, above the 25.5 ps of slack, the call ran as a setup repair and was taken back.
- After the clock tree with a margin of 20 ps it resized 5,156 cells, but the setup repair at global route sizes every cell again (8,250 resized), and SLVT and LVT ended higher than in 1.0.1 at that stage (4.89% and 14.93% against 4.59% and 13.15%).
- With LVT and SLVT barred during the call, the clock stage had 4.81% SLVT, and the global route repair raised it to 7.04%.
- At global route, after its setup repair, with margins of 15 ps and 20 ps, with and without the bar, the call changed no cell.

SLVT shares are lower than in 1.0.1 at both levels (3.64% and 1.64%, limit 28%), as a side effect of the new builds and not of a recovery step.

Clock tree trials
-----------------

Two partition trees with larger leaf clusters (``-sink_clustering_size 64 -sink_clustering_max_diameter 80``) were taken to global route in a side folder, the second also with ``-max_sink_slew 60``:

.. list-table::
   :header-rows: 1

   * - figure
     - kept tree
     - larger clusters
     - larger clusters, slew bound
   * - clock buffers
     - 360
     - 290
     - 371
   * - clock levels, mean and most
     - 5.49, 6
     - 5.00, 5
     - 5.37, 6
   * - latency and skew at the tree (ps)
     - 256.3 to 268.7, 12.5
     - 250.8 to 267.7, 16.9
     - 242.2 to 261.3, 19.1
   * - largest register clock slew at the tree (ps)
     - 45.1
     - 64.0
     - 48.8
   * - hold cells at global route
     - 3,077 (1,906 at macro pins)
     - 2,082 (1,091 at macro pins)
     - 2,649 (1,601 at macro pins)
   * - setup, hold at global route (ps)
     - +20.7, +10.2
     - +20.2, +10.6
     - +23.4, +10.2
   * - global route overflow
     - 0
     - 1
     - 0

Neither was kept.
The first left one overflow, and its register clock slew of 64 ps at SS leaves the sign-off bound of 60 ps at TT unconfirmed.
The second keeps the slew but has more clock buffers than the kept tree, and it was neither routed nor signed off.
Both cut the hold cells at the SRAM pins, which is worth a routed run with the slew bound.

Checks
------

- ``scripts/hold_cells.tcl`` and ``scripts/cell_mix.tcl`` stop with an error on a missing database (``no such database: build/nothing.odb``, exit 1), and the first also on a hold chain without a source or load.
- ``scripts/scan_order.tcl`` stopped on the 1.0.1 clock stage database, whose scan links already carry hold buffers: ``scan_out[0]: the chain starts at net9817, which no scan input buffer or partition drives`` (exit 1).

Not checked
-----------

- Power was not measured, since sign-off ran only its slack and electrical checks.
- The full sign-off, the equivalence checks and the hand-off were not run on the new layouts.
- The power of the gated layouts was not measured, and the slew failure at the top is not mended.
- The ``SE`` check on the gates was run by hand and is not part of the repository. Its first version stopped at the inverters of the ``scan_en`` tree and reported all 15 partition gates as unconnected.
- The hold slack of 1.0.1 at SS was not read again.

The clock gates' own tree at the top
------------------------------------

With the 68 data register gates, the top has 28 clock gates along the whole spine, and their clock pins hung on one unbuffered net from the gates' tap at the spine's centre.
That net reached the gates about 150 ps later than the register tree at SS (pass 0 of the balance: gated groups 479 to 685 ps, registers 426 ps, partitions 567 ps), so the balance delayed every other group to the latest gate, to about 690 ps, with up to 11 delay buffers in a row.
The gated groups then spread 42 ps at FF, the top's hold cells doubled, and two delay buffers missed the 320 ps slew bound at SS, which failed sign-off's electrical check.

The gates' clock pins now get a tree of their own from the tree builder, like the register tap and the nets behind the gates (``flow/top/cts.tcl``).
The figures below are from the routed top of ``c2be40e`` (``make top-final``), with the hold cells counted by ``scripts/hold_cells.tcl`` and the cell mix by ``scripts/cell_mix.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - top 1.0.1
     - gates on one net
     - gates on their own tree
   * - group arrivals after the balance, SS (ps)
     -
     - 673 to 695
     - 584 to 606
   * - group arrivals after the balance, FF (ps)
     -
     - 415 to 457
     - 347 to 369
   * - delay buffers
     -
     - 122
     - 60
   * - hold cells: scan links, ports, partition pins, other
     - 3,361, 264, 542, 1,053
     -
     - 1,416, 2,166, 2,435, 3,068
   * - hold cells in all
     - 5,220
     - 10,579
     - 9,085
   * - clock buffers, clock levels to a register (mean, most)
     - 590, 10.2, 11
     -
     - 982, 13.0, 15
   * - setup and hold after the routed repair (ps)
     - +122.7, +10.1
     - +97.6, +10.1
     - +126.8, +16.5

Scan-link hold cells stay at 42% of release 1.0.1's.
The other classes grew, because every gated group is balanced to the others in steps of one delay buffer (24.1 ps at SS), so the 28 gated trees and the register tree land up to 22 ps apart at FF, where the single register tree of release 1.0.1 was held to 30 ps of skew inside by the tree builder.
The ingress data inputs (1,120 bits into the head and skid registers) and the paths between the crossbar, the stations and the partitions each need a hold cell or two where their capture group lands late.

A finer step was tried and not kept: ``BUFx2`` as the delay buffer (14.0 ps a step) left the groups 590 to 630 ps apart at SS after the three balance passes, with 8,829 hold cells, so the spread at SS grew while the hold cells fell by 3%.
The next steps are a target per group (capture groups of the ingress inputs one step early) and a balance that weighs FF as well as SS; neither was tried.

The clock network itself draws far less than in release 1.0.1, because most of it sits behind the gates (run record Power breakdown).
The tree has more buffers and levels than before, so the aim of a smaller tree is not met at the top.

The top's port-register clock report
------------------------------------

The first release run of the gated design failed its ``top-clocks`` part: ``scripts/top_clock_report.tcl`` counted the clock pins of every cell that a data port reaches, and the head and skid gates of the ingress ports take ``ingressN_valid`` on their enables.
Their clock pins sit ahead of the gated trees, so the input group reached down to 345.6 ps against a mean of 519.3 ps at SS (173.8 ps off, window 47.6 ps)::

  clk    SS       inputs      2260     345.6     519.3     530.6     173.8      47.6

A gate captures no port data, and its enable is timed by the gating check at the gate's own clock pin, so the report now leaves clock gates out of both groups.
On the same layout the input group then lies within 15.1 ps at SS and 8.8 ps at FF (2,252 pins), and with ``CLOCK_WINDOW_PS=10`` the report still fails (``3 port register groups lie outside their window``, exit 1).
