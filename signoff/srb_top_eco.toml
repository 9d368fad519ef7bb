include = "signoff/srb_top.limits.toml"
design = "designs/srb_top_eco.json"
# The top's constraint audit reads every endpoint against both clocks and took over an hour.
patience = 6

# Release 1.2.1's tree and its build, taken from git into build/release_1_2_1 by make eco-release
[files]
synth = "build/release_1_2_1/build/srb_top_eco/1_synth.v"
def = "build/release_1_2_1/build/srb_top_eco/6_final.def"
gds = "build/release_1_2_1/build/srb_top_eco/6_final.gds"

# METAL-ONLY ECO
# Release 1.2.1 changes release 1.2's routed top on spare cells, tie cells and M1 to M4 alone.
[frozen]
start = "build/release_1_2_1/build/srb_top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO of release 1.2 on spares; the start is the base DEF, held to release 1.2's checksum by make"

[[mode]]
name = "func"
sdc = ["build/release_1_2_1/constraints/srb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release_1_2_1/constraints/srb_top.sdc"]

# PORTS
# The functional budgets are the specification's. Shift mode keeps them, and scan ports get 30% of the
# period of their chain's clock.
[[timing.port]]
name = "egress*"
load_ff = 8

[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "egress*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# APB CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_command_wr.write_pointer*", "u_command_rd.read_pointer*",
        "u_response_wr.write_pointer*", "u_response_rd.read_pointer*"]
stages = 3
reason = "Gray-coded FIFO pointers, each through a three-stage synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*", "u_regs.request*", "u_regs.acknowledge*"]
stages = 3
reason = "reset handshake between the two halves of the crossing, one level signal each way"

[[crossing]]
scheme = "qualified"
from = ["u_command_wr.storage*", "u_response_wr.storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through the three-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins reach the registers directly"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "ingress0_header[21]", "ingress0_header[22]", "ingress0_header[23]",
         "ingress1_header[21]", "ingress1_header[22]", "ingress1_header[23]", "ingress2_header[21]",
         "ingress2_header[22]", "ingress2_header[23]", "ingress3_header[21]", "ingress3_header[22]",
         "ingress3_header[23]"]
reason = "the header's reserved bits [23:21] and the byte offset of the word-aligned APB address carry nothing"

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by location after global placement, each ending on an AND with scan_en ahead of its port buffer"

