Runs
====

Each decisive run of the partition's layout flow has a short record in this folder.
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
