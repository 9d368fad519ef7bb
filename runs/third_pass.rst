Third pass: top routed from M2, constraint audit, whole sign-off of the top
==========================================================================

These runs closed the top's last open sign-off items: one DRC marker and the constraint audit that had not ended.
The partition's layout is still the one built from commit ``2506918``, and its whole run (SIGNOFF PASS) stands.
The top's figures below come from the build of commit ``cb781e1``.

Routing from M2
---------------

The top's detailed route and its routed repair started at M1, and one signal wire there, on an ``OAI22x1`` pin in the spine, left the sign-off DRC marker ``V0.M1.AUX.3`` (the cell's V0 no longer matched the width of the M1 around it).
The partition routes from M2 and has none.
``flow/top/route.tcl`` and ``flow/top/eco.tcl`` now give the router M2 as the lowest layer, in the first route, in the reroute of marked nets and in every round of the routed repair; cell pins stay on M1 and are reached by V1.
Global route already used M2 to M7, so the stages before detailed route were not run again (their content stamps matched).

.. list-table::
   :header-rows: 1

   * - figure (top build)
     - ``8d7f9fd`` (from M1)
     - ``cb781e1`` (from M2)
   * - detailed route, wall time (s)
     - 355
     - 125
   * - router violations after detailed route
     - 0
     - 0
   * - routed repair, wall time (s)
     - 244
     - 57
   * - top flow setup, hold after the routed repair (ps)
     - +66.7, +10.7
     - +69.7, +13.5
   * - flat setup at SS, hold at FF (ps)
     - +21.6, +10.7
     - +21.6, +12.6
   * - flat one-hop hold at FF, into and out of a partition (ps)
     - 36.2, 42.1
     - 52.1, 53.3
   * - design area (um2, with the partitions)
     - 138,731
     - 138,848
   * - sign-off DRC, rules beyond a stock block's
     - 1 (``V0.M1.AUX.3``, one marker)
     - 0

Both builds use the same SS and FF views of the partition; each of the two routes was repaired on its own extraction, which is why the one-hop figures moved.
The delays of the bus plan (Delays) and the tables of the integration notes (Clock latency; Hold on the one-hop paths) now come from this build.

Constraint audit
----------------

The top's constraint audit reads every data pin of the flat design (about 87,000 rows a corner and mode) against both clocks, and at SS it took 60 to 80 minutes a mode.
To learn its verdict before the whole run, the four audit checks were run alone (``--only sdc,clocks,constrained,exceptions`` at ``-j 6``) on a copy of the build of ``8d7f9fd``, which has the same constraints; the verdict that counts is the whole run's on ``cb781e1`` below.
Every item passed: ``sdc`` 21 items, ``clocks`` 16, ``constrained`` 19 (no unconstrained endpoint in either mode, every path between the clocks bounded), ``exceptions`` 3 (11 exceptions, each with a reason and each matching paths, none a blanket).
Each check also failed one item, ``pending/*``, because the pending list still named it: sign-off fails a listed item that passes.

Whole runs of the top
---------------------

The third whole run of the top, on the build of ``cb781e1`` at ``-j 8`` and with the old pending list, took 134 minutes and ended::

  SIGNOFF FAIL srb_top (not signed off): 24 passed; failed: drc, clocks, sdc, constrained, exceptions;
  not applicable: frozen, antenna, rebuilt, faults, record

Each of the five failed only on its pending row (``nothing fails under the pending row ...: remove the row``): DRC found no marker beyond the 17 rules that stock blocks break too, and the audit passed as on the copy.
The five rows were removed, and the fourth whole run was started on the same build with the pending list of commit ``84d2abe``, at ``-j 10``.

Its figures, against the top's limits:

It took 126 minutes and ended::

  PASS  drc          3 of 3 items passed, 4792 s
  PASS  exceptions   3 of 3 items passed, 6654 s
  PASS  clocks       16 of 16 items passed, 6655 s
  PASS  constrained  19 of 19 items passed, 6656 s
  PASS  sdc          21 of 21 items passed, 6665 s
  PASS  ir           2 of 2 items passed, 7141 s
  PASS  routing      6 of 6 items passed, 7583 s
  SIGNOFF PASS srb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - setup slack, worst (``func``, SS)
     - +77.1 ps
     - >= 0
   * - hold slack, worst (FF, both modes)
     - +13.4 ps
     - >= 0
   * - skew at the port registers, ``clk`` (SS, ``func``)
     - 11.0 ps
     - 47.6 ps
   * - clock slew, worst (TT)
     - 27.9 ps
     - 60 ps
   * - static drop, VDD and VSS
     - 1.71%, 1.67%
     - 2.5%
   * - drop summed over both levels at the SRAMs (``scripts/ir_sum.py``)
     - 1.81% on each net
     - 3%
   * - power (TT, ``+test=workload``, partitions at 58.09 mW each)
     - 249.5 mW
     -
   * - mutants, all and control logic
     - 28 of 30, 17 of 20
     - 85%, 70%
   * - DRC rules beyond a stock block's (368 sampled windows)
     - 0
     - 0

The top's sign-off reads the partitions through their timing views; flat timing across both levels (``make top-flat-timing``) gives +21.6 ps of setup at SS and +12.6 ps of hold at FF, the worst paths lying inside a partition.

Ingress ready time after reset
------------------------------

The top's whole run left two of its 30 mutants alive; one of them holds the second stage of the core reset synchronizer at 1, so that the core leaves reset two edges early.
The specification allowed up to 200 ``clk`` cycles from the release of ``rst_n`` to ready ingress ports, and the bench waited for that bound, so the early release passed.
The design takes 145 rising edges, set by the count table sweep (the bench read 145 at every release of ``+test=core_reset``).
The specification now gives that time (145 edges, or 146 where the synchronizer takes the release one edge later), and the bench fails a port that is ready earlier or not ready by then.
With the stage held at 1 in a copy of the RTL, ``+test=core_reset`` fails (``ingress ready 143 cycles after rst_n rose``); the unchanged RTL passes it and ``+test=apb_reset``.

``signoff run --only bench,coverage,mutants,gatesim`` with the new bench, on the same builds:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - gate-level simulation
     - mutants, all
     - mutants, control logic
   * - srb_top
     - 16 of 16
     - 3 of 3
     - 24 of 24
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
   * - srb_partition
     - 15 of 15
     - 3 of 3
     - 24 of 24
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)

Mutants that survive
--------------------

At the top: the count table's write clock inverted, which the bench does not tell from the true clock (by reasoning, not shown by a test: the write's address and data hold for the whole cycle and a word updated on consecutive cycles is forwarded, so a write half a cycle early shows at no port in a simulation without cell delays); two clock-gate enables, one forced on and one off during reset, which show at no port; and the command FIFO's full flag held clear, which no test can reach, because the APB bridge holds at most one command in flight and the four-word FIFO never fills.
In the partition: the four listed in the run record Second pass (Capacity test and mutants), and four control-logic mutants that force a bank's clock-gate enable on or drop its reset term.
These stand as weaknesses of the bench.
