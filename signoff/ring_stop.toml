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
# three rows, 24 a rail. Each bump feeds the four M9 straps under its 16 um
# pad, at three points 6 um apart on each. The columns and straps follow
# flow/ring_stop/pdn.tcl.
[power]
mode = "func"
sources.VDD = [
  ["M9", 67.45, 17.98], ["M9", 67.45, 23.98], ["M9", 67.45, 29.98],
  ["M9", 71.95, 17.98], ["M9", 71.95, 23.98], ["M9", 71.95, 29.98],
  ["M9", 76.45, 17.98], ["M9", 76.45, 23.98], ["M9", 76.45, 29.98],
  ["M9", 80.95, 17.98], ["M9", 80.95, 23.98], ["M9", 80.95, 29.98],
  ["M9", 67.45, 67.98], ["M9", 67.45, 73.98], ["M9", 67.45, 79.98],
  ["M9", 71.95, 67.98], ["M9", 71.95, 73.98], ["M9", 71.95, 79.98],
  ["M9", 76.45, 67.98], ["M9", 76.45, 73.98], ["M9", 76.45, 79.98],
  ["M9", 80.95, 67.98], ["M9", 80.95, 73.98], ["M9", 80.95, 79.98],
  ["M9", 67.45, 117.98], ["M9", 67.45, 123.98], ["M9", 67.45, 129.98],
  ["M9", 71.95, 117.98], ["M9", 71.95, 123.98], ["M9", 71.95, 129.98],
  ["M9", 76.45, 117.98], ["M9", 76.45, 123.98], ["M9", 76.45, 129.98],
  ["M9", 80.95, 117.98], ["M9", 80.95, 123.98], ["M9", 80.95, 129.98],
  ["M9", 167.45, 17.98], ["M9", 167.45, 23.98], ["M9", 167.45, 29.98],
  ["M9", 171.95, 17.98], ["M9", 171.95, 23.98], ["M9", 171.95, 29.98],
  ["M9", 176.45, 17.98], ["M9", 176.45, 23.98], ["M9", 176.45, 29.98],
  ["M9", 180.95, 17.98], ["M9", 180.95, 23.98], ["M9", 180.95, 29.98],
  ["M9", 167.45, 67.98], ["M9", 167.45, 73.98], ["M9", 167.45, 79.98],
  ["M9", 171.95, 67.98], ["M9", 171.95, 73.98], ["M9", 171.95, 79.98],
  ["M9", 176.45, 67.98], ["M9", 176.45, 73.98], ["M9", 176.45, 79.98],
  ["M9", 180.95, 67.98], ["M9", 180.95, 73.98], ["M9", 180.95, 79.98],
  ["M9", 167.45, 117.98], ["M9", 167.45, 123.98], ["M9", 167.45, 129.98],
  ["M9", 171.95, 117.98], ["M9", 171.95, 123.98], ["M9", 171.95, 129.98],
  ["M9", 176.45, 117.98], ["M9", 176.45, 123.98], ["M9", 176.45, 129.98],
  ["M9", 180.95, 117.98], ["M9", 180.95, 123.98], ["M9", 180.95, 129.98],
  ["M9", 267.45, 17.98], ["M9", 267.45, 23.98], ["M9", 267.45, 29.98],
  ["M9", 271.95, 17.98], ["M9", 271.95, 23.98], ["M9", 271.95, 29.98],
  ["M9", 276.45, 17.98], ["M9", 276.45, 23.98], ["M9", 276.45, 29.98],
  ["M9", 280.95, 17.98], ["M9", 280.95, 23.98], ["M9", 280.95, 29.98],
  ["M9", 267.45, 67.98], ["M9", 267.45, 73.98], ["M9", 267.45, 79.98],
  ["M9", 271.95, 67.98], ["M9", 271.95, 73.98], ["M9", 271.95, 79.98],
  ["M9", 276.45, 67.98], ["M9", 276.45, 73.98], ["M9", 276.45, 79.98],
  ["M9", 280.95, 67.98], ["M9", 280.95, 73.98], ["M9", 280.95, 79.98],
  ["M9", 267.45, 117.98], ["M9", 267.45, 123.98], ["M9", 267.45, 129.98],
  ["M9", 271.95, 117.98], ["M9", 271.95, 123.98], ["M9", 271.95, 129.98],
  ["M9", 276.45, 117.98], ["M9", 276.45, 123.98], ["M9", 276.45, 129.98],
  ["M9", 280.95, 117.98], ["M9", 280.95, 123.98], ["M9", 280.95, 129.98],
  ["M9", 367.45, 17.98], ["M9", 367.45, 23.98], ["M9", 367.45, 29.98],
  ["M9", 371.95, 17.98], ["M9", 371.95, 23.98], ["M9", 371.95, 29.98],
  ["M9", 376.45, 17.98], ["M9", 376.45, 23.98], ["M9", 376.45, 29.98],
  ["M9", 380.95, 17.98], ["M9", 380.95, 23.98], ["M9", 380.95, 29.98],
  ["M9", 367.45, 67.98], ["M9", 367.45, 73.98], ["M9", 367.45, 79.98],
  ["M9", 371.95, 67.98], ["M9", 371.95, 73.98], ["M9", 371.95, 79.98],
  ["M9", 376.45, 67.98], ["M9", 376.45, 73.98], ["M9", 376.45, 79.98],
  ["M9", 380.95, 67.98], ["M9", 380.95, 73.98], ["M9", 380.95, 79.98],
  ["M9", 367.45, 117.98], ["M9", 367.45, 123.98], ["M9", 367.45, 129.98],
  ["M9", 371.95, 117.98], ["M9", 371.95, 123.98], ["M9", 371.95, 129.98],
  ["M9", 376.45, 117.98], ["M9", 376.45, 123.98], ["M9", 376.45, 129.98],
  ["M9", 380.95, 117.98], ["M9", 380.95, 123.98], ["M9", 380.95, 129.98],
  ["M9", 467.45, 17.98], ["M9", 467.45, 23.98], ["M9", 467.45, 29.98],
  ["M9", 471.95, 17.98], ["M9", 471.95, 23.98], ["M9", 471.95, 29.98],
  ["M9", 476.45, 17.98], ["M9", 476.45, 23.98], ["M9", 476.45, 29.98],
  ["M9", 480.95, 17.98], ["M9", 480.95, 23.98], ["M9", 480.95, 29.98],
  ["M9", 467.45, 67.98], ["M9", 467.45, 73.98], ["M9", 467.45, 79.98],
  ["M9", 471.95, 67.98], ["M9", 471.95, 73.98], ["M9", 471.95, 79.98],
  ["M9", 476.45, 67.98], ["M9", 476.45, 73.98], ["M9", 476.45, 79.98],
  ["M9", 480.95, 67.98], ["M9", 480.95, 73.98], ["M9", 480.95, 79.98],
  ["M9", 467.45, 117.98], ["M9", 467.45, 123.98], ["M9", 467.45, 129.98],
  ["M9", 471.95, 117.98], ["M9", 471.95, 123.98], ["M9", 471.95, 129.98],
  ["M9", 476.45, 117.98], ["M9", 476.45, 123.98], ["M9", 476.45, 129.98],
  ["M9", 480.95, 117.98], ["M9", 480.95, 123.98], ["M9", 480.95, 129.98],
  ["M9", 567.45, 17.98], ["M9", 567.45, 23.98], ["M9", 567.45, 29.98],
  ["M9", 571.95, 17.98], ["M9", 571.95, 23.98], ["M9", 571.95, 29.98],
  ["M9", 576.45, 17.98], ["M9", 576.45, 23.98], ["M9", 576.45, 29.98],
  ["M9", 580.95, 17.98], ["M9", 580.95, 23.98], ["M9", 580.95, 29.98],
  ["M9", 567.45, 67.98], ["M9", 567.45, 73.98], ["M9", 567.45, 79.98],
  ["M9", 571.95, 67.98], ["M9", 571.95, 73.98], ["M9", 571.95, 79.98],
  ["M9", 576.45, 67.98], ["M9", 576.45, 73.98], ["M9", 576.45, 79.98],
  ["M9", 580.95, 67.98], ["M9", 580.95, 73.98], ["M9", 580.95, 79.98],
  ["M9", 567.45, 117.98], ["M9", 567.45, 123.98], ["M9", 567.45, 129.98],
  ["M9", 571.95, 117.98], ["M9", 571.95, 123.98], ["M9", 571.95, 129.98],
  ["M9", 576.45, 117.98], ["M9", 576.45, 123.98], ["M9", 576.45, 129.98],
  ["M9", 580.95, 117.98], ["M9", 580.95, 123.98], ["M9", 580.95, 129.98],
  ["M9", 667.45, 17.98], ["M9", 667.45, 23.98], ["M9", 667.45, 29.98],
  ["M9", 671.95, 17.98], ["M9", 671.95, 23.98], ["M9", 671.95, 29.98],
  ["M9", 676.45, 17.98], ["M9", 676.45, 23.98], ["M9", 676.45, 29.98],
  ["M9", 680.95, 17.98], ["M9", 680.95, 23.98], ["M9", 680.95, 29.98],
  ["M9", 667.45, 67.98], ["M9", 667.45, 73.98], ["M9", 667.45, 79.98],
  ["M9", 671.95, 67.98], ["M9", 671.95, 73.98], ["M9", 671.95, 79.98],
  ["M9", 676.45, 67.98], ["M9", 676.45, 73.98], ["M9", 676.45, 79.98],
  ["M9", 680.95, 67.98], ["M9", 680.95, 73.98], ["M9", 680.95, 79.98],
  ["M9", 667.45, 117.98], ["M9", 667.45, 123.98], ["M9", 667.45, 129.98],
  ["M9", 671.95, 117.98], ["M9", 671.95, 123.98], ["M9", 671.95, 129.98],
  ["M9", 676.45, 117.98], ["M9", 676.45, 123.98], ["M9", 676.45, 129.98],
  ["M9", 680.95, 117.98], ["M9", 680.95, 123.98], ["M9", 680.95, 129.98],
  ["M9", 767.45, 17.98], ["M9", 767.45, 23.98], ["M9", 767.45, 29.98],
  ["M9", 771.95, 17.98], ["M9", 771.95, 23.98], ["M9", 771.95, 29.98],
  ["M9", 776.45, 17.98], ["M9", 776.45, 23.98], ["M9", 776.45, 29.98],
  ["M9", 780.95, 17.98], ["M9", 780.95, 23.98], ["M9", 780.95, 29.98],
  ["M9", 767.45, 67.98], ["M9", 767.45, 73.98], ["M9", 767.45, 79.98],
  ["M9", 771.95, 67.98], ["M9", 771.95, 73.98], ["M9", 771.95, 79.98],
  ["M9", 776.45, 67.98], ["M9", 776.45, 73.98], ["M9", 776.45, 79.98],
  ["M9", 780.95, 67.98], ["M9", 780.95, 73.98], ["M9", 780.95, 79.98],
  ["M9", 767.45, 117.98], ["M9", 767.45, 123.98], ["M9", 767.45, 129.98],
  ["M9", 771.95, 117.98], ["M9", 771.95, 123.98], ["M9", 771.95, 129.98],
  ["M9", 776.45, 117.98], ["M9", 776.45, 123.98], ["M9", 776.45, 129.98],
  ["M9", 780.95, 117.98], ["M9", 780.95, 123.98], ["M9", 780.95, 129.98],
]
sources.VSS = [
  ["M9", 17.45, 17.98], ["M9", 17.45, 23.98], ["M9", 17.45, 29.98],
  ["M9", 21.95, 17.98], ["M9", 21.95, 23.98], ["M9", 21.95, 29.98],
  ["M9", 26.45, 17.98], ["M9", 26.45, 23.98], ["M9", 26.45, 29.98],
  ["M9", 30.95, 17.98], ["M9", 30.95, 23.98], ["M9", 30.95, 29.98],
  ["M9", 17.45, 67.98], ["M9", 17.45, 73.98], ["M9", 17.45, 79.98],
  ["M9", 21.95, 67.98], ["M9", 21.95, 73.98], ["M9", 21.95, 79.98],
  ["M9", 26.45, 67.98], ["M9", 26.45, 73.98], ["M9", 26.45, 79.98],
  ["M9", 30.95, 67.98], ["M9", 30.95, 73.98], ["M9", 30.95, 79.98],
  ["M9", 17.45, 117.98], ["M9", 17.45, 123.98], ["M9", 17.45, 129.98],
  ["M9", 21.95, 117.98], ["M9", 21.95, 123.98], ["M9", 21.95, 129.98],
  ["M9", 26.45, 117.98], ["M9", 26.45, 123.98], ["M9", 26.45, 129.98],
  ["M9", 30.95, 117.98], ["M9", 30.95, 123.98], ["M9", 30.95, 129.98],
  ["M9", 117.45, 17.98], ["M9", 117.45, 23.98], ["M9", 117.45, 29.98],
  ["M9", 121.95, 17.98], ["M9", 121.95, 23.98], ["M9", 121.95, 29.98],
  ["M9", 126.45, 17.98], ["M9", 126.45, 23.98], ["M9", 126.45, 29.98],
  ["M9", 130.95, 17.98], ["M9", 130.95, 23.98], ["M9", 130.95, 29.98],
  ["M9", 117.45, 67.98], ["M9", 117.45, 73.98], ["M9", 117.45, 79.98],
  ["M9", 121.95, 67.98], ["M9", 121.95, 73.98], ["M9", 121.95, 79.98],
  ["M9", 126.45, 67.98], ["M9", 126.45, 73.98], ["M9", 126.45, 79.98],
  ["M9", 130.95, 67.98], ["M9", 130.95, 73.98], ["M9", 130.95, 79.98],
  ["M9", 117.45, 117.98], ["M9", 117.45, 123.98], ["M9", 117.45, 129.98],
  ["M9", 121.95, 117.98], ["M9", 121.95, 123.98], ["M9", 121.95, 129.98],
  ["M9", 126.45, 117.98], ["M9", 126.45, 123.98], ["M9", 126.45, 129.98],
  ["M9", 130.95, 117.98], ["M9", 130.95, 123.98], ["M9", 130.95, 129.98],
  ["M9", 217.45, 17.98], ["M9", 217.45, 23.98], ["M9", 217.45, 29.98],
  ["M9", 221.95, 17.98], ["M9", 221.95, 23.98], ["M9", 221.95, 29.98],
  ["M9", 226.45, 17.98], ["M9", 226.45, 23.98], ["M9", 226.45, 29.98],
  ["M9", 230.95, 17.98], ["M9", 230.95, 23.98], ["M9", 230.95, 29.98],
  ["M9", 217.45, 67.98], ["M9", 217.45, 73.98], ["M9", 217.45, 79.98],
  ["M9", 221.95, 67.98], ["M9", 221.95, 73.98], ["M9", 221.95, 79.98],
  ["M9", 226.45, 67.98], ["M9", 226.45, 73.98], ["M9", 226.45, 79.98],
  ["M9", 230.95, 67.98], ["M9", 230.95, 73.98], ["M9", 230.95, 79.98],
  ["M9", 217.45, 117.98], ["M9", 217.45, 123.98], ["M9", 217.45, 129.98],
  ["M9", 221.95, 117.98], ["M9", 221.95, 123.98], ["M9", 221.95, 129.98],
  ["M9", 226.45, 117.98], ["M9", 226.45, 123.98], ["M9", 226.45, 129.98],
  ["M9", 230.95, 117.98], ["M9", 230.95, 123.98], ["M9", 230.95, 129.98],
  ["M9", 317.45, 17.98], ["M9", 317.45, 23.98], ["M9", 317.45, 29.98],
  ["M9", 321.95, 17.98], ["M9", 321.95, 23.98], ["M9", 321.95, 29.98],
  ["M9", 326.45, 17.98], ["M9", 326.45, 23.98], ["M9", 326.45, 29.98],
  ["M9", 330.95, 17.98], ["M9", 330.95, 23.98], ["M9", 330.95, 29.98],
  ["M9", 317.45, 67.98], ["M9", 317.45, 73.98], ["M9", 317.45, 79.98],
  ["M9", 321.95, 67.98], ["M9", 321.95, 73.98], ["M9", 321.95, 79.98],
  ["M9", 326.45, 67.98], ["M9", 326.45, 73.98], ["M9", 326.45, 79.98],
  ["M9", 330.95, 67.98], ["M9", 330.95, 73.98], ["M9", 330.95, 79.98],
  ["M9", 317.45, 117.98], ["M9", 317.45, 123.98], ["M9", 317.45, 129.98],
  ["M9", 321.95, 117.98], ["M9", 321.95, 123.98], ["M9", 321.95, 129.98],
  ["M9", 326.45, 117.98], ["M9", 326.45, 123.98], ["M9", 326.45, 129.98],
  ["M9", 330.95, 117.98], ["M9", 330.95, 123.98], ["M9", 330.95, 129.98],
  ["M9", 417.45, 17.98], ["M9", 417.45, 23.98], ["M9", 417.45, 29.98],
  ["M9", 421.95, 17.98], ["M9", 421.95, 23.98], ["M9", 421.95, 29.98],
  ["M9", 426.45, 17.98], ["M9", 426.45, 23.98], ["M9", 426.45, 29.98],
  ["M9", 430.95, 17.98], ["M9", 430.95, 23.98], ["M9", 430.95, 29.98],
  ["M9", 417.45, 67.98], ["M9", 417.45, 73.98], ["M9", 417.45, 79.98],
  ["M9", 421.95, 67.98], ["M9", 421.95, 73.98], ["M9", 421.95, 79.98],
  ["M9", 426.45, 67.98], ["M9", 426.45, 73.98], ["M9", 426.45, 79.98],
  ["M9", 430.95, 67.98], ["M9", 430.95, 73.98], ["M9", 430.95, 79.98],
  ["M9", 417.45, 117.98], ["M9", 417.45, 123.98], ["M9", 417.45, 129.98],
  ["M9", 421.95, 117.98], ["M9", 421.95, 123.98], ["M9", 421.95, 129.98],
  ["M9", 426.45, 117.98], ["M9", 426.45, 123.98], ["M9", 426.45, 129.98],
  ["M9", 430.95, 117.98], ["M9", 430.95, 123.98], ["M9", 430.95, 129.98],
  ["M9", 517.45, 17.98], ["M9", 517.45, 23.98], ["M9", 517.45, 29.98],
  ["M9", 521.95, 17.98], ["M9", 521.95, 23.98], ["M9", 521.95, 29.98],
  ["M9", 526.45, 17.98], ["M9", 526.45, 23.98], ["M9", 526.45, 29.98],
  ["M9", 530.95, 17.98], ["M9", 530.95, 23.98], ["M9", 530.95, 29.98],
  ["M9", 517.45, 67.98], ["M9", 517.45, 73.98], ["M9", 517.45, 79.98],
  ["M9", 521.95, 67.98], ["M9", 521.95, 73.98], ["M9", 521.95, 79.98],
  ["M9", 526.45, 67.98], ["M9", 526.45, 73.98], ["M9", 526.45, 79.98],
  ["M9", 530.95, 67.98], ["M9", 530.95, 73.98], ["M9", 530.95, 79.98],
  ["M9", 517.45, 117.98], ["M9", 517.45, 123.98], ["M9", 517.45, 129.98],
  ["M9", 521.95, 117.98], ["M9", 521.95, 123.98], ["M9", 521.95, 129.98],
  ["M9", 526.45, 117.98], ["M9", 526.45, 123.98], ["M9", 526.45, 129.98],
  ["M9", 530.95, 117.98], ["M9", 530.95, 123.98], ["M9", 530.95, 129.98],
  ["M9", 617.45, 17.98], ["M9", 617.45, 23.98], ["M9", 617.45, 29.98],
  ["M9", 621.95, 17.98], ["M9", 621.95, 23.98], ["M9", 621.95, 29.98],
  ["M9", 626.45, 17.98], ["M9", 626.45, 23.98], ["M9", 626.45, 29.98],
  ["M9", 630.95, 17.98], ["M9", 630.95, 23.98], ["M9", 630.95, 29.98],
  ["M9", 617.45, 67.98], ["M9", 617.45, 73.98], ["M9", 617.45, 79.98],
  ["M9", 621.95, 67.98], ["M9", 621.95, 73.98], ["M9", 621.95, 79.98],
  ["M9", 626.45, 67.98], ["M9", 626.45, 73.98], ["M9", 626.45, 79.98],
  ["M9", 630.95, 67.98], ["M9", 630.95, 73.98], ["M9", 630.95, 79.98],
  ["M9", 617.45, 117.98], ["M9", 617.45, 123.98], ["M9", 617.45, 129.98],
  ["M9", 621.95, 117.98], ["M9", 621.95, 123.98], ["M9", 621.95, 129.98],
  ["M9", 626.45, 117.98], ["M9", 626.45, 123.98], ["M9", 626.45, 129.98],
  ["M9", 630.95, 117.98], ["M9", 630.95, 123.98], ["M9", 630.95, 129.98],
  ["M9", 717.45, 17.98], ["M9", 717.45, 23.98], ["M9", 717.45, 29.98],
  ["M9", 721.95, 17.98], ["M9", 721.95, 23.98], ["M9", 721.95, 29.98],
  ["M9", 726.45, 17.98], ["M9", 726.45, 23.98], ["M9", 726.45, 29.98],
  ["M9", 730.95, 17.98], ["M9", 730.95, 23.98], ["M9", 730.95, 29.98],
  ["M9", 717.45, 67.98], ["M9", 717.45, 73.98], ["M9", 717.45, 79.98],
  ["M9", 721.95, 67.98], ["M9", 721.95, 73.98], ["M9", 721.95, 79.98],
  ["M9", 726.45, 67.98], ["M9", 726.45, 73.98], ["M9", 726.45, 79.98],
  ["M9", 730.95, 67.98], ["M9", 730.95, 73.98], ["M9", 730.95, 79.98],
  ["M9", 717.45, 117.98], ["M9", 717.45, 123.98], ["M9", 717.45, 129.98],
  ["M9", 721.95, 117.98], ["M9", 721.95, 123.98], ["M9", 721.95, 129.98],
  ["M9", 726.45, 117.98], ["M9", 726.45, 123.98], ["M9", 726.45, 129.98],
  ["M9", 730.95, 117.98], ["M9", 730.95, 123.98], ["M9", 730.95, 129.98],
]
