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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
