include = "signoff/secoc_cmac.limits.toml"
name = "secoc_cmac-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/secoc_cmac/synth/secoc_cmac.v"
def = "build/secoc_cmac/final/secoc_cmac.def"
gds = "build/secoc_cmac/final/secoc_cmac.gds"

[[mode]]
name = "func"
sdc = ["constraints/secoc_cmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/secoc_cmac_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

[power]
workload = "test=workload"
