Plan
====

Montgomery-SRB is a reduce-at-enqueue shared buffer for one four-port group of the scale-up switch.
Contributions of sixteen BF16 values arrive on four ingress ports and are summed in FP32 into one of 2,048 cells.
When a cell has all the contributions it expects, its sum is rounded to BF16 and offered on one of four egress ports.
It is built in ASAP7 at 1.05 GHz (952 ps) as two levels.
The partition ``srb_partition`` is hardened once and placed four times, and the top ``srb_top`` holds the spine between the partitions.

What the ports and registers show is specified in the Interface document, and this plan does not repeat it.
The plan covers how the block is built, where it is placed and why its sizes are what they are.
Figures that rest on a run not yet made are marked as estimates.

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - levels (sign-off name and module)
     - ``srb_partition``, ``srb_top``
   * - clocks
     - ``clk`` (core, 952 ps), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - modes
     - ``func``, and ``shift`` with ``clk`` and ``pclk`` both at 10 ns
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), active low
   * - partition instances
     - ``u_partition0`` (SW), ``u_partition1`` (NW), ``u_partition2`` (SE), ``u_partition3`` (NE)
   * - sizing parameter
     - ``BANKS`` in the package ``srb_pkg``, 2 (accepted 1 or 2), never overridden at an instance

Data flow
---------

A contribution is taken at an ingress port and waits in the port's skid buffer for a grant.
The ingress crossbar on the spine sends it to the partition that owns the cell (``cell[1:0]``), through one station, and the partition registers it at its pin.
The partition reads the cell's counts, marks the beat as the first or last of its round, and queues it for its bank.
The bank reads the stored FP32 sums, adds the contribution in eight lanes, half a cell per cycle, and writes the sums back.
When the last contribution of a round has been written, the cell waits for its egress port.
The bank reads the finished cell, rounds it to BF16 and stages it in the partition.
The egress crossbar moves staged beats into output FIFOs at the east end of the spine, and each egress grant is answered from the head of its port's FIFO.

Partition ``p`` holds the cells with ``cell[1:0]`` equal to ``p``.
Within a partition, ``cell[2]`` selects the bank and ``cell[10:3]`` the row, so consecutive cells spread over all eight banks.
The one-bank map is in the Interface document, section Cell address map.

Flow control between the levels is by credits.
The top keeps one credit counter per bank (``CREDIT_BITS`` = 4), reset to zero, and grants a beat only when its bank holds a credit.
The partition returns one pulse on ``credit_return[1:0]`` for every bank-queue entry that it frees, a dropped beat included.
After reset, once the count table is cleared, each present bank sends ``BANK_QUEUE_DEPTH`` pulses, and these are the initial credits.
The ingress ports stay not ready until every counter has reached ``BANK_QUEUE_DEPTH`` once.
The clearing writes one word a cycle, 128 cycles, and the credits take eight more cycles and the station, well within the 200 cycles that the Interface document allows.

Units
-----

Top units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - unit
     - role
   * - ``srb_ingress_port`` (x4)
     - Port register and two-entry skid buffer, with ``ready`` from a flop.
   * - ``srb_ingress_xbar``
     - For each partition, a round-robin 4:1 arbiter over the ports whose head beat targets it and whose bank holds a credit, and a 280-bit multiplexer registered at the output. It keeps the per-bank credit counters, and at one bank it drops beats out of range.
   * - ``srb_station``, ``srb_gated_station``
     - One register stage on a long bus. The gated one clocks the beat stations only with their valid.
   * - ``srb_egress_xbar``
     - For each egress port, a round-robin arbiter over the partitions with a staged beat for that port. It selects only when the port's FIFO has room, counting beats in flight.
   * - ``srb_egress_port`` (x4)
     - Eight-entry output FIFO, ``request`` from a flop, the grant register at the pins and the egress register.
   * - ``srb_apb_bridge``
     - Turns each APB access on ``pclk`` into a command and waits for its response.
   * - ``srb_async_fifo_wr``, ``srb_async_fifo_rd``
     - The two halves of the command FIFO (``pclk`` to ``clk``) and of the response FIFO (``clk`` to ``pclk``), with Gray-coded pointers through three-stage synchronizers.
   * - ``srb_regs``
     - The registers on ``clk``, and the counters fed by the partitions' event pulses.
   * - ``srb_reset_sync``, ``srb_sync``, ``srb_clock_gate``
     - Wrappers around the reset synchronizer, the data synchronizer and the kit's ICG.
   * - ``srb_revision``
     - The revision in ``ID[7:0]``, from eight pairs of kit tie cells.

