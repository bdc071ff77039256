include = "signoff/vcs_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vcs_chip/synth/vcs_chip.v"
odb = "build/vcs_chip/final.odb"
gds = "build/vcs_chip/final.gds"

# The pad ring's Liberty at each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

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

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.macro_pin]]
name = ["u_pad_arr_ready/pad", "u_pad_dep_valid/pad", "g_pad_dep_desc*/pad", "g_pad_dep_conn*/pad", "u_pad_spi_miso/pad", "u_pad_pll_lock/pad", "u_pad_irq/pad"]
reason = "the output pads' Liberty limits stop at 2.1 pF, while the board load of every output is 10 pF inside the range of their delay tables"
