# Cordoba-TDI chip: sign-off configuration of the functional ECO on release 1.2 (release 1.3)
include = "signoff/cordoba_chip_common.toml"
design = "build/eco/${copy}design.json"

# the patched copy's synthesis, and the ECO's stages under variant_eco; copy = "unfixed/" names the
# copy with the bench patch alone on 1.2's RTL, on which the row S2 case must fail
[vars]
variant = "window"
copy = ""

[files]
synth = "build/eco/src/build/flow/results/ihp-sg13g2/cordoba_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cordoba_chip/${variant}_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cordoba_chip/${variant}_eco/6_final_filled.gds"

# full load: the patched copy's workload run (the bench run of that name, with the copy's cases)
# while its events are offered
[power]
mode = "func"
workload = "test=workload,cases=cases"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The ECO starts from release 1.2's routed database. Its cells are placed again only where the
# window's logic was swapped: the synthesis numbers every logic cell anew, so the swapped cells
# have no names of the start, and the frozen figures give how many were added, removed and moved.
[frozen]
start = "build/flow/results/ihp-sg13g2/cordoba_chip/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Neighbors within the coincidence time that left the window unmerged, in the review's case of a
# window that 1.2 filled
[[goal]]
figure = "bench_unmerged_neighbors"
max = 0