Partition units:

.. list-table::
   :header-rows: 1

   * - unit
     - role
   * - ``srb_count_table``
     - ``{expected[7:0], arrived[7:0]}`` for every cell, four cells to a word of the 128x64 two-port SRAM (``fakeregfile_128x64``, write mask used). It is read and updated as a beat enters, forwards updates on consecutive cycles, gives the first and last flags, and clears all 128 words after reset.
   * - ``srb_bank_queue`` (one per bank)
     - ``BANK_QUEUE_DEPTH`` = 8 entries in arrival order, and the credit pulses.
   * - ``srb_bank`` (x ``BANKS``)
     - Four ``fakeram_256x128`` single-port SRAMs, eight ``srb_fp32_lane`` lanes, the write-back buffers and the egress read.
   * - ``srb_egress_stage``
     - The 512-bit awaiting-egress register (one bit a cell), a completion queue per egress port (``COMPLETION_DEPTH`` = 8), ``srb_bf16_round``, and one 256-bit staging register per egress port, whose state is ``done_valid[3:0]``.

The counts are read and updated at partition entry rather than at bank issue.
Only one beat enters a partition in a cycle, so one read port serves both banks, and the two banks never compete for it.

In a bank, half A of a cell is SRAMs 0 and 2 and half B is SRAMs 1 and 3.
Lanes 0 to 3 sit in the channel between SRAMs 0 and 1, and lanes 4 to 7 between SRAMs 2 and 3, so every lane is wired only to the two SRAMs beside it.
Element ``e`` of a cell is in half ``e/8`` and lane ``e%8``.

Bank pipeline
-------------

A bank issues one contribution every two cycles at most.
It reads half A at the issue edge and half B at the next, so the eight lanes carry half a cell per cycle.
A lane is a two-stage FP32 adder, with an align register followed by an add, normalize and round register whose output drives the SRAM write data.
A first contribution stores its widened operand instead of adding, so a freed cell needs no clearing.
The issue slot of a first contribution is kept even though its lanes ignore the stored sum, so the slot pattern does not depend on the flags.

The cycle tables count edges from the one that takes the contribution at the ingress port, or samples the grant, without contention and with an empty bank queue.
Each latency is the number of the last edge in its table.

.. list-table::
   :header-rows: 1

   * - edge
     - ingress path
     - registers loaded
   * - 0
     - ingress port register (handshake)
     - ``head_valid``, ``head_header``, ``head_data`` in ``srb_ingress_port``
   * - 1
     - crossbar output register, credit taken
     - ``out_valid``, ``out_header``, ``out_data`` and ``credit`` in ``srb_ingress_xbar``
   * - 2
     - station
     - ``q`` of the stations ``u_in_valid`` (``srb_station``) and ``u_in_beat`` (``srb_gated_station``) in ``srb_top``
   * - 3
     - partition pin register
     - ``input_valid``, ``input_header``, ``input_data`` in ``srb_partition``
   * - 4
     - count table read
     - read of ``u_table`` in ``srb_count_table``, and ``beat_valid``, ``beat_header``, ``beat_data`` in ``srb_partition``
   * - 5
     - first and last flags and count update, beat written into the bank queue
     - write of ``u_table`` (``srb_count_table``), and ``head_valid``, ``head_wait`` and the ``head_*`` fields in ``srb_bank_queue``
   * - 6
     - bank issue, half A read
     - ``read_a`` and ``issue_*`` in ``srb_bank``, read of SRAMs 0 and 2
   * - 7
     - half A align register, half B read
     - ``align_*`` in ``srb_fp32_lane`` (half A), ``read_b`` and ``align_valid`` in ``srb_bank``, read of SRAMs 1 and 3
   * - 8
     - half A add register, half B align register
     - ``result`` (half A) and ``align_*`` (half B) in ``srb_fp32_lane``, ``result_valid`` in ``srb_bank``
   * - 9
     - half A written, half B add register
     - write of SRAMs 0 and 2, ``result`` in ``srb_fp32_lane`` (half B)
   * - 10
     - half B written (sum written)
     - write of SRAMs 1 and 3, ``completion_valid`` in ``srb_bank``

