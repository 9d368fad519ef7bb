{
  "top": "srb_top",
  "files": [
    "build/release_1_2_1/build/eco/rtl/srb_pkg.sv",
    "build/release_1_2_1/build/eco/rtl/srb_apb_bridge.sv",
    "build/release_1_2_1/build/eco/rtl/srb_async_fifo_rd.sv",
    "build/release_1_2_1/build/eco/rtl/srb_async_fifo_wr.sv",
    "build/release_1_2_1/build/eco/rtl/srb_bank.sv",
    "build/release_1_2_1/build/eco/rtl/srb_bank_queue.sv",
    "build/release_1_2_1/build/eco/rtl/srb_bf16_round.sv",
    "build/release_1_2_1/build/eco/rtl/srb_clock_gate.sv",
    "build/release_1_2_1/build/eco/rtl/srb_count_table.sv",
    "build/release_1_2_1/build/eco/rtl/srb_egress_port.sv",
    "build/release_1_2_1/build/eco/rtl/srb_egress_stage.sv",
    "build/release_1_2_1/build/eco/rtl/srb_egress_xbar.sv",
    "build/release_1_2_1/build/eco/rtl/srb_fp32_lane.sv",
    "build/release_1_2_1/build/eco/rtl/srb_gated_station.sv",
    "build/release_1_2_1/build/eco/rtl/srb_ingress_port.sv",
    "build/release_1_2_1/build/eco/rtl/srb_ingress_xbar.sv",
    "build/release_1_2_1/build/eco/rtl/srb_partition.sv",
    "build/release_1_2_1/build/eco/rtl/srb_regs.sv",
    "build/release_1_2_1/build/eco/rtl/srb_reset_sync.sv",
    "build/release_1_2_1/build/eco/rtl/srb_revision.sv",
    "build/release_1_2_1/build/eco/rtl/srb_sram_128x64.sv",
    "build/release_1_2_1/build/eco/rtl/srb_sram_256x128.sv",
    "build/release_1_2_1/build/eco/rtl/srb_station.sv",
    "build/release_1_2_1/build/eco/rtl/srb_sync.sv",
    "build/release_1_2_1/build/eco/rtl/srb_top.sv"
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
      "build/release_1_2_1/build/eco/tb/srb_tb_pkg.sv",
      "build/release_1_2_1/build/eco/tb/fakeram_256x128.sv",
      "build/release_1_2_1/build/eco/tb/fakeregfile_128x64.sv",
      "build/release_1_2_1/build/eco/tb/srb_tb.sv"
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
  "spec": "build/release_1_2_1/doc/interface.rst",
  "model": "build/release_1_2_1/build/eco/tb/srb_tb_pkg.sv",
  "macros": [
    {
      "name": "srb_partition",
      "model": null
    },
    {
      "name": "fakeram_256x128",
      "model": "build/release_1_2_1/build/eco/tb/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/release_1_2_1/build/eco/tb/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/release_1_2_1/flow/top.mk",
    "sdc": [
      "build/release_1_2_1/constraints/srb_top.sdc"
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
