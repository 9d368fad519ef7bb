Closure: make signoff from a clean checkout
===========================================

``make signoff`` starts from an empty ``build/``, builds both levels to GDS with their ECO stages, views and hand-off, runs the partition's whole sign-off beside the top's flow and the project's checks, then the top's whole sign-off, and last the drop summed over both levels.
It ends with one summary (``build/make_signoff/summary.txt``) and fails when any part fails or cannot run.
The runs of release 1.0 were made on a fresh clone of main with an empty environment, and the runs of release 1.0.1 on a fresh clone with the shell's environment, all on 15 cores.

First run, commit b9d85aa
-------------------------

The first run (``SIGNOFF_ARGS=--record``) ended after 37 minutes with 12 of 16 parts passed::

  handoff-check        FAIL     818 s
  signoff-partition    FAIL    1933 s  SIGNOFF PASS srb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff-top          FAIL       0 s  not run: the top did not build, or the partition's sign-off did not pass
  ir-sum               FAIL       0 s  not run: no top sign-off
  MAKE SIGNOFF FAIL

Two faults of the project's own scripts stopped it.

- The partition's sign-off passed, but the driver wanted the verdict line to read exactly ``SIGNOFF PASS``, while the line goes on with the design's name and the counts. The part was taken as failed, and the top's sign-off was not started. The driver now takes a line that starts with ``SIGNOFF PASS`` (commit ``678134f``); a stand-in command that prints ``SIGNOFF OPEN`` or ``SIGNOFF PASSED`` still fails the part.
- The hand-off check found the top's written shift-mode constraints 0.849 ps away from the originals at SS on 115 endpoints, against its 0.5 ps tolerance::

    115 endpoints, largest difference 0.849 ps (tolerance 0.5 ps)
    FAIL max all scan_out[0]: 6540.19 ps under the original, 6541.04 written
    FAIL min inputs g_ingress[2].u_ingress_port.head_data[75]$_DFFE_PP_/D: 60.85 ps under the original, 60.25 written

  The written file names the register that the budget helper ranked nearest the mean clock arrival in the writing session, on the routed DEF. The check timed the originals on the netlist, where the helper ranked another register first, 0.85 ps away. In the build of ``cb781e1`` the two had agreed within 0.16 ps. The check now resolves the originals on the DEF as well (commit ``6e996ad``), and reads the written files in a plain session on the netlist as before. On the same build every mode of both levels then agrees to 0.000 ps.

The rest passed: both builds, the hand-off, both scan shift tests, the partition's port-register clocks, both floorplan checks, flat timing, the top's clock report, bus delays, SLVT share and the four-state reset check.
The partition's whole run gave the same figures as its run on the layout of ``2506918``, whose DEF it rebuilt byte for byte.

Second run, commit 826f2ac
--------------------------

The second run (``SIGNOFF_ARGS=--release``, so both sign-off runs were whole runs under the release bars, with nothing allowed open) passed every part in 152 minutes::

  build-partition      PASS     234 s
  build-top            PASS     452 s
  handoff              PASS     384 s
  signoff-partition    PASS    1644 s  SIGNOFF PASS srb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff-check        PASS    1038 s
  floorplan            PASS      40 s
  top-scan             PASS      15 s
  flat-timing          PASS      42 s
  top-clocks           PASS      16 s
  bus-delays           PASS      57 s
  vt-share             PASS       2 s
  xcheck               PASS       1 s
  signoff-top          PASS    6810 s  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ir-sum               PASS      20 s
  make signoff: 16 of 16 parts passed in 152 minutes
  MAKE SIGNOFF PASS

The partition's clock report and its scan shift test passed as well (10 s and 8 s).
A release run cannot write ``runs/signoff.csv``, so the ``record`` check compared both levels with the figures recorded from the earlier whole runs (partition on the layout of ``2506918``, top on the build of ``cb781e1``), and passed at both (19 of 19 items at the top).
The file therefore still holds those runs' figures, each within 2% of this run's; the top's cell area moved most (11,492.5 to 11,323.8 um2, 1.5%), with the hold cells that no longer go in at global route.

