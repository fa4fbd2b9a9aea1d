# Moray-REM match cluster, settings of every database

# Modes
[[mode]]
name = "func"
sdc = ["flow/rem_cluster/constraints/rem_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rem_cluster/constraints/rem_cluster.shift.sdc"]

# Port budgets at the spine
# Both sides of each crossing are registered, so the spine takes 60% of the
# period from the mean clock arrival. A mid-size buffer drives every input and
# a top-level register with a short wire loads every output.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# SRAM macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# Hit-order and queue runs
# The 260 configuration writes of hit_order take about 5 s to simulate, more than the main
# bench's 40 s budget leaves, so it runs only with the coverage and mutant checks. The runs
# that fill the hit queue and the spine's queues repeat here with the hit checker and the
# stream check, which bind inside the spine.
[[extra_bench]]
top = "rem_slice_tb"
files = [
  "rtl/models/fakeram7_128x64.sv",
  "rtl/models/fakeregfile_128x64.sv",
  "rtl/common/rem_ram_bounds.sv",
  "rtl/common/rem_regfile_position.sv",
  "rtl/common/rem_reset_sync.sv",
  "rtl/common/rem_sync.sv",
  "rtl/slice/rem_apb_slave.sv",
  "rtl/slice/rem_clear_control.sv",
  "rtl/slice/rem_config_engine.sv",
  "rtl/slice/rem_core_reset.sv",
  "rtl/slice/rem_counter_bank.sv",
  "rtl/slice/rem_fifo.sv",
  "rtl/slice/rem_hit_crossbar.sv",
  "rtl/slice/rem_ingress.sv",
  "rtl/slice/rem_report_merge.sv",
  "rtl/slice/rem_round_robin.sv",
  "rtl/slice/rem_slice.sv",
  "rtl/slice/rem_slot_fanout.sv",
  "tb/rem_tb_pkg.sv",
  "tb/rem_slice_tb.sv",
  "tb/rem_hit_check.sv",
  "tb/rem_stream_check.sv",
]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=hit_order", "+test=backlog", "+test=drops", "+test=counters"]

# Bubbles and hit_busy at the cluster ports
# The top never sends a slot of kind 3 and keeps hit_busy off its ports, so only a bench of the
# cluster alone can offer the bubble and watch hit_busy fall.
[[extra_bench]]
top = "rem_cluster_tb"
files = ["tb/rem_cluster_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bubble"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
