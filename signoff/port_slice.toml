# Port slice partition: sign-off configuration
include = ["signoff/port_slice.limits.toml", "signoff/port_slice.coverage.toml"]
design = "designs/port_slice.json"
# Each mode's constraint audit took 68 to 90 minutes at SS on a machine
# shared with the top's runs (a516e6f), so every time-out is six times the
# default.
patience = 6

[files]
synth = "build/flow/port_slice/synth/port_slice.v"
def = "build/flow/port_slice/results/asap7/port_slice/base/6_final.def"
gds = "build/flow/port_slice/results/asap7/port_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/port_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/port_slice.mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's floorplan (constraints datasheet)
# ----------------------------------------------------------------------------

[[timing.port]]
name = ["rx_outer_beat*", "rx_inner_beat*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.20]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_ready", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "cresp_outer_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rx_hold"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.55]
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "ring_rst_n", "stop_id*", "port_id*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*", "mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.30]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The slice's registers are seven bits wide at most (interface specification,
# section 8.2), so the upper write data bits reach nothing.
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]",
  "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
  "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
  "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
  "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
  "cfg_wdata[31]",
]
reason = "the slice's configuration registers hold seven bits at most, and the bus is the top's 32-bit write data"

# A slice reads only the header fields that extraction and delivery need.
# The source, reservation, configuration and reserved fields of a passing
# beat are for the top's ring logic (header bits 20 to 25 and 27 to 45).
[[allow]]
what = "unread_input"
names = [
  "rx_outer_beat[294]", "rx_outer_beat[295]", "rx_outer_beat[296]",
  "rx_outer_beat[297]", "rx_outer_beat[298]", "rx_outer_beat[299]",
  "rx_outer_beat[301]", "rx_outer_beat[302]", "rx_outer_beat[303]",
  "rx_outer_beat[304]", "rx_outer_beat[305]", "rx_outer_beat[306]",
  "rx_outer_beat[307]", "rx_outer_beat[308]", "rx_outer_beat[309]",
  "rx_outer_beat[310]", "rx_outer_beat[311]", "rx_outer_beat[312]",
  "rx_outer_beat[313]", "rx_outer_beat[314]", "rx_outer_beat[315]",
  "rx_outer_beat[316]", "rx_outer_beat[317]", "rx_outer_beat[318]",
  "rx_outer_beat[319]", "rx_inner_beat[294]", "rx_inner_beat[295]",
  "rx_inner_beat[296]", "rx_inner_beat[297]", "rx_inner_beat[298]",
  "rx_inner_beat[299]", "rx_inner_beat[301]", "rx_inner_beat[302]",
  "rx_inner_beat[303]", "rx_inner_beat[304]", "rx_inner_beat[305]",
  "rx_inner_beat[306]", "rx_inner_beat[307]", "rx_inner_beat[308]",
  "rx_inner_beat[309]", "rx_inner_beat[310]", "rx_inner_beat[311]",
  "rx_inner_beat[312]", "rx_inner_beat[313]", "rx_inner_beat[314]",
  "rx_inner_beat[315]", "rx_inner_beat[316]", "rx_inner_beat[317]",
  "rx_inner_beat[318]", "rx_inner_beat[319]",
]
reason = "source, reservation, configuration address and sequence and reserved header fields are read only by the top's ring and configuration logic"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }
model = ["tb/sram_activity_pkg.sv", "models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x21.lef"
lib = { slow = "build/views/fakeram7_64x21.lib", typical = "build/views/fakeram7_64x21.lib", fast = "build/views/fakeram7_64x21.lib" }
model = ["tb/sram_activity_pkg.sv", "models/fakeram7_64x21.v"]

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after the floorplan and the ten chains are stitched by placement after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The slice is fed over its M6 supply pins, which is the default for a
# block. Its drop limit is its share of the specification's 3% at 1.25 times
# full load.
[power]
mode = "func"
