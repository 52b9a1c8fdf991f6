# Flow-only exception, appended to the functional constraints that the flow reads

# With both corners loaded in one session, the forwarded output clock takes its latency from both,
# and the output lane shows misses of about 3 ns that neither corner has alone. The flow's repair
# would chase them, so the output lane is left to the one-corner reports of flow/lane_report.tcl.
set_false_path -to [get_ports {out_data* out_frame}]
