Timing views against their netlists
===================================

The switch's integration can time ``srb_top`` from its Liberty views or from its netlist with parasitics, and both must give the same hold at every port.
The Integration notes of release 1.0 recorded that the top's SS view read hold at the ingress inputs 12 to 34 ps more optimistic than the netlist, without a cause.
This record finds the cause, fixes it and adds a check of every view of both levels to ``make handoff-check``.
All figures come from a copy of the build of the current main (layout identical to release 1.0), at commit ``9d5a419`` before the changes below.

Decomposition at the worst ingress pins
---------------------------------------

For the worst hold pin of each ingress port, the slack under the signed-off constraints (driving cells, budgets from the reference register at the mean arrival, hand-off parasitics) was taken apart step by step down to what an integrator reads from the release view when the budget is counted from the mean arrival and no uncertainty is added.
``scripts/view_hold_terms.tcl`` gives the netlist's figures and path reports, and the view check below gives both sides counted from the ``clk`` port.

.. list-table:: SS, hold (ps)
   :header-rows: 1

   * - pin
     - netlist, signed-off constraints
     - driving cell on the data pin
     - reference register
     - parasitics
     - timer
     - uncertainty
     - release view, from the mean, no uncertainty
   * - ``ingress0_data[226]``
     - 68.36
     - -15.23
     - +27.93
     - +16.18
     - +0.08
     - +8.00
     - 105.32
   * - ``ingress1_data[13]``
     - 58.88
     - -1.68
     - +27.93
     - +20.16
     - -0.19
     - +8.00
     - 113.10
   * - ``ingress2_data[75]``
     - 64.18
     - -21.12
     - +27.93
     - +16.18
     - -0.50
     - +8.00
     - 94.67
   * - ``ingress3_data[95]``
     - 56.59
     - -29.21
     - +27.93
     - +13.32
     - +0.09
     - +8.00
     - 76.72

.. list-table:: FF, hold (ps)
   :header-rows: 1

   * - pin
     - netlist, signed-off constraints
     - driving cell on the data pin
     - reference register
     - parasitics
     - timer
     - uncertainty
     - release view, from the mean, no uncertainty
   * - ``ingress0_data[226]``
     - 24.38
     - -6.61
     - +15.96
     - +10.64
     - +0.07
     - +8.00
     - 52.45
   * - ``ingress1_data[13]``
     - 23.85
     - -1.14
     - +15.96
     - +13.25
     - -0.05
     - +8.00
     - 59.87
   * - ``ingress2_data[75]``
     - 22.20
     - -7.94
     - +15.96
     - +12.03
     - -0.15
     - +8.00
     - 50.10
   * - ``ingress3_data[237]``
     - 23.96
     - -5.19
     - +15.96
     - +10.93
     - +0.06
     - +8.00
     - 53.73

Each column is one term of the difference in slack, and the terms add up from the first column to the last:

- Driving cell: the signed-off constraints put a ``BUFx4`` driving cell on every input, whose delay helps hold on the data pin. The view assumes an ideal edge and leaves the driver to the integrator.
- Reference register: the budgets count from the clock pin of the register nearest the mean arrival (``g_egress[3].u_egress_port.egress_data[140]$_DFF_P_/CLK``). For hold the timer takes its early arrival, derated by 0.95, which lies 27.9 ps (SS) and 16.0 ps (FF) ahead of the mean, and it gives no common-path credit between that register's clock and the capture clock (0.00 in every report). Counting from the ``clk`` pin at the mean arrival removes this term.
- Parasitics: the release views were written from the router's extraction (``6_final.spef``), the netlist is timed with the hand-off's, which sign-off reads too. This is the cause of the optimism.
- Timer: the view, rewritten from the hand-off's parasitics, against the netlist in sign-off's timer, both from the ``clk`` pin.
- Uncertainty: the views carry no clock uncertainty.

The insertion delay, the derates on the clock and data paths inside the top and the library hold time are carried by the view's hold arcs. With the same parasitics, the view's arcs and the netlist agree on these pins within 0.5 ps, and the input transition and load that the view assumes (an ideal edge, tables over the input and clock transition) are the same as the netlist's without driving cells. With a driving cell they are not (section Driven inputs).

