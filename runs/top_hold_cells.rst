Hold cells at the top
=====================

Release 1.1 routed the top with 9,085 hold cells, against 5,220 in release 1.0.1.
This record finds where they come from and brings the count to 4,649 with two changes to the flow.
Both runs started from the release 1.1 build of ``a170ab5`` and reran the top from the clock tree stage.
The partition was not rebuilt.
Hold cells are counted and classed by ``scripts/hold_cells.tcl``.

Cause
-----

The hold cells of the release build were counted after each stage:

=============================  =====  =====================  ================
stage                          cells  routed ends below 10   cells per stage
=============================  =====  =====================  ================
clock tree                     4,860                         4,860
global route                   4,867                         7
routed repair, final           9,085  258                    4,218
=============================  =====  =====================  ================

Nearly half of the cells came from the routed repair, for 258 ends that missed the hold margin on extracted wires (worst -5.5 ps, mostly scan links into the station registers that capture a partition output and so carry the one-hop margin).
The new cells reach 2,993 distinct load pins, so about 2,700 ends that already met the margin were padded as well.
By default the hold repair keeps slack in hand at ends that meet the margin only narrowly, and on extracted wires most top ends sit 15 to 30 ps above it::

  [INFO RSZ-0046] Found 250 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -5.519 | -553.274 | g_station\[2\].u_out_beat.q\[45\]$_DFF_P_/SI
      final |      84 |    4218 |            0 |    +0.2% |  13.022 |   0.000 | g_station\[2\].u_out_beat.q\[54\]$_DFF_P_/SI

The clock arrivals did not move between the clock stage and the routed database.
Each group came out 52 to 63 ps earlier at FF, the partitions' clock pins 55 ps, and the endpoint slacks changed by 1 ps on average.

The number of ends near the margin depends on the spread of the groups.
The balance adds whole ``BUFx4`` cells (24.1 ps at SS), so the 28 gated groups, the register tree and the partitions landed within 22.3 ps of each other at both corners (583.9 to 606.2 ps at SS, 346.8 to 369.1 ps at FF).
The largest hold classes of the release build were the ingress inputs into the head and skid registers (about 3,200 cells), partition outputs into the station ``u_out_beat`` registers of stations 2 and 3 (1,623), paths into the partitions (804), the egress output registers (822) and the station scan links (814).

Changes
-------

- The balance in ``flow/top/cts.tcl`` now trims each group after the whole buffers are placed.
  Each delay buffer of a group in turn tries the sizes ``BUFx2`` to ``BUFx6f`` in RVT, LVT and SLVT and keeps the one that brings the group closest to the mean of all groups, taking the larger of the SS and FF gaps as the cost.
  The partitions' two tap buffers change together.
  25 delay buffers in 22 groups changed, and no buffer was added.
- The clock stage's hold repair and the routed repair's hold repair take ``-hold_missed_only``, so they mend the ends that miss the margin and pad no others.
  The margins are unchanged (10 ps, and 36 ps on the one-hop capture pins).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trim, padding at the clock stage off
     - trim, padding off in both repairs
   * - group arrivals after the balance, SS (ps)
     - 583.9 to 606.2
     - 590.3 to 604.2
     - same
   * - group arrivals after the balance, FF (ps)
     - 346.8 to 369.1
     - 352.3 to 363.3
     - same
   * - hold cells at the clock stage
     - 4,860
     - 4,296
     - 4,296
   * - hold cells at global route
     - 4,867
     - 4,299
     - 4,299
   * - cells added by the routed repair
     - 4,218
     - 3,901 (316 ends missed)
     - 350 (316, 8 and 13 ends in three rounds)
   * - hold cells, final
     - 9,085
     - 8,200 (routed repair)
     - 4,649
   * - setup and hold after the routed repair (ps)
     - +126.8, +16.5
     - +111.3, +15.4
     - +110.4, +10.1
   * - register arrivals, routed, SS (ps)
     - 499.7 to 539.9
     -
     - 507.1 to 537.1
   * - register arrivals, routed, FF (ps)
     - 290.7 to 312.4
     -
     - 292.0 to 309.8
   * - port registers off the mean, inputs and outputs, SS (ps)
     - 15.1, 20.6
     -
     - 10.6, 10.6
   * - port registers off the mean, inputs and outputs, FF (ps)
     - 8.8, 11.9
     -
     - 6.3, 6.2
   * - clock buffers, clock levels to a register (mean, most)
     - 982, 13.04, 15
     -
     - 982, 13.04, 15
   * - flat one-hop hold at FF, into and out of the partitions (ps)
     - 50.9, 53.5
     -
     - 35.8, 39.2
   * - flat worst hold at FF and SS (ps)
     - +12.2, +30.7
     -
     - +2.7, +20.5
   * - design area (um2)
     - 138,573
     -
     - 138,321
   * - top's own logic power, sign-off power check (mW)
     - 7.35
     -
     - 7.27

