Partition scan chains
=====================

The partition's 12,098 SDFH flops are stitched into eight chains on ``clk`` after placement (stage ``3_2_stitch``).
The flops are cut into eight vertical strips of equal count, one a chain, and each strip is walked in columns of about 100 flops, south and north in turn, so that every chain starts and ends near its pins on the north edge.
``scan_in[c]`` gets a ``BUFx4`` and the first flop's SI, and the port buffer of ``scan_out[c]`` leaves its tie cell and takes the last flop's QN.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - first
     - last
   * - 0
     - 1,512
     - ``input_header[12]``
     - ``input_data[55]``
   * - 3
     - 1,513
     - ``u_egress.awaiting[177]``
     - ``beat_data[199]``
   * - 7
     - 1,513
     - ``gen_bank[1].u_queue.slots[6][234]``
     - ``gen_bank[1].u_bank.gen_lane[6].u_lane.align_small[26]``

The other five chains have 1,512 flops.
The partition has one clock and no synchronizer, so neither rule of the stitching (one clock a chain, no chain ending on a synchronizer's first stage) had to move a flop.

Shift test
----------

``make check-scan`` simulates the final netlist with cells built from the slow Liberty functions and shifts a random pattern of 3,090 bits through every chain.
Every SDFH stage inverts, so the bench expects each bit after as many cycles as the chain has flops, inverted when that count is odd.
The kit's own Verilog models were not used, because their flops take D and CLK only through the delayed nets of their specify blocks.

On the final netlist, after the clock tree and about 4,970 hold buffers::

  chain 3: 1513 flops, 1577 bits checked
  chain 7: 1513 flops, 1577 bits checked
  scan shift passed on 8 chains

With the SI of one flop in chain 4 tied low in a copy of the stitched netlist, the test fails as it must::

  chain 4 cycle 1513: scan_out 1, expected 0
  ERROR: scripts/scan/scan_shift_tb.sv:100: scan shift failed with 820 wrong bits

The test runs in about 40 s.
Capture, and scan paths at speed, are not tested.