.. list-table::
   :header-rows: 1

   * - edge
     - egress path
     - registers loaded
   * - 0
     - grant register at the east pins
     - ``grant_q`` in ``srb_egress_port``
   * - 1
     - egress register, from the head of the output FIFO
     - ``egress_valid``, ``egress_cell``, ``egress_data`` in ``srb_egress_port``

The count table's read data comes 218 ps after the clock, plus 10% derate, so the flags and the count update get a cycle of their own (edge 5).
From the partition pin register to the half B write is exactly seven edges, and this must hold for both banks of every partition.

Each SRAM pair is busy in every cycle at full rate, so a fixed read-to-write distance cannot hold.
Results go through a two-entry write-back buffer per half, which writes in the next cycle in which its pair is not reading.
A lane takes its operand from the add register or the write-back buffer, newest first, when that holds a newer value of the same row.

Rounds and the awaiting-egress bit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the last contribution of a round enters, the count table entry goes back to zero, so the next round's first beat can enter behind it.
A beat waits at the head of its bank queue while its cell's awaiting-egress bit is set.
The bit is set when the last contribution issues from the bank queue, and cleared by the egress read.
Setting it at issue, and not at entry, is what keeps two queued rounds of one cell apart (design review, finding S1).
The bit is a flop and not a count-table field, because the table's write port is busy 16 cycles in 17 at full rate.

A cell enters its port's completion queue only when its last half B has reached the SRAM.
The issue of a last contribution waits while its port's completion queue has no free entry, counting those in flight, so no completion is ever dropped.
A held egress port therefore stops ingress in the end, through the credits.

Egress read
^^^^^^^^^^^

The bank reads a finished cell from all four SRAMs at once, in the cycle after an issue's half B read, and that delays the next issue by one cycle.
It reads only when the port's staging register is free, counting reads in flight.
The sum is rounded to BF16 and staged, and ``done_valid`` for that port rises.
The top never selects the same partition and port again until it has seen ``done_valid`` after the update, because the status comes back through a station and would otherwise select one beat twice.

Number formats
^^^^^^^^^^^^^^

The rules are in the Interface document, section Number formats.
They are applied in two places. ``srb_fp32_lane`` widens, flushes and adds, and ``srb_bf16_round`` in the egress stage rounds a finished sum to BF16.

Errors
^^^^^^

A count of zero and a count that differs from the round's are found at the count table read, so the check follows the order in which the cell's beats are summed.
The beat is dropped there, its credit returned, and ``event_error`` pulses.
An out-of-range cell at one bank is taken and dropped by the ingress crossbar.
``srb_regs`` counts all three.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - design
     - specification's limit
     - margin
   * - ingress latency, port register to sum written
     - 10 cycles
     - 11 cycles
     - 1 cycle
   * - egress latency, grant to egress register
     - 1 cycle
     - 8 cycles
     - 7 cycles
   * - spread over partitions and banks
     - 0 cycles
     - 0 cycles
     -
   * - sustained rate, eight contributions a cell
     - 8 cells in 17 cycles
     - 8 cells in 17 cycles
     - none

Every partition gets one station on every path (ingress, credit, ``done_valid``, select and egress data), so the latencies do not depend on the placement.
The ingress margin is one cycle, and a second station on any path would use it up.

Throughput counts the cycles of one SRAM pair per cell.
A cell of eight contributions takes eight reads and eight writes on each pair, plus one egress read that uses both pairs, 17 cycles in all.
Every cycle of both pairs is then busy, and one cell per bank leaves every 17 cycles.
Eight banks give 8 cells in 17 cycles.

