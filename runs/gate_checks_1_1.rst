Clock-gate checks for release 1.1
=================================

Release 1.1 adds eleven kinds of clock gate (68 gates) on data registers that load only with a beat.
Each gate's enable is defined exactly, and port behaviour stays as in release 1.0.1.
A gate held open in idle cycles changes no port, so the bench cannot show most enable faults.
The gate check of release 1.0.1 is locked with the testbench, so the new gates are checked by a second module under ``tests/gates/``.

The check
---------

``tests/gates/srb_gate_new_tb.sv`` instantiates the locked gate check unchanged and uses its bench, its sampling strobe (a tenth of a period after the falling edge) and its core and partition reset windows.
Both checks therefore run in one simulation.
Every new gate's enable is compared with ``!==`` against an expected enable computed from bench-visible events and the registers that the gate list names.
Cycles with ``scan_en`` high are skipped.

.. list-table::
   :header-rows: 1

   * - kind
     - gates
     - expected enable
   * - ingress head
     - 4
     - ``(!head_valid || take) && (skid_valid || valid)``, with ``valid`` from the bench's pin and ``take`` from the crossbar
   * - ingress skid
     - 4
     - ``!head_free && !skid_valid && valid``
   * - ingress crossbar output
     - 4
     - ``grant[k] != 0``
   * - station input beat
     - 4
     - ``xbar_in_valid[k]``
   * - station output beat
     - 4
     - the partition's ``out_valid`` before the station
   * - egress register
     - 4
     - top reset window, a claim at the previous edge (``egress_request && egress_grant`` at the pins), or ``egress_valid``
   * - partition input
     - 4
     - the partition's ``in_valid`` pin
   * - partition count check
     - 4
     - ``input_valid``
   * - egress staging
     - 16
     - ``read_valid[b] && read_port[b] == q`` for any bank
   * - completion queue
     - 16
     - an egress read of the queue's head (``egress_read[b]`` with ``candidate_port[b] == q``) or a completion for port q
   * - partition output
     - 4
     - partition reset window, ``select_port != out_port``, or the check's own flag of a staging load for the selected port at the previous edge

The claims and the loaded flags are the check's own state.
They are updated at the rising edge, not at the strobe, because in test mode ``core_reset`` moves ``rst_n`` between the strobe and the edge.
The first version updated them at the strobe and reported ``u_partition0.u_egress.u_output_gate closed with work at edge 11755`` on a correct RTL.

Each gate reports its first three mismatches with ``$error`` and counts the rest.
``make check-gates`` runs all twelve runs of the design file, and CI and ``make signoff`` call it as before.
A run passes only with ``BENCH PASS``, no ``%Error`` and all fourteen ``GATES`` summary lines.
A kind with no checked cycle prints an error instead of its line, so a check that did not run fails, and so does a build that does not elaborate.
``GATES_RTL`` points the target at another RTL folder.

Result on the gated RTL
-----------------------

The gated RTL of ``b390a14`` passes all twelve runs with both checks (``make check-gates``, about 75 s, almost all of it the build).
The open shares per kind, all gates of a kind together, in percent of gate cycles:

.. list-table::
   :header-rows: 1

   * - run
     - head
     - skid
     - crossbar
     - station in
     - station out
     - egress
     - input
     - count check
     - staging
     - queue
     - output
   * - ``random_traffic`` 1
     - 29.03
     - 11.44
     - 29.03
     - 29.03
     - 4.98
     - 9.53
     - 29.03
     - 29.03
     - 1.25
     - 2.47
     - 8.68
   * - ``random_traffic`` 2
     - 21.76
     - 8.09
     - 21.76
     - 21.76
     - 3.69
     - 7.08
     - 21.76
     - 21.76
     - 0.92
     - 1.82
     - 6.49
   * - ``back_to_back``
     - 21.53
     - 6.78
     - 21.53
     - 21.53
     - 10.40
     - 17.50
     - 21.53
     - 21.53
     - 2.60
     - 4.93
     - 16.42
   * - ``queued_rounds``
     - 3.68
     - 1.57
     - 3.68
     - 3.68
     - 3.62
     - 5.64
     - 3.68
     - 3.68
     - 0.90
     - 1.79
     - 5.19
   * - ``single_cell_egress``
     - 1.61
     - 0.00
     - 1.61
     - 1.61
     - 1.61
     - 4.44
     - 1.61
     - 1.61
     - 0.40
     - 0.78
     - 4.09
   * - ``workload``
     - 18.92
     - 0.87
     - 18.92
     - 18.92
     - 2.54
     - 4.79
     - 18.92
     - 18.92
     - 0.63
     - 1.27
     - 4.79
   * - ``egress_backpressure``
     - 5.98
     - 1.77
     - 5.98
     - 5.98
     - 5.98
     - 9.25
     - 5.98
     - 5.98
     - 1.50
     - 2.95
     - 7.90
   * - ``egress_capacity``
     - 1.60
     - 1.10
     - 1.60
     - 1.60
     - 1.60
     - 2.98
     - 1.60
     - 1.60
     - 0.40
     - 0.80
     - 2.99
   * - ``error_counts``
     - 0.33
     - 0.00
     - 0.33
     - 0.33
     - 0.10
     - 1.65
     - 0.33
     - 0.33
     - 0.02
     - 0.05
     - 1.73
   * - ``register_access``
     - 4.22
     - 0.33
     - 4.22
     - 4.22
     - 0.98
     - 2.34
     - 4.22
     - 4.22
     - 0.24
     - 0.48
     - 2.11
   * - ``core_reset``
     - 11.80
     - 4.85
     - 11.73
     - 11.68
     - 2.41
     - 5.07
     - 11.64
     - 11.61
     - 0.64
     - 1.48
     - 5.18
   * - ``apb_reset``
     - 1.04
     - 0.50
     - 1.04
     - 1.04
     - 0.18
     - 0.43
     - 1.04
     - 1.04
     - 0.05
     - 0.09
     - 0.39

