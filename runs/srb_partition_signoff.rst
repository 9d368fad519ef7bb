Partition sign-off
==================

The first whole sign-off of the routed partition (``signoff run signoff/srb_partition.toml --out build/signoff/srb_partition`` at 4 cores) took 64 minutes.
It ended in ``SIGNOFF FAIL`` with 24 checks passed and four failed: clocks, ir, mutants and record.

::

  FAIL  clocks       8 of 10 items passed, 2803 s
          fail slew/func/TT: 67.969 ps (at most 60), input_data[4]$_DFF_P_/CLK; 39 of 12098 pins over
  FAIL  ir           0 of 2 items passed, 2966 s
          fail drop/VDD: 0.65686 % (at most 0.5), 4.6 mV at u_count_table.u_table.u_macro (6.18, 115.008)
          fail drop/VSS: 0.67386 % (at most 0.5), 4.72 mV at u_count_table.u_table.u_macro (6.18, 114.624)
  FAIL  mutants      1 of 2 items passed, 3801 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for srb_partition: run once with --record, and commit it

Slack, electrical, equivalence with the RTL and with the synthesized netlist, LVS, DRC, routing, placement, grid, power and the gate-level simulation passed.

Clock slew
----------

The tree builder saw a largest slew of 38 ps at the registers, but the flow had put each SRAM clock pin (25 fF) straight on the nearest leaf net, which the builder had sized for its flops alone.
The 39 flops on those ten nets reached 68 ps at TT.
Each SRAM clock pin now gets a ``BUFx4`` LVT of its own, beside that leaf buffer and driven from the same net, so the SRAM is still clocked with its neighbours.
The worst clock pin slew at TT is then 43 ps, at an SRAM pin, and the registers' skew at SS fell from 29 to 17 ps.

Drop at the count table
-----------------------

Sign-off feeds the table's 2 mW at its centre, on one M4 stripe of the macro.
With the SRAM strap pitch of 5.4 um the 8.36 um wide table had two M5 strap pairs, and the current crossed up to 3 um of thin M4 to reach them.
The table now has its own macro grid with a strap pair every 1.08 um (``TABLE_STRAP_PITCH``), and its own drop fell from 4.6 mV to 1.5 mV.

Both fixes were checked with ``--only clocks,ir``, and slack and electrical with ``--only slack,electrical``, on the rebuilt layout, because a second whole run did not fit in the time.
VDD now passes at 0.43%, but VSS still fails at 0.68% one row east of the table:

::

  fail drop/VSS: 0.68243 % (at most 0.5), 4.78 mV at clkbuf_macro_u_count_table_u_table_u_macro_rclk (12.663, 129.87)

The rails there start at the table's halo, and the core M5 straps inside the halo are left out, so the row is fed from the first strap 4 um further east.
The table's two new clock buffers were legalized onto that spot, next to its clock pins.
One core M5 strap pair was added just east of the halo, in the power grid of the floorplan script.
The pair is 0.3 um clear of the halo, because pdngen drops a strap that comes within spacing of a halo, and at 0.1 um it lost the VSS strap over the table's whole height.
It runs the full core height, and the M6 pattern is unchanged, so the mirrored copies still meet the same top straps.
The drop at the table's clock buffers fell from 4.78 mV to 1.03 mV on VSS, and the worst point of both nets is now a clock buffer at (187.6, 7.6), well inside the limit.
Sign-off on the rebuilt layout (``--only ir,slack``) reads:

::

  PASS  slack        36 of 36 items passed
  pass drop/VDD: 0.27143 % (at most 0.5), 1.9 mV at clkbuf_3_2__f_clk (187.596, 7.56)
  pass drop/VSS: 0.253 % (at most 0.5), 1.77 mV at clkbuf_3_2__f_clk (187.596, 7.83)
  figures: period_ns=0.952 setup_slack_ns=0.028222 hold_slack_ns=0.012219

The flow's router check found no violation.
The new strap blocks six M5 tracks at the north edge, so 252 ingress pins (``in_data``, ``in_header``, ``credit_return``) moved by up to 0.96 um, and the top must be rebuilt on the new abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
     - with the strap pair
   * - clock slew at TT (ps)
     - 68.0
     - 43 (flow timer, see below)
     - 43.0 (flow timer)
   * - drop VDD / VSS (%)
     - 0.66 / 0.67
     - 0.43 / 0.68
     - 0.27 / 0.25
   * - register skew at SS (ps, flow's clock report)
     - 29.2
     - 16.7
     - not measured
   * - setup / hold slack (ps)
     - +40.6 / +12.2
     - +36.2 / +12.1
     - +28.2 / +12.2

The clock slew after the fix was read with the flow's own timer at TT on the extracted layout; the sign-off's clocks check on the rebuilt layout had not finished when this record was written, so the clock rows are not in ``signoff/pending``.
With the strap pair the clock slew was read the same way, and the clocks, electrical and routing checks were not rerun.

Other figures of the first run: cell area 10,360 um2 (utilization 69.5% with macros), 73,233 placed cells, 485,805 um of signal wire, 749,418 vias, no router violation, 58.3 mW in total, clock latency 249 ps and port skew 20 ps.

Open
----

The mutants check is the testbench's: 23 of 30 mutants were caught, against 85%.
The record check needs a whole run with ``--record``, which was not made.
Both are in ``signoff/pending``.
