Design review
=============

The plan was reviewed twice by engineers who had no part in writing it and worked only from the requirements and the plan.
Each finding came with a concrete failing case.
The first review gave R1 to R14 and the second review, of the revised plan, gave S1 to S3.
A third review, of the data register gates of release 1.1 (the changed plan, the Interface document's section Data register gates and the RTL change), gave T1 to T8.
The plan carries every fix listed here. T2 to T7 name a check that was not run or is partial, as the row says.
The testbench runs are named by their ``+test`` plusarg, and the other rows name the flow or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - After a long hold, ports 0 to 2 are released and bank 0 makes egress reads in consecutive cycles. The last two halves of cell X (port 3) are still in the write-back buffer, so its egress read returns the older sum in the SRAM.
     - serious
     - A cell joins its completion queue only once its last half B is in the SRAM.
     - ``+test=queued_rounds``, egress-read burst while a last contribution is being written
   * - R2
     - Cell 8 has a count of 1 and its egress port is held. A completes the round and the count returns to zero. B arrives two cycles later, reads zero counts, is taken as a first contribution and overwrites A's sum.
     - serious
     - An awaiting-egress bit per cell, 512 flops per partition, because the count table's write port is busy 16 cycles in 17. A later round waits at the head of the bank queue while the bit is set.
     - ``+test=queued_rounds``, second round two cycles behind the first with egress held
   * - R3
     - Egress port 0 is held while count-1 cells for port 0 keep completing. The 18th completion finds no queue entry and is lost.
     - serious
     - The issue of a last contribution waits while its port's completion queue is full, counting those in flight. A held port stops ingress in the end, as the Interface document says.
     - ``+test=egress_backpressure``
   * - R4
     - Grant at the top in cycle 0, partition pin register in 1, bank read in 3 and six more stages put the egress register at cycle 9, over the limit of 8.
     - serious
     - The bank reads a finished cell in a slot of its own, rounds and stages it, and the spine moves staged beats into output FIFOs at the east end. The port is request and grant, answered from the FIFO head in 1 cycle.
     - ``+test=workload``, figures ``egress_latency_cycles`` and ``latency_spread_cycles`` over every partition, bank and egress port
   * - R5
     - One cell waits and nothing competes. The top selects it in cycle g, but the partition's status falls only in g+3, so the top selects it again in g+1 and g+2. The cell goes out twice, or a FIFO entry counted in flight is lost.
     - serious
     - The top never selects a partition and port again until that partition's updated status has come back.
     - ``+test=single_cell_egress``
   * - R6
     - The bank issues on even cycles and learns of an egress read two cycles ahead. A read on its own parity removes two issues, and a cell takes 18 cycles.
     - serious
     - The bank chooses its egress-read slot, the cycle after an issue's half B read, at a cost of one cycle.
     - ``+test=workload``, figure ``cycles_per_eight_cells`` at most 17
   * - R7
     - Both banks read the count table's one read port at issue. After every egress read their issues collide, one slips, and a cell takes 18 cycles.
     - serious
     - Counts are read and updated as a beat enters the partition, one beat a cycle, and the first and last flags travel with the beat.
     - ``+test=workload``, and ``+test=back_to_back`` with eight back-to-back contributions to one cell from four ports
   * - R8
     - After four APB accesses every pointer is 4. A 3 ns ``rst_n`` pulse resets the ``clk`` halves at once and the ``pclk`` halves only at their next edge, so the ``clk`` side sees four stale commands and carries them out again. A scan-flop synchronizer can miss the pulse and leave both FIFOs full for good.
     - serious
     - Reset handshake between the FIFO halves through three-stage synchronizers, reset synchronizers that assert asynchronously and are not scanned, and a least reset pulse width in the Interface document.
     - ``+test=core_reset`` and ``+test=apb_reset``, a short pulse of each reset after four accesses with one pending, and an access just after each reset
   * - R9
     - With ``BANKS`` = 1 and the two-bank address map, cells 0 and 4 share row 0 and their sums mix.
     - serious at one bank
     - The address map follows ``BANKS`` in ``srb_pkg``. At one bank the row is ``cell[9:2]``, ``cell[10]`` must be zero, and a beat out of range is dropped and counted.
     - ``tests/one_bank.sh``: the testbench built with ``BANKS`` = 1, every run but the workload, ``+test=error_counts`` checking ``ERR_RANGE``
   * - R10
     - Ingress registers along a 15 um strip on the west edge. The 562 register outputs of ports 0 and 1 must pass y = 260 um within 15 um, where there are 546 M5 and M7 tracks before power.
     - serious
     - No west strip. Ingress pins and port registers sit in the two 35 um bands beside the keep-out (564 wires on 1,275 M4 and M6 tracks), and egress likewise at the east end of the spine.
     - global route of the top with no overflow in the bands beside the keep-out, and the pin-side test of the floorplan check
   * - R11
     - The eight SRAMs and four 20 um lane channels need 213.8 um without any gaps, and the partition was 212 um wide.
     - serious
     - Partition 224 x 142 um from the macro row, top 460 x 394 um, partition origins on the M5 track grid.
     - partition floorplan at 63% utilization from the floorplan script
   * - R12
     - At about 1.5 W/mm\ :sup:`2` with one feed point per 50 um bump, the top alone drops about 2.6% against a share of 2.0%, while the partition uses a few tenths of its 1.0%.
     - serious
     - Shares of 0.5% in the partition and 2.5% at the top, several feed points per bump pad, wide M9 over the SRAM rows, and a script that adds the two levels' drop.
     - static IR check of the sign-off command at both levels, and the project's script that sums the two levels' drop
   * - R13
     - The partition's timing view includes the clock port's driving cell (25 ps), so the top sees hold on one-hop paths 23 ps better than flat timing does. Also, a clock trunk on the spine axis would start inside the keep-out.
     - minor
     - Timing views written one corner a session from an SDC without ``set_driving_cell``, 30 ps of hold margin on one-hop paths, flat timing from the first top placement, and ``clk`` entering in the band north of the keep-out.
     - flat timing of both levels at the fast corner
   * - R14
     - A bank queue's clock gate is closed when a core reset arrives in mid-traffic. The queue keeps six stale entries while the top's credit counter starts again.
     - minor
     - Every clock gate is open while its domain's reset is asserted.
     - ``+test=core_reset``, core reset in mid-traffic with full bank queues, then traffic, and core resets with every queue, pipeline and output FIFO busy and in test mode over a single edge, each followed by a replay compared cycle by cycle with the one after power-on
   * - S1
     - The awaiting-egress bit is set when the last beat enters the partition. With a count of 2 and an old sum awaiting egress, F and L of the next round queue. L sets a bit that is already set, the egress read clears it, F and L then run, and a third round's first beat is not held and overwrites the sum. From an idle cell, L can also enter while F is still queued, and F then waits for an egress that needs F itself.
     - serious
     - The bit is set when the last contribution issues from the bank queue.
     - ``+test=queued_rounds``, two and three queued rounds of one cell with egress held
   * - S2
     - A reset asserted asynchronously in one domain drives synchronous resets in the other domain, which is still running. The bits of a pointer can reset on different edges, and an old APB write can be carried out again.
     - serious
     - A reset entering the other domain is synchronized on assertion as well as release. FIFO reads stop first, and the pointers are reset only after the stop has been acknowledged.
     - ``+test=apb_reset``, ``presetn`` just before a ``clk`` edge with the command FIFO empty
   * - S3
     - An APB reset during an access leaves a stale response in the crossing, and every later read returns the data of the one before it.
     - serious
     - ``srb_regs`` discards any command in progress and its response while its FIFO halves are in reset.
     - ``+test=apb_reset``, ``presetn`` at each core cycle of an access
   * - T1
     - Scan shift ends with ``grant_q`` and ``egress_valid`` at 0 and ``egress_data`` non-zero in an egress port's chain, then ``scan_en`` and ``test_mode`` fall with no ``rst_n`` pulse. The output gate stays closed and ``egress0_data`` shows the shifted value while ``egress0_valid`` is low, where release 1.0.1 clears it at the first edge. The partition's output register behaves alike when the shifted ``out_port`` equals the selected port.
     - moderate
     - The Interface document (section Scan and test) requires a core reset after every period with ``scan_en`` high, and the port rule holds from that reset.
     - ``+test=scan_shift_reset``: shift, core reset, replay and traffic. Passes on the RTL and the synthesized top. On the final top netlist APB accesses can hang after the core reset alone, and work after ``presetn``, so the rule of use now names ``presetn`` as well; the run reads the registers after both resets, and ``+apb_before_apb_reset`` keeps the failing order as a listed miss.
   * - T2
     - Equality with release 1.0.1 at the ports is shown by a two-state lockstep run, in which both copies start every flop at 0. Equivalence proves each netlist equal to its RTL, not the new RTL equal to the old one. The release 1.0.1 gate check covers only the 20 earlier gates.
     - moderate
     - Each new gate's enable is held to its registers' work in every cycle of every test. For the two registers that drive compared outputs (the egress register and the partition's output register) the closed gate holds exactly the value a load would give, by induction from reset.
     - ``make check-gates`` (all 88 gates), ``make lockstep`` (12 runs, every output of both levels), ``make xcheck``. No four-state lockstep and no sequential equivalence of old and new RTL.
   * - T3
     - Hold between gated clusters and the one-hop paths were not timed on the change, and chains now pass through 68 gated clusters. Margins seen on a trial layout: partition hold 31.4 ps at the input registers, shift hold 11.6 ps at ``u_egress.out_data``.
     - moderate
     - No change to the design. The layout is closed and signed off again.
     - sign-off of both levels, flat timing at FF with the one-hop margin, scan shift at both levels (all in ``make signoff``)
   * - T4
     - The partition's ``in_valid`` now reaches the enable of ``u_input_gate``, whose clock pin is about 140 ps earlier than the registers. On a trial layout the path had 128 ps of setup slack at SS, against 239 ps to the ``input_valid`` register.
     - none
     - No fix needed, because the budget of 520 ps still holds. This pin is the first to fail if the input budget is tightened.
     - sign-off timing at SS, and the hand-off check of the partition's views
   * - T5
     - At full offered load the 20 gates of the ingress path open in about 16 cycles of 17 and save little, while each adds a gate cell.
     - minor
     - Kept, because the power check's workload opens them in 19% of cycles and the idle case in none.
     - power breakdown of the sign-off workload and of the idle run (run record Power breakdown)
   * - T6
     - ``input_header`` is never loaded before a partition's first beat, so ``head_wait`` is unknown for one cycle with ``head_valid`` low, where release 1.0.1 read a zero header.
     - minor
     - No fix needed, because an issue needs ``head_valid``. The Interface document states the case.
     - ``make xcheck`` checks the ports only. No assertion on ``head_wait``.
   * - T7
     - The top's worst setup fell from +122.8 ps to +60.7 ps on a trial layout, at ``g_egress[2].u_egress_port.unclaimed[0]``, a path from the egress grant input, which reaches no new gate.
     - minor
     - The port budgets are timed from the mean arrival at the top's registers, which moves with the new gated clusters. The path is checked again on the release layout.
     - sign-off timing at SS, and the top's clock report
   * - T8
     - R14's rule that every clock gate is open in reset no longer holds: 60 of the 68 new gates close in reset.
     - minor
     - The rule is restated: every gate in front of a register with a reset value is open while that reset is asserted. The 60 gates that close in reset feed data registers without a reset.
     - ``make check-gates`` with its reset windows, ``+test=core_reset``
