Interface
=========

Montgomery-SRB sums contributions of sixteen BF16 values into cells of sixteen FP32 partial sums.
A contribution names its cell and the number of contributions that the cell expects.
When the last one has arrived, the sum is rounded to BF16 and offered on the egress port that the last contribution names.
Everything in this document can be seen at the ports of ``srb_top`` and is what the testbench checks, except the ingress latency, which ends at an SRAM write (section Latency and throughput), and the cycles in which the clock gates are closed (section Clock gating).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 952 ps (1.05 GHz)
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released synchronously inside while ``test_mode`` is low
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``, may stop while no access is in progress
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released synchronously inside while ``test_mode`` is low

In functional use both resets must stay low for at least 1 ns.
Section Scan and test gives the rule with ``test_mode`` high.
Every register samples on the rising edge of its clock.

Ingress ports
-------------

There are four ingress ports, ``ingress0_`` to ``ingress3_``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ingressN_valid``
     - in
     - a contribution is offered
   * - ``ingressN_ready``
     - out
     - the port takes the contribution in this cycle if ``valid`` is high; driven by a register
   * - ``ingressN_header[23:0]``
     - in
     - ``{reserved[2:0], egress_port[1:0], count[7:0], cell[10:0]}``
   * - ``ingressN_data[255:0]``
     - in
     - sixteen BF16 values, element ``e`` in bits ``[16e+15:16e]``

A contribution is taken on a rising edge at which ``valid`` and ``ready`` are both high.
``valid`` may rise and fall freely, and ``ready`` may be low for any number of cycles.
The reserved bits are ignored.
``count`` is the number of contributions that the cell expects in this round, 1 to 255.
``egress_port`` names the egress port for the finished cell, as set out in section Cell rounds.

Cell address map
^^^^^^^^^^^^^^^^

The block holds 2,048 cells in four partitions of two banks.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - partition
     - bank
     - row
     - out of range
   * - 2
     - ``cell[1:0]``
     - ``cell[2]``
     - ``cell[10:3]``
     - never
   * - 1
     - ``cell[1:0]``
     - none
     - ``cell[9:2]``
     - ``cell[10]`` high

Cell rounds
^^^^^^^^^^^

A cell is idle after reset.
The first contribution to an idle cell starts a round, stores its own values widened to FP32 and records ``count``.
Each later contribution of the round adds its values into the stored FP32 sums, element by element.
The round completes with its ``count``-th contribution, and the finished cell goes to the egress port that this contribution names.
The ``egress_port`` of the earlier contributions of the round is ignored.
The cell then awaits egress, and is idle again once its sum has been read out for egress.

Contributions from one ingress port are summed in the order in which the port took them.
Contributions to one cell from different ports are summed in an order that the block chooses, and the order is free.
If such contributions name different egress ports, the round's egress port therefore depends on that order.
A contribution to a cell whose completed sum still awaits egress is held until that sum has been read out, and then starts the next round.
Held contributions keep their order, so rounds never mix.
A count of 1 completes the round with its first contribution.

Errors
^^^^^^

A contribution in error is dropped, counted in a register, sets ``DROPPED`` in ``STATUS`` (revision 2), and leaves the cell as it was.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - register
   * - ``count`` is 0
     - dropped
     - ``ERR_COUNT_ZERO``
   * - ``count`` differs from the count of the round in progress
     - dropped
     - ``ERR_MISMATCH``
   * - cell out of range (``BANKS`` = 1 only)
     - dropped
     - ``ERR_RANGE``

A dropped contribution is still taken at the ingress port.
A contribution that fits more than one case is counted once.
At ``BANKS`` = 1 a contribution to a cell out of range is counted in ``ERR_RANGE`` whatever its count, 0 included.
A count of 0 is counted in ``ERR_COUNT_ZERO``, also while a round of the cell is in progress.
The count check is made in the order in which the cell's contributions are summed.

Egress ports
------------

