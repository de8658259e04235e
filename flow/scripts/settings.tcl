# outline
# the L core holds the first synthesis' cell and sram area at 46% (flow/scripts/outline.tcl prints these)
set die_width 3585.24
set die_height 2241.28
set notch_width 1792.62
set notch_height 1120.64
set core_margin_x 10.12
set core_margin_y 10.88
set start_utilization 0.46

# macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_channel 60.0
set macro_edge 40.0
set macro_halo 2.0

# sram pin drivers and read capture
set sram_driver_master sky130_fd_sc_hd__buf_12
set sram_driven_pins {addr0 addr1 wmask0}
set sram_driver_gap 2.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_layer_vertical_edge met3
set pin_layer_horizontal_edge met2
set pin_tracks_apart 4

# power grid
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 27.14
set strap_met5_width 1.6
set strap_met5_pitch 27.2

# routing
set min_routing_layer met1
set max_routing_layer met4

# scan
set scan_chains 8

# placement and repair
set place_density 0.60
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