The other stages have room at that rate:

.. list-table::
   :header-rows: 1

   * - stage
     - load at 8 cells in 17 cycles
     - capacity
   * - four ingress ports
     - 64 beats in 17 cycles (3.8 a cycle)
     - 4 a cycle
   * - one partition's pin and count table
     - 16 beats in 17 cycles
     - 1 a cycle
   * - one bank
     - 8 issues of two cycles and 1 egress read
     - 17 cycles
   * - four egress ports
     - 8 beats in 17 cycles
     - 4 a cycle

The bank queue is sized by the credit loop.
A credit freed at an issue edge ``i`` leaves the partition as a pulse, passes the station and reaches the counter at ``i+2``.
The crossbar can then grant at ``i+3``, and that beat reaches the queue at ``i+7`` and can issue at ``i+8``.
At one issue every two cycles, four entries keep a bank busy.
The plan uses eight, so that a bank stays busy while its partition's one crossbar output serves the other bank for a few cycles.
The top's counters (4 bits) hold up to 15.

Clocks
------

``clk`` enters on the west edge in the band north of the keep-out.
Its trunk runs east past the keep-out and joins the spine axis at x = 40 um or more, and never inside the keep-out.
Along the axis it has one tap for each partition, at the middle of the partition's spine edge (x = 112 um and 348 um), and the two branches north and south are of equal length.
The top's own registers are balanced against the partitions' insertion delay, taken from the partition's timing views.
Those views are written one corner a session, from an SDC without ``set_driving_cell``, because a driving cell on the clock port shifts the view's clock arrival (design review, finding R13).

Paths that make one hop between the levels (a station to a partition pin register, a partition output to a station) keep 30 ps of hold margin.
Flat timing with extracted parasitics across both levels runs from the first top placement.

``pclk`` serves the APB bridge, the ``pclk`` halves of both FIFOs and the ``pclk`` scan chain.
The only paths between the clocks are the FIFO pointers and words, and the reset handshake.

Clock gates are the kit's ICG behind ``srb_clock_gate``.
They gate each bank's pipeline, each bank queue and each output FIFO, with the test enable on ``scan_en``.
Every one of these gates is open while its domain's reset is asserted, so gated registers reset too (design review, finding R14).
Release 1.1 adds gates in front of the data registers that were clocked in every cycle but load only with a beat: the ingress head and skid registers, the ingress crossbar's output registers, the beat stations, the egress registers, and in each partition the input and count-check registers, the staging registers, the completion queues and the output register.
Their enables and the registers that may now hold stale data are listed in the Interface document, section Clock gating.
Of these, only the gates of the egress register and of the partition's output register are open in reset, the first because its register clears in reset and the second because its register must keep its release 1.0.1 values in every cycle.
Timing is met with the gates in place.

Resets
------

Every register except those of the reset synchronizers uses a synchronous reset, because the kit's scan flops have no asynchronous reset.
``rst_n`` and ``presetn`` are asserted asynchronously into ``srb_reset_sync``, which asserts its output at once and releases it after three edges of its clock.
In ``test_mode`` the synchronizer passes the pin's reset straight through.
The bypass is a kit AND gate of the pin and ``test_mode``, instantiated in the RTL, so that case analysis holds it low in functional mode and the pin reaches only the synchronizer's own flops.
A plain multiplexer let synthesis add a consensus term of the pin and the last stage, which carried the raw pin into every register's reset.
The top synchronizes ``rst_n`` for the partitions, and each partition registers it again at its pin before fan-out.
The least reset pulse width is given in the Interface document, section Clocks and resets, and what each reset does at the ports in section Resets.

A reset of either domain resets both halves of both asynchronous FIFOs by a handshake:

#. The domain whose reset is asserted stops its own FIFO halves at once.
#. The reset enters the other domain through a three-stage synchronizer, on assertion as well as on release, so the still running domain sees it at one of its own edges.
#. That domain stops reading its FIFO halves and acknowledges the stop back through three stages.
#. Only after the acknowledgement are the pointers reset.
#. Each half leaves reset when its own reset has ended and the other side's acknowledgement has come back through three stages.

