# setup slack histogram of the functional mode at ss, on the layout and parasitics of a sign-off run
set run $::env(SIGNOFF_OUT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $run/layout/final.odb

# port delays count from the clocks' mean arrival, so the parasitics are read before the constraints
read_spef $run/parasitics/ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc flow/constraints/vdv_func.sdc
report_worst_slack -max
report_timing_histogram -setup -num_bins 16
