# camera
set camera_inputs [get_ports {cam_valid cam_data[*] cam_sol cam_eol cam_sop cam_eop}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $camera_inputs
set_input_delay {*}$core_outside -min 0.0 $camera_inputs

# axi4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# defect records
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# ahb-lite slave and its bus reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max [expr {0.45 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max [expr {0.45 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# chains 0 to 6 on the core clock, chain 7 on the fabric clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]
