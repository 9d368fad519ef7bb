Memory clock check and test-mode ready time
===========================================

Two weaknesses of release 1.0 are closed here, and a third is confirmed.
The count table's write clock inverted (top mutant 16) survived the bench, because a write half a cycle early shows at no port in a simulation without cell delays.
The ready time after a core reset in test mode was bounded by the bench at 300 cycles and not specified.
The command FIFO's full flag held clear (top mutant 106) still survives, and the reason is given below.
The runs were made on commit ``394d50b`` with three threads.

Memory clock check
------------------

The SRAM and register-file models now hold every rising edge of their clock pins (``clk``, ``rclk`` and ``wclk``) to the time step of the testbench's last rising ``clk`` edge.
The testbench notes each rising edge of its core clock in ``srb_tb_pkg``, and each model compares its own rising edge with it when the pin falls.
The comparison waits for the falling edge because both rising edges happen in one time step, and their order there is not defined.
A mismatch raises an ``$error``, which ends the run in the bench build and fails the four-state check.

The check runs wherever ``srb_tb`` or ``srb_xcheck_tb`` drives the design:

- sign-off's bench, coverage and mutants checks of both levels,
- sign-off's gate-level simulation of both netlists, where the macros use the same models,
- ``tools/bench.sh`` and ``tests/one_bank.sh``,
- the four-state check (``make xcheck``).

Both testbenches fail when no memory edge was checked or when any edge went unchecked, and print the number checked (``MEMORY CLOCKS 266908 rising edges checked against clk`` in the ``core_reset`` run, 20,988 in the four-state check).
A testbench that names no core clock gets the note ``NOTE memory clock check off: the testbench names no core clock`` at the first memory edge and checks nothing.
This was seen once, in the four-state check before it named its clock.