There are four egress ports, ``egress0_`` to ``egress3_``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``egressN_request``
     - out
     - at least one finished cell waits in the port and no grant has claimed it; driven by a register
   * - ``egressN_grant``
     - in
     - claims one waiting cell
   * - ``egressN_valid``
     - out
     - a finished cell is on ``cell`` and ``data`` in this cycle
   * - ``egressN_cell[10:0]``
     - out
     - the cell's address
   * - ``egressN_data[255:0]``
     - out
     - sixteen BF16 values, element ``e`` in bits ``[16e+15:16e]``

A grant that is high in a cycle in which ``request`` is high claims one cell.
That cell is delivered with ``valid`` high for exactly one cycle, launched by the first rising edge after the one that samples the grant.
The egress latency is therefore 1 cycle, and it is the same for every partition and bank.
A grant in a cycle in which ``request`` is low claims nothing and gets no beat.
Grants may be given in consecutive cycles, and each one that claims a cell gets its own beat.
``cell`` and ``data`` are zero in cycles in which ``valid`` is low.

Each finished cell is delivered exactly once, on the egress port of its round.
The order of cells on one port is free.
A port holds up to eight finished cells.
When its grants are held off, finished cells back up into the partitions, and contributions that would finish another cell for that port stop being taken, in the end at the ingress ports.
Other contributions to a bank that has stopped this way, and those behind them at the same ingress ports, stop as well.
Nothing is dropped.
Starting from an idle block with one egress port's grants held off, an ingress port that offers distinct cells with a count of 1, all for that egress port and one bank of one partition, has exactly 27 of them taken before its ``ready`` stays low.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - design value
     - limit
   * - ingress latency: from the edge that takes a contribution to the edge that writes the last half of its sum into the bank's SRAM, without contention
     - 10 cycles
     - 11 cycles, equal for every partition and bank
   * - ingress latency at the ports: from the edge that takes a count-1 contribution to the edge that raises its egress ``request``, without contention
     - 21 cycles, in every partition and bank
     - none of its own
   * - egress latency: from the edge that samples a claiming grant to the edge that launches ``valid``
     - 1 cycle
     - 8 cycles, equal for every partition and bank
   * - sustained rate, with eight contributions per cell and one cell in flight in every bank, all grants given
     - 8 cells in 17 cycles while no two ingress ports offer contributions to one partition in the same cycle, otherwise about 24 (below)
     - 8 cells in 17 cycles

The sustained rate holds for orders of arrival in which the four ingress ports never offer contributions to the same partition in the same cycle, for example each port walking the eight banks in step, starting one partition apart.
Each ingress port offers only its head contribution to the crossbar, so a head that waits for a partition that another port is using holds back the contributions behind it, even those for idle partitions.
With a random order of each round's eight cells on every port the block completes eight cells every 24.1 cycles, and with the ports' walks one cycle apart every 20 to 24 cycles (``make rate``).
With one bank per partition the rate is 8 cells in 34 cycles for walks in step and 34.1 for a random order.
For these orders the limit is not met.

The ingress latency ends at the bank's SRAM write, which the ports do not show.
The second row gives the path from the ingress port to the egress ``request``, which the ports do show.

Number formats
--------------

A BF16 contribution widens to FP32 exactly, by appending sixteen zero bits.

The bank adds in FP32 with these rules:

- A subnormal input, from a contribution or from the stored sum, counts as zero of its sign.
- The exact sum is rounded to 24 significant bits, to nearest with ties to even, as if the exponent range were unbounded.
- A rounded magnitude below 2\ :sup:`-126` becomes zero, with the sign of the exact sum.
- A rounded magnitude of 2\ :sup:`128` or more becomes infinity of its sign.
- An exact sum of zero is +0, unless both inputs are -0.
- Infinity plus a finite value is that infinity. Infinities of opposite signs give the quiet NaN ``0x7FC00000``.
- Any NaN input gives ``0x7FC00000``.

The first contribution of a round is stored as its widened values, after subnormals are flushed to zero of their sign.

A finished FP32 sum is rounded to BF16, to nearest with ties to even on bit 16.
A NaN becomes ``0x7FC0``, infinities stay infinities, and a value that rounds past the largest BF16 becomes infinity.

