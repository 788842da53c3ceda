include = "signoff/wobble_detector.limits.toml"
design = "design.json"

# Layout folder, so that a copy of a finished run can be judged while the flow goes on
[vars]
layout = "build/flow/final"
netlist = "build/flow/synth/wobble_detector.v"

[files]
synth = "$netlist"
def = "$layout/wobble_detector.def"
gds = "$layout/wobble_detector.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = false
