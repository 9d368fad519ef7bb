Metal-only ECO of the top for release 1.2.1
===========================================

Release 1.2.1 adds the ``STATUS`` register (``DROPPED``, bit 0, write one to clear) and moves the revision from 0x01 to 0x02.
This run builds release 1.2's top as the base, in ``build/srb_top_base/``, and applies the change on spare cells, tie cells and M1 to M4 only (``make top-final``, ``TOP_ECO=1``).
The base's DEF and the partition's GDS match the checksums in ``flow/release_1_2.sha256`` (``make top-base-check``).

Patch
-----

The new RTL's synthesis is compared with the base's, register by register, with both netlists in one SAT instance after a filter of 8,192 random patterns.
A random filter alone missed the storage bits, because the decode of word address 3 is hit about once in 65,000 patterns.
Nine registers changed: ``u_regs.status_dropped`` is new, and bits 0 and 32 of the four response FIFO entries read the new data.
For the FIFO bits, the base net that carries the read data into the write multiplexer is replaced, so the multiplexers stay and only their eight inputs move.
The revision bits 0 and 1 move to the other cell of their tie pairs (``eco/patch.txt``)::

  patch: 37 cells, 1 new registers, 8 pins driven anew, 2 tie moves
       1 AOI22x1_ASAP7_75t_R
       5 INVx1_ASAP7_75t_R
      17 NAND2x1_ASAP7_75t_R
      12 NOR2x1_ASAP7_75t_R
       2 OAI22x1_ASAP7_75t_R

The patch goes to the fewest spare groups nearest the middle of the cone that can hold all of it (``6_1_patch.rpt``).
Six groups qualify: the three of ``u_regs``, the APB bridge's and the two async FIFOs' (``spare_35`` to ``spare_40``), and every spare used lies within 18.4 um of the cone's middle at (230.9, 234.8) um.
Inside the cluster each cell takes the free spare nearest to the base pins it touches and the spares of its inputs, as long as the cells still waiting can be held by the spares left.
Where the native type runs out, a spare of another type stands in, with its extra inputs tied to its own group's tie cells:

- AOI22 with A2 and B2 high, or OAI22 with B1 and B2 high, is a NOR2.
- OAI22 with A2 and B2 low, or AOI22 with B1 and B2 low, is a NAND2.
- XOR2 with B high is an inverter.

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - on spares of type
     - mean distance from target (um)
     - largest (um)
   * - NAND2
     - 17
     - 12 NAND2, 5 OAI22
     - 6.8
     - 12.6
   * - NOR2
     - 12
     - 6 NOR2, 3 AOI22, 3 OAI22
     - 12.5
     - 82.8
   * - INV
     - 5
     - 4 INV, 1 XOR2
     - 2.1
     - 6.8
   * - OAI22
     - 2
     - 2 OAI22
     - 8.9
     - 13.1
   * - AOI22
     - 1
     - 1 AOI22
     - 15.5
     - 15.5
   * - SDFH
     - 1
     - 1 SDFH (``spare_37_sdfh_0``)
     - 6.2
     - 6.2

The 82.8 um is ``eco_35``, which drives the new register and taps ``_044716_/Y`` at (367, 203) um.
Its target lies halfway to that pin, but its spare is in the cluster, so the long wire hangs on the base's AND2x4 and not on an x1 spare.
The new register takes ``spare_37_sdfh_0``, which is on the ungated ``clk`` tree and on a chain, and the spare takes the register's name.

Cause of the first result
~~~~~~~~~~~~~~~~~~~~~~~~~

The first patch spread over twelve groups 98 to 287 um from the cone, at the left of the die.
Every target had been taken from the pin's mean point as its first two values, but the first value is a success flag.
All targets therefore sat at x = 0 with the pin's x as their y, and the cluster beside the register file was never considered.
The targets now take the second and third values.

Routing
-------

86 nets changed: 37 new, 46 on M1 to M4 alone that were routed anew (among them the tie nets of the six groups), 2 that gained a pin and keep their wires, and 1 that lost a pin and keeps its wires.
The routing session routed 140 um on M2, 462 um on M3 and 412 um on M4 (1,015 um in all, against 9,016 um for the first patch), and nothing above.
The session and the final database have no router violations (``6_2_route.log``, ``6_final_drc.rpt``), and the splice changed no wire of the held layers.

Sign-off
--------

