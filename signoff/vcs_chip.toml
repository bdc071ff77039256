include = "signoff/vcs_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vcs_chip/synth/vcs_chip.v"
odb = "build/vcs_chip/final.odb"
gds = "build/vcs_chip/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vcs_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vcs_chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "clkmul_pll"
lef = "views/clkmul_pll.lef"
lib = { slow = "views/clkmul_pll_slow_1p08V_125C.lib", typical = "views/clkmul_pll_typ_1p20V_25C.lib", fast = "views/clkmul_pll_fast_1p32V_m40C.lib" }
model = ["views/clkmul_pll.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
