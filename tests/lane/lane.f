../../rtl/srb_fp32_lane.sv
../../rtl/srb_bf16_round.sv
lane_tb.sv
