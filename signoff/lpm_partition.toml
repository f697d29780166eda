include = "signoff/lpm_partition.limits.toml"
design = "designs/lpm_partition.json"

# a routed partition with its fill takes the decks and extraction past the stock time-outs
patience = 3

[files]
synth = "build/lpm_partition/synth.v"
odb = "build/lpm_partition/final.odb"
gds = "build/lpm_partition/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# the top's memory, for the bench that tests the partition in place
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_partition/shift.sdc"]

# scan flops and chains are added after synthesis; the enable is held low in use
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement"

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# budget revision 2: outside shares from flat timing in all four places, plus 25 ps
[[timing.port]]
name = ["lane_in_*"]
modes = ["func"]
input_ns = [0.0, 0.242]

[[timing.port]]
name = ["lane_out_*"]
modes = ["func"]
output_ns = [0.0, 0.302]

[[timing.port]]
name = ["mnt_req_*"]
modes = ["func"]
input_ns = [0.0, 0.456]

[[timing.port]]
name = ["mnt_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.165]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.496]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.491]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# scan shift at 10 ns, from the same flat run in mode shift
[[timing.port]]
name = ["lane_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.19]

[[timing.port]]
name = ["lane_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.271]

[[timing.port]]
name = ["mnt_req_*"]
modes = ["shift"]
input_ns = [0.0, 0.462]

[[timing.port]]
name = ["mnt_rsp_*"]
modes = ["shift"]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.175]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.496]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.272]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.375]

