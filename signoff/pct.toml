include = "signoff/pct.limits.toml"
design = "design.json"

[files]
synth = "build/pct/1_synth.v"
def = "build/pct/6_final.def"
gds = "build/pct/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pct.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pct.sdc"]
vars = { MODE = "shift" }

# scan ports, in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional budgets held in shift mode too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
