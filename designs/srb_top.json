{
  "top": "srb_top",
  "files": [
    "rtl/srb_pkg.sv",
    "rtl/srb_apb_bridge.sv",
    "rtl/srb_async_fifo_rd.sv",
    "rtl/srb_async_fifo_wr.sv",
    "rtl/srb_bank.sv",
    "rtl/srb_bank_queue.sv",
    "rtl/srb_bf16_round.sv",
    "rtl/srb_clock_gate.sv",
    "rtl/srb_count_table.sv",
    "rtl/srb_egress_port.sv",
    "rtl/srb_egress_stage.sv",
    "rtl/srb_egress_xbar.sv",
    "rtl/srb_fp32_lane.sv",
    "rtl/srb_gated_station.sv",
    "rtl/srb_ingress_port.sv",
    "rtl/srb_ingress_xbar.sv",
    "rtl/srb_partition.sv",
    "rtl/srb_regs.sv",
    "rtl/srb_reset_sync.sv",
    "rtl/srb_revision.sv",
    "rtl/srb_sram_128x64.sv",
    "rtl/srb_sram_256x128.sv",
    "rtl/srb_station.sv",
    "rtl/srb_sync.sv",
    "rtl/srb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srb_tb",
    "files": [
      "tb/srb_tb_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/srb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random_traffic +seed=1",
      "+test=random_traffic +seed=2",
      "+test=back_to_back",
      "+test=queued_rounds",
      "+test=single_cell_egress",
      "+test=workload",
      "+test=egress_backpressure",
      "+test=egress_capacity",
      "+test=error_counts",
      "+test=register_access",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/srb_tb_pkg.sv",
  "macros": [
    {
      "name": "srb_partition",
      "model": null
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/srb_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