APB registers
-------------

The APB port is APB3 on ``pclk``, with a 12-bit address and 32-bit data.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_paddr[11:0]``
     - in
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid when ``apb_pready`` is high; zero otherwise
   * - ``apb_pready``
     - out
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - the access ended with an error; valid when ``apb_pready`` is high

The registers live in the core clock domain, so every access crosses twice.
An access ends within eight ``pclk`` cycles of its setup phase, or within twenty-eight if it starts within twenty ``pclk`` cycles after ``presetn`` rises, while the crossing may still be leaving reset.
``apb_pready`` is low until the access ends.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - read
     - 0x53524201 (revision 1), 0x53524202 (revision 2)
     - bits [31:8] 0x535242 (``SRB``), bits [7:0] the revision, set in metal
   * - 0x004
     - ``CONFIG``
     - read
     - see text
     - bits [3:0] ``BANKS``, bit 8 high once every partition has cleared its count table after reset, other bits read 0
   * - 0x008
     - ``SCRATCH``
     - read, write
     - 0
     - free for software
   * - 0x00C
     - ``STATUS``
     - read, write one to clear
     - 0
     - revision 2 only: bit 0 ``DROPPED``, see below
   * - 0x010
     - ``ERR_COUNT_ZERO``
     - read, write clears
     - 0
     - contributions dropped for a count of zero
   * - 0x014
     - ``ERR_MISMATCH``
     - read, write clears
     - 0
     - contributions dropped for a count that differs from the round's
   * - 0x018
     - ``ERR_RANGE``
     - read, write clears
     - 0
     - contributions dropped for a cell out of range
   * - 0x020
     - ``CELLS_DONE``
     - read, write clears
     - 0
     - rounds completed

The counters are 32 bits wide and saturate at 0xFFFFFFFF.
A write to a counter sets it to the number of its events in that same cycle, so no event is lost.
The revision in ``ID`` is 1 in release 1.2 and 2 from release 1.2.1 on.
It comes from tie cells rather than from a register, so no reset changes it.
A write to ``ID`` or ``CONFIG`` ends with ``apb_pslverr`` high.
A read or a write at any other address ends with ``apb_pslverr`` high and read data 0.
Revision 1 has no ``STATUS``, so there an access at 0x00C ends the same way.
An access that ends with ``apb_pslverr`` high changes nothing.

In revision 2, ``STATUS`` holds one flag in the core clock domain:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set
     - cleared
   * - 0
     - ``DROPPED``
     - a contribution is dropped for any of the three cases of section Errors
     - a write with bit 0 high
   * - 31:1
     -
     - never, read as 0
     - writes are ignored

``DROPPED`` is set at the rising ``clk`` edge at which the error counter counts the drop, so a read that returns a counter value including a drop also returns ``DROPPED`` high.
In every cycle with a drop the bit is set, also while it is already high.
A write with bit 0 high clears the bit at the edge at which a write to a counter would take effect.
If a drop is counted at that same edge, the bit stays set, so no drop is lost.
A write with bit 0 low changes nothing, and a write returns read data 0 as at every register.
Accesses are carried out one at a time, in the order in which they end.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable for every chain; also opens every clock gate
   * - ``test_mode``
     - in
     - high in test; the resets then come straight from ``rst_n`` and ``presetn``
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

In functional use ``scan_en`` and ``test_mode`` are low.
With ``test_mode`` high and ``scan_en`` low the ports behave as in functional use, but each reset reaches the registers directly and must stay low across a rising edge of its own clock.
A pulse that spans no rising edge resets no register of its clock.
The ingress ports also become ready earlier after ``rst_n`` rises (section Core reset alone).
A core reset (``rst_n``) must follow every period with ``scan_en`` high before functional traffic, because shift leaves arbitrary values in the registers, and a closed data register gate keeps them (section Data register gates).
An APB reset (``presetn``) must follow it as well before the first APB access, because one chain runs on ``pclk`` and leaves arbitrary values in the APB half of the register crossing, which ``rst_n`` does not reset.
The chains exist in the netlist only, and ``scan_out`` is low in the RTL.

