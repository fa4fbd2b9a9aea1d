# Moray-REM slice top level
include = ["signoff/rem_slice.limits.toml", "signoff/rem_slice.common.toml"]
design = "designs/rem_slice.json"

# The partition's timing views and abstract, written by make slice-cluster-views from the partition's
# own database at all three corners; -D cluster_views=build/rem_cluster/results/asap7/rem_cluster/base
# takes the partition flow's own slow and fast views instead
[vars]
cluster_views = "build/rem_slice/cluster_views"
slice_results = "build/rem_slice/results/asap7/rem_slice/eco"

# The routed top after its repair stage (make slice-eco); -D slice_results=
# build/rem_slice/results/asap7/rem_slice/base takes the routed top before it
[files]
synth = "build/rem_slice/results/asap7/rem_slice/base/1_2_yosys.v"
odb = "$slice_results/6_final.odb"
gds = "$slice_results/6_final.gds"

# Hardened partition, from the partition flow
[[macro]]
name = "rem_cluster"
lef = "$cluster_views/rem_cluster.lef"
gds = "build/rem_cluster/results/asap7/rem_cluster/eco/6_final.gds"
lib = { slow = "$cluster_views/rem_cluster_slow.lib", typical = "$cluster_views/rem_cluster_typ.lib", fast = "$cluster_views/rem_cluster_fast.lib" }