# PARTITION AND ITS MEMORIES
[[macro]]
name = "srb_partition"
lef = "build/release_1_2_1/build/srb_partition/srb_partition.lef"
gds = "build/release_1_2_1/build/srb_partition/6_final.gds"
lib = { slow = "build/release_1_2_1/build/srb_partition/views/srb_partition_SS.lib", typical = "build/release_1_2_1/build/srb_partition/views/srb_partition_TT.lib", fast = "build/release_1_2_1/build/srb_partition/views/srb_partition_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["build/release_1_2_1/build/eco/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release_1_2_1/build/eco/tb/fakeregfile_128x64.sv"]

# POWER
# Each rail is fed from M9 bumps at a 50 um pitch, over its own straps, with three points across
# each bump pad. This stands until the switch fixes the bump map.
[power]
sources.VDD = [
  ["M9", 37.5, 19], ["M9", 37.5, 25], ["M9", 37.5, 31], ["M9", 37.5, 69], ["M9", 37.5, 75], ["M9", 37.5, 81],
  ["M9", 37.5, 119], ["M9", 37.5, 125], ["M9", 37.5, 131], ["M9", 37.5, 169], ["M9", 37.5, 175], ["M9", 37.5, 181],
  ["M9", 37.5, 219], ["M9", 37.5, 225], ["M9", 37.5, 231], ["M9", 37.5, 269], ["M9", 37.5, 275], ["M9", 37.5, 281],
  ["M9", 37.5, 319], ["M9", 37.5, 325], ["M9", 37.5, 331], ["M9", 37.5, 369], ["M9", 37.5, 375], ["M9", 37.5, 381],
  ["M9", 87.5, 19], ["M9", 87.5, 25], ["M9", 87.5, 31], ["M9", 87.5, 69], ["M9", 87.5, 75], ["M9", 87.5, 81],
  ["M9", 87.5, 119], ["M9", 87.5, 125], ["M9", 87.5, 131], ["M9", 87.5, 169], ["M9", 87.5, 175], ["M9", 87.5, 181],
  ["M9", 87.5, 219], ["M9", 87.5, 225], ["M9", 87.5, 231], ["M9", 87.5, 269], ["M9", 87.5, 275], ["M9", 87.5, 281],
  ["M9", 87.5, 319], ["M9", 87.5, 325], ["M9", 87.5, 331], ["M9", 87.5, 369], ["M9", 87.5, 375], ["M9", 87.5, 381],
  ["M9", 137.5, 19], ["M9", 137.5, 25], ["M9", 137.5, 31], ["M9", 137.5, 69], ["M9", 137.5, 75], ["M9", 137.5, 81],
  ["M9", 137.5, 119], ["M9", 137.5, 125], ["M9", 137.5, 131], ["M9", 137.5, 169], ["M9", 137.5, 175], ["M9", 137.5, 181],
  ["M9", 137.5, 219], ["M9", 137.5, 225], ["M9", 137.5, 231], ["M9", 137.5, 269], ["M9", 137.5, 275], ["M9", 137.5, 281],
  ["M9", 137.5, 319], ["M9", 137.5, 325], ["M9", 137.5, 331], ["M9", 137.5, 369], ["M9", 137.5, 375], ["M9", 137.5, 381],
  ["M9", 187.5, 19], ["M9", 187.5, 25], ["M9", 187.5, 31], ["M9", 187.5, 69], ["M9", 187.5, 75], ["M9", 187.5, 81],
  ["M9", 187.5, 119], ["M9", 187.5, 125], ["M9", 187.5, 131], ["M9", 187.5, 169], ["M9", 187.5, 175], ["M9", 187.5, 181],
  ["M9", 187.5, 219], ["M9", 187.5, 225], ["M9", 187.5, 231], ["M9", 187.5, 269], ["M9", 187.5, 275], ["M9", 187.5, 281],
  ["M9", 187.5, 319], ["M9", 187.5, 325], ["M9", 187.5, 331], ["M9", 187.5, 369], ["M9", 187.5, 375], ["M9", 187.5, 381],
  ["M9", 237.5, 19], ["M9", 237.5, 25], ["M9", 237.5, 31], ["M9", 237.5, 69], ["M9", 237.5, 75], ["M9", 237.5, 81],
  ["M9", 237.5, 119], ["M9", 237.5, 125], ["M9", 237.5, 131], ["M9", 237.5, 169], ["M9", 237.5, 175], ["M9", 237.5, 181],
  ["M9", 237.5, 219], ["M9", 237.5, 225], ["M9", 237.5, 231], ["M9", 237.5, 269], ["M9", 237.5, 275], ["M9", 237.5, 281],
  ["M9", 237.5, 319], ["M9", 237.5, 325], ["M9", 237.5, 331], ["M9", 237.5, 369], ["M9", 237.5, 375], ["M9", 237.5, 381],
  ["M9", 287.5, 19], ["M9", 287.5, 25], ["M9", 287.5, 31], ["M9", 287.5, 69], ["M9", 287.5, 75], ["M9", 287.5, 81],
  ["M9", 287.5, 119], ["M9", 287.5, 125], ["M9", 287.5, 131], ["M9", 287.5, 169], ["M9", 287.5, 175], ["M9", 287.5, 181],
  ["M9", 287.5, 219], ["M9", 287.5, 225], ["M9", 287.5, 231], ["M9", 287.5, 269], ["M9", 287.5, 275], ["M9", 287.5, 281],
  ["M9", 287.5, 319], ["M9", 287.5, 325], ["M9", 287.5, 331], ["M9", 287.5, 369], ["M9", 287.5, 375], ["M9", 287.5, 381],
  ["M9", 337.5, 19], ["M9", 337.5, 25], ["M9", 337.5, 31], ["M9", 337.5, 69], ["M9", 337.5, 75], ["M9", 337.5, 81],
  ["M9", 337.5, 119], ["M9", 337.5, 125], ["M9", 337.5, 131], ["M9", 337.5, 169], ["M9", 337.5, 175], ["M9", 337.5, 181],
  ["M9", 337.5, 219], ["M9", 337.5, 225], ["M9", 337.5, 231], ["M9", 337.5, 269], ["M9", 337.5, 275], ["M9", 337.5, 281],
  ["M9", 337.5, 319], ["M9", 337.5, 325], ["M9", 337.5, 331], ["M9", 337.5, 369], ["M9", 337.5, 375], ["M9", 337.5, 381],
  ["M9", 387.5, 19], ["M9", 387.5, 25], ["M9", 387.5, 31], ["M9", 387.5, 69], ["M9", 387.5, 75], ["M9", 387.5, 81],
  ["M9", 387.5, 119], ["M9", 387.5, 125], ["M9", 387.5, 131], ["M9", 387.5, 169], ["M9", 387.5, 175], ["M9", 387.5, 181],
  ["M9", 387.5, 219], ["M9", 387.5, 225], ["M9", 387.5, 231], ["M9", 387.5, 269], ["M9", 387.5, 275], ["M9", 387.5, 281],
  ["M9", 387.5, 319], ["M9", 387.5, 325], ["M9", 387.5, 331], ["M9", 387.5, 369], ["M9", 387.5, 375], ["M9", 387.5, 381],
  ["M9", 437.5, 19], ["M9", 437.5, 25], ["M9", 437.5, 31], ["M9", 437.5, 69], ["M9", 437.5, 75], ["M9", 437.5, 81],
  ["M9", 437.5, 119], ["M9", 437.5, 125], ["M9", 437.5, 131], ["M9", 437.5, 169], ["M9", 437.5, 175], ["M9", 437.5, 181],
  ["M9", 437.5, 219], ["M9", 437.5, 225], ["M9", 437.5, 231], ["M9", 437.5, 269], ["M9", 437.5, 275], ["M9", 437.5, 281],
  ["M9", 437.5, 319], ["M9", 437.5, 325], ["M9", 437.5, 331], ["M9", 437.5, 369], ["M9", 437.5, 375], ["M9", 437.5, 381],
]
sources.VSS = [
  ["M9", 12.5, 19], ["M9", 12.5, 25], ["M9", 12.5, 31], ["M9", 12.5, 69], ["M9", 12.5, 75], ["M9", 12.5, 81],
  ["M9", 12.5, 119], ["M9", 12.5, 125], ["M9", 12.5, 131], ["M9", 12.5, 169], ["M9", 12.5, 175], ["M9", 12.5, 181],
  ["M9", 12.5, 219], ["M9", 12.5, 225], ["M9", 12.5, 231], ["M9", 12.5, 269], ["M9", 12.5, 275], ["M9", 12.5, 281],
  ["M9", 12.5, 319], ["M9", 12.5, 325], ["M9", 12.5, 331], ["M9", 12.5, 369], ["M9", 12.5, 375], ["M9", 12.5, 381],
  ["M9", 62.5, 19], ["M9", 62.5, 25], ["M9", 62.5, 31], ["M9", 62.5, 69], ["M9", 62.5, 75], ["M9", 62.5, 81],
  ["M9", 62.5, 119], ["M9", 62.5, 125], ["M9", 62.5, 131], ["M9", 62.5, 169], ["M9", 62.5, 175], ["M9", 62.5, 181],
  ["M9", 62.5, 219], ["M9", 62.5, 225], ["M9", 62.5, 231], ["M9", 62.5, 269], ["M9", 62.5, 275], ["M9", 62.5, 281],
  ["M9", 62.5, 319], ["M9", 62.5, 325], ["M9", 62.5, 331], ["M9", 62.5, 369], ["M9", 62.5, 375], ["M9", 62.5, 381],
  ["M9", 112.5, 19], ["M9", 112.5, 25], ["M9", 112.5, 31], ["M9", 112.5, 69], ["M9", 112.5, 75], ["M9", 112.5, 81],
  ["M9", 112.5, 119], ["M9", 112.5, 125], ["M9", 112.5, 131], ["M9", 112.5, 169], ["M9", 112.5, 175], ["M9", 112.5, 181],
  ["M9", 112.5, 219], ["M9", 112.5, 225], ["M9", 112.5, 231], ["M9", 112.5, 269], ["M9", 112.5, 275], ["M9", 112.5, 281],
  ["M9", 112.5, 319], ["M9", 112.5, 325], ["M9", 112.5, 331], ["M9", 112.5, 369], ["M9", 112.5, 375], ["M9", 112.5, 381],
  ["M9", 162.5, 19], ["M9", 162.5, 25], ["M9", 162.5, 31], ["M9", 162.5, 69], ["M9", 162.5, 75], ["M9", 162.5, 81],
  ["M9", 162.5, 119], ["M9", 162.5, 125], ["M9", 162.5, 131], ["M9", 162.5, 169], ["M9", 162.5, 175], ["M9", 162.5, 181],
  ["M9", 162.5, 219], ["M9", 162.5, 225], ["M9", 162.5, 231], ["M9", 162.5, 269], ["M9", 162.5, 275], ["M9", 162.5, 281],
  ["M9", 162.5, 319], ["M9", 162.5, 325], ["M9", 162.5, 331], ["M9", 162.5, 369], ["M9", 162.5, 375], ["M9", 162.5, 381],
  ["M9", 212.5, 19], ["M9", 212.5, 25], ["M9", 212.5, 31], ["M9", 212.5, 69], ["M9", 212.5, 75], ["M9", 212.5, 81],
  ["M9", 212.5, 119], ["M9", 212.5, 125], ["M9", 212.5, 131], ["M9", 212.5, 169], ["M9", 212.5, 175], ["M9", 212.5, 181],
  ["M9", 212.5, 219], ["M9", 212.5, 225], ["M9", 212.5, 231], ["M9", 212.5, 269], ["M9", 212.5, 275], ["M9", 212.5, 281],
  ["M9", 212.5, 319], ["M9", 212.5, 325], ["M9", 212.5, 331], ["M9", 212.5, 369], ["M9", 212.5, 375], ["M9", 212.5, 381],
  ["M9", 262.5, 19], ["M9", 262.5, 25], ["M9", 262.5, 31], ["M9", 262.5, 69], ["M9", 262.5, 75], ["M9", 262.5, 81],
  ["M9", 262.5, 119], ["M9", 262.5, 125], ["M9", 262.5, 131], ["M9", 262.5, 169], ["M9", 262.5, 175], ["M9", 262.5, 181],
  ["M9", 262.5, 219], ["M9", 262.5, 225], ["M9", 262.5, 231], ["M9", 262.5, 269], ["M9", 262.5, 275], ["M9", 262.5, 281],
  ["M9", 262.5, 319], ["M9", 262.5, 325], ["M9", 262.5, 331], ["M9", 262.5, 369], ["M9", 262.5, 375], ["M9", 262.5, 381],
  ["M9", 312.5, 19], ["M9", 312.5, 25], ["M9", 312.5, 31], ["M9", 312.5, 69], ["M9", 312.5, 75], ["M9", 312.5, 81],
  ["M9", 312.5, 119], ["M9", 312.5, 125], ["M9", 312.5, 131], ["M9", 312.5, 169], ["M9", 312.5, 175], ["M9", 312.5, 181],
  ["M9", 312.5, 219], ["M9", 312.5, 225], ["M9", 312.5, 231], ["M9", 312.5, 269], ["M9", 312.5, 275], ["M9", 312.5, 281],
  ["M9", 312.5, 319], ["M9", 312.5, 325], ["M9", 312.5, 331], ["M9", 312.5, 369], ["M9", 312.5, 375], ["M9", 312.5, 381],
  ["M9", 362.5, 19], ["M9", 362.5, 25], ["M9", 362.5, 31], ["M9", 362.5, 69], ["M9", 362.5, 75], ["M9", 362.5, 81],
  ["M9", 362.5, 119], ["M9", 362.5, 125], ["M9", 362.5, 131], ["M9", 362.5, 169], ["M9", 362.5, 175], ["M9", 362.5, 181],
  ["M9", 362.5, 219], ["M9", 362.5, 225], ["M9", 362.5, 231], ["M9", 362.5, 269], ["M9", 362.5, 275], ["M9", 362.5, 281],
  ["M9", 362.5, 319], ["M9", 362.5, 325], ["M9", 362.5, 331], ["M9", 362.5, 369], ["M9", 362.5, 375], ["M9", 362.5, 381],
  ["M9", 412.5, 19], ["M9", 412.5, 25], ["M9", 412.5, 31], ["M9", 412.5, 69], ["M9", 412.5, 75], ["M9", 412.5, 81],
  ["M9", 412.5, 119], ["M9", 412.5, 125], ["M9", 412.5, 131], ["M9", 412.5, 169], ["M9", 412.5, 175], ["M9", 412.5, 181],
  ["M9", 412.5, 219], ["M9", 412.5, 225], ["M9", 412.5, 231], ["M9", 412.5, 269], ["M9", 412.5, 275], ["M9", 412.5, 281],
  ["M9", 412.5, 319], ["M9", 412.5, 325], ["M9", 412.5, 331], ["M9", 412.5, 369], ["M9", 412.5, 375], ["M9", 412.5, 381],
]