An asynchronous reset driving synchronous resets in a running domain could reset the bits of a pointer on different edges and make an old APB write appear again, so the order above must be kept (design review, finding S2).
While its FIFO halves are in reset, ``srb_regs`` discards any command in progress together with its response, so no stale response can shift later reads (design review, finding S3).

The reset synchronizers are not scanned.
No port accepts a transfer while the logic behind it is in reset, and a grant then gets no beat.

Revision
--------

Bits [7:0] of ``ID`` come from ``srb_revision``, which holds a TIEHI and a TIELO cell for every bit, placed side by side.
Each bit is wired to one cell of its pair, and the other cell's output is left open.
A new revision therefore moves only the bit's wire from one cell to its neighbour, which changes metal and leaves every cell and mask below it as it was.
Synthesis and the layout keep all sixteen cells under dont_touch, and the layout places the pairs in one row next to the register file, FIRM, so that no later stage moves them.
In the RTL the revision is the ``REVISION`` value of ``srb_revision``, so a change there is the same change of connections.

Scan
----

The design is full scan.
Each partition has eight chains on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``).
The top has ``K`` = 9 scan ports, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``.

Chain ``c`` (0 to 7) enters at ``scan_in[c]``, passes through partitions 0, 1, 2 and 3 in turn, then through the top's own ``clk`` segment ``c``, and leaves at ``scan_out[c]``.
Chain 8 holds every ``pclk`` register of the top.
Chains never mix clocks, and no chain ends on a synchronizer's first stage.
The chains are stitched in the netlist by location after a first global placement, and ``scan_out`` is tied low in the RTL.
Once the clock tree is built, the flops are ordered again by leaf cluster, so that a chain leaves the flops of one leaf buffer or clock gate only where it must. Each chain keeps its length, head and end.
``scan_en`` drives the test enable of every clock gate, so gated registers shift, and it gets its own buffer tree.
Chain lengths follow from the first synthesis and are balanced by the stitching.

Floorplan
---------

Partition
^^^^^^^^^

The partition is drawn with its spine edge north.
The eight bank SRAMs stand in one row along the south edge, never rotated.
The macro has its pins on its west edge, so in each facing pair the west SRAM is mirrored (MY) and the east one stays in R0, and the pins of both face the 20 um lane channel between them.
Bank 0 is the west half of the row.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um, 1,404.5 um\ :sup:`2`
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um, 280.9 um\ :sup:`2`
   * - macros in a partition, 8 + 1
     - 11,517 um\ :sup:`2`
   * - standard cells, 65,000 at about 0.13 um\ :sup:`2` (estimate)
     - 8,450 um\ :sup:`2`
   * - macro row width, 8 x 16.72 + 4 x 20 + 5 x 2 (four channels, three joints and two ends)
     - 223.8 um, so 224 um
   * - area at 63% utilization, (8,450 + 11,517) / 0.63
     - 31,690 um\ :sup:`2`
   * - height, 31,690 / 224
     - 141.5 um, so 142 um
   * - partition
     - 224 x 142 um = 31,808 um\ :sup:`2`, 62.8% utilized
   * - band between the SRAM row and the spine edge, 142 - 84
     - 58 um

The utilization counts the macros, as the floorplan script does.
The partition's die area of 31,808 um\ :sup:`2` is a goal of its sign-off (``die_area_um2``), and so is the top's 460 x 394 um, 181,240 um\ :sup:`2`, below.
The cells fill about 42% of the area outside the macros (20,291 um\ :sup:`2`), which includes the four lane channels (6,720 um\ :sup:`2`).
The 58 um band holds the pin registers, the count table, both bank queues and the egress stage.
Routing uses M1 to M6.

All partition pins are on M5 on the spine edge.
Ingress pins are in the western part and egress pins in the eastern part, with clock, reset and scan between them.
There are 576 pins (278 ingress, 278 egress and status, 20 clock, reset and scan) on 4,666 M5 tracks, about 12%.

