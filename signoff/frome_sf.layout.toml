# FINAL FILES
[files]
synth = "build/frome_sf/synth.v"
def = "build/frome_sf/6_final.def"
gds = "build/frome_sf/6_final.gds"
