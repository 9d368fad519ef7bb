Runs
====

Each run that decided something has a short record in this folder.
Slack is in ps, setup at SS and hold at FF, with extracted parasitics from detailed route on and estimated ones before.
Area is the cell and macro area of the level (the top's includes its four partitions), with the utilization where the record gives it.
A blank field was not measured in that run.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - area um2
     - commit
   * - ``trial_placement.rst``
     - srb_partition
     - global route
     - -26.8
     - -104
     - +61 (placed)
     - 0
     -
     - 21,451 (68%)
     - 875fc75
   * - ``trial_placement.rst``
     - srb_top
     - global route
     - +29.7
     - 0
     -
     - 0
     -
     -
     - 39f01d0
   * - ``srb_partition_scan.rst``
     - srb_partition
     - scan stitch and shift test
     -
     -
     -
     -
     -
     -
     - 7eca787
   * - ``srb_partition_route.rst``
     - srb_partition
     - final database
     - +29.7
     - 0
     - +12.6
     - 0
     - 0
     - 21,954 (69%)
     - 7eca787
   * - ``srb_partition_signoff.rst``
     - srb_partition
     - whole sign-off
     - +40.6
     - 0
     - +12.2
     -
     - 0
     - 21,954 (69.5%)
     - 7eca787
   * - ``srb_top_scan.rst``
     - srb_top
     - scan stitch and shift test
     -
     -
     -
     -
     -
     -
     - 6be3161
   * - ``srb_top_clock.rst``
     - srb_top
     - clock tree
     - +2.7
     - 0
     - +10.2
     -
     -
     - 137,938
     - 6be3161
   * - ``srb_top_route.rst``
     - srb_top
     - final database, flat timing
     - +105.6 (flat +29.7)
     - 0
     - +10.2 (flat +10.4)
     - 0
     - 0
     - 138,899
     - 6be3161
   * - ``srb_top_signoff.rst``
     - srb_top
     - sign-off, slack and a stopped whole run
     - +97.2
     - 0
     - -16.4
     -
     -
     -
     - 6be3161
   * - ``signoff_final_layouts.rst``
     - both
     - sign-off on the CI build of ``2506918``
     - partition pass, top pass
     -
     - partition pass, top pass
     -
     - partition pass, top not run
     -
     - 2506918
   * - ``second_pass.rst``
     - both
     - partition whole sign-off; top rebuilt, whole sign-off but the constraint audit
     - partition pass, top +66.7 (flat +21.6)
     - 0
     - top +10.7 (flat +10.7, one-hop 36.2)
     - 0
     - partition pass, top 1 marker
     - 138,731
     - 8d7f9fd
   * - ``third_pass.rst``
     - srb_top
     - routed from M2; whole sign-off
     - top +77.1 (sign-off), flow +69.7, flat +21.6
     - 0
     - top +13.4 (sign-off), flat +12.6, one-hop 52.1
     - 0
     - top pass
     - 138,848
     - cb781e1
   * - ``floorplan_check.rst``
     - srb_top
     - floorplan check of the routed top, and six bad copies
     -
     -
     -
     -
     -
     -
     - d1ef9b7
   * - ``hold_repair.rst``
     - srb_top
     - hold cells by class; trial without hold repair at global route, flat timing
     - top +70.0 (flow), flat +21.6
     - 0
     - top +13.8 (flow), flat +12.6, one-hop 50.4
     - 1 track
     - 0
     - 138,679
     - 133f994
   * - ``closure.rst``
     - both
     - make signoff from a clean checkout: both levels to GDS, release runs of both, every project check
     - partition +28.2, top +77.5 (sign-off), flat +21.6
     - 0
     - partition +12.2, top +13.2 (sign-off), flat +12.6, one-hop 50.4
     - 1 track
     - 0, both levels pass
     - 138,679
     - 826f2ac
   * - ``closure.rst``
     - both
     - release 1.0.1: the top built again on the partition's new views, release runs of both, every project check with the hand-off's read-back
     - partition +28.2, top +119.9 (sign-off), flat +21.6
     - 0
     - partition +12.2, top +8.7 (sign-off), flat +10.2, one-hop 36.6
     - 1 track
     - 0, both levels pass
     -
     - d6bdbb8
   * - ``closure.rst``
     - both
     - release 1.1: data register gates, scan order on the built tree, the gates' own tree at the top; release runs of both, every project check with lockstep and the hand-off's read-back
     - partition +32.0, top +134.5 (sign-off), flat +20.4
     - 0
     - partition +11.7, top +16.0 (sign-off), flat +12.2, one-hop 50.9
     -
     - 0, both levels pass
     -
     - a170ab5
   * - ``closure.rst``
     - all three
     - make signoff that empties build/ and rebuilds release 1.2.1's ECO from its own tree; sign-off of the partition, the top and the ECO in one run
     - partition +22.3, top +138.9, ECO +96.9 (sign-off)
     - 0
     - partition +11.8, top +9.3, ECO +9.2 (sign-off)
     -
     - 0, all three levels pass
     -
     - 3ec3244
   * - ``gate_checks.rst``
     - both
     - clock-gate check of every test; bench, coverage and mutants of both levels
     -
     -
     -
     -
     -
     -
     - 7211cd5
   * - ``gate_checks_1_1.rst``
     - both
     - check of the clock gates of release 1.1 on the gated RTL, and 23 fault copies
     -
     -
     -
     -
     -
     -
     - 84b6cd0
   * - ``view_check.rst``
     - both
     - timing views of SS, TT and FF against the netlists with the hand-off's parasitics; views rewritten on the existing layouts
     -
     -
     -
     -
     -
     -
     - 9d5a419
   * - ``memory_clock.rst``
     - both
     - bench, coverage, mutants and gate-level simulation of both levels; memory clock check, test-mode ready time
     -
     -
     -
     -
     -
     -
     - 394d50b
   * - ``handoff_constraints.rst``
     - both
     - hand-off constraints of both modes at SS, TT and FF read back against sign-off's figures; shift mode with the clock gates timed
     -
     -
     -
     -
     -
     -
     - 9f7a525
   * - ``driven_hold.rst``
     - both
     - hold to add at a driven pin, measured by the hand-off check on the layouts of release 1.0.1 and written into the Integration notes
     -
     -
     -
     -
     -
     -
     - d6bdbb8
   * - ``power_breakdown.rst``
     - both
     - power at TT split into SRAMs, clock network, registers and logic by unit, buffers and leakage class, on the workload and idle; savings of the release 1.1 changes
     -
     -
     -
     -
     -
     -
     - d6bdbb8
   * - ``data_register_gates.rst``
     - both
     - data register gates; bench, unit gate check, four-state check, lockstep against release 1.0.1, both levels to final and equivalence
     - partition +21.9, top +60.7
     -
     - partition +11.6, top +10.1
     -
     - 0, both levels
     - 22,049 (70%), 139,006 (77%)
     - b390a14
   * - ``power_layout.rst``
     - srb_partition
     - sign-off slack and electrical, chains stitched again by leaf cluster
     - +32.2
     - 0
     - +10.1
     - 0
     - 0
     -
     - 2f81435
   * - ``power_layout.rst``
     - srb_top
     - sign-off slack and electrical, chains stitched again by leaf cluster
     - +118.5
     - 0
     - +4.5
     - 0
     - 0
     -
     - 2f81435
   * - ``spare_cells.rst``
     - srb_partition
     - spare cell groups, final
     - +17.5
     - 0
     - +12.3
     -
     - 0
     - 21,819 (69%)
     - f71b115
   * - ``spare_cells.rst``
     - srb_top
     - spare cell groups, final
     - +119.4
     - 0
     - +10.1
     -
     - 0
     - 138,435 (76%)
     - 08f3479
   * - ``bench_1_2.rst``
     - both
     - bench for release 1.2: partition mutant 22 shown equivalent, scan shift followed by a core reset at RTL and in gate-level simulation
     -
     -
     -
     -
     -
     -
     - ce7b5c1
   * - ``top_hold_cells.rst``
     - srb_top
     - final database and flat timing, balance trimmed at SS and FF, hold repair without padding
     - +110.4
     - 0
     - +10.1
     - 1
     - 0
     - 138,321 (76%)
     - 79f8d5d
   * - ``top_eco_1_2_1.rst``
     - srb_top
     - metal-only ECO of release 1.2.1, final
     - +105.6
     - 0
     - +10.1
     -
     - 0
     - 138,463
     - c5c4464
   * - ``eco_package_1_2_1.rst``
     - srb_top
     - ECO of release 1.2.1 from ``eco/`` on the rebuilt base, final
     - -1,531.2
     - -75,110
     - +9.2
     -
     - 0
     - 138,463
     - e5dffbc
   * - ``apb_reset_orders.rst``
     - srb_top
     - RTL and testbench
     -
     -
     -
     -
     -
     -
     - 37a3828
   * - ``rate_by_order.rst``
     - srb_top
     - RTL, rate bench
     -
     -
     -
     -
     -
     -
     - 3943213
