# Moray-REM match cluster
include = ["signoff/rem_cluster.limits.toml", "signoff/rem_cluster.common.toml"]
design = "designs/rem_cluster.json"

[files]
synth = "build/rem_cluster/results/asap7/rem_cluster/base/1_2_yosys.v"
odb = "build/rem_cluster/results/asap7/rem_cluster/eco/6_final.odb"
gds = "build/rem_cluster/results/asap7/rem_cluster/eco/6_final.gds"
