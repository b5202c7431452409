include = "signoff/ogm.limits.toml"
design = "designs/ogm.json"
patience = 4

[[macro]]
name = "fakeram_256x64"
