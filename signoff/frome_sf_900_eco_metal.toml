include = ["signoff/frome_sf_900.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_900.modes.toml",
           "signoff/frome_sf_eco_metal.layout.toml"]
design = "metal/eco_design_900.json"
