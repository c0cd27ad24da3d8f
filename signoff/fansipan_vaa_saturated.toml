# Fansipan-VAA release 1.3: STATUS.SATURATED, a functional ECO on the
# released layout of release 1.2
include = "signoff/fansipan_vaa_saturated.limits.toml"
design = "design_saturated.json"

# The ECO step whose database and GDS are judged: final, the kept step, or
# one of its steps while it runs (-D stage=patch)
[vars]
stage = "final"

# The patched RTL, synthesized with the flow's settings, and the ECO's
# routed database and GDS
[files]
synth = "build/saturated/synth/fansipan_vaa.v"
odb = "build/saturated/$stage/fansipan_vaa.odb"
gds = "build/saturated/$stage/fansipan_vaa.gds"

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
reason = "the held request and the read data are stable for the whole handshake and are loaded under the synchronized request or acknowledge"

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

# Hand-off views of the ECO database, made by make saturated-views-commit;
# release 1.2's stay in views/
[[rebuilt]]
committed = "views/saturated/fansipan_vaa.lef"
built = "build/saturated/views/fansipan_vaa.lef"

[[rebuilt]]
committed = "views/saturated/fansipan_vaa_SS.lib"
built = "build/saturated/views/fansipan_vaa_SS.lib"

[[rebuilt]]
committed = "views/saturated/fansipan_vaa_FF.lib"
built = "build/saturated/views/fansipan_vaa_FF.lib"

# Size of the ECO, from the patch: 2,695 copied gates and 9 flops, with up
# to a quarter more for the repair's buffers; 13 dead gates removed; no start
# cell moved; 11,958 nets rerouted by the patch, with room for one repair
# round
[[goal]]
figure = "cells_added"
max = 3400

[[goal]]
figure = "cells_removed"
max = 13

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15000

# Power and IR over the workload's steady state, which the testbench marks
# from the end of its third grid to the end of its last. Over the whole run,
# most of which loads the tables, eco-3 read 47.8 mW; this window gave
# 60.2 mW and 2.51% of drop on the same database.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# The ECO starts from release 1.2's database and keeps its layout
[frozen]
start = "build/flow/eco/fansipan_vaa.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# The old read-data cone of STATUS bit 12, swept once the bit's register
# takes its new cone, and the nine new flops, which join clock leaves as new
# sinks. The ECO's own cells are new and need no entry.
except = [
    "register_port._1636_", "register_port._1637_", "register_port._1638_", "register_port._1639_",
    "register_port._1640_", "register_port._1641_", "register_port._1642_", "register_port._1643_",
    "register_port._1644_", "register_port._1645_", "register_port._1646_", "register_port._1647_",
    "register_port.place10424",
    "grid_reader.sum_clip$_DFF_P_", "ingress.cell_clip$_SDFFE_PP0P_", "ingress.saturation_event$_SDFF_PP0_",
    "ingress.stage7_clip$_DFF_P_", "ingress.stage8_clip$_DFF_P_", "ingress.write_clip$_DFF_P_",
    "predictor.fill_saturated$_SDFF_PP0_", "predictor.predict_clip$_DFF_P_", "register_port.saturated$_SDFF_PP0_",
]
reason = "release 1.2 is handed to chip integration, and the ECO only adds the STATUS.SATURATED logic; the excepted cells are the dead gates that it removes and the flops that it adds"
