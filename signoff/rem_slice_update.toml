# Moray-REM slice top level after the kit update
include = ["signoff/rem_slice.limits.toml", "signoff/rem_slice.common.toml"]
design = "designs/rem_slice.json"

[vars]
update_views = "build/rem_slice/update_views"
update_results = "build/rem_slice/results/asap7/rem_slice/update"

# The kit update's database, proved against the frozen synthesized netlist
[files]
synth = "build/rem_slice/results/asap7/rem_slice/base/1_2_yosys.v"
odb = "$update_results/6_final.odb"
gds = "$update_results/6_final.gds"

# The partition after its kit update, with its views written from its updated extraction
# The levels check reads the partition's own passed run of signoff/rem_cluster_update.toml.
[[macro]]
name = "rem_cluster"
lef = "$update_views/rem_cluster.lef"
gds = "build/rem_cluster/results/asap7/rem_cluster/update/6_final.gds"
lib = { slow = "$update_views/rem_cluster_slow.lib", typical = "$update_views/rem_cluster_typ.lib", fast = "$update_views/rem_cluster_fast.lib" }
report = "build/signoff/rem_cluster_update/report.json"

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

# The frozen top it starts from
# The kit update only swaps thresholds, resizes and adds buffers, so the logic,
# the pins and the outline stay.
[frozen]
start = "build/rem_slice/results/asap7/rem_slice/eco/6_final.odb"
keep = ["logic", "pins", "outline"]

# The kit update's own targets: no cell removed, and at most 5% of the
# frozen netlist's 38,917 cell instances added
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1945