Resets
------

An access starts at the rising ``pclk`` edge that samples its setup phase, and cycles after a release are counted in rising ``pclk`` edges.

Core reset alone
^^^^^^^^^^^^^^^^

From the second rising ``clk`` edge after ``rst_n`` falls, every ingress ``ready``, egress ``request`` and egress ``valid`` is low, and ``cell`` and ``data`` are zero.
At the first edge a contribution may still be taken, and is lost with the rest, a claimed cell may still be delivered, and a grant sampled there claims nothing.
Every sum, count, held contribution and waiting cell is lost, and the registers return to their reset values, ``DROPPED`` included.
A grant while the core is in reset claims nothing.

After ``rst_n`` rises, each partition clears its count table, and the ingress ports stay not ready until that is done.
Every ingress port is ready from the 145th rising ``clk`` edge after ``rst_n`` rises, or from the 146th where the release comes so close to an edge that the reset synchronizer takes it one edge later.
With ``test_mode`` high, ``rst_n`` bypasses the reset synchronizer and the reset register at the input of each partition, which together take four edges in functional use.
The count tables then start clearing at the first rising ``clk`` edge after the release, and every ingress port is ready from exactly the 141st rising ``clk`` edge after ``rst_n`` rises.
An egress grant in the first cycle after reset claims nothing, since no cell has finished.

An access that starts while the core is in reset, or within three ``pclk`` cycles after ``rst_n`` rises, ends with ``apb_pslverr`` high and read data 0.
One in progress when ``rst_n`` falls ends so or normally, as carried out before the reset.
An access that starts ten ``pclk`` cycles or more after ``rst_n`` rises is carried out normally, and one in between may end either way.
No command given before the reset is carried out after it.

APB reset alone
^^^^^^^^^^^^^^^

While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.
The core goes on: contributions are taken, summed and delivered, and the registers keep their values.
``DROPPED`` lives in the core domain, so ``presetn`` alone does not clear it, and drops during the APB reset still set it.
A register access that was in progress is dropped, with its response, and has no effect if it had not yet reached the register.
A write that had reached the register before the reset keeps its effect.

An access that starts in the first ``pclk`` cycle after ``presetn`` rises, or later, is carried out normally.
``apb_pready`` stays low until the crossing has left reset, which takes at most twenty ``pclk`` cycles.
No response from before the reset is ever returned.

Both resets
^^^^^^^^^^^

In every order and overlap of the two resets, an access that starts while the core is in reset ends with ``apb_pslverr`` high and read data 0, and one that starts at least one ``pclk`` cycle after ``presetn`` rises and at least ten after ``rst_n`` rises is carried out normally.
At power-up, with both resets low together, either may be released first, and releasing ``presetn`` after ``rst_n`` is an ordinary order.

Clock gating
------------

Each bank pipeline, each bank queue and each output FIFO runs on its own gated ``clk``, through the kit's integrated clock gate.
Data registers that load only with a beat are gated too (subsection Data register gates).
There are 88 gates, 20 for units and 68 for data registers.
A gate passes the rising edge of ``clk`` that ends a cycle in which any of its conditions holds, and outside scan shift it is closed in every other cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - count
     - open while
   * - bank queue
     - one per bank, 8
     - the partition's reset window, a contribution for the bank in the partition's input or count-check register, or a contribution held in the queue
   * - bank pipeline
     - one per bank, 8
     - the partition's reset window, a contribution at the head of the bank's queue, an egress read pending for the bank, or a read, sum, write-back or completion still in the bank's pipeline
   * - output FIFO
     - one per egress port, 4
     - the core's reset window, or a finished cell entering the port's FIFO
   * - data register
     - 24 at the top, 11 per partition
     - see subsection Data register gates
   * - every gate
     - 88
     - ``scan_en`` high

