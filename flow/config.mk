export DESIGN_NAME = vdv
export PLATFORM = sky130hd

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# the sram, with antenna gate areas on its inputs and without the 0.04 ns pin slew
export ADDITIONAL_LEFS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 11904

# timing corners
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# routing stops below the chip grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
