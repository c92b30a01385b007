include = ["signoff/frome_sf_900.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_900.modes.toml",
           "signoff/frome_sf.layout.toml"]
design = "design_900.json"