Top
^^^

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - width, 224 + 11.968 + 224 = 459.968 um
     - 460 um
   * - height, 142 (south pair) + 110 (spine) + 142 (north pair)
     - 394 um
   * - spine
     - y = 142 to 252 um, axis at y = 197 um
   * - channel between the columns
     - 11.968 um, within the specification's 12 um
   * - partition origins
     - x = 0 and 235.968 um (4,916 M5 pitches of 48 nm), y = 0 and 252 um
   * - placements
     - SW and SE in R0, NW and NE in MX, so every partition's pins face the spine
   * - PLL keep-out
     - x = 0 to 40 um, y = 177 to 217 um

The east origins sit on the M5 track grid so the partition's M5 pins meet the top's tracks.
A channel of exactly 12 um would put them at 236 um, which is not on the grid, and the next grid point up would exceed the limit, so the channel is 11.968 um.

The top's cells (32,000 at about 0.13 um\ :sup:`2`, an estimate) need about 6,600 um\ :sup:`2` at 63%, against 49,000 um\ :sup:`2` in the spine outside the keep-out.
The spine's height is therefore set by its wires and not by its cells.
The keep-out is 40 um, centered on the spine axis, and leaves a band of 35 um above and below it.
Each band carries two ingress ports, 564 wires, and their port registers, and a bus is held to at most 45% of the horizontal tracks so that the rest serves power, the clock and local wiring.
M4 (48 nm pitch) and M6 (64 nm) give 36.5 tracks per um, so 564 wires need 564 / 0.45 / 36.5 = 34.4 um, and the band is 35 um (1,275 tracks, 44% used).
The spine is 40 + 2 x 35 = 110 um.

The keep-out has a hard placement blockage, no rows (so no rails), and routing blockages on M1 to M7.
M8 and M9 straps may cross it.

Pin sides
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - tracks used
   * - ``clk``, ``rst_n``
     - west, in the band north of the keep-out
     -
   * - ingress ports 0 and 1
     - west, band north of the keep-out
     - 564 of 1,275 (44%)
   * - ingress ports 2 and 3
     - west, band south of the keep-out
     - 564 of 1,275 (44%)
   * - egress ports 0 to 3
     - east, within the spine's height
     - 1,080 of 4,009 (27%)
   * - APB and test (``pclk``, ``presetn``, ``apb_*``, ``scan_*``, ``test_mode``)
     - north, over the channel
     - 103 of 436 M5 and M7 tracks (24%)

The floorplan check holds the placed design to these sides, to the keep-out, to the macro orientations and to the utilization.

Spine and bus plan
------------------

Each partition has 278 wires on its ingress side (``in_valid``, ``in_header[18:0]``, ``in_data[255:0]``, ``credit_return[1:0]``) and 278 on its egress side (``done_valid[3:0]``, ``select_valid``, ``select_port[1:0]``, ``out_valid``, ``out_port[1:0]``, ``out_cell[8:0]``, ``out_data[255:0]``, and three event pulses).
That is 2,224 wires between the spine and the partitions, of which 2,048 are data bits.

The worst cross-section is at mid-spine, between the columns.
It carries the ingress buses of the east pair (2 x 278) and the egress buses of the west pair (2 x 278), 1,112 wires, plus the scan hop from NW to SE and the resets, about 1,130 in all.
The spine has 2,291 M4 and 1,718 M6 tracks (4,009), so that section uses 28% of them.
The plan uses no feedthroughs and keeps them as the fallback if the top's global route overflows.

.. list-table::
   :header-rows: 1

   * - bus
     - wires
     - route and layers
     - stations
   * - ingress pins to crossbar
     - 4 x 282
     - bands beside the keep-out, M4 and M6
     - the port register at the pins
   * - crossbar to NW and SW
     - 2 x 278
     - spine on M4 and M6, down on M5 to the pins
     - one next to the partition's pins
   * - crossbar to NE and SE
     - 2 x 278
     - spine on M4 and M6, down on M5
     - one at mid-spine
   * - NW and SW to egress FIFOs
     - 2 x 278
     - spine on M4 and M6, up on M5 from the pins
     - one at mid-spine
   * - NE and SE to egress FIFOs
     - 2 x 278
     - spine on M4 and M6, up on M5
     - one next to the partition's pins
   * - egress FIFOs to pins
     - 4 x 270
     - east end of the spine, M4 and M6
     - the egress register at the pins
   * - APB and test
     - 103
     - channel on M5 and M7, or M7 over the north pair
     - none (10 ns)
   * - scan hops between partitions
     - 3 x 8
     - spine
     - none (10 ns shift)

