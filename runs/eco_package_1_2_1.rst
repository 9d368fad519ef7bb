ECO package for release 1.2.1
=============================

Release 1.2.1 is now built as an ECO on the frozen release 1.2.
``rtl/``, ``tb/`` and the top's stage scripts are release 1.2's, so make rebuilds the base from them.
The change lives in ``eco/status_register/`` as two patches (``rtl.patch`` for the ``STATUS`` register and revision 2, ``tb.patch`` for the model and the ``+test=status`` run), which make applies to copies in ``build/eco/``.
The ECO has its own sign-off configuration, ``signoff/srb_top_eco.toml``, with the top's limits, the design file ``designs/srb_top_eco.json`` on the patched copies, and ``[frozen]`` from the base DEF.

Build folders
-------------

.. list-table::
   :header-rows: 1

   * - folder
     - content
     - made by
   * - ``build/srb_partition/``
     - the partition, unchanged from release 1.2
     - ``make partition-final``
   * - ``build/srb_top/``
     - the base, release 1.2's top from ``rtl/``
     - ``make top-base`` (also ``TOP_ECO=0 make top-final``)
   * - ``build/eco/rtl/``, ``build/eco/tb/``
     - copies of ``rtl/`` and ``tb/`` with ``eco/*/*.patch`` applied
     - ``make eco-sources``
   * - ``build/venv/``
     - python-sat for the cone search, from ``requirements.txt``
     - ``make eco-python``
   * - ``build/srb_top_eco/``
     - the patched RTL's synthesis (``files.synth``) and the ECO'd top
     - ``make top-final``
   * - ``build/handoff/srb_top/``
     - the hand-off of the final top, the ECO'd one with the ECO on
     - ``make handoff``

The base stays in ``build/srb_top/`` so that its stamps are those of release 1.2's build, and a copy of that build resumes without a rerun.
``TOP`` names the final top (``build/srb_top_eco`` with the ECO on), so flat timing, the scan shift, the clock and bus reports, the floorplan check and the hand-off read the ECO'd layout.
The spare reach check and the early sign-off read the base.

Two scripts of the base had been touched by the ECO work and were put back:

- ``flow/top/final.tcl`` is release 1.2's again. The ECO's final stage is ``flow/top/eco_final.tcl``, which reads the spliced DEF and places no filler.
- The ECO's mapping command moved out of the tools' make include into its own. That include is in every partition stamp, and with the extra line ``make top-base`` rebuilt the whole partition (about 3 minutes, with the same results).

Runs
----

The build started from copies of release 1.2's partition, top and hand-off folders.
``make top-base THREADS=4`` then ran only the partition's views, and ``make top-final THREADS=4`` ran the ECO stages in 2 min 49 s.
The cone search took 80 s and found the same patch as before::

  patch: 37 cells, 1 new registers, 8 pins driven anew, 2 tie moves

``make top-base-check`` passed::

  build/srb_top/6_final.def: OK
  build/srb_partition/6_final.gds: OK

.. list-table::
   :header-rows: 1

   * - figure (flow report)
     - base
     - ECO'd top
   * - setup WNS at SS (ps)
     - +105.6
     - -1,531.2
   * - setup TNS at SS (ps)
     - 0
     - -75,110
   * - hold (ps)
     - +10.1
     - +9.2
   * - router violations
     - 0
     - 0
   * - design area (um2)
     - 138,463
     - 138,463

The final stage warns of 30 opens, dead ends or other wiring faults that the router does not mark.
Timing and wiring of the ECO'd top are outside this change.

The DEF checksum in ``flow/release_1_2.sha256`` is that of release 1.2's build.
The partition GDS of that build was merged before the merge dropped its timestamps, so no rebuild can match it.
The file holds the GDS that the timestamp-free merge writes from the same partition database.

RTL checks on the patched copies
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make lockstep`` (14 runs beside ``rtl/``, 0x000 and 0x00C allowed)
     - pass, 2,763 cycles of differing responses at ID and STATUS, no other difference
   * - ``make one-bank`` (11 runs with ``+test=status``)
     - pass
   * - ``make xcheck``
     - pass, 48,312 checks
   * - ``make check-gates``
     - pass, 14 runs with every gate enable checked

Sign-off
--------

``signoff validate`` accepts both ``signoff/srb_top.toml`` and ``signoff/srb_top_eco.toml``.
Sign-off reads the design's RTL and bench from ``build/eco/`` as they are named in the design file, with no other setting.

.. list-table::
   :header-rows: 1

   * - ``--only``
     - result
   * - ``lock,design,bench``
     - lock N/A (no lock file here), design fails 13 of 14, bench passes 18 of 18 (``test=status`` included)
   * - ``frozen``
     - passes 16 of 16: 1 cell added and 1 removed (the spare flop under the register's name), 0 resized or moved, 95 nets rerouted
   * - ``equiv,rtl``
     - both pass 6 of 6, compared with ``scan_en`` at 0 and without the scan outputs

The design check fails on the number of runs::

  fail bench/runs: 14 runs (at most 12)

Release 1.2's own configuration fails in the same way with 13 runs, so this is not new with the ECO.

Checks seen to fail
-------------------

- ``make eco-sources`` with a copy of ``rtl.patch`` whose context line was changed: ``Hunk #1 FAILED at 84``, ``does not apply cleanly``, exit 2.
- ``make eco-python`` with an empty requirements file: ``ModuleNotFoundError: No module named 'pysat'`` and ``python-sat cannot be imported``, exit 2.
- ``make top-base-check`` with one digit of the DEF checksum changed: ``6_final.def: FAILED``, exit 2.
- ``make lockstep`` with no allowed address: every run fails, the first on ``apb_prdata`` (``00000001``, reference ``00000000``).

What is open
------------

- Setup, slew and capacitance of the ECO'd top, and the 30 wiring faults.
- The design check's limit of twelve bench runs, at both the base and the ECO.
- A whole ``make signoff`` from a clean checkout with the ECO on was not run. The dry runs with ``TOP_ECO=0`` give release 1.2's commands for the flow, hand-off and equivalence targets.
