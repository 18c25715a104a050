# Ring stop top level: sign-off configuration
include = ["signoff/ring_stop.limits.toml", "signoff/ring_stop.coverage.toml"]
design = "design.json"
# The top's constraint audits run past two hours when DRC shares the machine.
patience = 4

[files]
synth = "build/flow/ring_stop/synth/ring_stop.v"
def = "build/flow/ring_stop/results/asap7/ring_stop/base/6_final.def"
gds = "build/flow/ring_stop/results/asap7/ring_stop/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/ring_stop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ring_stop.mbist.sdc"]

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

[[macro]]
name = "port_slice"
lef = "build/flow/port_slice/results/asap7/port_slice/base/port_slice.lef"
gds = "build/flow/port_slice/results/asap7/port_slice/base/6_final.gds"
lib = { slow = "build/flow/port_slice/results/asap7/port_slice/base/port_slice_slow.lib", typical = "build/flow/port_slice/results/asap7/port_slice/base/port_slice_typical.lib", fast = "build/flow/port_slice/results/asap7/port_slice/base/port_slice_fast.lib" }
report = "build/signoff/port_slice/report.json"

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------

# The hold on the slices' scan_in pins is for the comparison only. In
# function they carry the last top flop of their chain, which a slice ignores
# while its scan_en is 0.
[[inserted]]
hold = { scan_en = 0, "g_slice[*].u_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after the floorplan, and the 48 chains are stitched by placement after global placement. Chains 0 to 39 pass about 76 top flops before they enter a slice, so the stitch drives each of the 40 slice scan_in pins from a top flop where the RTL ties it to a scan_in port. The slice reads those pins only while scan_en is 1, as its own equivalence and RTL proofs show with its scan ports free."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps on a 50 um array, in columns that alternate VSS and VDD and in
# three rows, 24 a rail. Each bump is three feed points along its M9 strap,
# spread over the pad's 16 um footprint. The bump columns are every second
# strap of flow/ring_stop/pdn.tcl.
[power]
mode = "func"
sources.VDD = [
  ["M9", 74.2, 17.98], ["M9", 74.2, 23.98], ["M9", 74.2, 29.98],
  ["M9", 74.2, 67.98], ["M9", 74.2, 73.98], ["M9", 74.2, 79.98],
  ["M9", 74.2, 117.98], ["M9", 74.2, 123.98], ["M9", 74.2, 129.98],
  ["M9", 174.2, 17.98], ["M9", 174.2, 23.98], ["M9", 174.2, 29.98],
  ["M9", 174.2, 67.98], ["M9", 174.2, 73.98], ["M9", 174.2, 79.98],
  ["M9", 174.2, 117.98], ["M9", 174.2, 123.98], ["M9", 174.2, 129.98],
  ["M9", 274.2, 17.98], ["M9", 274.2, 23.98], ["M9", 274.2, 29.98],
  ["M9", 274.2, 67.98], ["M9", 274.2, 73.98], ["M9", 274.2, 79.98],
  ["M9", 274.2, 117.98], ["M9", 274.2, 123.98], ["M9", 274.2, 129.98],
  ["M9", 374.2, 17.98], ["M9", 374.2, 23.98], ["M9", 374.2, 29.98],
  ["M9", 374.2, 67.98], ["M9", 374.2, 73.98], ["M9", 374.2, 79.98],
  ["M9", 374.2, 117.98], ["M9", 374.2, 123.98], ["M9", 374.2, 129.98],
  ["M9", 474.2, 17.98], ["M9", 474.2, 23.98], ["M9", 474.2, 29.98],
  ["M9", 474.2, 67.98], ["M9", 474.2, 73.98], ["M9", 474.2, 79.98],
  ["M9", 474.2, 117.98], ["M9", 474.2, 123.98], ["M9", 474.2, 129.98],
  ["M9", 574.2, 17.98], ["M9", 574.2, 23.98], ["M9", 574.2, 29.98],
  ["M9", 574.2, 67.98], ["M9", 574.2, 73.98], ["M9", 574.2, 79.98],
  ["M9", 574.2, 117.98], ["M9", 574.2, 123.98], ["M9", 574.2, 129.98],
  ["M9", 674.2, 17.98], ["M9", 674.2, 23.98], ["M9", 674.2, 29.98],
  ["M9", 674.2, 67.98], ["M9", 674.2, 73.98], ["M9", 674.2, 79.98],
  ["M9", 674.2, 117.98], ["M9", 674.2, 123.98], ["M9", 674.2, 129.98],
  ["M9", 774.2, 17.98], ["M9", 774.2, 23.98], ["M9", 774.2, 29.98],
  ["M9", 774.2, 67.98], ["M9", 774.2, 73.98], ["M9", 774.2, 79.98],
  ["M9", 774.2, 117.98], ["M9", 774.2, 123.98], ["M9", 774.2, 129.98],
]
sources.VSS = [
  ["M9", 24.2, 17.98], ["M9", 24.2, 23.98], ["M9", 24.2, 29.98],
  ["M9", 24.2, 67.98], ["M9", 24.2, 73.98], ["M9", 24.2, 79.98],
  ["M9", 24.2, 117.98], ["M9", 24.2, 123.98], ["M9", 24.2, 129.98],
  ["M9", 124.2, 17.98], ["M9", 124.2, 23.98], ["M9", 124.2, 29.98],
  ["M9", 124.2, 67.98], ["M9", 124.2, 73.98], ["M9", 124.2, 79.98],
  ["M9", 124.2, 117.98], ["M9", 124.2, 123.98], ["M9", 124.2, 129.98],
  ["M9", 224.2, 17.98], ["M9", 224.2, 23.98], ["M9", 224.2, 29.98],
  ["M9", 224.2, 67.98], ["M9", 224.2, 73.98], ["M9", 224.2, 79.98],
  ["M9", 224.2, 117.98], ["M9", 224.2, 123.98], ["M9", 224.2, 129.98],
  ["M9", 324.2, 17.98], ["M9", 324.2, 23.98], ["M9", 324.2, 29.98],
  ["M9", 324.2, 67.98], ["M9", 324.2, 73.98], ["M9", 324.2, 79.98],
  ["M9", 324.2, 117.98], ["M9", 324.2, 123.98], ["M9", 324.2, 129.98],
  ["M9", 424.2, 17.98], ["M9", 424.2, 23.98], ["M9", 424.2, 29.98],
  ["M9", 424.2, 67.98], ["M9", 424.2, 73.98], ["M9", 424.2, 79.98],
  ["M9", 424.2, 117.98], ["M9", 424.2, 123.98], ["M9", 424.2, 129.98],
  ["M9", 524.2, 17.98], ["M9", 524.2, 23.98], ["M9", 524.2, 29.98],
  ["M9", 524.2, 67.98], ["M9", 524.2, 73.98], ["M9", 524.2, 79.98],
  ["M9", 524.2, 117.98], ["M9", 524.2, 123.98], ["M9", 524.2, 129.98],
  ["M9", 624.2, 17.98], ["M9", 624.2, 23.98], ["M9", 624.2, 29.98],
  ["M9", 624.2, 67.98], ["M9", 624.2, 73.98], ["M9", 624.2, 79.98],
  ["M9", 624.2, 117.98], ["M9", 624.2, 123.98], ["M9", 624.2, 129.98],
  ["M9", 724.2, 17.98], ["M9", 724.2, 23.98], ["M9", 724.2, 29.98],
  ["M9", 724.2, 67.98], ["M9", 724.2, 73.98], ["M9", 724.2, 79.98],
  ["M9", 724.2, 117.98], ["M9", 724.2, 123.98], ["M9", 724.2, 129.98],
]
