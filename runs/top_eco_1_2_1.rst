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

Each cell takes the nearest free spare of its type, counted from the mean of the base pins it touches, the spares chosen for its inputs and the middle of the cone (``6_1_patch.rpt``).
The new register takes ``spare_23_sdfh_0``, which is on the ungated ``clk`` tree and on a chain, and the spare takes the register's name.

.. list-table::
   :header-rows: 1

   * - type
     - used
     - mean distance (um)
     - largest (um)
   * - NAND2x1
     - 17
     - 65.6
     - 119.3
   * - NOR2x1
     - 12
     - 71.9
     - 143.7
   * - INVx1
     - 5
     - 30.9
     - 61.6
   * - OAI22x1
     - 2
     - 14.9
     - 21.0
   * - AOI22x1
     - 1
     - 27.0
     - 27.0
   * - SDFHx1
     - 1
     - 21.8
     - 21.8

Routing
-------

95 nets changed: 37 new, 50 on M1 to M4 alone that were routed anew, 5 that gained a pin and keep their wires up to M7, and 3 that lost a pin and keep theirs.
A net that keeps its wires gets a branch from its nearest old pin, and loses only M1 and the first vias at a removed pin.
The routing session holds every other net as special wires, and its wiring is spliced into the patched DEF.
It routed 853 um on M2, 1,702 um on M3 and 6,461 um on M4, and nothing above.

The first splice left 57 router violations in the final database.
They came from two places: the branch's first via beside the old one at the same pin (cut shorts), and the ends left when every shape near a removed pin was taken (minimum area).
The splice now leaves the old via to the branch, and removes only M1 and the first vias at a removed pin, as the routing session does.
Four violations remain (``6_final_drc.rpt``): three end-of-line rules on the held net ``net20688`` beside a cut end of ``_041217_``, and one M3 minimum area on the branch of ``_015427_``.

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
     - 95
   * - M5 to M9, V4 to V9
     - 0 changes on each layer
   * - base layers, ports, pins, pin order, outline
     - 0 changes

Two earlier runs failed ``equiv`` and ``rtl``:

- On bit 0 of the four FIFO entries, because the new register sat on a spare of another name and sign-off pairs registers by name. The spare flop now takes the register's name, which ``frozen`` counts as one cell removed and one added.
- On ``u_regs.status_dropped``, because the cone search held ``test_mode`` low and so cut the reset at the synchronizer, past the test bypass. Only ``scan_en`` is held low now, as in sign-off.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure (flow report)
     - release 1.2 base
     - after the ECO
   * - setup WNS at SS (ps)
     - +116.5
     - -1,287.2
   * - setup TNS at SS (ps)
     - 0
     - -82,809
   * - hold at FF (ps)
     - +10.1
     - +9.5
   * - router violations
     - 0
     - 4

The patch misses setup by far.
The worst path runs from ``u_regs.held_address`` through the base's decode into ten spare gates and the write multiplexer of ``u_response_wr.storage[99]``.
The spares sit 65 to 140 um apart, so each gate drives a long M2 to M4 wire, and the base nets that the patch taps (``held_address[8]`` at 45 fF and 714 ps of slew) slow the event counters too, which miss by up to 485 ps.
The top has one NOR2 in each group, so the twelve NOR2 of the patch alone spread it over twelve groups.
Mapping without NOR2 took more groups, not fewer, and a patch that adds the difference of the two functions to the base net with an XOR gave 34 cells and a worse path.

Sign-off's timing and electrical checks
---------------------------------------

``signoff run signoff/srb_top.toml --only slack,electrical,drc`` on the same build::

  fail setup/func/SS: -1.1497 ns (at least 0), u_regs.held_address[1]$_DFFE_PP_/QN to u_response_wr.storage[99]$_DFFE_PP_/D; 290 of 33571 endpoints miss, by 63.81 ns in all
  fail setup/func/TT: -0.44215 ns (at least 0), ... 9 of 33571 endpoints miss
  fail setup/func/FF: -0.055209 ns (at least 0), ... 4 of 33571 endpoints miss
  fail slew/func/SS: 209 pins over; worst spare_0_nand2_1/A 1.063 ns (at most 0.32)
  fail capacitance/func/SS: 3 pins over; worst u_regs.g_counter[2].events[0]$_DFF_P_/QN 53.55 fF (at most 46.08)

Hold passes in every mode and corner (+9.0 ps at FF).
The slew misses are the long wires that the x1 spares drive, and the capacitance misses are three event registers that the patch taps.
The ``drc`` check was stopped after 107 of its 368 windows (about 20 minutes), to free the cores for the scan and flat timing checks, so it gave no verdict.

Scan and flat timing
--------------------

``make top-check-scan`` shifts all nine chains of the ECO'd netlist and passes, with the new register on its spare flop's chain.
``make top-flat-timing`` keeps the one-hop hold at FF at 36.4 ps into the partitions and 40.3 ps out of them (at least 30 required).
Its setup slack is that of the top's own paths, -1,287.2 ps at SS.

What is open
------------

- Setup at SS, TT and FF, slew and capacitance, and the four router violations: sign-off's ``slack`` and ``electrical`` fail on this build, and ``drc`` was not run to the end.
- Ways on: spare groups with more NAND2 and NOR2 near the register file, spares of larger drive, buffers from spare ``BUFx2`` on the tapped base nets, or a mapping that weighs wire length.
- The spare reach check (``make check-spares``) runs on the base, since used spares no longer form complete groups.

Checks seen to fail
-------------------

- ``make top-base-check`` on a copy of the base DEF with its die area changed: ``6_final.def: FAILED``.
- ``scripts/eco_splice.py`` with M4 among the held layers: 67 faults such as ``_015153_: 0 segments on M4 before, 19 after``, exit 1.
