Sustained rate by order of arrival
==================================

The requirements ask for eight cells every 17 cycles with eight contributors per cell, and the Interface states it with no condition on the order of arrival.
The bench's workload run measures it with each ingress port sending to its own partition, where no two ports ever ask for one partition, and reads 17.00.

``make rate`` (``tests/rate/rate.sh`` with its own bench, ``tests/rate/rate_tb.sv``) measures other orders.
Eight contributions a cell, two from each ingress port, one cell of every bank in flight per round, all grants high, 3,000 rounds after 20 rounds of warm-up; every delivered sum and egress port is checked.
Port p starts at bank 2p, and the banks are numbered partition first.

.. list-table::
   :header-rows: 1

   * - order of each port's contributions
     - cycles per eight cells, two banks (target 17)
     - one bank (target 34)
   * - walks in step: staggered, stride 3, a cell's two one apart or back to back, partition pairs
     - 17.00
     - 34.00
   * - random order of each round's eight cells, seeds 1 to 4
     - 24.04 to 24.09
     - 34.04 to 34.11
   * - staggered, ports one cycle apart
     - 24.00
     - 34.00
   * - a cell's two one apart or back to back, ports one cycle apart
     - 20.00
     - 34.00
   * - partition pairs, ports one cycle apart
     - 24.00
     - 34.00
   * - back to back, banks numbered by cell address
     - 24.00
     - 34.00

Outside ``make rate``, the same bench gave 40.00 with the ports three cycles apart, where all four move together onto one partition.

Cause
-----

The ingress crossbar takes one contribution per partition per cycle, and each ingress port offers only its head contribution.
A head that loses arbitration holds back every contribution behind it on that port, those for idle partitions too.
In the slow orders no head waits for a bank credit, but each waits for the crossbar about a third of the cycles, every port's ready is high about two cycles in three, and banks sit empty 47 to 65% of the cycles.
With walks in step there is no slack at all: a port takes 16 contributions in 17 cycles and waits once for the credit taken by the bank's egress read, so a clash that repeats every round costs rate directly.
At one bank the banks set the rate, and a random order misses by 0.1 to 0.3% only when a head waiting on a full bank holds back a contribution for another.

Meeting the target in any order needs per-partition queues at each ingress port and a matching crossbar, which is a new ingress architecture.
The miss stands in ``signoff/pending`` (``srb_top_sustained_rate``), and the Interface, section Latency and throughput, gives the orders for which 8 in 17 holds and the rate otherwise.

Checks of the script
--------------------

``--orders staggered`` exits 0 and ``--orders random`` exits 1.
On copies of the RTL with the egress read cut (640 of 15,360 contributions taken) and with the rounding off by one (cell 0 element 9 read 4211 for 4210), it exits 2, as a run that cannot be measured must.
The bench's diagnostics read signals inside the top by name, so a renamed signal stops the build and the script exits 2.
