include = ["signoff/frome_sf_900.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_900.modes.toml",
           "signoff/frome_sf_metal.layout.toml"]
design = "metal/design_900.json"
