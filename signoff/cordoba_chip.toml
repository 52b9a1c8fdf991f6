# Cordoba-TDI chip: sign-off configuration of the implementation
include = "signoff/cordoba_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/cordoba_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cordoba_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cordoba_chip/base/6_final.gds"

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