The locked check's three kinds pass in the same runs.
Before release 1.1 these registers were clocked in every cycle, so each share is also the fraction of their clock power that remains.

Seen to fail
------------

``tests/gates/gate_faults.sh --jobs 4`` copies the RTL into ``build/gate_faults/NAME/rtl``, changes one enable text, builds with one thread and runs all twelve runs, four faults at a time (10 min for 23 faults).
A fault passes the script only if the check reports the intended gate.
The runner lets a gate run go on past a gate fault, so each run also gives the bench's own port verdict.

Every fault was reported by the check.
The first error of each (all in ``random_traffic`` seed 1):

.. list-table::
   :header-rows: 1

   * - fault
     - first error
     - runs caught
     - bench passed
   * - head open
     - ``g_ingress[0].u_ingress_port.u_head_gate open with no work at edge 2``
     - 12
     - 2
   * - head without ``skid_valid ||``
     - ``g_ingress[2].u_ingress_port.u_head_gate closed with work at edge 176``
     - 9
     - 0
   * - skid open
     - ``g_ingress[0].u_ingress_port.u_skid_gate open with no work at edge 2``
     - 12
     - 3
   * - skid at 0
     - ``g_ingress[2].u_ingress_port.u_skid_gate closed with work at edge 175``
     - 10
     - 0
   * - crossbar open
     - ``u_ingress_xbar.g_partition[0].u_out_gate open with no work at edge 2``
     - 12
     - 12
   * - crossbar without port 3's grant
     - ``u_ingress_xbar.g_partition[2].u_out_gate closed with work at edge 175``
     - 12
     - 0
   * - station input open
     - ``g_station[0].u_in_beat.u_clock_gate open with no work at edge 2``
     - 12
     - 12
   * - station input at 0
     - ``g_station[2].u_in_beat.u_clock_gate closed with work at edge 176``
     - 12
     - 0
   * - station output open
     - ``g_station[0].u_out_beat.u_clock_gate open with no work at edge 2``
     - 12
     - 12
   * - station output at 0
     - ``g_station[2].u_out_beat.u_clock_gate closed with work at edge 199``
     - 12
     - 0
   * - egress register open
     - ``g_egress[0].u_egress_port.u_output_gate open with no work at edge 32``
     - 12
     - 12
   * - egress register without ``egress_valid``
     - ``g_egress[1].u_egress_port.u_output_gate closed with work at edge 205``
     - 12
     - 0
   * - partition input open
     - ``u_partition0.u_input_gate open with no work at edge 2``
     - 12
     - 12
   * - partition input at 0
     - ``u_partition2.u_input_gate closed with work at edge 177``
     - 12
     - 0
   * - count check open
     - ``u_partition0.u_beat_gate open with no work at edge 2``
     - 12
     - 12
   * - count check at 0
     - ``u_partition2.u_beat_gate closed with work at edge 178``
     - 12
     - 0
   * - staging open
     - ``u_partition0.u_egress.gen_staging[0].u_staging_gate open with no work at edge 2``
     - 12
     - 1
   * - staging with bank 0 only
     - ``u_partition2.u_egress.gen_staging[3].u_staging_gate closed with work at edge 199``
     - 12
     - 0
   * - completion queue open
     - ``u_partition0.u_egress.gen_queue[0].u_queue_gate open with no work at edge 2``
     - 12
     - 12
   * - completion queue without ``take[q]``
     - ``u_partition2.u_egress.gen_queue[0].u_queue_gate closed with work at edge 192``
     - 12
     - 2
   * - partition output open
     - ``u_partition0.u_egress.u_output_gate open with no work at edge 34``
     - 12
     - 12
   * - partition output without ``loaded[select_port]``
     - ``u_partition0.u_egress.u_output_gate closed with work at edge 33``
     - 12
     - 0
   * - ``loaded`` cleared in reset instead of set
     - ``u_partition0.u_egress.u_output_gate closed with work at edge 33``
     - 12
     - 12