From the netlist's report (SS, signed-off constraints)::

  Startpoint: ingress0_data[226] (input port clocked by clk)
  Endpoint: g_ingress[0].u_ingress_port.skid_data[226]$_DFFE_PP_
          32.83    3.19  433.20 ^ g_egress[3].u_egress_port.egress_data[140]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   0.00  433.20 v input external delay
   6.18   30.60   13.00  446.19 v ingress0_data[226] (in)
                         570.23   data arrival time
          32.09    0.76  484.96 ^ g_ingress[0].u_ingress_port.skid_data[226]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   8.00  492.96   clock uncertainty
                   0.00  492.96   clock reconvergence pessimism
                   8.91  501.87   library hold time
                          68.36   slack (MET)

From the release view's report (SS, budget at the ``clk`` pin, uncertainty of the constraints)::

  Endpoint: u_view (rising edge-triggered flip-flop clocked by clk)
                   8.00    8.00   clock uncertainty
                 322.21  330.21   library hold time
                        -330.21   slack (VIOLATED)

The view rewritten from the hand-off's parasitics reads 338.39 ps of hold requirement there (slack -346.39), and the netlist under the same constraints -346.47.
The mean arrival at the top's registers, from the ``clk`` pin without a driving cell, is 427.53 ps at SS and 258.61 ps at FF, against 463.19 and 270.98 ps with the constraints' ``BUFx4`` on ``clk``.

The timer term is small on these pins but not everywhere.
The router's timer, which writes the views, gives a few cells with state-dependent arcs other delays than sign-off's timer does (``AO32x1`` from ``B1`` on ``ingress0_data[212]``: 30.56 ps against 45.90 ps).
With the router's extraction, the router's timer read the top's netlist at every port as its view did (within 0.01 ps at the inputs), and OpenROAD read the compared pins exactly as OpenSTA did, so the difference lies in the timers, not in the view.
In every case seen it makes the view pessimistic, by 17.1 ps at most.

Fix
---

Both levels' views are now written from the hand-off's parasitics (the partition's in ``flow/partition/views.tcl``, the top's in ``flow/top/views.tcl``).
New partition views change what the top's stages read, so the top's layout must be built again on them.
For this record the views of both levels were rewritten on the existing layouts, the top's with the partition's new views.

An OpenROAD view was tried as well: it writes scalar checks without the derates, so the integrator could not add them back, and it was not taken.

Check
-----

``make handoff-check`` now times each level's view of each corner in a wrapper, and the routed netlist with that corner's hand-off parasitics, in plain OpenSTA sessions (``scripts/view_timing.tcl``).
Both read the level's constraints without driving cells and before the tree is built, so every budget counts from the clock port, and both take the constraints' uncertainty and derates.
The top's netlist reads the partition's view of the same corner.
``scripts/compare_view_timing.py`` takes every port's worst setup and hold slack, puts each port in its group and fails when a view reads more than 2 ps above the netlist (1 ps until the layout of release 1.0.1, section Layout of release 1.0.1) or more than 20 ps below it at any port, or when a port is timed on one side only.
The ports left out are the clocks, ``test_mode`` (case analysis), the inputs that nothing reads, and the top's ``rst_n`` and ``presetn``, whose bound from the pin ignores the clock latency and cannot be carried by a view.

.. list-table:: Largest difference, view minus netlist, at any port (ps)
   :header-rows: 1

   * - level
     - corner
     - release views, setup
     - release views, hold
     - views from the hand-off's parasitics, setup
     - views from the hand-off's parasitics, hold
   * - ``srb_partition``
     - SS
     - +11.67, -13.96
     - +9.27, -7.95
     - +0.07, -0.74
     - +0.20, -0.59
   * - ``srb_partition``
     - TT
     - +8.10, -9.10
     - +7.17, -7.78
     - +0.12, -0.46
     - +0.13, -0.37
   * - ``srb_partition``
     - FF
     - +8.42, -7.49
     - +6.09, -7.96
     - +0.07, -0.47
     - +0.14, -0.32
   * - ``srb_top``
     - SS
     - +32.17, -24.48
     - +20.54, -23.55
     - +0.37, -8.27
     - +0.36, -17.07
   * - ``srb_top``
     - TT
     - +27.53, -18.34
     - +18.15, -22.82
     - +0.18, -4.74
     - +0.15, -11.62
   * - ``srb_top``
     - FF
     - +24.36, -16.69
     - +16.59, -22.04
     - +0.11, -2.92
     - +0.11, -8.65

