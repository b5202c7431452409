include = "signoff/ogm.limits.toml"
design = "designs/ogm.json"
patience = 4

[[macro]]
name = "fakeram_256x64"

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
