include = "signoff/srb_partition.limits.toml"
design = "designs/srb_partition.json"

[files]
synth = "build/srb_partition/1_synth.v"
def = "build/srb_partition/6_final.def"
gds = "build/srb_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srb_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srb_partition.sdc"]

# One set of budgets serves all four placements of the partition.
[[timing.port]]
name = "*"
input_ns = [0.060, 0.520]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement, so scan_in and scan_out are rewired and scan_en reaches every SDFH cell only in the layout"

# The kit ships no layout for either SRAM, and the register file's model has other ports than its
# LEF, so the bench's models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
