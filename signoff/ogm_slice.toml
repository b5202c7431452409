include = "signoff/ogm_slice.limits.toml"
design = "designs/ogm_slice.json"

# partition port budgets, from the top's share of the spine: its register,
# up to 400 um of repeated wire and the far register's setup
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sdc/ogm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ogm_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"

# the partition alone, driven and observed at its own pins
[[extra_bench]]
top = "ogm_slice_tb"
files = [
  "rtl/ogm_clock_gate.sv",
  "rtl/ogm_clock_mux.sv",
  "rtl/ogm_sync.sv",
  "rtl/ogm_sram.sv",
  "rtl/ogm_warp_lane.sv",
  "rtl/ogm_warp.sv",
  "rtl/ogm_integ.sv",
  "rtl/ogm_query.sv",
  "rtl/ogm_banks.sv",
  "rtl/ogm_bist.sv",
  "rtl/ogm_slice_ctrl.sv",
  "rtl/ogm_slice.sv",
  "tests/ogm_slice_tb.sv",
]
plusargs = [
  "+test=resets",
  "+test=bist",
  "+test=integration",
  "+test=warp",
  "+test=random +seed=1",
  "+test=random +seed=2",
]

[files]
synth = "build/ogm_slice/results/asap7/ogm_slice/base/1_2_yosys.v"
odb = "build/ogm_slice/results/asap7/ogm_slice/base/6_final.odb"
gds = "build/ogm_slice/results/asap7/ogm_slice/base/6_final.gds"
