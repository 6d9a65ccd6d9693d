# clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# A weak cell on a long wire makes the path's slack follow the wire's coupling, which the estimate before
# routing cannot know (up to 0.26 ns on the SRAM read paths), so transitions are held to 0.5 ns.
set_max_transition 0.5 [current_design]

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# tags
set core_outside [at_mean_arrival clk_core]
set tag_inputs [get_ports {tag_time[*] tag_valid[*]}]
set_input_delay {*}$core_outside -max 3.9 $tag_inputs
set_input_delay {*}$core_outside -min 0.0 $tag_inputs

# frames
set frame_inputs [get_ports frm_tready]
set frame_outputs [get_ports {frm_tdata[*] frm_tuser[*] frm_tlast frm_tvalid}]
set_input_delay {*}$core_outside -max 3.5 $frame_inputs
set_input_delay {*}$core_outside -min 0.0 $frame_inputs
set_output_delay {*}$core_outside -max 3.5 $frame_outputs
set_output_delay {*}$core_outside -min 0.0 $frame_outputs

# AXI4-Lite
set ctrl_outside [at_mean_arrival clk_ctrl]
set control_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
    axil_araddr[*] axil_arvalid axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
    axil_rresp[*] axil_rvalid}]
set_input_delay {*}$ctrl_outside -max 8.7 $control_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $control_inputs
set_output_delay {*}$ctrl_outside -max 8.7 $control_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $control_outputs

# scan data
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 4.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 4.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