A contribution in the input or count-check register counts whether it is later dropped or not.
A contribution is held in the queue from the edge that accepts it to the cycle in which the bank issues it, and the one at the head is the oldest of them.
A contribution is in the pipeline from the cycle after its issue until both of its halves are written back, and the completion of a round's last contribution follows in the next cycle.
An egress read is pending from the cycle in which a finished cell of the bank is offered for reading until the cycle of the read.

The reset windows follow ``rst_n`` through the core's reset synchronizer, and the partitions see it one edge later through their pin register.

.. list-table::
   :header-rows: 1

   * - window
     - first edge passed
     - last edge passed
   * - core (output FIFO gates)
     - the first or second rising edge after ``rst_n`` falls
     - the third rising edge after ``rst_n`` rises
   * - partition (bank queue and bank pipeline gates)
     - the second or third rising edge after ``rst_n`` falls
     - the fourth rising edge after ``rst_n`` rises
   * - either, with ``test_mode`` high
     - the first rising edge at which ``rst_n`` is low
     - the last rising edge at which ``rst_n`` is low

The windows reach three and four edges past the release of ``rst_n``, and these edges cost power only once after each reset.
In the testbench's workload run they are 4 of 3,467 cycles of a bank gate (0.12%), which bounds their cost at 0.07 mW of the partition's 58.09 mW on that run even if all of it were gated clock power.
A gate that is open in more cycles than these changes nothing at the ports and only costs power, so the closing rule cannot be seen at the ports.
It is checked by a gate-check run of every test, which reads each gate's enable in every cycle outside scan shift and compares it with the unit's work, counted from the contributions taken, issued and written back, the egress reads offered and the cells entering each FIFO.
A gate that closes while its unit still holds work is a fault, and it shows at the ports as a lost, late or wrong cell.

The gated registers with a reset clear synchronously like every other register, and they do so because their gates are open for the whole core reset.
This gives the following behaviour at the ports:

- Contributions in the bank queues and pipelines and finished cells in the output FIFOs and partitions at the moment ``rst_n`` falls are lost. None of them is requested or delivered after the release, also when grants are high throughout.
- Once every ingress port is ready after the release, the block behaves exactly as after the power-on reset. The same contributions and grants, given from the same cycle relative to that point, give the same ``ready``, ``request``, ``valid``, ``cell`` and ``data`` in every cycle, whatever was in flight when ``rst_n`` fell.
- With ``test_mode`` high, ``rst_n`` reaches the registers without the synchronizer, so a reset of the least width can span a single rising ``clk`` edge. That one edge must reset the block as fully as a longer reset, with the same outcome as above.

The gates also make the gated registers start from their reset values after power-up, whatever state they come up in.

Data register gates
^^^^^^^^^^^^^^^^^^^

These gates stop data registers from loading in cycles in which their new value would never be read.
A gate's enable is exactly the condition in the tables below, with no other terms, and outside scan shift the gate is closed in every cycle in which the condition is false.
Every port of ``srb_top`` and every output of ``srb_partition`` keeps the value it had in release 1.0.1 in every cycle from the first reset on, including ``egress*_cell`` and ``egress*_data``, which are zero while ``egress*_valid`` is low.
From the first core reset after scan shift the same holds, except that a partition's ``out_cell`` and ``out_data`` can differ while its ``out_valid`` is low, because data registers without a reset keep what the shift left and a closed gate does not replace it.
The top reads them only with ``out_valid``, so no port of ``srb_top`` differs.
This is checked by a lockstep run of every test beside release 1.0.1, which compares every output of ``srb_top`` and of the four partitions at every falling edge of ``clk``.

