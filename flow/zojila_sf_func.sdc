# Functional mode of zojila_sf

set clk_period 7.5
set ring_clk_period 40.0
source flow/zojila_sf_base.sdc

# Functional use holds the test pins low. The flow's own stages set
# ::flow_test_pins_free to time the scan paths too, for hold repair.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
  # test_mode low: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # scan_en low: flops capture and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# core channels
set outside [at_mean_arrival clk]
set core_inputs [get_ports {req*_valid req*_addr* req*_opcode* req*_id* snp*_ready ack*}]
set core_outputs [get_ports {req*_ready snp*_valid snp*_addr* snp*_type* snp*_tag*}]
set_input_delay {*}$outside -max 3.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# L2 result lanes
set l2_inputs [get_ports {l2_res*_ready}]
set l2_outputs [get_ports {l2_res*_valid l2_res*_addr* l2_res*_snoop* l2_res*_id* l2_res*_release}]
set_input_delay {*}$outside -max 3.75 $l2_inputs
set_input_delay {*}$outside -min 0.0 $l2_inputs
set_output_delay {*}$outside -max 3.75 $l2_outputs
set_output_delay {*}$outside -min 0.0 $l2_outputs

# scan chains
# Chains 0 to 7 take the core channels' budget, and chain 8 the same 3.0 ns on
# ring_clk, well inside its 40 ns.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 3.0 $scan_clk_inputs
set_input_delay {*}$outside -min 0.0 $scan_clk_inputs
set_output_delay {*}$outside -max 3.0 $scan_clk_outputs
set_output_delay {*}$outside -min 0.0 $scan_clk_outputs
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 3.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 3.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# register ring
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

source flow/zojila_sf_crossings.sdc
