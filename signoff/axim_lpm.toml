include = ["signoff/axim_lpm.limits.toml", "signoff/axim_lpm.bumps.toml"]
design = "design.json"

# four routed partitions in the GDS take the decks and extraction past the stock time-outs
patience = 3

[vars]
partition_views = "build/lpm_partition/views"

[files]
synth = "build/axim_lpm/synth.v"
odb = "build/axim_lpm/final.odb"
gds = "build/axim_lpm/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# partitions, hardened on their own and placed four times
[[macro]]
name = "lpm_partition"
lef = "build/axim_lpm/partition_lef/lpm_partition.lef"
gds = "build/lpm_partition/final.gds"
lib = { slow = "$partition_views/lpm_partition_slow.lib", typical = "$partition_views/lpm_partition_typical.lib", fast = "$partition_views/lpm_partition_fast.lib" }

# the register file decodes word addresses
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "AXI4-Lite byte address bits below the 32-bit word, which the register interface ignores"

[[mode]]
name = "func"
sdc = ["constraints/axim_lpm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/axim_lpm/shift.sdc"]

# the top's own scan flops and chains are added after synthesis; the enable is held low in use
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the top's own chains are stitched after global placement; the partitions' chains pass through in the RTL"

# core reset, taken by a register at the west edge
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.889]

# scan ports: a quarter of the period outside, since the east partitions' chain pins are 220 um in
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.222]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.222]

# scan shift at 10 ns, a fifth of the period outside every port
[[timing.port]]
name = ["key0_*", "key1_*", "s_axil_*", "rst_n", "reg_rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["res0_*", "res1_*", "s_axil_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