The hold cells by class, final:

==========================  =============  =============
class                       release 1.1    this change
==========================  =============  =============
macro and partition pins    2,435          741
ports                       2,166          1,648
registers, other            3,068          1,434
scan links                  1,416          826
total                       9,085          4,649
==========================  =============  =============

The trim and the unpadded repair at the clock stage together took 564 cells off that stage and 317 off the routed repair, which still padded in the middle run.
The rest of the saving is the padding that the routed repair no longer adds.
Every end still meets its margin in the flow's own timing, and ``make top-flat-timing`` passes at both corners (``flat timing at FF: slack met, one-hop hold at least 30 ps``).

The worst flat hold at FF is now an ingress input (``ingress1_data[98]``, +2.7 ps), where the padding had left 12.2 ps.
The one-hop margins fell from about 51 ps to 36 ps, close to the 36 ps that the repair aims for, and still above the 30 ps required.
Setup after the routed repair fell by 16 ps to +110.4 ps.
Sign-off's power check passes (``signoff run signoff/srb_top.toml --only power``, ``power_mw=7.2675``), 1% below release 1.1.
The clock stage takes 87 s instead of 24 s, because the trim times every candidate cell at both corners.

Not checked
-----------

- Sign-off's slack check was not run on this layout, so the sign-off hold at FF (release 1.1: +16.0 ps) is not known, and the flat result suggests it will be lower.
- The scan shift test, the equivalence check and the hand-off were not rerun.
- The capture groups of the ingress inputs were not moved earlier than the others, and no finer delay cell was tried, because the trim left the groups within 11 ps at FF.

Ingress groups one step early, not kept
---------------------------------------

A third change balanced the head and skid groups of the four ingress ports one delay buffer early (24.1 ps at SS, 14.6 ps at FF), because their data comes from ports whose zero minimum input delay counts from the mean clock arrival.
On the release 1.1 build it took the top to 3,439 hold cells (partition pins 724, ports 1,388, registers 495, scan links 832), with setup +134.1 ps and hold +10.2 ps after the routed repair and +6.0 ps of hold in sign-off's slack check.

It was not kept.
In the build with spare cells, flat timing at SS failed by 1.0 ps of hold::

  Startpoint: egress0_grant (input port clocked by clk)
  Endpoint: g_egress[0].u_egress_port.unclaimed[2]$_DFF_P_
    448.0 ^ g_ingress[1].u_ingress_port.head_data[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
    -1.0   slack (VIOLATED)

Flat timing takes its input reference at the register nearest the mean arrival of both levels, and that register now sat in an early ingress group, 24 ps ahead of where it stood before.
Every input of the top then counted from an earlier edge, so the egress grant inputs, which are repaired against the top's own mean in the flow, lost their margin in flat timing.
Without the early groups the same build passes flat timing at both corners.

With spare cells
----------------

The top of commit ``95a8bdf`` (spare cells, the revision tie cells, the trim and the unpadded repairs) routes with 4,721 hold cells:

==========================  ===========  ======================
class                       release 1.1  ``95a8bdf``
==========================  ===========  ======================
macro and partition pins    2,435        706
ports                       2,166        1,638
registers, other            3,068        1,302
scan links                  1,416        1,075
total                       9,085        4,721
==========================  ===========  ======================

Its flow reports give setup +105.6 ps and hold +10.1 ps after the routed repair.
Flat timing passes with +17.5 ps of setup at SS and +10.1 ps of hold at FF, and the one-hop hold at FF is at least 36.2 ps into a partition and 36.4 ps out of one.
