Data register clock gates
=========================

In release 1.0.1 the ingress head and skid registers, the ingress crossbar's output registers, the beat stations, the egress registers and, in each partition, the input, count-check, staging, completion-queue and output registers were clocked at every edge, although most of them load only with a beat.
Release 1.1 puts each group behind its own ``srb_clock_gate``, with the enables listed in the Interface document, section Clock gating, subsection Data register gates.
The ports keep their release 1.0.1 values in every cycle.

Changes
-------

- 24 gates at the top and 11 in each partition, 88 gates in all with the 20 unit gates.
- ``srb_gated_station`` is a data-only station with a gate, used for ``u_in_beat`` and ``u_out_beat``. The other stations stay ``srb_station``.
- ``srb_ingress_port``, ``srb_ingress_xbar`` and ``srb_egress_stage`` take ``scan_en`` for the test enable of their gates.
- The partition's output register keeps loading at every edge in effect. Its gate opens whenever ``select_port`` differs from ``out_port`` or the selected staging register loaded at the last edge, which a new register ``loaded`` per port records. ``loaded`` is set in reset, because with ``test_mode`` high a reset of one edge can let a read load a staging register at the edge that ends it.

The egress register's enable (``!rst_n || grant_q || egress_valid``) keeps ``egress*_data`` and ``egress*_cell`` at zero while ``egress*_valid`` is low, because the register is already zero in a cycle after one without ``grant_q``.

Lockstep test
-------------

``tests/lockstep.sh`` runs every test of the bench with release 1.0.1 (d6bdbb8) beside the RTL under test.
The reference's modules get the prefix ``old_``, and a generated wrapper in place of ``srb_top`` drives the ports from the RTL under test and compares all 24 outputs of ``srb_top`` and the eight outputs of each partition (56 signals) at every falling edge of ``clk``.
A run passes only with ``BENCH PASS`` and a summary line with cycles compared and no mismatch, so a run that did not finish fails.

The test was seen to fail on a copy of the RTL in which ``|| loaded[select_port]`` was removed from the partition's output gate::

  LOCKSTEP MISMATCH u_new.u_partition0.out_cell at 3302000: 000, reference 050
  lockstep: +test=core_reset failed: - lockstep: 57584 cycles, 56 signals, 90411 mismatches
  LOCKSTEP FAIL

The bench's own checks fail on that copy too, in all 12 tests.

Results
-------

All runs were made on the RTL of this change.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - bench, 12 tests of the design file
     - 12 of 12 ``BENCH PASS``
   * - gate check of the 20 unit gates, 12 tests
     - 12 of 12 pass
   * - four-state reset check (``make xcheck``)
     - 48,312 passed, 0 failed
   * - one bank (``tests/one_bank.sh``), 10 tests
     - 10 of 10 ``BENCH PASS``
   * - lockstep against release 1.0.1, 12 tests
     - 0 mismatches in 154,551 compared cycles
   * - equivalence of the partition's final netlist with the RTL
     - equivalent, 75 s
   * - equivalence of the top's final netlist with the RTL
     - equivalent, 110 s

Synthesis and layout, against the release 1.0.1 build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - this change
   * - partition cells after synthesis
     - 63,355
     - 61,862
   * - partition registers
     - 12,098
     - 12,102
   * - partition clock gates
     - 4
     - 15
   * - partition final area um2
     - 21,974 (69%)
     - 22,049 (70%)
   * - partition final setup and hold slack ps
     - +21.6, +12.6
     - +21.9, +11.6
   * - top cells after synthesis
     - 45,152
     - 43,260
   * - top clock gates
     - 4
     - 28
   * - top final area um2
     - 138,403 (76%)
     - 139,006 (77%)
   * - top final setup and hold slack ps
     - +122.8, +10.1
     - +60.7, +10.1

The four extra partition registers are the ``loaded`` flags.

Power
-----

Sign-off's power check alone (``--only power``) was run on the partition's final layout, on the ``workload`` test at TT::

  PASS  power        3 of 3 items passed, 581 s
  figures: power_mw=54.778

.. list-table::
   :header-rows: 1

   * - partition power mW
     - release 1.0.1
     - this change
   * - total
     - 58.09
     - 54.78
   * - SRAMs
     - 45.878
     - 45.882
   * - logic
     - 12.215
     - 8.90
   * - clock tree
     - 2.63
     - 1.75
   * - registers
     - 6.70
     - 4.20
   * - combinational
     - 2.89
     - 2.95
   * - workload energy nJ
     - 191.8
     - 180.9

The release 1.0.1 figures are those of its sign-off run.
The same check on the top's final layout counted the partitions at 0 mW, because no partition sign-off report was in the build folder, so its figure is the top's own logic only::

  PASS  power        4 of 4 items passed, 376 s
  figures: power_mw=7.4904

.. list-table::
   :header-rows: 1

   * - top's own power mW
     - release 1.0.1
     - this change
   * - logic
     - 16.94
     - 7.49
   * - clock tree
     - 4.54
     - 1.90
   * - registers
     - 10.19
     - 3.14
   * - combinational
     - 2.22
     - 2.46

With the partitions counted at 4 x 54.78 mW, the top would be about 226.6 mW against 249.31 mW in release 1.0.1.
This sum was not produced by a whole sign-off run.
The top's worst setup path is ``g_egress[2].u_egress_port.unclaimed[0]``, not a path into a new gate.

Open
----

- The new gates' enables are not checked cycle by cycle against their conditions. The gate check covers the 20 unit gates only, and the lockstep test sees only the ports, so a gate that opened in more cycles than its condition would pass.
- The scan shift tests, the flat timing and the whole sign-off were not run on this change.
