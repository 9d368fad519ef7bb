include = "signoff/srb_top.limits.toml"
design = "designs/srb_top.json"

[files]
synth = "build/srb_top/1_synth.v"
def = "build/srb_top/6_final.def"
gds = "build/srb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srb_top.sdc"]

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

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# PARTITION AND ITS MEMORIES
[[macro]]
name = "srb_partition"
lef = "build/srb_partition/srb_partition.lef"
gds = "build/srb_partition/6_final.gds"
lib = { slow = "build/srb_top/views/srb_partition_slow.lib", typical = "build/srb_top/views/srb_partition_typical.lib", fast = "build/srb_top/views/srb_partition_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
