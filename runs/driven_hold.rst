Hold to add at a driven pin
===========================

A timing view gives each input one lumped capacitance, so a driver on a data input is timed into that lump more slowly than into the resistive net, and the view reads hold more optimistic than the netlist.
The Integration notes give the integrator the hold to add at a driven pin for each port group.
Until now that table was measured once, with a ``BUFx4`` on every data input, on the layouts of release 1.0 (run record Timing views against their netlists, section Driven inputs), and the top has been built again since.

Change
------

``make handoff-check`` now times each level's view of each corner and its netlist a second time, with the constraints' own driving cell on every data input (``CHECK_INPUT_DRIVER`` of ``scripts/view_timing.tcl``, never on the clocks).
The cell is read from the ``set_driving_cell`` line of each level's SDC, and the check fails when none is found.
The view side loads that corner's cell libraries as well, because the wrapper session has no cell to drive with otherwise.

``scripts/driven_hold.py`` takes, for every group of the view check, the largest hold slack of the view above the netlist's and its worst port, and writes ``build/handoff_checks/driven_hold.rst``, which says that it is generated and by what.
Input groups are always listed, and an output group only when a driven input moves its hold in the netlist (by more than 0.05 ps), which leaves ``scan_outputs`` through ``scan_en``.
A group that the view reads pessimistic asks for 0 ps.

``make notes-figures`` copies that table into ``doc/figures/driven_hold.rst``, with the run named, and the Integration notes include it.
``make notes-check`` writes every table again and fails on any difference with the committed ones.

Run
---

The build of release 1.0.1 (the make signoff run of ``d6bdbb8``) was copied: both levels' build folders and the hand-off.
``make -j 4 THREADS=4 handoff`` then found every stamp and file up to date and ran nothing.
``make -j 4 THREADS=4 handoff-check`` ran every check of the hand-off in 19 minutes and passed.
The twelve new sessions took 48 to 71 s each on the netlists and 6 to 8 s on the views.

The notes' tables were written with::

  make notes-figures NOTES_BUILD=/var/cache/srb/relbuild/REL NOTES_DRIVEN_HOLD=build/handoff_checks/driven_hold.rst

that is, with the sign-off reports, clock reports, flat timing and shift tests of the make signoff run of ``d6bdbb8``, and with the driven-pin table of the run above on the same layouts.

Results
-------

The check's view comparison from an ideal edge gave the same largest differences as in the run record Timing views against their netlists, section Layout of release 1.0.1 (top at SS +1.17 and -14.82 ps, partition at SS +0.20 and -0.74 ps).

With the ``BUFx4`` on every data input, from ``build/handoff_checks/srb_top/driven_hold.tsv``::

  srb_top        ingress0_inputs    SS    +9.72  ingress0_data[114]
  srb_top        egress_inputs      SS    +0.57  egress0_grant
  srb_top        apb_inputs         SS   +25.35  apb_paddr[11]
  srb_top        scan_inputs        SS   +14.04  scan_in[5]
  srb_top        scan_outputs       SS    +5.49  scan_out[1]

The old table groups the four ingress ports in one row and the partition's inputs in one row, and the new one gives each group of the view check its own row.
For comparison, the largest of the new rows in each old row:

.. list-table:: Hold to add at a driven pin, SS, TT, FF (ps)
   :header-rows: 1

   * - level
     - ports
     - layouts of release 1.0 (old table)
     - layouts of release 1.0.1 (``make handoff-check``)
     - worst port at SS, 1.0.1
   * - ``srb_top``
     - ingress inputs
     - 10.7, 8.7, 7.1
     - 9.7, 7.9, 6.7
     - ``ingress0_data[114]``
   * - ``srb_top``
     - ``egressN_grant``
     - 1.7, 2.2, 2.2
     - 0.6, 0.4, 0.9
     - ``egress0_grant``
   * - ``srb_top``
     - APB inputs
     - 24.1, 18.2, 13.6
     - 25.4, 18.6, 14.2
     - ``apb_paddr[11]``
   * - ``srb_top``
     - ``scan_in``, ``scan_en``
     - 13.5, 10.4, 8.2
     - 14.0, 10.8, 8.4
     - ``scan_in[5]``
   * - ``srb_top``
     - ``scan_out``, through ``scan_en``
     - 5.4, 4.8, 4.0
     - 5.5, 4.0, 2.2
     - ``scan_out[1]``
   * - ``srb_partition``
     - inputs
     - 2.6, 2.6, 2.6
     - 2.6, 2.6, 2.6
     - ``scan_en``

The partition's layout is the same in both releases, and its figures are the same (2.58, 2.63 and 2.64 ps at ``scan_en``).
The top was built again in release 1.0.1, and its port wires moved.
The old table was optimistic for the APB inputs (1.3 ps at SS) and for ``scan_in`` and ``scan_en`` (0.5 ps at SS), and pessimistic for the ingress inputs and the grant.

Seen to fail
------------

- With the ``TT`` driven view report removed from a copy of the check folder, ``scripts/driven_hold.py measure`` stopped with ``view_driven_TT_view.tsv: missing`` and wrote no table. With a line of three fields added to it, it stopped with ``unparsed line: apb_psel input 12.0``.
- With only the ``SS`` reports given, the table step stopped with ``srb_top ingress0_inputs: no figure at TT FF``.
- With the driving cell emptied (``VIEW_DRIVER_srb_top=``), the driven session stopped with ``Error: no driving cell in constraints/srb_top.sdc`` before the timer started.
- With the APB row of ``doc/figures/driven_hold.rst`` edited back to the old table's figures, ``make notes-check`` failed::

    diff -r doc/figures/driven_hold.rst build/notes_check/driven_hold.rst
    40c40
    <      - 24.1, 18.2, 13.6
    ---
    >      - 25.4, 18.6, 14.2

  With the file restored it passed.
- Without a make signoff run in ``build/``, ``make notes-check`` failed with ``build/make_signoff/summary.txt: missing``, and with the ``drop/VSS`` item taken out of a copy of the top's report, the generator stopped with ``srb_top: item ir drop/VSS missing``.

Not checked
-----------

- Only the constraints' ``BUFx4`` was tried as a driver, and only in functional mode.
- The driven-pin table of the notes comes from this run on a copy of the release build's hand-off, not from the make signoff run of ``d6bdbb8`` itself, whose hand-off check had no driven sessions yet. The layouts are the same files. The generator does not check that the hand-off check and the sign-off reports come from one build, and a make signoff run makes both in one folder.
- The mean arrival from an ideal edge at the top's clock pins, which the notes give beside the driven figures, was not measured again on the layouts of release 1.0.1.