``signoff run signoff/srb_top.toml --only frozen,equiv,rtl``, with ``start`` at the base's DEF, passes all three checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed
     - 1, 1 (the spare flop under the register's name, same cell and place)
   * - cells resized, moved
     - 0, 0
   * - nets rerouted
     - 86
   * - M5 to M9, V4 to V9
     - 0 changes on each layer
   * - base layers, ports, pins, pin order, outline
     - 0 changes

Three earlier runs failed ``equiv`` and ``rtl``:

- On bit 0 of the four FIFO entries, because the new register sat on a spare of another name and sign-off pairs registers by name. The spare flop now takes the register's name, which ``frozen`` counts as one cell removed and one added.
- On ``u_regs.status_dropped``, because the cone search held ``test_mode`` low and so cut the reset at the synchronizer, past the test bypass. Only ``scan_en`` is held low now, as in sign-off.
- On bit 1 of the four FIFO entries (``u_response_wr.storage[1]``, ``[34]``, ``[67]``, ``[100]``), after the move to the cluster, because the stand-in code reused the name of the tie move list and the revision bits stayed on their old tie cells. The two tie moves are back in ``6_1_patch.rpt``.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base
     - first patch
     - clustered patch
   * - setup WNS at SS, flow report (ps)
     - +105.6
     - -1,287.2
     - +105.6
   * - setup TNS at SS, flow report (ps)
     - 0
     - -82,809
     - 0
   * - hold at FF, flow report (ps)
     - +10.1
     - +9.5
     - +10.1
   * - setup at SS, TT, FF, sign-off (ps)
     -
     - -1,149.7, -442.2, -55.2
     - +96.9, +223.4, +289.0
   * - hold at FF, sign-off (ps)
     -
     - +9.0
     - +9.2
   * - slew misses at SS (pins)
     -
     - 209 (worst 1.063 ns)
     - 0 (worst 0.272 ns)
   * - capacitance misses at SS (pins)
     -
     - 3 (worst 53.55 fF)
     - 0
   * - router violations
     - 0
     - 4
     - 0

The base column is the base rebuilt from ``TOP_BASE_COMMIT``, which matches the lead build of release 1.2 byte for byte.
The first patch's figures were taken on a base built from an older commit.
Sign-off's ``slack`` and ``electrical`` (``signoff run signoff/srb_top.toml --only slack,electrical``) pass on the clustered patch::

  pass setup/func/SS: 0.09688 ns (at least 0), egress0_grant to g_egress[0].u_egress_port.unclaimed[3]$_DFF_P_/D
  pass hold/func/FF: 0.009213 ns (at least 0), g_station[0].u_in_beat.q[45]$_DFF_P_/QN to u_ingress_xbar.out_data[31]$_DFF_P_/SI
  pass slew/func/SS: 0 pins over; worst input2/A 0.2718 ns (at most 0.32)
  pass capacitance/func/SS: 0 pins over; worst remap10986/Y 4.155 fF (at most 23.04)

The worst setup and hold paths are the base's own and do not touch the patch.
The patch's endpoints keep a margin of their own:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``u_response_wr.storage[99]`` (read data bit 0, the worst of the eight)
     - +170.2
     - +560.3
     - +37.7
   * - ``u_regs.status_dropped``
     - +314.8
     - +627.4
     - +80.4

The event counters that the first patch slowed by up to 485 ps are back to positive slack (worst ``u_regs.g_counter`` endpoint +223.0 ps at SS).
No buffer on a tapped base net and no shorter decode were needed, so neither was added.
The ``drc`` check of sign-off was not run on this build, because it takes over an hour on the top.

Scan and flat timing
--------------------

``make top-check-scan`` shifts all nine chains of the ECO'd netlist and passes, with the new register on its spare flop's chain.
``make top-flat-timing`` meets setup and hold at SS and FF (worst setup +17.5 ps at SS).
The one-hop hold at FF is 36.2 ps into the partitions and 36.4 ps out of them (at least 30 required).

What is open
------------

- Sign-off's ``drc`` was not run on the ECO'd top. The router reports no violations.
- The spare reach check (``make check-spares``) runs on the base, since used spares no longer form complete groups.
- The patch takes 32 of the 36 two-input spares (NAND2, NOR2, AOI22, OAI22) of the six groups beside the register file, so a further ECO there will reach into the 38 um grid.

Checks seen to fail
-------------------

- ``make top-base-check`` on a copy of the base DEF with its die area changed: ``6_final.def: FAILED``.
- ``scripts/eco_splice.py`` with M4 among the held layers: 67 faults such as ``_015153_: 0 segments on M4 before, 19 after``, exit 1.
- ``flow/top/eco_patch.tcl`` with a patch of 40 AOI22 cells: ``patch: the spares cannot hold the patch``, and the stage stops.
- ``make top-base-check`` with the checksum of the base built from the older commit, against the rebuilt base: ``6_final.def: FAILED``.