The crossbar sits just east of the keep-out and the output FIFOs at the east end of the spine, so with these stations no segment is longer than about 250 um.
Each segment has one cycle less the 30 ps uncertainty, 922 ps, from launch to capture.
Repeaters and the extracted delay of every segment are not known yet.
They are filled in from the routed top, against the 922 ps budget.

Every partition input is registered at its pin and every output comes from a flop.
The partition's side of each port budget is then one short wire to or from a flop at the edge, and one set of budgets holds in all four placements.

Spare cells
-----------

Both levels carry spare cells, so that a later change of function can be made in the metal layers alone.
The spares stand in groups, and each group holds what a small fix needs: simple gates, an AND-OR and an OR-AND cell, an XOR, a buffer, a hold delay cell, a scan flop and its own tie cells.

.. list-table::
   :header-rows: 1

   * - cell
     - partition group
     - top group
   * - ``NAND2x1``
     - 2
     - 2
   * - ``NOR2x1``
     - 2
     - 1
   * - ``INVx1``
     - 3
     - 2
   * - ``AOI22x1``
     - 2
     - 1
   * - ``OAI22x1``
     - 1
     - 2
   * - ``XOR2x1``
     - 1
     - 1
   * - ``BUFx2``
     - 1
     - 2
   * - ``HB1xp67``
     - 1
     - 1
   * - ``SDFHx1``
     - 1
     - 1
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
   * - cells in a group
     - 16
     - 15

The mix follows what each level's own logic uses most, as counted in the synthesized netlists.
The partition is mostly inverters and AND-OR cells (13,478 inverters and 10,808 ``AO32`` of 61,853 cells), so its group has a third inverter and a second ``AOI22``.
The top's logic is led by ``OAI22`` (8,601 of 43,258 cells), and its placed netlist by buffers and hold cells, so its group has a second ``OAI22`` and a second buffer.
The library has no two-input mux, so the XOR2 takes that place.
Every spare is RVT, the flavor of most of the logic at both levels, because a metal-only change cannot change a threshold and RVT leaks least while the spare is idle.

Placement
^^^^^^^^^

