Second pass: reset crossing, one-hop hold, top supply mesh
==========================================================

These runs closed the items that the first sign-off on the CI build left open.
The partition's layout is the one built from commit ``2506918``; no later commit changes its netlist or its stages, whose content stamps all match.
The top was rebuilt three times, and its figures below come from the build of commit ``8d7f9fd``.

Reset crossing
--------------

The crossings check found ``rst_n`` and ``presetn`` reaching 1,618 registers of their domains as if each were the first stage of a synchronizer::

  fail reset/rst_n: presetn to u_apb_bridge.acknowledge: stage 1 of 2 (u_apb_bridge.acknowledge) must feed one
       flip-flop of its own clock and nothing else, ... and 1582 more

Synthesis had mapped the test bypass of ``srb_reset_sync`` (``test_mode ? reset_n : stages[2]``) to an ``OA222`` that kept the consensus term of the pin and the last stage.
Case analysis holds ``test_mode`` low, but that term still joined the raw pin to the synchronized reset.
The bypass is now a kit ``AND2x2`` of the pin and ``test_mode``, instantiated in the RTL, whose output case analysis holds at 0.
The bench, the four-state check and equivalence with the RTL pass with it, and the crossings check passes (7 of 7 items).

One-hop hold
------------

Flat timing of the top rebuilt with that change read 27.0 ps of hold at FF into partition 0, under the 30 ps that one-hop paths keep (design review, finding R13).
The clock stage had met the margin against the partition's view, but the routed repair used the plain 10 ps.
The routed repair now carries the same raised uncertainty on the one-hop capture pins, and the view target is 36 ps, since flat timing reads these paths up to 6 ps worse than the view.

Capacity test and mutants
-------------------------

The partition's whole run scored 25 of 30 mutants, against 85%.
One survivor stopped bank 0 from ever taking the last completion slot of one egress port, which only the block's buffering can show.
The specification now gives that buffering (27 single-contribution cells before a held egress port stops the ingress port), and ``+test=egress_capacity`` checks it for every bank of every partition toward every egress port.
A first version held only two egress ports per bank and missed the mutant, which touches port 1 alone.
With all 32 pairs the bench fails on that mutant (26 cells taken) and the score is 26 of 30 (86.7%).

The four survivors are listed as weaknesses of the bench.
Two remove a reset from ``align_valid`` and ``candidate_valid``, which the four-cycle partition reset flushes anyway, one inverts a term of a bank's clock-gate enable that another term covers, and one sets a bit of a bank-queue row copy that ``head_wait`` recomputes.

Top supply
----------

The first whole run of the top with the partitions' power (58.1 mW each, from the partition's own run) read::

  fail drop/VDD: 6.2051 % (at most 2.5), 43.4 mV at u_partition0 (39.358, 78.062)
  fail drop/VSS: 5.1766 % (at most 2.5), 36.2 mV at u_partition2 (275.059, 77.503)

The drop analysis draws a block's current at the center of each of its pin shapes, which for the partition's M6 straps is x = 112 um inside the block.
The M9 straps, and the M6-to-M9 stacks under them, stood up to 25 um from that point, with M6 at 1.3 ohm per um of strap.
The worst partitions were those with four straps of the net over them rather than five.
The top's floorplan was rebuilt with several meshes, and the drop of the partitions' current alone was solved on each, with the same layer and via resistances:

.. list-table::
   :header-rows: 1

   * - grid over the partitions
     - VDD drop
     - VSS drop
   * - M6-to-M9 stacks under the M9 straps (as built)
     - 5.49%
     - 4.54%
   * - M7 at 10.8 um, M8 at 5.4 um
     - 1.74%
     - 1.56%
   * - M7 and M8 at 5.4 um (chosen)
     - 1.13%
     - 1.32%
   * - the same with M9 straps 4 um wide
     - 1.11%
     - 1.25%

The chosen mesh gives every point of the M6 straps an M7 strap within 2.7 um.
Wider M9 gained little and was left out.

The same run's DRC found three rules that stock blocks do not break::

  fail rule/M4.W.2: 455 of 'Max. vertical width of M4 : 480nm' at (76.95, 196.40) in srb_top, ...
  fail rule/M6.W.2: 455 of 'Max. vertical width of M6 : 640nm' at (76.95, 196.40) in srb_top, ...
  fail rule/M7.W.2: 97 of 'Max. horizontal width of M7 : 640nm' at (237.50, 252.80) in srb_top, ...

The M3-to-M8 stacks in the spine had 20 rows of cuts, so their M4 and M6 pads were 1.57 um tall, and the M6-to-M9 stacks over the partitions had 1.6 um wide M7 pads.
The spine's stacks now have four rows (pads 0.29 um), and over the partitions the vias join 0.544 um M7 straps.

The constraint audit of the top (``sdc``, ``clocks``, ``constrained``, ``exceptions``) ran out of its hour in that run, still writing its table.
The top's configuration now doubles the time-outs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top crossings, reset entry
     - fail, 1,618 registers
     - pass
   * - flat one-hop hold at FF, worst (ps)
     - 27.0
     - 36.2
   * - partition mutants
     - 25 of 30
     - 26 of 30
   * - top drop VDD, VSS
     - 6.21%, 5.18%
     - 1.70%, 1.67%
   * - top DRC rules beyond a stock block's
     - 3 (1,007 markers in the sampled windows)
     - 1 (one V0.M1.AUX.3 marker)
   * - top flow setup and hold (ps)
     - +120.9, +10.8
     - +66.7, +10.7

The mesh costs the top's wires a fifth of M7 over the partitions, and the ``done_valid`` return lost about 50 ps (now 67 ps of slack, see the bus plan).

The partition's whole run on its layout (``signoff run signoff/srb_partition.toml --record`` at ``-j 4``, 54 minutes) ended::

  SIGNOFF PASS srb_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The second whole run of the top, on the build of commit ``8d7f9fd`` at ``-j 8``, passed lock, size, design, structure, bench, coverage, crossings, equivalence, RTL match, gate-level simulation, mutants (28 of 30), placement, grid, LVS, macros, electrical, parasitics, slack (42 of 42 items) and power.
Its DRC found one marker that stock blocks do not have::

  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length'
       at (441.96, 157.55) in srb_top; stock blocks have none

It lies on an ``OAI22x1`` pin in the spine, where the top's detailed route may use M1; the partition routes from M2 and has none.
The constraint audit of the top had not ended after 65 minutes of its two hours when the session's runs were stopped, so ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` were not judged, and the drop check, which waits for it, was run alone (``--only ir``).
That run passed (``PASS ir 2 of 2 items``), with 1.70% (11.9 mV) on VDD and 1.67% on VSS, against 6.21% and 5.18% before the mesh and the top's 2.5%::

  Worstcase IR drop: 1.19e-02 V
  Percentage drop  : 1.70 %

``scripts/ir_sum.py`` adds the top's drop at each partition's pins to the partition's own drop at each SRAM::

  VDD: worst summed drop 1.814% against 3.0%
  VSS: worst summed drop 1.813% against 3.0%