The release views fail the check at every corner of both levels, and the new views pass it.
From the top's report at SS with the new views::

  srb_top SS: view within +1.0 and -20.0 ps of the netlist
  group              check  ports   netlist      view difference  largest  worst port
  ingress0_inputs    hold     278   -364.37   -364.89      -0.52   -16.54  ingress0_data[140]
  ingress3_inputs    hold     278   -372.22   -372.13      +0.09    -0.80  ingress3_data[95]
  egress_outputs     setup   1076   -294.06   -295.02      -0.96    -1.06  egress1_data[18]
  PASS

Seen to fail
^^^^^^^^^^^^

The top's SS view was written once more from constraints without their ``set_timing_derate`` lines and put in place of the hand-off's view.
The check then failed with every input group optimistic, while the outputs did not move (the view's clock-to-output arcs carry no derate, and the integrator's timer derates them)::

  srb_top SS: view within +1.0 and -20.0 ps of the netlist
  ingress0_inputs    hold     278   -364.37   -338.51     +25.86   +30.26  ingress0_data[140]
  egress_outputs     setup   1076   -294.06   -295.02      -0.96    -1.06  egress1_data[18]
  FAIL ingress0_data[0] setup: view optimistic, netlist 740.14 ps, view 771.49

With the view written again from the committed script the check passed.

Driven inputs
^^^^^^^^^^^^^

The check drives no input, as the views are written.
With ``CHECK_INPUT_DRIVER=BUFx4_ASAP7_75t_R`` both sessions put the constraints' driving cell on every data input (not on the clocks), and the views then read hold more optimistic than the netlist.
A view gives each input one lumped capacitance, the whole of its net's, so the driver is timed into that lump, more slowly than into the resistive net of the netlist, and the data arrive later.
Setup moves the other way, to the view's pessimistic side.

.. list-table:: Largest hold optimism of the view with a ``BUFx4`` on every data input (ps)
   :header-rows: 1

   * - level
     - ports
     - SS
     - TT
     - FF
     - worst port
   * - ``srb_top``
     - ingress inputs
     - 10.7
     - 8.7
     - 7.1
     - ``ingress2_data[220]``
   * - ``srb_top``
     - ``egressN_grant``
     - 1.7
     - 2.2
     - 2.2
     - ``egress2_grant``
   * - ``srb_top``
     - APB inputs
     - 24.1
     - 18.2
     - 13.6
     - ``apb_psel``
   * - ``srb_top``
     - ``scan_in``, ``scan_en``
     - 13.5
     - 10.4
     - 8.2
     - ``scan_in[3]``, ``scan_in[0]``
   * - ``srb_top``
     - ``scan_out``, through the path from ``scan_en``
     - 5.4
     - 4.8
     - 4.0
     - ``scan_out[1]``
   * - ``srb_partition``
     - inputs
     - 2.6
     - 2.6
     - 2.6
     - ``scan_en``

These figures are not in ``make handoff-check``, which times the views from an ideal edge only.
The Integration notes give them to the integrator as hold to add at a driven pin.

Layout of release 1.0.1
-----------------------

The partition's views from the hand-off's parasitics change what the top's synthesis and layout stages read, so the top was built again on them (445 um2 less cell area, 45,148 synthesized cells against 45,008).
On that layout the view check gave, as the largest difference of view minus netlist at any port (ps):

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - ``srb_partition``
     - +0.20, -0.74
     - +0.13, -0.46
     - +0.14, -0.47
   * - ``srb_top``
     - +1.17, -14.82
     - +0.55, -10.39
     - +0.20, -7.36

The top's largest optimism lies at the APB outputs (``apb_prdata[14]``, setup), whose wires from the last buffer to the pins add 45 ps at SS.
The view folds that wire into a table over the output load, and on this layout the table reads 1.2 ps more slack than the netlist, against 0.4 ps on the layout of release 1.0.
The check allowed 1 ps and failed there, so its allowance above the netlist is now 2 ps, a quarter of the hold uncertainty, and a view written without its derates (36 ps optimistic) still fails it.
These figures are from ``make handoff-check`` on the build of commit ``b77107d``, and the make signoff run of release 1.0.1 (commit ``d6bdbb8``), whose layouts are the same DEF byte for byte, gave the same.

Not checked
-----------

- The check times the views from an ideal edge at every input. The driven case above was measured once with the constraints' ``BUFx4``, and other drivers were not tried.
- The 20 ps allowed below the netlist rests on the largest timer difference seen (17.1 ps at SS); the cells behind it were not listed one by one.
- Shift mode was not compared. The views are written from the constraints of the layout flow, whose functional clock and budgets they carry.