The spares are placed after global placement and before repair and legalization, by one script that both place stages source.
It finds the rows, the placement blockages (the top's PLL keep-out among them) and every macro or partition with its halo in the database, and it takes no coordinates.
A grid covers the rows with the fewest columns and lines that keep both pitches within a set pitch, 30 um in the partition and 40 um at the top.
Each grid point is moved to the nearest free place within half a pitch, or dropped where none is free (in an SRAM or in the keep-out).
The top's rows stand only in the spine, so nothing is placed in the channels or the keep-out.
A group whose centre falls in one of the top's station regions joins that region, since the legalizer keeps other cells out of it.

The units where a late change is likeliest get extra groups, set by instance-name prefix.
A unit's placed cells are cut into slices along their longer side, and a group goes to the median of each slice.

Each level gets 46 groups, 40 and 35 of them on the grid.
That is 736 spare cells in the partition and 690 at the top, about 1% of the 70,181 and 66,375 other standard cells of the final layouts.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - extra groups
   * - partition
     - count table (``u_count_table``)
     - 2
   * - partition
     - bank queues (``gen_bank[*].u_queue``)
     - 4
   * - top
     - APB registers (``u_regs``)
     - 3
   * - top
     - APB bridge (``u_apb_bridge``)
     - 1
   * - top
     - command and response FIFOs (``u_command_*``, ``u_response_*``)
     - 1 each
   * - top
     - ingress and egress crossbars (``u_ingress_xbar``, ``u_egress_xbar``)
     - 3 and 2

Reach
^^^^^

For a grid of pitches ``px`` by ``py``, no point is farther from a grid point than half the diagonal.
The partition's grid is 8 by 5 at 28.0 by 28.2 um, which gives 19.9 um, and the top's is 12 by 3 at 38.3 by 36.6 um, which gives 26.5 um.
Points moved around the SRAMs and the legalizer's moves add a few microns, so the bar is 24 um in the partition and 30 um at the top.
The bar holds for every standard cell of the level, measured to the nearest complete group, and ``make check-spares`` checks both levels on the final DEF.

Spare flops
^^^^^^^^^^^

Spare flops sit on the clock tree and on the scan chains.
Each flop's D is tied low, its SE is on the scan enable, and its SI and QN are stitched with the other flops by the stitch stage.
Its clock pin is on the functional clock net before the tree is built: ``pclk`` where most of the unit's flops use it, and ``clk`` everywhere else.
A spare flop that is used later therefore keeps full scan and needs no change to the tree.
Using one costs a cut at its D and new wiring to D and from QN, and its QN already drives the next flop's SI, so the new load shares that net.
Until then, each spare flop adds one ungated clock pin, which is under 0.5% of either level's flops.
The flops carry no dont_touch, because a dont_touch flop stops the tree builder.
Every other spare has dont_touch, so repair never sizes or removes it.

Finding a group
^^^^^^^^^^^^^^^

A spare is named ``spare_<group>_<type>_<n>`` (``spare_12_nand2_0``), and its group's tie nets are ``spare_<group>_high`` and ``spare_<group>_low``.
NOR and OAI inputs are tied to the group's TIEHI and all other inputs to its TIELO, so both ties keep loads through the stitch stage.
Outputs are left open.
The place stage lists each group's centre and clock in ``3_place_spares.rpt``, and the reach check lists the final centres in ``6_final_spares.rpt`` at each level.
The layout picture marks every group with a grey square.

Power
-----

The partition has M1 rails on its rows and M5 and M6 straps.
The M6 strap pattern, nets included, is symmetric about the partition's horizontal center line (y = 71 um), so the mirrored north copies meet the same top grid as the south ones.
The SRAMs get M5 straps across their M4 supply stripes.

The top has M8 and M9 straps, with stacked vias through M7 down to the partitions' M6 straps and to the top's own rows.
For the analysis, each rail is fed from M9 bumps at a 50 um pitch, with several feed points across each bump pad.
This is the plan's assumption until the switch fixes the bump map.

The specification's 3% static drop is shared between the levels, because a cell's drop is the top's drop at that place plus the partition's own:

.. list-table::
   :header-rows: 1

   * - level
     - share
   * - partition
     - 0.5%
   * - top
     - 2.5%

The partition's grid is short and dense, and its current enters through vias at every strap crossing, so it is expected to need only a few tenths of a percent.
The top carries the whole block's current sideways from feed points 50 um apart and takes the larger share.
A script of the project adds the two over the SRAM rows, where the current is densest, and checks the sum against 3%.
Macro power is 4 mW per ``fakeram_256x128`` and 2 mW per ``fakeregfile_128x64`` (the specification's estimates), 34 mW per partition and 136 mW for the block.

Threshold voltages
------------------

At most 28% of the cells are SLVT, counted at each level and over the whole block in the final netlists.
A project script does the count.

Sizing parameter
----------------

``BANKS`` is 2 as planned and accepts 1 or 2.
At one bank each partition has four bank SRAMs and 256 cells, the block holds 1,024 cells, and ``cell[10]`` must be zero.
Throughput halves to 4 cells in 17 cycles, and the size drops by over a third.
The latencies do not change.
The floorplan is drawn at two banks, and the scripts derive the macro row from the macros that are present.

Estimates
---------

The cell counts are first estimates and are replaced by the first synthesis, and the floorplan is derived again from it.

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - macros
   * - ``srb_partition``
     - 65,000
     - 9
   * - ``srb_top``, own cells
     - 32,000
     -
   * - block, 4 x 65,000 + 32,000
     - 292,000
     - 36

Both levels stay well under the 110,000 synthesized cells that sign-off handles in one level.
