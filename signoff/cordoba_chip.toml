# Cordoba-TDI chip: sign-off configuration of the implementation
include = "signoff/cordoba_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/cordoba_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cordoba_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cordoba_chip/base/6_final.gds"

# pad cells take their timing and models from the kit's I/O library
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
sdc = ["constraints/cordoba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cordoba_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cordoba_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and the test enables of the inferred clock gates are added at the floorplan; the other modes are covered by the scan shift simulation"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad"]
reason = "the 10 pF board load is above the output pads' 2.1 pF Liberty limit but inside their tables, which reach 15 pF"
