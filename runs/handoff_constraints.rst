Hand-off constraints at every corner and in shift mode
======================================================

The hand-off's constraints of release 1.0 were one file per mode, with the port budgets resolved at SS.
Two faults made a plain session give other figures than sign-off.

- At FF sign-off resolves the budgets again and takes another reference register (``gen_bank[1].u_queue.slots[6][255]`` against ``gen_bank[1].u_bank.gen_lane[2].u_lane.align_large[1]`` in the partition), so the SS file read at FF was up to 0.55 ps off in the partition and up to 2 ps at the top.
- In shift mode the constraints hold ``scan_en`` at 1. With the kit's Liberty, OpenSTA then passes no rising edge through an integrated clock gate, so every register behind one of the twenty gates was unconstrained in a plain session, and the budgets counted from the mean of the other registers only. Sign-off times those registers (its ``constrained`` check reports 0 register clock pins without a clock and 0 unconstrained endpoints in shift mode at both levels).

Unconstrained endpoints in shift mode at SS, in a plain session on the written constraints against sign-off's run:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 files
     - release 1.0.1 files
     - sign-off, timed endpoints
   * - ``srb_partition``
     - 14,784 (9,278 scan inputs, 4,480 data inputs, the SRAMs' pins)
     - 0
     - 0 unconstrained, 50,954 timed
   * - ``srb_top``
     - 8,548 (8,542 scan inputs of the output FIFOs, 4 partition ``rst_n`` pins, 2 scan outputs)
     - 4 (the partition ``rst_n`` pins, below)
     - 0 unconstrained, 70,913 timed

The 1.0 counts were taken on the files that ``make handoff`` wrote at commit ``9d5a419``, on the layouts of release 1.0 (the partition's layout is the same in both releases).

Fix
---

``make handoff`` now writes ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` at SS, TT and FF, each in a session with that corner's Liberty and hand-off parasitics, so that each names the reference register that sign-off takes at that corner.
While the constraints are read, ``flow/handoff/scan_enable.tcl`` turns a case analysis of 1 on ``scan_en`` into case analysis on its loads past the buffer tree: the scan flops' SE pins at 1 and the clock gates' SE pins at 0.
The gate's rising arc from CLK to GCLK has no condition in the kit's Liberty, so its registers are clocked as with SE at 1, and its ENA keeps the clock gating check that sign-off times.
The session of ``make handoff-check`` that reads the original constraints loads the same file, so that it times the gated registers as sign-off does, and the session on the written file does not, so that the file must carry it.

The check now runs both modes at SS, TT and FF and, besides the slack of the worst endpoints, takes the unclocked register pins and unconstrained endpoints that ``check_setup`` lists in each session.
It fails on any unclocked register, and on unconstrained endpoints that are not the same in both sessions.

Result
------

On the hand-off of the top's layout of release 1.0.1 (the partition's layout is unchanged), built at commit ``b77107d`` and again in the make signoff run of ``d6bdbb8`` with the same results, every file reads exactly the original constraints' worst slack, 0.000 ps apart, and these equal sign-off's figures of the same layout:

.. list-table:: Worst slack (ps), written constraints in a plain session, and sign-off
   :header-rows: 1

   * - level
     - mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - ``srb_partition``
     - ``func``
     - 28.22, 30.39
     - 210.22, 19.03
     - 262.66, 12.22
   * - ``srb_partition``
     - ``shift``
     - 8,706.34, 30.39
     - 8,942.78, 19.03
     - 9,075.53, 12.22
   * - ``srb_top``
     - ``func``
     - 119.92, 34.27
     - 241.84, 21.11
     - 304.38, 8.69
   * - ``srb_top``
     - ``shift``
     - 5,327.20, 34.27
     - 5,531.21, 21.11
     - 5,643.92, 8.69

Sign-off's figures are from its slack check on the same layouts (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``), the partition's from a run of the slack and constrained checks and the top's from the run that renewed ``runs/signoff.csv``.

In shift mode at the top both sessions list the four partitions' ``rst_n`` pins as unconstrained.
With ``test_mode`` high the pin is reached from the ``rst_n`` port only, and the constraints bound that path with ``set_max_delay -ignore_clock_latency`` and cut its hold, as for every asynchronous input.
The setup side is timed in both sessions (9,063 ps of slack at SS), and ``check_setup`` lists the pin because its hold side has no path.
Sign-off counts it as constrained.

Seen to fail
------------

- The partition's shift file of release 1.0 read against the new original session at SS: ``FAIL unconstrained pins differ: 14784 in only one session``, and the worst setup 3.85 ps off.
- The partition's functional file of release 1.0, resolved at SS, read at FF: ``largest difference 0.549 ps (tolerance 0.5 ps)`` and ``FAIL max all out_data[142]: 262.66 ps under the original, 263.21 written``.

Not checked
-----------

- The SE pins at 0 stand for 1 on the rising edge only. The falling edge through a gate takes its other conditional arc, so the pulse-width checks of the gated registers are not compared with sign-off's.
- The check compares the 48 (partition) and 112 to 115 (top) worst endpoints of each session and the lists of ``check_setup``, not every endpoint's slack.
