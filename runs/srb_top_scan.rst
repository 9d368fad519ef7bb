Top scan chains
===============

This run swaps the top's flops for their scan twins, stitches the nine chains by location and shifts every chain in simulation.

Swap and stitch
---------------

Every ``DFFHQN`` of the top becomes the ``SDFH`` of the same drive and threshold right after the floorplan, with ``SE`` on ``scan_en``.
The six clear flops of the two reset synchronizers stay as they are (``2_2_scan.rpt``)::

  swapped flops   16171
  scan flops      16171
  kept flops      6
  stray flops     0

After global placement the ``clk`` flops are cut into eight vertical strips of equal count, each walked in columns, and strip ``c`` is hung behind ``u_partition3/scan_out[c]``.
The ``pclk`` flops form chain 8 behind a new buffer on ``scan_in[8]``.
The chain ends take the port buffers of ``scan_out``, and the tie cell that fed them is removed.
No chain ends on a synchronizer's first stage, and none mixes clocks (``3_2_stitch.rpt``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - top flops
     - with the four partitions
   * - 0 to 7
     - ``clk``
     - 1,990 or 1,991
     - 8,038 to 8,043
   * - 8
     - ``pclk``
     - 249
     - 249

Shift test
----------

``make top-check-scan`` simulates the routed netlist with both clocks at 10 ns and each partition as a shift register of its routed chain lengths.
Random bits run for twice the longest chain plus 64 cycles, and every bit that leaves a chain is compared, inverted where the chain has odd length::

  chain 0: 8038 flops, 8112 bits checked
  chain 8: 249 flops, 15901 bits checked
  scan shift passed on 9 chains

It took 14 s.
With chain 3 listed one flop longer than stitched, the same test failed with 4,034 wrong bits, as it must.

After shifting, the test drops ``scan_en`` and expects every ``scan_out`` low, as in the RTL.
The first stitch wired each chain's last flop straight to its port buffer and failed this (``scan_out 011111010 with scan_en low``), which is also what failed the bench on the netlist at sign-off.
Each chain now ends on an AND with ``scan_en`` ahead of its port buffer, and the test passes.
The stitch also keeps the second stage of every synchronizer off a chain's end, since sign-off's crossing check found chain 8 ending on one.
The partitions' own chains are not simulated flop by flop here, which the partition's test does.
