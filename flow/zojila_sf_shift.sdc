# Scan shift mode of zojila_sf, both clocks at 20 MHz

set clk_period 50.0
set ring_clk_period 50.0
source flow/zojila_sf_base.sdc

# test_mode high: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# The tester drives and strobes every port within 40% of the 50 ns shift
# period (20 ns), which leaves 30 ns for the chain ends inside.
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {req*_valid req*_addr* req*_opcode* req*_id* snp*_ready ack* l2_res*_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {req*_ready snp*_valid snp*_addr* snp*_type* snp*_tag* l2_res*_valid l2_res*_addr* l2_res*_snoop* l2_res*_id* l2_res*_release scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 20.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 20.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

source flow/zojila_sf_crossings.sdc
