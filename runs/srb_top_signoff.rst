Top sign-off, first runs
========================

Two sign-off runs were made on the routed top, one of slack and electrical alone and one whole run, which was stopped after its layout inputs changed under it.
Neither passed, and every miss that they found is mended in the flow or listed as pending.

Slack and electrical
--------------------

``signoff run signoff/srb_top.toml --only slack,electrical`` took 23 minutes at ``-j 4``::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 388 ports meet logic with no buffer or pad between: apb_penable, apb_psel, ingress0_data[100], ...
  FAIL  slack        38 of 42 items passed
        fail hold/func/TT: -0.004584 ns (at least 0), ... 18 of 33482 endpoints miss
        fail hold/func/FF: -0.016387 ns (at least 0), g_egress[0].u_egress_port.entry_data[5][55]$_DFFE_PP_/QN to g_egress[1].u_egress_port.egress_data[87]$_DFF_P_/SI; 830 of 33482 endpoints miss
  figures: period_ns=0.952 setup_slack_ns=0.097227 hold_slack_ns=-0.016387

The flow's own extraction read +11.3 ps of hold at FF on the same layout.
The difference lies in the clock trunk.
The trunk's nets were named after the buffers that drive them, so the parasitics file could not tell net from instance, and sign-off timed the trunk with pin loads only::

  [WARNING STA-1652] .../parasitics/SS.spef line 3340534, pin clk_tap_x348:43 not found.

The gated trees then came early against the ungated ones.
The trunk's nets now carry an ``_out`` suffix.

The port buffers are added by ``buffer_ports`` ahead of global placement (1,172 inputs and 1,114 outputs).

Whole run
---------

The whole run read the layout of one build while the top was rebuilt twice under it, so its layout checks compared a DEF and a GDS of different builds and it was stopped after LVS.
The checks that read only the netlists and the first layout are valid for that build.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and what followed
   * - lock, size, design, bench, placement, rtl, coverage, equiv
     - pass
     -
   * - structure
     - fail
     - 14 unread inputs (the header's reserved bits and ``apb_paddr[1:0]``), now listed under ``[[allow]]``
   * - crossings
     - fail
     - chain 8 ended on ``u_apb_bridge.u_sync_peer.stage2[0]``, and ``presetn`` reaches logic through ``u_apb_bridge.acknowledge``
   * - gatesim
     - fail
     - 11 of 22 runs, because the bench requires ``scan_out`` low and the stitched chains drove it
   * - lvs
     - fail
     - DEF and GDS of different builds

The stitch now keeps every inner synchronizer stage off a chain's end, and each ``scan_out`` passes an AND with ``scan_en``, so it is low in mission mode as in the RTL.
The top's shift test checks that after shifting.
The reset crossing needs a look at the APB reset handshake and is not a layout matter.

Structure and crossings on the final build
------------------------------------------

``--only crossings,structure`` on the final build took 4 minutes::

  PASS  structure    7 of 7 items passed
  FAIL  crossings    6 of 8 items passed
        fail pending/synchroniser/u_apb_bridge.request*: nothing fails under the pending row ...: remove the row
        fail reset/rst_n: presetn to u_apb_bridge.acknowledge: stage 1 of 2 (u_apb_bridge.acknowledge) must feed one flip-flop ...

The chain end is mended and its pending row removed.
The reset crossing stays pending.

Unchecked
---------

Slack, electrical, gatesim and LVS were not run again on the final build, and DRC, routing, grid, power, IR drop, clocks and levels were not run at all.
The partition's own whole run failed (mutants, clock slew, IR drop), so the top's check of its levels will fail until the partition passes.
The summed IR drop over both levels (``scripts/ir_sum.py``) needs the top's IR results and was not run.
