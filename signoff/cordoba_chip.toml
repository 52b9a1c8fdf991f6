# Cordoba-TDI chip: sign-off configuration of the implementation
include = "signoff/cordoba_chip_common.toml"
design = "design.json"

# the flow variant; its timing ECO writes the final stages under variant_eco
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/cordoba_chip/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cordoba_chip/${variant}_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cordoba_chip/${variant}_eco/6_final_filled.gds"

# full load: the workload run while its events are offered
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Neighbors within the coincidence time that left the window unmerged, in the bench's case of a
# full window at the longest coincidence time
[[goal]]
figure = "bench_unmerged_neighbors"
max = 0
