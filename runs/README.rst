Runs
====

Each decisive run of a level's layout flow has a short record in this folder.
The table gives the figures at the stage that the run was about.
Slack is in ps, setup at SS and hold at FF, with extracted parasitics after detailed route.

.. list-table::
   :header-rows: 1

   * - record
     - stage
     - setup WNS
     - hold WNS
     - router DRC
     - result
   * - ``srb_partition_scan.rst``
     - scan stitch and shift test
     -
     -
     -
     - 8 chains of 1,512 or 1,513 flops shift correctly, a broken link fails
   * - ``srb_partition_route.rst``
     - clock tree to final database
     - +29.7
     - +12.6
     - 0
     - routed, filled, GDS, LEF and three timing views written
   * - ``srb_partition_signoff.rst``
     - whole sign-off
     - +40.6
     - +12.2
     - 0
     - clock slew and table drop fixed, VSS drop beside the table, mutants and record open
   * - ``srb_top_scan.rst``
     - top scan swap, stitch and shift test
     -
     -
     -
     - 16,171 flops swapped, 9 chains (8,038 to 8,043 and 249 flops) shift correctly, a wrong length fails
   * - ``srb_top_clock.rst``
     - top clock tree and balance
     - +2.7
     - +10.2
     -
     - gated trees balanced to the partitions within 6 ps at SS, hold cells allowed, TNS 0, area 137,938 um\ :sup:`2`
   * - ``srb_top_route.rst``
     - top from placement to GDS and flat timing
     - +105.6
     - +10.2
     - 0
     - TNS 0, no global route overflow, area 138,899 um\ :sup:`2` with the partitions, flat +29.7 setup and +10.4 hold
   * - ``srb_top_signoff.rst``
     - top sign-off, first runs
     - +97.2
     - -16.4
     -
     - failed on hold, port buffers, crossings, gate-level runs and LVS, all mended in the flow or pending