From the top's report::

  PASS  slack        42 of 42 items passed, 2296 s
  PASS  clocks       16 of 16 items passed, 5998 s
  PASS  ir           2 of 2 items passed, 6130 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... cell_area_um2=11324 wire_length_um=8.8885e+05 power_mw=249.44 period_ns=0.952 setup_slack_ns=0.077482 hold_slack_ns=0.013204 ...
  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the partition's::

  PASS  mutants      2 of 2 items passed, 1560 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS srb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``srb_partition``
     - ``srb_top``
   * - setup slack at SS, func (ps)
     - +28.2
     - +77.5 (with the partition's view)
   * - hold slack, worst corner (ps)
     - +12.2 (FF)
     - +13.2 (FF)
   * - shift mode, setup at SS and hold at FF (ps)
     - +8,706, +12.2
     - +5,271, +13.2
   * - port-register skew about the mean arrival (ps, limit 47.6)
     - 9.5
     - 16.2 (``clk``), 1.6 (``pclk``)
   * - clock slew at TT (ps, limit 60)
     - 33.1
     - 27.9
   * - static IR drop, VDD and VSS (limit 0.5% and 2.5%)
     - 0.27%, 0.25%
     - 1.70%, 1.67%
   * - drop summed over both levels at the SRAMs (``make ir-sum``, limit 3%)
     - 1.81%, 1.81%
     -
   * - power on the workload at TT (mW, estimate: typical-only SRAM models)
     - 58.09
     - 249.44, four partitions included
   * - mutants caught, all and control logic
     - 28 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - lines and branches covered
     - 99.5%, 99.5%
     - 98.9%, 98.7%
   * - synthesized cells (limit 97,500 and 48,000)
     - 63,346
     - 45,008
   * - die area (um2, goal)
     - 31,808
     - 181,240

The project's checks in the run gave: flat timing across both levels +21.6 ps setup at SS and +12.6 ps hold at FF, one-hop hold at FF 50.4 ps into and 51.4 ps out of a partition (30 ps margin), at SS 123.7 and 102.5 ps; SLVT 4.55% in the partition, 1.77% at the top, 4.00% in all (limit 28%); partition utilization 67.8% placed (floorplan 63%); both floorplan checks passed, with the keep-out empty below M8 and channels of 11.968 um; both scan shift tests passed (8 chains in the partition, 9 at the top, 15,901 bits on the longest run); the partition's port registers lie within 10.4 ps of its mean clock arrival and the top's within 13.9 ps; every bus segment met its budget.

New checks seen to fail
-----------------------

Each check that this work added or made to judge was run once on a bad input, on the build of ``cb781e1`` or its successors:

- flow gate, unconstrained endpoints: with the egress output budget taken out of the top's constraints it counted 1,076 unconstrained endpoints and failed (``unconstrained_endpoints 1076 is not listed``); with the constraints as they are it counts 0, and 14 unread inputs apart;
- flat timing: with the one-hop margin raised to 60 ps it failed on six one-hop paths at FF (``u_partition0 in hold 52.148834 under 60``, and five more);
- the partition's port-register clocks: with a 5 ps window it failed two groups (``2 port register groups lie outside their window``);
- the top's floorplan check: seven bad copies of the DEF (run record Top floorplan check);
- the hand-off read-back: a written slack moved by 1 ps, the original constraints passed off as written, an unparsed line and a port left out of the abstract each fail it;
- the ``make signoff`` driver: a stand-in ``signoff`` that prints ``SIGNOFF OPEN`` or ``SIGNOFF PASSED`` fails its part, and the summary then ends in ``MAKE SIGNOFF FAIL``.

Release 1.0.1, commit d6bdbb8
-----------------------------

A first release run on commit ``ec5c834`` started the hand-off in the background right after the top's build.
Its make then raced the project checks' makes on the flow stamps of the shared build folder, and the part failed at once::

  mv: cannot stat 'build/srb_partition/2_2_scan.sha1.new': No such file or directory
  handoff              FAIL       2 s

That run was stopped.
The driver now starts the hand-off after the last other make part, beside the top's sign-off, and the summed drop waits for it.
The run on ``d6bdbb8`` (``SIGNOFF_ARGS=--release``) then passed every part in 78 minutes::

  build-partition      PASS     192 s
  build-top            PASS     271 s
  gates                PASS      69 s
  handoff              PASS     319 s
  signoff-partition    PASS     897 s  SIGNOFF PASS srb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff-check        PASS    1124 s
  signoff-top          PASS    3594 s  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ir-sum               PASS       9 s
  make signoff: 17 of 17 parts passed in 78 minutes
  MAKE SIGNOFF PASS

The other nine parts (partition clocks and scan shift, both floorplan checks, the top's scan shift, flat timing, clocks, bus delays, SLVT share, four-state reset) passed in 2 to 36 s each.
The partition's layout is the DEF of release 1.0 byte for byte, and the top's is the DEF of the build of ``b77107d`` byte for byte.
``runs/signoff.csv`` had been renewed from that build (section below), so the ``record`` check compared the release with its own figures and passed (19 of 19 items at the top).

From the top's report::

  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=45148 ... cell_area_um2=11048 wire_length_um=8.6381e+05 power_mw=249.31 period_ns=0.952 setup_slack_ns=0.11992 hold_slack_ns=0.008688 ...
  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``srb_partition``
     - ``srb_top``
   * - setup slack at SS, func (ps)
     - +28.2
     - +119.9
   * - hold slack at FF, func (ps)
     - +12.2
     - +8.7
   * - setup slack at SS, shift (ps)
     - +8,706
     - +5,327
   * - port-register skew (ps)
     - 9.5
     - 8.3 (``clk``), 1.3 (``pclk``)
   * - worst clock slew at TT (ps)
     - 33.1
     - 27.0
   * - static drop on ``VDD`` (%)
     - 0.27
     - 1.68, summed 1.81
   * - power on the workload at TT (mW)
     - 58.09
     - 249.31
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - lines and branches covered (%)
     - 99.5, 99.5
     - 98.9, 98.7

Renewing the record
^^^^^^^^^^^^^^^^^^^

``runs/signoff.csv`` was renewed ahead of the release run, on the build of ``b77107d``.
The partition's whole run with ``--record`` wrote the same figures as before, its layout being unchanged.
At the top, runs of the checks slack, placement, routing, size and bench with ``--record``, and of power alone, wrote the figures of those checks.
A first power run without the partition's own run beside it counted each partition only from its Liberty (16.94 mW for the whole top) and was run again with the partition's run in place (249.31 mW).
The top's timed endpoints, exceptions and excepted endpoints come from the constraint audit of a whole run and stay from the whole run of the build of ``cb781e1``.

Release 1.1, commit a170ab5
---------------------------

Release 1.1 adds the data register gates, the scan order on the built clock tree and the gates' own tree at the top.
``runs/signoff.csv`` was renewed first, in runs of its own, because sign-off refuses ``--record`` together with ``--release`` (a first release attempt on ``121704f`` stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``).
A whole run of each level with ``--record`` on the build of the flow of ``c2be40e`` wrote every figure: SIGNOFF PASS for ``srb_partition`` (28 checks) and ``srb_top`` (29 checks).
No figure in the record comes from an older build.

A second release attempt on ``3a5eca7`` failed its ``top-clocks`` part, because the project's port-register clock report counted the ingress gates' clock pins as port registers (run record Power recovery in the layout, section The top's port-register clock report).
That run was stopped, and the report now leaves clock gates out.
The run on ``a170ab5`` (``SIGNOFF_ARGS=--release``) then passed every part in 69 minutes::

  build-partition      PASS     161 s
  build-top            PASS     180 s
  gates                PASS      65 s
  lockstep             PASS      65 s
  handoff              PASS     295 s
  signoff-partition    PASS     735 s  SIGNOFF PASS srb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff-check        PASS     950 s
  signoff-top          PASS    3250 s  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ir-sum               PASS      12 s
  make signoff: 18 of 18 parts passed in 69 minutes
  MAKE SIGNOFF PASS

The other nine parts (partition clocks and scan shift, both floorplan checks, the top's scan shift, flat timing, clocks, bus delays, SLVT share, four-state reset) passed in 1 to 35 s each.

Its layouts are the record runs' DEF files byte for byte, so the record check compared the release with its own figures.

From the top's report::

  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=43258 ... cell_area_um2=11218 wire_length_um=8.7654e+05 power_mw=226.3 period_ns=0.952 setup_slack_ns=0.13452 hold_slack_ns=0.01603 ...
  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``srb_partition``
     - ``srb_top``
   * - setup slack at SS, func (ps)
     - +32.0
     - +134.5
   * - hold slack at FF, func (ps)
     - +11.7
     - +16.0
   * - setup slack at SS, shift (ps)
     - +8,774
     - +5,334
   * - port-register skew (ps)
     - 14.9
     - 21.0 (``clk``), 0.7 (``pclk``)
   * - worst clock slew at TT (ps)
     - 31.6
     - 27.1
   * - static drop on ``VDD`` (%)
     - 0.21
     - 1.58, summed 1.72
   * - power on the workload at TT (mW)
     - 54.74
     - 226.30
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - lines and branches covered (%)
     - 99.5, 99.5
     - 98.9, 98.7

Review findings
---------------

- Top floorplan check: ``make check-floorplan`` holds the routed top to the keep-out, pin sides, partition places and orientations, channels, layers, chains and clocks, and CI runs it; seven bad copies of the DEF fail it (Top floorplan check record). No M3 strap, rail or via stack reaches into the keep-out; the supply pins that stood on M1, M2 and M7 at the die's edges were taken off at the floorplan.
- Hold repair at the top: broken down by class in the Hold repair at the top record. The excess came from repair on estimates at global route, not from a margin; that repair was removed (12,007 to 9,104 hold cells, 74,061 to 71,158 placed cells with fill and taps aside, top power 249.456 to 249.438 mW). Scoping the one-hop margin off the scan links cost more cells than it saved, and the worst one-hop paths carry no hold cell, so the 36 ps view margin and the flat 30 ps stand.
- Unconstrained endpoints: the flow gate counts input ports that drive nothing apart, as unread inputs, since no path ends there; the row is gone and the pending list is empty.
- Clock gating: the Interface document, section Clock gating, says when each gate is open, and the ``core_reset`` run checks resets with every gated unit busy and over a single edge in test mode. The gate-enable mutants that survive only open a gate more often, which shows at no port or register.
- Hand-off constraints: ``make handoff`` writes each mode's constraints with the budgets resolved, and ``make handoff-check`` reads them in a plain session; sign-off keeps the budget helper.

Not checked
-----------

- Release 1.0: ``runs/signoff.csv`` was not renewed from that build (a release run cannot record). Release 1.0.1 renewed it except for the three audit figures above.
- Release 1.0: the hand-off constraints were resolved at SS. Release 1.0.1 writes one file per mode and corner (run record Hand-off constraints at every corner and in shift mode).
- The DRC deck ran on a sample of windows at each level (368 of 1,840 at the top, 69 of 345 in the partition).

Release 1.2, commit 314cc45
---------------------------

Release 1.2 adds spare cells at both levels, the revision tie cells and the reworked clock balance and hold repair at the top.
The run used ``SIGNOFF_ARGS=--record``, so that each level's whole sign-off run renewed its rows of ``runs/signoff.csv`` on the release's own build (sign-off does not take ``--record`` together with ``--release``, and the old record no longer held the layouts' figures).
A first run on the same commit was stopped because the design check failed on the bench's thirteen runs (at most twelve) and the clone's lock folder was stale; the scan shift test then joined the core_reset run.

The run on ``314cc45`` passed 17 of its 19 parts in 36 minutes and failed two::

  signoff-partition    PASS     853 s  SIGNOFF PASS srb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  handoff-check        PASS     979 s
  signoff-top          FAIL    1171 s
  ir-sum               FAIL       2 s  error: build/signoff/srb_top/ir/VDD.voltage.csv is missing
  make signoff: 17 of 19 parts passed in 36 minutes

The top's sign-off did not fail a check: it stopped when the host's disk filled while other builds ran beside it (``OSError: [Errno 28] No space left on device``), after it had passed lock, size, structure, design, bench, equiv, placement, crossings, coverage, rtl and gatesim, and ``ir-sum`` then had no drop report to read.
The disk was cleared, and the top's whole sign-off was run again on the same build with the same arguments (``signoff run -j 8 signoff/srb_top.toml --out build/signoff/srb_top --record``), followed by ``make ir-sum``:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks ...
  figures: ... synth_cells=43556 ... power_mw=227.2 period_ns=0.952 setup_slack_ns=0.096688 hold_slack_ns=0.009213 ...
  SIGNOFF PASS srb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  VDD: worst summed drop 1.721% against 3.0%
  VSS: worst summed drop 1.722% against 3.0%

So release 1.2 rests on one make signoff run of a clean checkout for every part but the top's sign-off, and on that second whole run of the top's sign-off on the run's own build.
The partition's and the top's DEF files of the run are those of the lead build of ``95a8bdf`` byte for byte (``5b4339cd...`` for the top), and the top's GDS is ``cc8d76d6...``.

Release 1.2.1, commit 77dd165
-----------------------------

Release 1.2.1 is the metal-only ECO of ``eco/status_register/`` on release 1.2's routed top.
Its make signoff run (``SIGNOFF_ARGS=--record``, the ECO on) rebuilt the partition and release 1.2's base from a clean checkout, held both to release 1.2's checksums, built the ECO and ran every check on the ECO'd top::

  build-partition      PASS     185 s
  partition-clocks     PASS      11 s
  partition-scan       PASS       8 s
  build-base           PASS     407 s
  base-check           PASS      12 s
  build-top            PASS     232 s
  floorplan            PASS      37 s
  spares               PASS      24 s
  top-scan             PASS      24 s
  flat-timing          PASS      52 s
  top-clocks           PASS      25 s
  bus-delays           PASS      51 s
  vt-share             PASS       4 s
  xcheck               PASS       4 s
  signoff-partition    PASS    1104 s  SIGNOFF PASS srb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, le
  gates                PASS     283 s
  lockstep             PASS     241 s
  one-bank             PASS     245 s
  signoff-top          FAIL     479 s  killed (out of memory)
  handoff              PASS     527 s
  handoff-check        PASS    1037 s
  ir-sum               FAIL       3 s
  make signoff: 20 of 22 parts passed in 56 minutes

The top's sign-off was killed by the host's out-of-memory handler (``Out of memory: Killed process ... (python3) ... anon-rss:15688796kB``) while the second top sign-off of release 1.2 ran beside it, and ``ir-sum`` then had no drop report.
It was run again alone on the same build with the same arguments (``signoff run -j 14 signoff/srb_top_eco.toml --out build/signoff/srb_top_eco --record``), followed by ``make ir-sum``::

  PASS  frozen ...
  FAIL  gatesim      23 of 24 items passed, 579 s
          fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL
  PASS  slack ...
  figures: ... setup_slack_ns=0.09688 hold_slack_ns=0.009213 ... cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=86 ...
  SIGNOFF FAIL srb_top_eco (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record
  VDD: worst summed drop 1.721% against 3.0%
  VSS: worst summed drop 1.722% against 3.0%

The gatesim failure is the testbench's: after the scan shift of the core_reset run, the pclk-side monitor read ``apb_prdata`` while ``apb_pready`` was low, before the ``presetn`` that the rule of use requires::

  ERROR cycle 20273 (19300000): apb_prdata not zero while apb_pready is low
  CHECK core reset after 300 cycles of scan shift, test_mode 1, cells held before FAILED (1)

Release 1.2's netlist passed the same run. The shifted values come from the bench's random stream, which the patched bench draws in another order, so the shift can leave the read data register non-zero in one netlist and not in the other; that was not traced further.
The monitors now rest from scan shift until that ``presetn`` (``8b0fa31``, and the ECO's bench patch made again in ``1e9d251``).
Sign-off's gatesim with the corrected bench on the same ECO'd netlist, in a clone of ``8b0fa31`` (whose bench patch gives the same files as ``1e9d251``'s) with the run's layouts copied in::

  PASS  gatesim      24 of 24 items passed, 581 s

The ECO's design, bench and coverage checks with the corrected bench also passed there (``--only design,bench,coverage``: 14 of 14, 16 of 16 and 3 of 3 items); its mutants check was not run again.

So release 1.2.1 rests on one make signoff run of ``77dd165`` for every part but the top's sign-off, on a second whole top sign-off of its build that failed gatesim alone, and on gatesim with the corrected bench; no single run signed it off.

The base's DEF is release 1.2's (``5b4339cd...``), as is the partition's GDS (``f3d1fc71...``).
The ECO'd top's wiring differs from the base only on M1 to M4 and the vias between them (``scripts/def_layer_diff.py --before build/srb_top/6_final.def --after build/srb_top_eco/6_final.def``, shapes of the NETS section)::

  layer                     removed    added
  M1                            180      220
  M2                            491      832
  M3                            261      677
  M4                             38      144
  VIA12                         180      220
  VIA23                         198      412
  VIA34                          64      267


Release 1.2.2, commit a5da823
-----------------------------

Release 1.2.2 mends the APB crossing at resets (run record APB accesses after both resets), carries release 1.2.1's ``STATUS`` register in ``rtl/`` and ``tb/``, and lays the top out again from them.
That run did not build release 1.2.1's ECO, and the partition was rebuilt from unchanged sources.
The top's global-route repair now keeps a 10% slew and capacitance margin, because sign-off's extraction of an earlier layout of this RTL read a reset inverter driving two buffers 136 um apart at 337 ps against the 320 ps limit.
The run used ``SIGNOFF_ARGS=--record`` on a clean checkout, and nothing else ran beside it but a run of ``.ci/run`` on the same commit (15 of 15 steps passed)::

  build-partition      PASS     212 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  partition-clocks     PASS      10 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  partition-scan       PASS       8 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  build-top            PASS     353 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  floorplan            PASS      27 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  spares               PASS      23 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  top-scan             PASS      14 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  flat-timing          PASS      34 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  top-clocks           PASS      15 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  bus-delays           PASS      36 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  vt-share             PASS       2 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  flow-gate            PASS       2 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  flow-gate-faults     PASS      12 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  xcheck               PASS       2 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  gates                PASS     440 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  signoff-partition    PASS    1029 s  SIGNOFF PASS srb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lockstep             PASS     437 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  one-bank             PASS     467 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  rate                 FAIL      47 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  handoff              PASS     375 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  handoff-check        PASS    1191 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  signoff-top          PASS    3411 s  SIGNOFF PASS srb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ir-sum               PASS      12 s  make[1]: Leaving directory '/var/cache/srb/rel/R122'
  
  make signoff: 22 of 23 parts passed in 92 minutes
  make signoff: failed and listed in signoff/pending: rate
  MAKE SIGNOFF OPEN

The failed part is ``make rate``, which stands in ``signoff/pending`` (run record Sustained rate by order of arrival), so the run is open rather than failed.
Both levels have SIGNOFF PASS in this one run, with every other project check passing.
The partition's GDS is release 1.2's byte for byte (``f3d1fc71...``), and the top's DEF is ``dc23bcab...`` and its GDS ``9e96b212...``.
The top's figures against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.2
   * - top setup at SS, hold at FF (ps)
     - +96.7, +9.2
     - +138.9, +9.3
   * - flat hold at FF, one hop in and out (ps)
     - +10.1, 36.2, 36.4
     - +4.7, 35.4, 38.7
   * - top hold cells
     - 4,721
     - 4,461
   * - top synthesized cells
     - 43,556
     - 43,291
   * - power a copy, top's own logic (mW)
     - 227.2, 7.42
     - 225.7, 7.14
   * - summed IR drop
     - 1.72%
     - 1.71%
   * - top mutants, all and control
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20

The two new top survivors are in the crossing: 14 inverts the acknowledge term of the bridge's own request, which delays its reset handshake by a cycle at most, and 23 inverts one bit of the core's sixteen-edge hold of the resetting flag, which changes the hold's length; neither changes a port in the bench's runs, and no test yet tells them apart.


make signoff with release 1.2.1's ECO, commit 3ec3244
-----------------------------------------------------

Two faults kept ``make signoff`` from doing its job on release 1.2.2.
It refused a ``build/`` folder that earlier work or a CI run had filled and exited with 2 before building anything, and it no longer built or signed off ``srb_top_eco``, whose figures ``runs/signoff.csv`` holds, since release 1.2.2 had put the ECO's patches into ``rtl/`` and ``tb/``.
It now empties ``build/`` itself and notes how many entries it removed in its header.
``make eco-release`` takes the tree of ``fbb7390`` (release 1.2.1 with its corrected bench) from git into ``build/release_1_2_1`` and makes the partition, release 1.2's base and the ECO there with that commit's own scripts, and ``signoff/srb_top_eco.toml`` reads the result.
The ECO's parts run beside both levels' flows, and its sign-off runs after the top's, because two whole sign-off runs of the top do not fit in memory side by side.

The run was started on a clean clone with a file left in ``build/ci``, without arguments, so sign-off's record check compared every level with ``runs/signoff.csv``.
A run of ``.ci/run`` on the same content (15 of 15 steps passed) and a few sign-off checks of a test build of the ECO ran beside it, and the top's sign-off took 95 minutes instead of 57::

  build/ emptied first (1 entries removed)
  build-partition      PASS     323 s
  partition-clocks     PASS      16 s
  partition-scan       PASS      11 s
  build-top            PASS     692 s
  floorplan            PASS      62 s
  spares               PASS      42 s
  top-scan             PASS      32 s
  flat-timing          PASS      72 s
  top-clocks           PASS      32 s
  bus-delays           PASS      81 s
  vt-share             PASS       5 s
  flow-gate            PASS       2 s
  flow-gate-faults     PASS      21 s
  xcheck               PASS       3 s
  build-eco            PASS    1416 s
  eco-base-check       PASS      23 s
  eco-scan             PASS      35 s
  eco-flat-timing      PASS      77 s
  gates                PASS     697 s
  signoff-partition    PASS    1848 s  SIGNOFF PASS srb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  lockstep             PASS     681 s
  one-bank             PASS     802 s
  rate                 FAIL      67 s
  handoff              PASS     536 s
  handoff-check        PASS    1993 s
  signoff-top          PASS    5690 s  SIGNOFF PASS srb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ir-sum               PASS      18 s
  signoff-top-eco      PASS    5693 s  SIGNOFF PASS srb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  eco-ir-sum           PASS      23 s
  
  make signoff: 28 of 29 parts passed in 251 minutes
  make signoff: failed and listed in signoff/pending: rate
  MAKE SIGNOFF OPEN

The failed part is ``make rate``, the listed miss (run record Sustained rate by order of arrival), so the run is open rather than failed.
All three levels have SIGNOFF PASS in this one run, each with the record check passing, and every other project check passed.
The partition's GDS (``f3d1fc71...``) and the top's DEF and GDS (``dc23bcab...``, ``9e96b212...``) are those of release 1.2.2's run, and sign-off's figures at both levels equal its record.
The ECO's base DEF and the partition GDS in its tree are release 1.2's (``make eco-release-base-check``), the ECO'd top's scan shift passed on nine chains, and its flat timing read +17.5 ps setup at SS, +10.1 ps hold at FF and 36.2 ps of one-hop hold (release 1.2.1's run: 36.2 ps).
Sign-off of the ECO gives +96.9 ps setup at SS and +9.2 ps hold at FF, as release 1.2.1's runs did, and its summed IR drop is 1.71%.
So release 1.2.1 is now signed off in one make signoff run, where before it rested on two whole top runs and a gatesim run with the corrected bench.