The skid gate, the station gates and the input and count-check gates have a single term (or only AND terms), so their closed fault holds the enable at 0.
The closed head fault is missed by ``single_cell_egress``, ``workload`` and ``error_counts``, and the closed skid fault by ``single_cell_egress`` and ``error_counts``, because these runs never fill a skid entry.
``make check-gates`` on the RTL of release 1.0.1 fails at the build, which cannot find the new gates (exit 2)::

  %Error: .../tests/gates/srb_gate_new_tb.sv:108:62: Can't find definition of 'u_head_gate' in dotted
  scope/variable: 'locked.bench.dut.g_ingress__BRA__??__KET__.u_ingress_port.u_head_gate'

The target therefore fails on any RTL without the new gates.

What the bench alone cannot see
-------------------------------

Nine faults pass all twelve runs of the bench while the gate check reports them: every gate forced open on the crossbar output, both beat stations, the egress register, the partition input, the count check, the completion queue and the partition output, and the ``loaded`` flag cleared in reset.
These registers keep their own load condition (or, for the partition output, load the value they hold), so extra edges change no port.
Sign-off's bench runs the same testbench without the gate check, and its mutants of these enables would survive in the same way.

The head, skid and staging gates are different.
Their registers load on every gated edge, because the RTL moved the load condition into the enable, so a gate forced open corrupts data and the bench fails in 10, 9 and 11 of 12 runs.
The completion queue without ``take[q]`` passes the bench in ``workload`` and ``error_counts``.

Open points on the gate list
----------------------------

- The list calls ``loaded[q]`` a reset register but does not give its reset value.
  The RTL sets it in reset, so the output register also loads in the first cycle after each reset window, because a one-edge reset in test mode can load a staging register at the edge that ends it.
  The check expects the same, and a copy with ``loaded`` cleared in reset fails it although the bench passes.
- The head and skid enables use the ``valid`` pin, not ``valid && ready``.
  The two agree whenever the skid entry is empty after initialization, so the choice only matters while ``ready`` is held low by the count-table sweep.
- Items 1, 2 and 9 describe a load condition, and the RTL relies on the gate alone for it (no hold inside the register).
  A gate fault on these kinds is then also a functional fault, which the list's remark that a gate forced open changes no port does not cover.

Not checked
-----------

- Cycles with ``scan_en`` high (no test raises it).
- That each register group is really clocked by its gate. A register left on ``clk`` behind a correct enable passes this check, and only the netlist's clock report would show it.
- ``BANKS`` = 1 and the netlists.
- Power-up before the first reset edge, where the simulator starts registers at zero.

Sign-off's mutants
------------------

Sign-off's mutants check ran on the RTL of ``b390a14`` (``signoff run signoff/LEVEL.toml --only mutants``, each level with its own ``--out``).
The partition caught 27 of 30 (control 16 of 20), and the top 30 of 30 (control 17 of 20).
The survivors that sit in a gate's enable were applied to a copy of the RTL, in every instance of the module, and run under ``make check-gates`` by ``tests/gates/gate_faults.sh`` (entries ``mutant_*``).
Every one is caught in all 12 runs, while the bench itself passes all 12.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - fault
     - gate check
   * - partition 17
     - ``align_valid`` inverted in the bank's ``active``
     - ``u_bank_gate`` open with no work at edge 33
   * - partition 20
     - ``loaded[0]`` inverted
     - ``u_egress.u_output_gate`` closed with work at edge 33
   * - partition 90
     - the bank's ``active`` stuck at 1
     - ``u_bank_gate`` open with no work at edge 33
   * - partition 94
     - ``lead != '0`` stuck at 1 in the bank's ``active``
     - ``u_bank_gate`` open with no work at edge 33
   * - partition 110, top 94
     - ``!reset_n`` stuck at 0 in the bank gate's enable
     - ``u_bank_gate`` closed with work at edge 2, in reset

The other survivors do not touch a gate and stay listed as weaknesses of the bench, which is locked for this release: partition 22 (bit 7 of a bank queue's stored row stuck at 1), partition 101 and top 90 (an SRAM pair enable held on in a write slot, which only costs power), and top 106 (the command FIFO's full flag, which cannot be reached).
