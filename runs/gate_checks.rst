Clock-gate checks
=================

The twenty clock gates (8 bank queues, 8 bank pipelines, 4 output FIFOs) were specified only in the direction that matters at the ports: a gate must be open while its unit holds work.
A gate that opens in idle cycles changes nothing at the ports, so no test could show it, and sign-off's mutants left gate-enable mutants surviving at both levels.
The Interface document, section Clock gating, now also says that each gate is closed in every cycle in which none of its conditions holds, outside scan shift, and gives the reset windows to the edge.
The testbench got a check of every gate's enable, in both directions, in every cycle of every test.

The check
---------

``tb/srb_gate_tb.sv`` instantiates the testbench unchanged and reads each gate's enable in the low phase of every cycle, a tenth of a period after the falling edge, where the enable decides the next rising edge.
Each enable is compared with the unit's work, which the check counts on its own:

- bank queue: a contribution for the bank in the partition's input or count-check register, or a count of contributions held in the queue, raised at each accepted beat and lowered at each issue;
- bank pipeline: that count above zero, an egress read pending for the bank, halves in flight (two per issue, less one per SRAM write of either half), or a completion in the bank's completion register;
- output FIFO: a finished cell for the port at the output of any partition's spine station;
- all three: the reset window, modelled from ``rst_n`` and ``test_mode`` by counting edges (core window up to the third edge after the release, partition window one edge later).

Two terms are read from the RTL's own registers, because they are the definitions that the specification uses: the egress stage's read candidate and the bank's completion register.
The queue count and the halves in flight do not use the enable's own terms (``head_valid``, ``bank_active``).
A mismatch stops the run with an ``$error`` that names the gate, the edge and the account, for example::

  %Error: srb_gate_tb.sv:56: Assertion failed in srb_gate_tb.gen_check_0_0.u_check.unnamedblk1: clock gate u_partition0.gen_bank[0].u_bank_gate open with no work at edge 33: 0 held, 0 halves in flight, read pending 0, completion 0, reset 0

``make check-gates`` builds the testbench under this top and runs all twelve tests of the design files, and CI runs it.
A run passes only with ``BENCH PASS``, no ``%Error`` and the three ``GATES`` summary lines, so a check that did not run fails.

The check is not part of sign-off's bench.
Sign-off requires that the bench does not reach inside the design (its design check counts such places), and its mutants run the bench on a flattened netlist written from the RTL, in which the hierarchical names of the enables do not exist.
Sign-off's bench, and so its bench, coverage and mutants checks, are unchanged by this work.

Result
------

All twelve tests pass under the check on the RTL as it is, so no gate is open in a cycle outside its conditions and none is closed while its unit holds work.
The share of open gate cycles from the summary lines (one row per test, all gates of a kind together):

.. list-table::
   :header-rows: 1

   * - test
     - bank queue
     - bank pipeline
     - output FIFO
   * - ``workload``
     - 21.20%
     - 22.01%
     - 3.40%
   * - ``random_traffic`` seed 1
     - 38.81%
     - 44.43%
     - 5.21%
   * - ``back_to_back``
     - 28.32%
     - 30.59%
     - 11.54%
   * - ``egress_backpressure``
     - 52.30%
     - 55.54%
     - 7.78%
   * - ``core_reset``
     - 16.17%
     - 18.01%
     - 3.47%
   * - ``apb_reset``
     - 1.20%
     - 1.36%
     - 0.26%

The RTL opens no gate in a cycle that the stated conditions leave out, with one refinement of the wording.
The table said "core reset asserted", but the gates follow the reset as their unit receives it: the output FIFO gates through the third rising edge after ``rst_n`` rises, the partitions' gates through the fourth, and the partitions' gates only from the second edge after ``rst_n`` falls.
The specification now gives these windows.
The tail after the release is 4 of 3,467 cycles of a bank gate in the workload run (0.12%), which bounds its cost at 0.07 mW of the partition's 58.09 mW on that run, and it comes once after each reset.
The RTL was not changed.

Seen to fail
------------

Each of three copies of the RTL with one gate's enable changed (patches applied in a scratch folder, not committed) stops at the first wrong edge of the ``workload`` and ``core_reset`` tests::

  bank gate forced open (u_bank_gate .enable (1'b1)):
  %Error: srb_gate_tb.sv:56: ... clock gate u_partition0.gen_bank[0].u_bank_gate open with no work at edge 33: 0 held, 0 halves in flight, read pending 0, completion 0, reset 0
  output FIFO gate forced open (u_clock_gate .enable (1'b1)):
  %Error: srb_gate_tb.sv:188: ... clock gate g_egress[0].u_egress_port.u_clock_gate open with no work at edge 32: cell entering 0, reset 0
  bank queue gate without the term of a held contribution (head_valid removed):
  %Error: srb_gate_tb.sv:52: ... clock gate u_partition0.gen_bank[0].u_queue_gate closed with work at edge 180: 1 held, input 0, count check 0, reset 0

Edges 32 and 33 are the first after the core and partition reset windows of the power-on reset.

Mutants
-------

Sign-off's bench, coverage and mutants checks ran on the sources of ``9d5a419``, which the commits of this work leave unchanged for sign-off (``signoff run signoff/srb_top.toml --only bench,coverage,mutants`` and the same for the partition, each with its own ``--out``).
Both levels passed all three checks::

  top:       all 96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught
  partition: all 93.333 % (at least 85), 28 of 30 caught (1 set aside); control 85 % (at least 70), 17 of 20 caught (1 set aside)

Partition mutant 100 (an SRAM chip enable held on during a write slot) was set aside by rule this time and redrawn, so the partition's control score rose from 16 to 17 of 20 against the release run.
Each survivor that touches a gate was applied by hand to a copy of the RTL, in every instance of its module, and run under the gate check:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - gate check
   * - top 16
     - the count table's write clock inverted at the register file
     - not a gate; a write half a cycle early shows at no port in a simulation without cell delays
   * - top 90
     - ``pair_enable[0]`` stuck at 1 in a bank
     - passes; not a gate, the SRAM is read in idle cycles of a clocked bank and nothing uses the data
   * - top 94
     - ``!reset_n`` stuck at 0 in the bank gate's enable
     - fails at edge 2: ``u_bank_gate closed with work ... reset 1``
   * - top 106
     - the command FIFO's ``!full`` stuck at 1
     - not a gate; the APB bridge holds one command in flight, so the FIFO never fills
   * - partition 17
     - ``align_valid`` inverted in the bank's activity
     - fails at edge 33: ``u_bank_gate open with no work``
   * - partition 21
     - a bank-queue row bit stuck at 1 in a copy that is recomputed before use
     - not a gate
   * - partition 90
     - the bank's activity stuck at 1
     - fails at edge 33: ``u_bank_gate open with no work``
   * - partition 94
     - ``lead != '0`` stuck at 1 in the bank's activity
     - fails at edge 33: ``u_bank_gate open with no work``
   * - partition 109
     - ``reset_n`` stuck at 1 in the bank gate's enable
     - fails at edge 2: ``u_bank_gate closed with work ... reset 1``

The gate-enable survivors still survive in sign-off, since its bench cannot read the enables, and they stay listed.

Not checked
-----------

- Cycles with ``scan_en`` high: no test raises it, and the check skips such cycles.
- The netlists: the check reads RTL names, and sign-off's gate simulation runs only the bench.
- ``BANKS`` = 1: the one-bank build runs the bench without the gate check.
- Power-up: the simulator starts the reset synchronizer's flops at zero, so the core is in its reset window from the first edge; the check models that start.