# Supply feed points: where the top's M7 straps cross the partition's M6
# supply pins. Over each SRAM column VDD lands on the outer M5 pairs and VSS on
# the middle one, and one pair lands over the logic west of each column (the
# top's grid script finds them in this layout). make check-ir-hier fails when a
# point has no M7 cut of its net above it in any of the four places.
[power]
sources.VDD = [
  ["M6", 12.186, 99.273], ["M6", 22.986, 99.273], ["M6", 33.786, 99.273], ["M6", 44.586, 99.273], ["M6", 55.386, 99.273], ["M6", 66.186, 99.273], ["M6", 76.986, 99.273], ["M6", 87.786, 99.273], ["M6", 98.586, 99.273], ["M6", 114.786, 99.273], ["M6", 120.186, 99.273], ["M6", 130.986, 99.273], ["M6", 147.186, 99.273], ["M6", 152.586, 99.273], ["M6", 163.386, 99.273], ["M6", 179.586, 99.273], ["M6", 184.986, 99.273], ["M6", 201.186, 99.273],
  ["M6", 12.186, 93.873], ["M6", 22.986, 93.873], ["M6", 33.786, 93.873], ["M6", 44.586, 93.873], ["M6", 55.386, 93.873], ["M6", 66.186, 93.873], ["M6", 76.986, 93.873], ["M6", 87.786, 93.873], ["M6", 98.586, 93.873], ["M6", 114.786, 93.873], ["M6", 120.186, 93.873], ["M6", 130.986, 93.873], ["M6", 147.186, 93.873], ["M6", 152.586, 93.873], ["M6", 163.386, 93.873], ["M6", 179.586, 93.873], ["M6", 184.986, 93.873], ["M6", 201.186, 93.873],
  ["M6", 12.186, 88.473], ["M6", 22.986, 88.473], ["M6", 33.786, 88.473], ["M6", 44.586, 88.473], ["M6", 55.386, 88.473], ["M6", 66.186, 88.473], ["M6", 76.986, 88.473], ["M6", 87.786, 88.473], ["M6", 98.586, 88.473], ["M6", 114.786, 88.473], ["M6", 120.186, 88.473], ["M6", 130.986, 88.473], ["M6", 147.186, 88.473], ["M6", 152.586, 88.473], ["M6", 163.386, 88.473], ["M6", 179.586, 88.473], ["M6", 184.986, 88.473], ["M6", 201.186, 88.473],
  ["M6", 12.186, 83.073], ["M6", 22.986, 83.073], ["M6", 33.786, 83.073], ["M6", 44.586, 83.073], ["M6", 55.386, 83.073], ["M6", 66.186, 83.073], ["M6", 76.986, 83.073], ["M6", 87.786, 83.073], ["M6", 98.586, 83.073], ["M6", 114.786, 83.073], ["M6", 120.186, 83.073], ["M6", 130.986, 83.073], ["M6", 147.186, 83.073], ["M6", 152.586, 83.073], ["M6", 163.386, 83.073], ["M6", 179.586, 83.073], ["M6", 184.986, 83.073], ["M6", 201.186, 83.073],
  ["M6", 12.186, 77.673], ["M6", 22.986, 77.673], ["M6", 33.786, 77.673], ["M6", 44.586, 77.673], ["M6", 55.386, 77.673], ["M6", 66.186, 77.673], ["M6", 76.986, 77.673], ["M6", 87.786, 77.673], ["M6", 98.586, 77.673], ["M6", 114.786, 77.673], ["M6", 120.186, 77.673], ["M6", 130.986, 77.673], ["M6", 147.186, 77.673], ["M6", 152.586, 77.673], ["M6", 163.386, 77.673], ["M6", 179.586, 77.673], ["M6", 184.986, 77.673], ["M6", 201.186, 77.673],
  ["M6", 12.186, 72.273], ["M6", 22.986, 72.273], ["M6", 33.786, 72.273], ["M6", 44.586, 72.273], ["M6", 55.386, 72.273], ["M6", 66.186, 72.273], ["M6", 76.986, 72.273], ["M6", 87.786, 72.273], ["M6", 98.586, 72.273], ["M6", 114.786, 72.273], ["M6", 120.186, 72.273], ["M6", 130.986, 72.273], ["M6", 147.186, 72.273], ["M6", 152.586, 72.273], ["M6", 163.386, 72.273], ["M6", 179.586, 72.273], ["M6", 184.986, 72.273], ["M6", 201.186, 72.273],
  ["M6", 12.186, 66.873], ["M6", 22.986, 66.873], ["M6", 33.786, 66.873], ["M6", 44.586, 66.873], ["M6", 55.386, 66.873], ["M6", 66.186, 66.873], ["M6", 76.986, 66.873], ["M6", 87.786, 66.873], ["M6", 98.586, 66.873], ["M6", 114.786, 66.873], ["M6", 120.186, 66.873], ["M6", 130.986, 66.873], ["M6", 147.186, 66.873], ["M6", 152.586, 66.873], ["M6", 163.386, 66.873], ["M6", 179.586, 66.873], ["M6", 184.986, 66.873], ["M6", 201.186, 66.873],
  ["M6", 12.186, 61.473], ["M6", 22.986, 61.473], ["M6", 33.786, 61.473], ["M6", 44.586, 61.473], ["M6", 55.386, 61.473], ["M6", 66.186, 61.473], ["M6", 76.986, 61.473], ["M6", 87.786, 61.473], ["M6", 98.586, 61.473], ["M6", 114.786, 61.473], ["M6", 120.186, 61.473], ["M6", 130.986, 61.473], ["M6", 147.186, 61.473], ["M6", 152.586, 61.473], ["M6", 163.386, 61.473], ["M6", 179.586, 61.473], ["M6", 184.986, 61.473], ["M6", 201.186, 61.473],
  ["M6", 12.186, 56.073], ["M6", 22.986, 56.073], ["M6", 33.786, 56.073], ["M6", 44.586, 56.073], ["M6", 55.386, 56.073], ["M6", 66.186, 56.073], ["M6", 76.986, 56.073], ["M6", 87.786, 56.073], ["M6", 98.586, 56.073], ["M6", 114.786, 56.073], ["M6", 120.186, 56.073], ["M6", 130.986, 56.073], ["M6", 147.186, 56.073], ["M6", 152.586, 56.073], ["M6", 163.386, 56.073], ["M6", 179.586, 56.073], ["M6", 184.986, 56.073], ["M6", 201.186, 56.073],
  ["M6", 12.186, 50.673], ["M6", 22.986, 50.673], ["M6", 33.786, 50.673], ["M6", 44.586, 50.673], ["M6", 55.386, 50.673], ["M6", 66.186, 50.673], ["M6", 76.986, 50.673], ["M6", 87.786, 50.673], ["M6", 98.586, 50.673], ["M6", 114.786, 50.673], ["M6", 120.186, 50.673], ["M6", 130.986, 50.673], ["M6", 147.186, 50.673], ["M6", 152.586, 50.673], ["M6", 163.386, 50.673], ["M6", 179.586, 50.673], ["M6", 184.986, 50.673], ["M6", 201.186, 50.673],
  ["M6", 12.186, 45.273], ["M6", 22.986, 45.273], ["M6", 33.786, 45.273], ["M6", 44.586, 45.273], ["M6", 55.386, 45.273], ["M6", 66.186, 45.273], ["M6", 76.986, 45.273], ["M6", 87.786, 45.273], ["M6", 98.586, 45.273], ["M6", 114.786, 45.273], ["M6", 120.186, 45.273], ["M6", 130.986, 45.273], ["M6", 147.186, 45.273], ["M6", 152.586, 45.273], ["M6", 163.386, 45.273], ["M6", 179.586, 45.273], ["M6", 184.986, 45.273], ["M6", 201.186, 45.273],
  ["M6", 12.186, 39.873], ["M6", 22.986, 39.873], ["M6", 33.786, 39.873], ["M6", 44.586, 39.873], ["M6", 55.386, 39.873], ["M6", 66.186, 39.873], ["M6", 76.986, 39.873], ["M6", 87.786, 39.873], ["M6", 98.586, 39.873], ["M6", 114.786, 39.873], ["M6", 120.186, 39.873], ["M6", 130.986, 39.873], ["M6", 147.186, 39.873], ["M6", 152.586, 39.873], ["M6", 163.386, 39.873], ["M6", 179.586, 39.873], ["M6", 184.986, 39.873], ["M6", 201.186, 39.873],
  ["M6", 12.186, 34.473], ["M6", 22.986, 34.473], ["M6", 33.786, 34.473], ["M6", 44.586, 34.473], ["M6", 55.386, 34.473], ["M6", 66.186, 34.473], ["M6", 76.986, 34.473], ["M6", 87.786, 34.473], ["M6", 98.586, 34.473], ["M6", 114.786, 34.473], ["M6", 120.186, 34.473], ["M6", 130.986, 34.473], ["M6", 147.186, 34.473], ["M6", 152.586, 34.473], ["M6", 163.386, 34.473], ["M6", 179.586, 34.473], ["M6", 184.986, 34.473], ["M6", 201.186, 34.473],
  ["M6", 12.186, 29.073], ["M6", 22.986, 29.073], ["M6", 33.786, 29.073], ["M6", 44.586, 29.073], ["M6", 55.386, 29.073], ["M6", 66.186, 29.073], ["M6", 76.986, 29.073], ["M6", 87.786, 29.073], ["M6", 98.586, 29.073], ["M6", 114.786, 29.073], ["M6", 120.186, 29.073], ["M6", 130.986, 29.073], ["M6", 147.186, 29.073], ["M6", 152.586, 29.073], ["M6", 163.386, 29.073], ["M6", 179.586, 29.073], ["M6", 184.986, 29.073], ["M6", 201.186, 29.073],
  ["M6", 12.186, 23.673], ["M6", 22.986, 23.673], ["M6", 33.786, 23.673], ["M6", 44.586, 23.673], ["M6", 55.386, 23.673], ["M6", 66.186, 23.673], ["M6", 76.986, 23.673], ["M6", 87.786, 23.673], ["M6", 98.586, 23.673], ["M6", 114.786, 23.673], ["M6", 120.186, 23.673], ["M6", 130.986, 23.673], ["M6", 147.186, 23.673], ["M6", 152.586, 23.673], ["M6", 163.386, 23.673], ["M6", 179.586, 23.673], ["M6", 184.986, 23.673], ["M6", 201.186, 23.673],
  ["M6", 12.186, 18.273], ["M6", 22.986, 18.273], ["M6", 33.786, 18.273], ["M6", 44.586, 18.273], ["M6", 55.386, 18.273], ["M6", 66.186, 18.273], ["M6", 76.986, 18.273], ["M6", 87.786, 18.273], ["M6", 98.586, 18.273], ["M6", 114.786, 18.273], ["M6", 120.186, 18.273], ["M6", 130.986, 18.273], ["M6", 147.186, 18.273], ["M6", 152.586, 18.273], ["M6", 163.386, 18.273], ["M6", 179.586, 18.273], ["M6", 184.986, 18.273], ["M6", 201.186, 18.273],
  ["M6", 12.186, 12.873], ["M6", 22.986, 12.873], ["M6", 33.786, 12.873], ["M6", 44.586, 12.873], ["M6", 55.386, 12.873], ["M6", 66.186, 12.873], ["M6", 76.986, 12.873], ["M6", 87.786, 12.873], ["M6", 98.586, 12.873], ["M6", 114.786, 12.873], ["M6", 120.186, 12.873], ["M6", 130.986, 12.873], ["M6", 147.186, 12.873], ["M6", 152.586, 12.873], ["M6", 163.386, 12.873], ["M6", 179.586, 12.873], ["M6", 184.986, 12.873], ["M6", 201.186, 12.873],
  ["M6", 12.186, 7.473], ["M6", 22.986, 7.473], ["M6", 33.786, 7.473], ["M6", 44.586, 7.473], ["M6", 55.386, 7.473], ["M6", 66.186, 7.473], ["M6", 76.986, 7.473], ["M6", 87.786, 7.473], ["M6", 98.586, 7.473], ["M6", 114.786, 7.473], ["M6", 120.186, 7.473], ["M6", 130.986, 7.473], ["M6", 147.186, 7.473], ["M6", 152.586, 7.473], ["M6", 163.386, 7.473], ["M6", 179.586, 7.473], ["M6", 184.986, 7.473], ["M6", 201.186, 7.473],
  ["M6", 12.186, 2.073], ["M6", 22.986, 2.073], ["M6", 33.786, 2.073], ["M6", 44.586, 2.073], ["M6", 55.386, 2.073], ["M6", 66.186, 2.073], ["M6", 76.986, 2.073], ["M6", 87.786, 2.073], ["M6", 98.586, 2.073], ["M6", 114.786, 2.073], ["M6", 120.186, 2.073], ["M6", 130.986, 2.073], ["M6", 147.186, 2.073], ["M6", 152.586, 2.073], ["M6", 163.386, 2.073], ["M6", 179.586, 2.073], ["M6", 184.986, 2.073], ["M6", 201.186, 2.073],
]
sources.VSS = [
  ["M6", 6.498, 98.889], ["M6", 28.098, 98.889], ["M6", 38.898, 98.889], ["M6", 60.498, 98.889], ["M6", 71.298, 98.889], ["M6", 92.898, 98.889], ["M6", 109.098, 98.889], ["M6", 125.298, 98.889], ["M6", 141.498, 98.889], ["M6", 157.698, 98.889], ["M6", 173.898, 98.889], ["M6", 195.498, 98.889],
  ["M6", 6.498, 93.489], ["M6", 28.098, 93.489], ["M6", 38.898, 93.489], ["M6", 60.498, 93.489], ["M6", 71.298, 93.489], ["M6", 92.898, 93.489], ["M6", 109.098, 93.489], ["M6", 125.298, 93.489], ["M6", 141.498, 93.489], ["M6", 157.698, 93.489], ["M6", 173.898, 93.489], ["M6", 195.498, 93.489],
  ["M6", 6.498, 88.089], ["M6", 28.098, 88.089], ["M6", 38.898, 88.089], ["M6", 60.498, 88.089], ["M6", 71.298, 88.089], ["M6", 92.898, 88.089], ["M6", 109.098, 88.089], ["M6", 125.298, 88.089], ["M6", 141.498, 88.089], ["M6", 157.698, 88.089], ["M6", 173.898, 88.089], ["M6", 195.498, 88.089],
  ["M6", 6.498, 82.689], ["M6", 28.098, 82.689], ["M6", 38.898, 82.689], ["M6", 60.498, 82.689], ["M6", 71.298, 82.689], ["M6", 92.898, 82.689], ["M6", 109.098, 82.689], ["M6", 125.298, 82.689], ["M6", 141.498, 82.689], ["M6", 157.698, 82.689], ["M6", 173.898, 82.689], ["M6", 195.498, 82.689],
  ["M6", 6.498, 77.289], ["M6", 28.098, 77.289], ["M6", 38.898, 77.289], ["M6", 60.498, 77.289], ["M6", 71.298, 77.289], ["M6", 92.898, 77.289], ["M6", 109.098, 77.289], ["M6", 125.298, 77.289], ["M6", 141.498, 77.289], ["M6", 157.698, 77.289], ["M6", 173.898, 77.289], ["M6", 195.498, 77.289],
  ["M6", 6.498, 71.889], ["M6", 28.098, 71.889], ["M6", 38.898, 71.889], ["M6", 60.498, 71.889], ["M6", 71.298, 71.889], ["M6", 92.898, 71.889], ["M6", 109.098, 71.889], ["M6", 125.298, 71.889], ["M6", 141.498, 71.889], ["M6", 157.698, 71.889], ["M6", 173.898, 71.889], ["M6", 195.498, 71.889],
  ["M6", 6.498, 66.489], ["M6", 28.098, 66.489], ["M6", 38.898, 66.489], ["M6", 60.498, 66.489], ["M6", 71.298, 66.489], ["M6", 92.898, 66.489], ["M6", 109.098, 66.489], ["M6", 125.298, 66.489], ["M6", 141.498, 66.489], ["M6", 157.698, 66.489], ["M6", 173.898, 66.489], ["M6", 195.498, 66.489],
  ["M6", 6.498, 61.089], ["M6", 28.098, 61.089], ["M6", 38.898, 61.089], ["M6", 60.498, 61.089], ["M6", 71.298, 61.089], ["M6", 92.898, 61.089], ["M6", 109.098, 61.089], ["M6", 125.298, 61.089], ["M6", 141.498, 61.089], ["M6", 157.698, 61.089], ["M6", 173.898, 61.089], ["M6", 195.498, 61.089],
  ["M6", 6.498, 55.689], ["M6", 28.098, 55.689], ["M6", 38.898, 55.689], ["M6", 60.498, 55.689], ["M6", 71.298, 55.689], ["M6", 92.898, 55.689], ["M6", 109.098, 55.689], ["M6", 125.298, 55.689], ["M6", 141.498, 55.689], ["M6", 157.698, 55.689], ["M6", 173.898, 55.689], ["M6", 195.498, 55.689],
  ["M6", 6.498, 50.289], ["M6", 28.098, 50.289], ["M6", 38.898, 50.289], ["M6", 60.498, 50.289], ["M6", 71.298, 50.289], ["M6", 92.898, 50.289], ["M6", 109.098, 50.289], ["M6", 125.298, 50.289], ["M6", 141.498, 50.289], ["M6", 157.698, 50.289], ["M6", 173.898, 50.289], ["M6", 195.498, 50.289],
  ["M6", 6.498, 44.889], ["M6", 28.098, 44.889], ["M6", 38.898, 44.889], ["M6", 60.498, 44.889], ["M6", 71.298, 44.889], ["M6", 92.898, 44.889], ["M6", 109.098, 44.889], ["M6", 125.298, 44.889], ["M6", 141.498, 44.889], ["M6", 157.698, 44.889], ["M6", 173.898, 44.889], ["M6", 195.498, 44.889],
  ["M6", 6.498, 39.489], ["M6", 28.098, 39.489], ["M6", 38.898, 39.489], ["M6", 60.498, 39.489], ["M6", 71.298, 39.489], ["M6", 92.898, 39.489], ["M6", 109.098, 39.489], ["M6", 125.298, 39.489], ["M6", 141.498, 39.489], ["M6", 157.698, 39.489], ["M6", 173.898, 39.489], ["M6", 195.498, 39.489],
  ["M6", 6.498, 34.089], ["M6", 28.098, 34.089], ["M6", 38.898, 34.089], ["M6", 60.498, 34.089], ["M6", 71.298, 34.089], ["M6", 92.898, 34.089], ["M6", 109.098, 34.089], ["M6", 125.298, 34.089], ["M6", 141.498, 34.089], ["M6", 157.698, 34.089], ["M6", 173.898, 34.089], ["M6", 195.498, 34.089],
  ["M6", 6.498, 28.689], ["M6", 28.098, 28.689], ["M6", 38.898, 28.689], ["M6", 60.498, 28.689], ["M6", 71.298, 28.689], ["M6", 92.898, 28.689], ["M6", 109.098, 28.689], ["M6", 125.298, 28.689], ["M6", 141.498, 28.689], ["M6", 157.698, 28.689], ["M6", 173.898, 28.689], ["M6", 195.498, 28.689],
  ["M6", 6.498, 23.289], ["M6", 28.098, 23.289], ["M6", 38.898, 23.289], ["M6", 60.498, 23.289], ["M6", 71.298, 23.289], ["M6", 92.898, 23.289], ["M6", 109.098, 23.289], ["M6", 125.298, 23.289], ["M6", 141.498, 23.289], ["M6", 157.698, 23.289], ["M6", 173.898, 23.289], ["M6", 195.498, 23.289],
  ["M6", 6.498, 17.889], ["M6", 28.098, 17.889], ["M6", 38.898, 17.889], ["M6", 60.498, 17.889], ["M6", 71.298, 17.889], ["M6", 92.898, 17.889], ["M6", 109.098, 17.889], ["M6", 125.298, 17.889], ["M6", 141.498, 17.889], ["M6", 157.698, 17.889], ["M6", 173.898, 17.889], ["M6", 195.498, 17.889],
  ["M6", 6.498, 12.489], ["M6", 28.098, 12.489], ["M6", 38.898, 12.489], ["M6", 60.498, 12.489], ["M6", 71.298, 12.489], ["M6", 92.898, 12.489], ["M6", 109.098, 12.489], ["M6", 125.298, 12.489], ["M6", 141.498, 12.489], ["M6", 157.698, 12.489], ["M6", 173.898, 12.489], ["M6", 195.498, 12.489],
  ["M6", 6.498, 7.089], ["M6", 28.098, 7.089], ["M6", 38.898, 7.089], ["M6", 60.498, 7.089], ["M6", 71.298, 7.089], ["M6", 92.898, 7.089], ["M6", 109.098, 7.089], ["M6", 125.298, 7.089], ["M6", 141.498, 7.089], ["M6", 157.698, 7.089], ["M6", 173.898, 7.089], ["M6", 195.498, 7.089],
  ["M6", 6.498, 1.689], ["M6", 28.098, 1.689], ["M6", 38.898, 1.689], ["M6", 60.498, 1.689], ["M6", 71.298, 1.689], ["M6", 92.898, 1.689], ["M6", 109.098, 1.689], ["M6", 125.298, 1.689], ["M6", 141.498, 1.689], ["M6", 157.698, 1.689], ["M6", 173.898, 1.689], ["M6", 195.498, 1.689],
]

# the partition alone, for the flags and fields that the top's ports cannot show
[[extra_bench]]
top = "lpm_partition_tb"
files = ["tb/lpm_partition_tb.sv"]
plusargs = ["+test=lanes +seed=1 +verilator+error+limit+100"]
