include = "signoff/tiq_top.limits.toml"
design = "designs/tiq_top.json"

[files]
synth = "build/tiq_top/results/asap7/tiq_top/base/1_2_yosys.v"
odb = "build/tiq_top/results/asap7/tiq_top/base/6_final.odb"
gds = "build/tiq_top/results/asap7/tiq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tiq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tiq_top.shift.sdc"]

# Scan pins in functional mode, where scan_en is held low: 500 ps like the
# rename link for chains 0 to 7, and the register port's 4 ns for chain 8
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.v"]

# Partitions as hardened blocks, by the abstracts and the timing models of
# their placed databases (make partition-views), one model a corner
[[macro]]
name = "tiq_cluster"
lef = "build/views/tiq_cluster.lef"
gds = "build/tiq_cluster/results/asap7/tiq_cluster/base/6_final.gds"
lib = { slow = "build/views/tiq_cluster_slow.lib", typical = "build/views/tiq_cluster_typical.lib", fast = "build/views/tiq_cluster_fast.lib" }

[[macro]]
name = "tiq_dispatch"
lef = "build/views/tiq_dispatch.lef"
gds = "build/tiq_dispatch/results/asap7/tiq_dispatch/base/6_final.gds"
lib = { slow = "build/views/tiq_dispatch_slow.lib", typical = "build/views/tiq_dispatch_typical.lib", fast = "build/views/tiq_dispatch_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan, and each chain takes its segment of them after global placement, so scan_out is tied low in the RTL"

# Register port handshake between cfg_clk and core_clk: the request and its
# acknowledge pass two-flop synchronizers, and the address, write data and
# read data are held stable until the synchronized handshake loads them
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core", "u_regs.request"]
reason = "request and acknowledge of the register port handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_in", "u_regs.addr_in", "u_regs.wdata_in"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held by cfg_clk while the request is up; loaded through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.cfg_rdata"]
reason = "held by core_clk while the acknowledge is up; loaded through a clock gate enabled by the synchronized acknowledge"

# Asynchronous resets from the die into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_core_sync.stages"]
reason = "core reset pin, asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst.u_cfg_sync.stages"]
reason = "register port reset pin, asserted asynchronously and released through the synchronizer"
