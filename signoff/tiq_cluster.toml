include = "signoff/tiq_cluster.limits.toml"
design = "designs/tiq_cluster.json"

[files]
synth = "build/tiq_cluster/results/asap7/tiq_cluster/base/1_2_yosys.v"
odb = "build/tiq_cluster/results/asap7/tiq_cluster/base/6_final.odb"
gds = "build/tiq_cluster/results/asap7/tiq_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiq_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiq_cluster.shift.sdc"]

# dispatch slots and allocation bus (north strip)
[[timing.port]]
name = ["dq_*", "da_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

# freed entries and flushed copies to dispatch (north strip)
[[timing.port]]
name = ["qc_*"]
modes = ["func"]
output_ns = [0.0, 0.811]

# flush, registered in the top
[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

# qualified cancels, through the top from the die pins without a flop
[[timing.port]]
name = ["lc_*"]
modes = ["func"]
input_ns = [0.0, 0.700]

# issue ports to the die (south)
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.505]

# load grant to the die and the cancel check (south)
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# result tags from the die (south)
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.505]

# copy lanes to the station below
[[timing.port]]
name = ["rg_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# delivered lanes from the station's flops
[[timing.port]]
name = ["rg_in_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# event pulses to the counters
[[timing.port]]
name = ["pe_*"]
modes = ["func"]
output_ns = [0.0, 0.811]

# synchronized reset and the tied cluster number
[[timing.port]]
name = ["rst_n", "cl_id*"]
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

# The copy's internal power is zeroed, so each macro counts at exactly 1.2 mW.
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]
lib = { slow = "build/views/fakeregfile_32x46_nopower.lib", typical = "build/views/fakeregfile_32x46_nopower.lib", fast = "build/views/fakeregfile_32x46_nopower.lib" }

[power]
macro_mw.fakeregfile_32x46 = 1.2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, chains are stitched after global placement, and clock gates' test enables join scan_en then"

# The freed-entry counts are six bits wide so that SQ_ENTRIES may be set up
# to 32; at 24 their top bit is always zero.
[[allow]]
what = "constant_output"
names = ["qc_free0[5]", "qc_free1[5]"]
reason = "qc_free0 and qc_free1 count up to SQ_ENTRIES, sized for the plan's 32; with SQ_ENTRIES = 24 bit 5 never rises"
