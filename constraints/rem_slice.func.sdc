# Slice top, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# Their Liberty is a typical view only, so their arcs carry a wider derate at every corner.
# Setup and hold times both grow by the derate.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# Partitions
# Their views hold nominal arcs, since write_timing_model leaves the derates
# out, while an output's early and late arrivals inside a partition spread
# wider than the derate above. These factors act on the views' arcs only (a
# partition read as a netlist has no such library cell); the view generator
# measures the factors that each output needs and refuses views that these
# don't cover. Input constraints carry the partition's derates in the views.
set partition_early_derate 0.87
set partition_late_derate 1.075
# With no objects the command would derate the whole design.
set partition_views [get_lib_cells -quiet */rem_cluster]
if {[llength $partition_views] > 0} {
    set_timing_derate -early -cell_delay $partition_early_derate $partition_views
    set_timing_derate -late -cell_delay $partition_late_derate $partition_views
}

# Scan enable
# Scan enable is low in functional operation. The implementation flow sets SLICE_SCAN_FREE
# and leaves it free, so that the shift paths into SI get hold repair too.
if {![info exists ::env(SLICE_SCAN_FREE)] || !$::env(SLICE_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Payload, AXI4-Stream
set payload_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core -max 450 $payload_in
set_input_delay {*}$core -min 0 $payload_in
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Reports, valid/ready
set report_out [get_ports {report_data[*] report_valid}]
set_output_delay {*}$core -max 500 $report_out
set_output_delay {*}$core -min 0 $report_out
set_input_delay {*}$core -max 450 [get_ports report_ready]
set_input_delay {*}$core -min 0 [get_ports report_ready]

# Configuration, APB3
set apb_in [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports of the core chains (partitions 15:0, top 18:16)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan inputs in functional operation
# With scan_en held low, the core scan inputs reach only SI pins that their
# scan flops deselect, so setup from them is false in this mode. Shift mode
# times them at its own period, and their hold checks stay. The flat timing
# check (scripts/flat_timing.tcl) confirms that fan-out on the routed netlists.
if {![info exists ::env(SLICE_SCAN_FREE)] || !$::env(SLICE_SCAN_FREE)} {
    set_false_path -setup -from $core_scan_in
}

# Scan ports of the APB chain
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# APB to core and back: the request and acknowledge pass two-flop synchronizers, and the
# address, data and read data they qualify are held stable, so one core period bounds each path
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 1000
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# asynchronous clocks have no hold relation

# Asynchronous resets: each reaches its synchronizer, and rst_n also forces s_axis_tready and
# report_valid low directly, so a bound of one core period covers the output pins too
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1000
set_false_path -hold -from [get_ports {rst_n presetn}] ;# asserted asynchronously, released through synchronizers
