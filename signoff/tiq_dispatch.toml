include = "signoff/tiq_dispatch.limits.toml"
design = "designs/tiq_dispatch.json"

[files]
synth = "build/tiq_dispatch/results/asap7/tiq_dispatch/base/1_2_yosys.v"
odb = "build/tiq_dispatch/results/asap7/tiq_dispatch/base/6_final.odb"
gds = "build/tiq_dispatch/results/asap7/tiq_dispatch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiq_dispatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiq_dispatch.shift.sdc"]

# rename link from the die (north)
[[timing.port]]
name = ["rn_valid*", "rn_uop*"]
modes = ["func"]
input_ns = [0.0, 0.560]

# credits to the die (north)
[[timing.port]]
name = ["rn_credit*"]
modes = ["func"]
output_ns = [0.0, 0.560]

# flush from the stage right above the pins
[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.200]

# control bits from the register port in the top column
[[timing.port]]
name = ["cs_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

# cluster slots and allocation bus (north strip)
[[timing.port]]
name = ["dq_*", "da_*"]
modes = ["func"]
output_ns = [0.0, 0.811]

# freed entries and flushed copies from the clusters (north strip)
[[timing.port]]
name = ["qc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# event pulses to the counters
[[timing.port]]
name = ["pe_*"]
modes = ["func"]
output_ns = [0.0, 0.811]

# synchronized reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

# scan between neighbouring partitions
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.811]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The clusters in the top's bench hold the payload macro.
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, chains are stitched after global placement, and clock gates' test enables join scan_en then"

# Bits 89 to 78 of each micro-op are reserved in the specification.
[[allow]]
what = "unread_input"
names = ["rn_uop[78]",
  "rn_uop[79]",
  "rn_uop[80]",
  "rn_uop[81]",
  "rn_uop[82]",
  "rn_uop[83]",
  "rn_uop[84]",
  "rn_uop[85]",
  "rn_uop[86]",
  "rn_uop[87]",
  "rn_uop[88]",
  "rn_uop[89]",
  "rn_uop[168]",
  "rn_uop[169]",
  "rn_uop[170]",
  "rn_uop[171]",
  "rn_uop[172]",
  "rn_uop[173]",
  "rn_uop[174]",
  "rn_uop[175]",
  "rn_uop[176]",
  "rn_uop[177]",
  "rn_uop[178]",
  "rn_uop[179]",
  "rn_uop[258]",
  "rn_uop[259]",
  "rn_uop[260]",
  "rn_uop[261]",
  "rn_uop[262]",
  "rn_uop[263]",
  "rn_uop[264]",
  "rn_uop[265]",
  "rn_uop[266]",
  "rn_uop[267]",
  "rn_uop[268]",
  "rn_uop[269]",
  "rn_uop[348]",
  "rn_uop[349]",
  "rn_uop[350]",
  "rn_uop[351]",
  "rn_uop[352]",
  "rn_uop[353]",
  "rn_uop[354]",
  "rn_uop[355]",
  "rn_uop[356]",
  "rn_uop[357]",
  "rn_uop[358]",
  "rn_uop[359]"]
reason = "bits 89 to 78 of each of the four micro-ops on rn_uop are reserved, and dispatch keeps bits 77 to 0 only"
