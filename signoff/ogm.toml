include = ["signoff/ogm.limits.toml", "signoff/ogm.sources.toml"]
design = "designs/ogm.json"
patience = 4

[vars]
slice_views = "build/ogm_slice/views"

# the scan clock controllers' capture enables are clocked by scan_clk in
# every mode, so func times them too
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ogm_slice"
lef = "$slice_views/ogm_slice.lef"
gds = "build/ogm_slice/results/asap7/ogm_slice/base/6_final.gds"
lib = { slow = "$slice_views/ogm_slice_slow.lib", typical = "$slice_views/ogm_slice_typical.lib", fast = "$slice_views/ogm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/ogm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ogm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; functional mode holds the test inputs low"

[files]
synth = "build/ogm/results/asap7/ogm/base/1_2_yosys.v"
odb = "build/ogm/results/asap7/ogm/base/6_final.odb"
gds = "build/ogm/results/asap7/ogm/base/6_final.gds"
