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
set gcell_size 6.9
set macro_pin_edge_inset 0.4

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
# the placer packs each region to this density, and the clock tree and the repair buffers land on top where the
# registers stand, most of all over the fetch FIFO. In the 200 um squares there, the routed database of a placement
# at 0.45 was 74% filled and the first routed eco round's additions did not route; at 0.38 it was 61% filled and that
# round's route, retried over the whole block, ended with 1,838 violations; at 0.34 it is 55% filled and every
# routed round routed clean (record runs/route-eco-access.rst)
set place_density 0.34
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# scan stitching
set scan_core_port clk
set scan_fabric_port hclk
set scan_band_height 21.76
set scan_sync_first_stage {\.stage1\W}
set scan_port_buffer sky130_fd_sc_hd__buf_2

# clock trees (specification, section Clock tree)
# each level is {most loads, largest half-perimeter of a group in um, cell}. A leaf of 14 registers within 220 um
# keeps the register clock pins near 90 ps at tt before routing. Core taps are fed by lines of repeaters from the
# pin buffer, a repeater every 1,100 um, and ten heads share a head driver beside the pin
set clock_cell sky130_fd_sc_hd__clkbuf_16
set fabric_clock_levels [dict create leaf [list 14 220 $clock_cell] branch [list 5 500 $clock_cell] gate_fanout 5 \
  spread [list 4 600 $clock_cell] drive $clock_cell]
set core_clock_levels [dict merge $fabric_clock_levels [dict create tap [list 4 400] segment 1100 lines 10]]
set cts_root_buffer $clock_cell
# delay cells in front of early branches, each with its delay at ss into about 12 fF (Liberty, 0.15 ns input slew)
set clock_pad_cells {sky130_fd_sc_hd__clkbuf_16 0.247 sky130_fd_sc_hd__clkbuf_4 0.286 sky130_fd_sc_hd__clkbuf_1 0.304
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.458 sky130_fd_sc_hd__clkdlybuf4s25_1 0.601 sky130_fd_sc_hd__clkdlybuf4s50_1 0.928}
set clock_pad_allowance 0.05
set clock_pad_rounds 2
# delay cell of the routed eco rounds' clock repair
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
set repair_slew_margin 50
set repair_cap_margin 20
set setup_repair_margin 0.10
set hold_repair_margin 0.05
# hold repair first keeps this much setup slack, so that an input's hold delay goes to the short paths' registers
# and not onto the port's net, where it cost the rec_ready paths 1.6 ns at ss
set hold_setup_margin 1.5

# global and detailed routing
set clock_min_routing_layer met3
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# ten passes left one gcell of a channel full of long-wire buffers one track over capacity
set congestion_iterations 30
# a converging route ends well before this count, which only stops a stalled one
set detail_route_iterations 30
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
