include = "signoff/rim.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/rim/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rim/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rim/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rim.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rim.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
