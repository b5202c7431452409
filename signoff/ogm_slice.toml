include = "signoff/ogm_slice.limits.toml"
design = "designs/ogm_slice.json"

[[macro]]
name = "fakeram_256x64"
