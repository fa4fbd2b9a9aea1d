# Moray-REM match cluster after the kit update
include = ["signoff/rem_cluster.limits.toml", "signoff/rem_cluster.common.toml"]
design = "designs/rem_cluster.json"

# The kit update's database, proved against the frozen synthesized netlist
[files]
synth = "build/rem_cluster/results/asap7/rem_cluster/base/1_2_yosys.v"
odb = "build/rem_cluster/results/asap7/rem_cluster/update/6_final.odb"
gds = "build/rem_cluster/results/asap7/rem_cluster/update/6_final.gds"

# Corners on the updated extraction rules (make kit-update)
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "build/kit_update/rcx_patterns.rules"

# The frozen partition it starts from
# The kit update only swaps thresholds, resizes and adds buffers, so the logic,
# the pins and the outline stay.
[frozen]
start = "build/rem_cluster/results/asap7/rem_cluster/eco/6_final.odb"
keep = ["logic", "pins", "outline"]

# The kit update's own targets: no cell removed, and at most 5% of the
# frozen netlist's 49,417 cell instances added
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 2470
