# Fansipan-VAA sign-off configuration
include = "signoff/fansipan_vaa.limits.toml"
design = "design.json"

# The stage whose database and GDS are judged: eco, the post-route ECO, or
# final before it; an earlier one (-D stage=groute) serves the netlist checks
# before routing is done
[vars]
stage = "eco"

[files]
synth = "build/flow/synth/fansipan_vaa.v"
odb = "build/flow/$stage/fansipan_vaa.odb"
gds = "build/flow/$stage/fansipan_vaa.gds"

[[mode]]
name = "func"
sdc = ["constraints/fansipan_vaa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fansipan_vaa.sdc"]

# Port drivers and loads of the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift keeps the functional port budgets
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The tester gets 30% of the core_clk period on each side of the chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]

# SRAM macros, each with its own behavioural model
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after placement"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["register_port.request_level", "register_port.core_acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["register_port.held_write", "register_port.held_address", "register_port.held_data", "register_port.read_hold"]
reason = "the held request and the read data are stable for the whole handshake and are loaded under the synchronized request or acknowledge, and the read data, which has no reset, stays unchanged through a cfg reset"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode each synchronized reset follows its pin, which the tester holds steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by the two-flop reset synchronizers of the domains it resets"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last cfg_clk flop's bit for half a cycle where a scan chain passes into core_clk flops"

# Outline fixed at RTL freeze: core 219.834 x 100.170 um, die 224.154 x 104.490 um
[[goal]]
figure = "core_area_um2"
min = 22020
max = 22022

[[goal]]
figure = "die_area_um2"
min = 23421
max = 23423

# Hand-off views committed for integration, made by make views-commit
[[rebuilt]]
committed = "views/fansipan_vaa.lef"
built = "build/views/fansipan_vaa.lef"

[[rebuilt]]
committed = "views/fansipan_vaa_SS.lib"
built = "build/views/fansipan_vaa_SS.lib"

[[rebuilt]]
committed = "views/fansipan_vaa_FF.lib"
built = "build/views/fansipan_vaa_FF.lib"

# Power and IR over the workload's steady state, which the testbench marks
# from the end of its third grid to the end of its last. Over the whole run,
# most of which loads the tables, eco-3 read 47.8 mW; this window gave
# 60.2 mW and 2.51% of drop on the same database.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
