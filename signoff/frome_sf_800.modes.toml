# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_800.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_800.sdc"]