The top has 24 of these gates.
Instance paths are below ``srb_top``, with ``p`` the ingress or egress port and ``k`` the partition.

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - enable
   * - ``g_ingress[p].u_ingress_port.u_head_gate``
     - ``head_header``, ``head_data``
     - ``head_free && (skid_valid || valid)``, with ``head_free = !head_valid || take``
   * - ``g_ingress[p].u_ingress_port.u_skid_gate``
     - ``skid_header``, ``skid_data``
     - ``!head_free && !skid_valid && valid``
   * - ``u_ingress_xbar.g_partition[k].u_out_gate``
     - ``out_header[k]``, ``out_data[k]``
     - ``|grant[k]``
   * - ``g_station[k].u_in_beat.u_clock_gate``
     - ``q`` of ``u_in_beat`` (the partition's ``in_header`` and ``in_data``)
     - ``xbar_in_valid[k]``
   * - ``g_station[k].u_out_beat.u_clock_gate``
     - ``q`` of ``u_out_beat`` (``spine_out_port``, ``spine_out_cell``, ``spine_out_data``)
     - ``out_valid[k]``, the partition's own ``out_valid`` ahead of the station
   * - ``g_egress[p].u_egress_port.u_output_gate``
     - ``egress_cell``, ``egress_data``
     - ``!rst_n || grant_q || egress_valid``

Each partition has 11, with paths below the partition instance and ``q`` the egress port.

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - enable
   * - ``u_input_gate``
     - ``input_header``, ``input_data``
     - ``in_valid`` (the pin)
   * - ``u_beat_gate``
     - ``beat_header``, ``beat_data``
     - ``input_valid``
   * - ``u_egress.gen_staging[q].u_staging_gate``
     - ``staging_data[q]``, ``staging_cell[q]``
     - ``|load``, a rounded read for port ``q``
   * - ``u_egress.gen_queue[q].u_queue_gate``
     - ``queue_cell[q]``
     - ``take[q] || |arrive``, an egress read of the queue's head or a completion for port ``q``
   * - ``u_egress.u_output_gate``
     - ``out_port``, ``out_cell``, ``out_data``
     - ``!rst_n || select_port != out_port || loaded[select_port]``

``rst_n`` is the reset of the level, through the core's synchronizer at the top and through the partition's pin register in the partition.
``select_port`` is the partition's pin register of the ``select_port`` pin, which stays on ``clk``.

The partition's output register keeps its release 1.0.1 behaviour, in which it loaded ``staging_data[select_port]`` and ``staging_cell[select_port]`` at every edge.
Its gate passes an edge whenever the port selected differs from ``out_port`` or the selected staging register loaded at the last edge.
``loaded[q]`` is a register that holds ``|load`` of port ``q`` from the previous cycle.
It is set in reset rather than cleared, because with ``test_mode`` high a reset of a single edge can still let a read load a staging register at the edge that ends it.
The egress register at the top needs no such term, because it is already zero in any cycle after one without ``grant_q``.

The following registers can now hold a stale beat.
None of them is read in those cycles, and none drives a port of ``srb_top``.

.. list-table::
   :header-rows: 1

   * - registers
     - stale while
     - release 1.0.1 value
   * - ``head_header``, ``head_data``
     - ``head_valid`` is low
     - the ingress pins, or the skid entry
   * - ``skid_header``, ``skid_data``
     - ``skid_valid`` is low
     - the ingress pins
   * - ``out_header[k]``, ``out_data[k]`` of the ingress crossbar, and ``u_in_beat``
     - the matching ``out_valid[k]`` or ``xbar_in_valid[k]`` is low
     - zero
   * - ``u_out_beat``
     - ``spine_out_valid[k]`` is low
     - the partition's outputs
   * - ``input_header``, ``input_data``
     - ``input_valid`` is low
     - the partition's pins
   * - ``beat_header``, ``beat_data``
     - ``beat_valid`` is low
     - the input registers

As a result, the partition's ``in_header`` and ``in_data`` pins hold the last beat between beats, where they were zero before, and the partition does not read them then.
The bank queue's awaiting-egress lookup reads ``input_header`` in every cycle, and ``head_wait`` takes its result whenever the head is free and the queue is empty.
Before a partition's first beat after power-on, ``input_header`` has never been loaded, so ``head_wait`` can be unknown for a cycle in simulation while ``head_valid`` is low. No issue depends on it, because an issue needs ``head_valid``.
The staging registers and the completion queues load on the same edges as before, so their contents are unchanged.