A scratch copy of the RTL with ``.wclk (~clk)`` in ``srb_sram_128x64`` (the count table's register file) failed at the first write clock edge, in the bench build::

  %Error: fakeregfile_128x64.sv:43: Assertion failed in srb_tb.dut.u_partition0.u_count_table.u_table.u_macro:
    srb_tb.dut.u_partition0.u_count_table.u_table.u_macro: wclk rose at 0.952 ns, apart from the core clock's rising edge at 1.428 ns

The four-state check on the same copy failed with exit status 1 and the same message for each of the four count tables.

In the top's mutants run, mutant 16 is now caught::

  16,all,caught,test=single_cell_egress,rtl/srb_sram_128x64.sv:13: g_egress[0].u_egress_port.u_clock_gate.clk inverted at pin wclk of u_partition0.u_count_table.u_table.u_macro

Test-mode ready time
--------------------

With ``test_mode`` high, ``rst_n`` bypasses the three-flop reset synchronizer and the reset register at the input of each partition.
These take four rising ``clk`` edges in functional use, so the count tables start clearing four edges earlier.
All twelve single-edge test-mode resets of the ``core_reset`` run gave every ingress port ready from the 141st rising edge after the release, against 145 (or 146) in functional use.
Since nothing resynchronizes the release, there is no case of one edge more.
The Interface document (section Core reset alone) now gives 141 edges, and the bench holds each test-mode reset to exactly that in place of the 300-cycle bound.

The check was run with the bound off by one each way:

- bound 142: the run failed, 12 times ``ingress ready 141 cycles after rst_n rose, before the 142 that the count table sweep takes``.
- bound 140: the run passed. The ready check failed a port that was not ready after the last allowed edge, but it took a port that became ready on the first edge after it. The check now fails that case as well, and the run with bound 140 failed 12 times with ``ingress ready 141 cycles after rst_n rose, later than the 140 allowed``.

The same fix applies to the functional window (145 to 146).
With that window set to 144 to 145 the ``core_reset`` run passed, so no release in that run came late enough for the 146th edge.

Command FIFO full flag
----------------------

Mutant 106 (``'!full' stuck at 1`` in ``u_command_wr.write_ready``) cannot be caught from the ports, and stays listed as unreachable.
The bridge pushes a command only while ``waiting`` is low, and ``waiting`` falls only when the command's response is popped or the core reset is seen.
The core pops a command at least one ``clk`` edge before it writes that command's response, and the read pointer and the response FIFO's write pointer reach ``pclk`` through synchronizers of the same three stages.
So when the bridge sees a response, it already sees the read pointer past the command, and the four-word FIFO never holds more than one word in the writer's view.
An access during a core reset, and an APB reset, clear ``waiting`` without a response, but ``core_down`` and ``crossing_stop`` hold further pushes off until the crossing reset has cleared both pointers.
The core clears its read pointer on the same edge at which its crossing request falls, so the bridge sees the cleared pointer with the end of the request, and its stop falls two ``pclk`` edges later at the earliest.
The flag does rise during a crossing reset, when one pointer is cleared before the other one reaches the writer (a write pointer of 4 against a read pointer cleared to 0), but only while ``crossing_stop`` already holds ``write_ready`` low.
No APB access pattern, reset timing or clock phase that the Interface document allows changes this, because every step above holds for any phase and any ratio of the two clocks.

Scores
------

Sign-off runs ``--only bench,coverage,mutants -j 3`` of each level, the top's first::

  PASS  bench        16 of 16 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 102 s
  PASS  mutants      2 of 2 items passed, 789 s
        note: survivor 90 (control): rtl/srb_bank.sv:247: u_partition1.gen_bank[0].u_bank.pair_enable[0] stuck at 1
        note: survivor 94 (control): rtl/srb_partition.sv:161: '!reset_n' stuck at 0 in '!reset_n || head_valid', in the logic of u_partition0.gen_bank[0].u_bank_gate.enable
        note: survivor 106 (control): rtl/srb_async_fifo_wr.sv:34: '!full' stuck at 1, in the logic of u_command_wr.write_ready
  SIGNOFF PARTIAL srb_top (not signed off): 3 passed

The partition's::

  PASS  bench        15 of 15 items passed, 57 s
  PASS  coverage     3 of 3 items passed, 81 s
  PASS  mutants      2 of 2 items passed, 314 s
        note: all: set aside by rule, without proof, and redrawn: 4. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 17 (all): rtl/srb_bank.sv:334: gen_bank[0].u_bank.align_valid inverted in 'read_a || read_b || align_valid', in the logic of gen_bank[0].u_bank.active
        note: survivor 21 (all): rtl/srb_bank_queue.sv:126: bit 7 of 'rows[i+1]' stuck at 1, in the logic of gen_bank[1].u_queue.rows (Yosys's $memrd_v2, pin DATA, bit 7 of 8)
        note: survivor 90 (control): rtl/srb_bank.sv:334: 'assign active = read_a || read_b || align_valid || result_valid || completion_valid' stuck at 1 in 'assign active = read_a || read_b || align_valid || result_valid || completion_valid', in the logic of gen_bank[1].u_bank.active
        note: survivor 94 (control): rtl/srb_bank.sv:335: 'lead != '0' stuck at 1, in the logic of gen_bank[0].u_bank.active
        note: survivor 100 (control): rtl/srb_bank.sv:247: gen_bank[1].u_bank.write[0] stuck at 1 in 'pair_busy[0] || write[0]', in the logic of gen_bank[1].u_bank.pair_enable
        note: survivor 109 (control): rtl/srb_partition.sv:161: reset_n stuck at 1 in '!reset_n', in the logic of gen_bank[0].u_bank_gate.enable
  SIGNOFF PARTIAL srb_partition (not signed off): 3 passed

The partition's draw holds no mutant of a memory clock that survived before, and its scores are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0)
     - after
   * - top mutants, all
     - 29 of 30
     - 30 of 30
   * - top mutants, control logic
     - 17 of 20
     - 17 of 20
   * - top survivors
     - 16, 90, 94, 106
     - 90, 94, 106
   * - top lines, branches
     - 98.9%, 98.7%
     - 98.9%, 98.7%
   * - partition mutants, all
     - 28 of 30
     - 28 of 30
   * - partition mutants, control logic
     - 16 of 20
     - 16 of 20
   * - partition survivors
     - 17, 21, 90, 94, 100, 109
     - 17, 21, 90, 94, 100, 109
   * - partition lines, branches
     - 99.5%, 99.5%
     - 99.5%, 99.5%

The check was also seen to run in the other contexts, the gate-level runs on the netlists of the release 1.0 layout:

- gate-level simulation of each level (``--only gatesim -j 3``), where all 96 runs of each level on both netlists passed and printed a count (at least 17,740 edges in the partition's runs, 17,732 in the top's). The clock tree buffers of the final netlists left every memory edge in the time step of ``clk``::

    PASS  gatesim      24 of 24 items passed, 388 s     (srb_partition)
    PASS  gatesim      24 of 24 items passed, 372 s     (srb_top)

- the one-bank build of the bench, where all ten runs passed with 13,968 to 327,588 edges each.

A second scratch copy, with the read clock of the same register file delayed by 0.1 ns (``assign #0.1``), failed at the first edge as well::

  %Error: fakeregfile_128x64.sv:38: Assertion failed in srb_tb.dut.u_partition0.u_count_table.u_table.u_macro:
    srb_tb.dut.u_partition0.u_count_table.u_table.u_macro: rclk rose at 0.576 ns, apart from the core clock's rising edge at 0.476 ns

A shifted clock was not tried in the gate-level simulation or the four-state check.
