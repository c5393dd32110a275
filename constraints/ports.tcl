# Port budgets, from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set mesh_side [at_mean_arrival mesh_clk]
set reg_side [at_mean_arrival reg_clk]
set mesh_period [get_property [get_clocks mesh_clk] period]
set reg_period [get_property [get_clocks reg_clk] period]

# Mesh channels and agent ID
set mesh_inputs [get_ports {mesh_*_in_valid mesh_*_in_flit mesh_*_out_credit mesh_agent_id}]
set mesh_outputs [get_ports {mesh_*_out_valid mesh_*_out_flit mesh_*_in_credit}]
set_input_delay {*}$mesh_side -max $mesh_input_budget $mesh_inputs
set_input_delay {*}$mesh_side -min 0 $mesh_inputs
set_output_delay {*}$mesh_side -max $mesh_output_budget $mesh_outputs
set_output_delay {*}$mesh_side -min 0 $mesh_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set reg_outputs [get_ports {reg_ack reg_error reg_rdata}]
set_input_delay {*}$reg_side -max 4500 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 4500 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# Scan ports
# Chain 15 holds the reg_clk flops and chains 0 to 14 the mesh_clk flops.
# Each scan port gets 40% of its chain's clock period each way.
set mesh_scan_in {}
set mesh_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend mesh_scan_in [get_ports "scan_in\[$chain\]"]
    lappend mesh_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$mesh_side -max [expr {0.4 * $mesh_period}] $mesh_scan_in
set_input_delay {*}$mesh_side -min 0 $mesh_scan_in
set_output_delay {*}$mesh_side -max [expr {0.4 * $mesh_period}] $mesh_scan_out
set_output_delay {*}$mesh_side -min 0 $mesh_scan_out
set_input_delay {*}$reg_side -max [expr {0.4 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_side -max [expr {0.4 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_side -min 0 [get_ports {scan_out[15]}]

# Test mode pin
# test_mode is static in each mode and held by case analysis, so this delay
# times no path while the case analysis stands. It is given because
# synthesis takes an input without a delay as untimed, and every reset
# synchronizer ends in test_mode, so each enable that carries a reset would
# keep its multiplexer instead of a clock gate. It names mesh_clk alone, as
# a delay on reg_clk too would put the mesh_clk resets under the crossing
# bound between the clocks.
set_input_delay {*}$mesh_side -max [expr {0.4 * $mesh_period}] [get_ports test_mode]
set_input_delay {*}$mesh_side -min 0 [get_ports test_mode]

# Reset pins
set reset_pins [get_ports {mesh_rst_n mesh_cold_rst_n reg_rst_n}]
# The resets are asserted asynchronously and released through their own
# two-flop synchronizers, so only the assertion needs a bound. One
# mesh_clk period of the speed grade keeps it well inside the shortest reset
# pulse. In shift mode the synchronizers hold their resets released and the
# pins reach only the synchronizer flops.
set_max_delay -ignore_clock_latency -from $reset_pins $grade_period
# Release is retimed by the synchronizers, so removal at the pins is not checked.
set_false_path -hold -from $reset_pins
