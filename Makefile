FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD ?= build/flow
THREADS := 8
OPENROAD := openroad -exit -no_splash -no_init -threads $(THREADS)
stage = @mkdir -p $(BUILD)/logs && $(OPENROAD) flow/scripts/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL ?= $(DESIGN_FILES)

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS := $(BUILD)/views
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/vdv/base

export BUILD THREADS PDK_ROOT FLOW_HOME

.PHONY: all ci flow-checks signoff-function power-sources views synth floorplan place check-floorplan early image clean-flow \
  scan cts route route-eco final
all: place

# stages are redone only when the content of their inputs changes
define fingerprint
$(BUILD)/hash/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

STAGE_COMMON := flow/scripts/settings.tcl flow/scripts/open.tcl
FUNC_SDC := flow/constraints/vdv_func.sdc flow/constraints/vdv_common.sdc flow/constraints/vdv_interfaces.sdc
$(eval $(call fingerprint,synth,$(RTL) flow/config.mk flow/synth.sdc))
$(eval $(call fingerprint,floorplan,flow/scripts/floorplan.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,scan,flow/scripts/scan.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,sram_io,flow/scripts/sram_io.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,pdn,flow/scripts/pdn.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,global_place,flow/scripts/global_place.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,detail_place,flow/scripts/detail_place.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,report,flow/scripts/report_timing.tcl $(STAGE_COMMON) $(FUNC_SDC)))

# run-time views of the sram
$(VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# the liberty's 0.04 ns pin slew stops repair; the sdc sets the limit that the pin drivers meet
$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04;/d' $< > $@

views: $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# synthesis through orfs
# orfs copies the sdc elsewhere, so flow/synth.sdc finds the real one through the environment
export VDV_FUNC_SDC := $(abspath flow/constraints/vdv_func.sdc)

$(ORFS_RESULTS)/1_synth.odb: $(BUILD)/hash/synth.md5 $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
	rm -rf $(BUILD)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/orfs) \
	  NUM_CORES=$(THREADS) RTL_FILES="$(abspath $(RTL))" SYNTH_SDC=$(abspath flow/synth.sdc) \
	  VIEWS=$(abspath $(VIEWS)) synth

$(BUILD)/1_synth.odb $(BUILD)/synth.v: $(ORFS_RESULTS)/1_synth.odb
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v

synth: $(BUILD)/synth.v

# own stages after synthesis

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(BUILD)/hash/floorplan.md5
	$(call stage,floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/hash/scan.md5
	$(call stage,scan)

$(BUILD)/4_sram_io.odb: $(BUILD)/3_scan.odb $(BUILD)/hash/sram_io.md5
	$(call stage,sram_io)

$(BUILD)/5_pdn.odb: $(BUILD)/4_sram_io.odb $(BUILD)/hash/pdn.md5
	$(call stage,pdn)

$(BUILD)/6_global.odb: $(BUILD)/5_pdn.odb $(BUILD)/hash/global_place.md5
	$(call stage,global_place)

$(BUILD)/placed.odb: $(BUILD)/6_global.odb $(BUILD)/hash/detail_place.md5
	$(call stage,detail_place)

$(BUILD)/reports/timing_%.rpt: $(BUILD)/placed.odb $(BUILD)/hash/report.md5
	CORE_PERIOD=$* $(OPENROAD) flow/scripts/report_timing.tcl > $(BUILD)/logs/report_$*.log 2>&1

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/scripts/layout_image.py
	klayout -b -r flow/scripts/layout_image.py

floorplan: $(BUILD)/5_pdn.odb

place: $(BUILD)/placed.odb $(BUILD)/reports/timing_11.904.rpt $(BUILD)/reports/timing_11.428.rpt

image: $(BUILD)/placed.png

# the check reads the placed database as it stands, so that a planted fault is not rebuilt away
check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/placed.odb
	signoff run signoff/vdv.toml --early $(BUILD)/placed.odb

# every part runs, and any failure fails ci; the function checks and the flow go side by side
ci:
	$(MAKE) views
	$(MAKE) -k -j2 signoff-function flow-checks

flow-checks:
	$(MAKE) early
	$(MAKE) check-floorplan

signoff-function: views
	signoff lock
	signoff run signoff/vdv.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# sign-off feed points at the met5 strap ends, regenerated when the grid changes
power-sources: $(BUILD)/5_pdn.odb
	POWER_SOURCES=signoff/vdv_power.toml $(OPENROAD) flow/scripts/power_sources.tcl


# own stages after placement

$(eval $(call fingerprint,scan_stitch,flow/scripts/scan_stitch.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,cts,flow/scripts/cts.tcl flow/scripts/clock_report.tcl flow/scripts/clock_gates.tcl \
  flow/scripts/clock_pin_buffer.tcl flow/scripts/port_registers.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,global_route,flow/scripts/global_route.tcl flow/scripts/clock_report.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,detail_route,flow/scripts/detail_route.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,extract,flow/scripts/extract.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,route_eco,flow/scripts/route_eco.tcl flow/scripts/eco_electrical.tcl flow/scripts/clock_report.tcl \
  flow/scripts/settings.tcl $(FUNC_SDC)))
$(eval $(call fingerprint,report_routed,flow/scripts/report_routed.tcl flow/scripts/clock_report.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,final,flow/scripts/final.tcl flow/scripts/clock_report.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,gds,flow/scripts/stream_gds.py))

$(BUILD)/scanned.odb $(BUILD)/scan_chains.txt &: $(BUILD)/placed.odb $(BUILD)/hash/scan_stitch.md5
	$(call stage,scan_stitch)

$(BUILD)/cts.odb: $(BUILD)/scanned.odb $(BUILD)/hash/cts.md5
	$(call stage,cts)

$(BUILD)/grouted.odb: $(BUILD)/cts.odb $(BUILD)/hash/global_route.md5
	$(call stage,global_route)

$(BUILD)/routed.odb: $(BUILD)/grouted.odb $(BUILD)/hash/detail_route.md5
	$(call stage,detail_route)

$(BUILD)/routed.spef $(BUILD)/route_eco_1.spef $(BUILD)/route_eco.spef: $(BUILD)/%.spef: $(BUILD)/%.odb $(BUILD)/hash/extract.md5
	EXTRACT_STAGE=$* $(OPENROAD) flow/scripts/extract.tcl > $(BUILD)/logs/extract_$*.log 2>&1 || { tail -n 20 $(BUILD)/logs/extract_$*.log; exit 1; }

# two eco rounds on the routed database, each timed on the extraction of its input
# the first round's hold repair times its new clock branches on estimates, so the second repairs hold again on the
# first round's own extraction
$(BUILD)/route_eco_1.odb: $(BUILD)/routed.odb $(BUILD)/routed.spef $(BUILD)/hash/route_eco.md5
	@mkdir -p $(BUILD)/logs
	ROUTE_ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/route_eco.tcl > $(BUILD)/logs/route_eco_1.log 2>&1 || { tail -n 40 $(BUILD)/logs/route_eco_1.log; exit 1; }

$(BUILD)/route_eco.odb: $(BUILD)/route_eco_1.odb $(BUILD)/route_eco_1.spef $(BUILD)/hash/route_eco.md5
	ROUTE_ECO_INPUT=$(BUILD)/route_eco_1.odb ROUTE_ECO_SPEF=$(BUILD)/route_eco_1.spef $(OPENROAD) flow/scripts/route_eco.tcl \
	  > $(BUILD)/logs/route_eco.log 2>&1 || { tail -n 40 $(BUILD)/logs/route_eco.log; exit 1; }

$(BUILD)/reports/route_eco.rpt: $(BUILD)/route_eco.spef $(BUILD)/hash/report_routed.md5
	@mkdir -p $(@D)
	REPORT_STAGE=route_eco $(OPENROAD) flow/scripts/report_routed.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.lef $(BUILD)/final.v &: $(BUILD)/route_eco.odb $(BUILD)/hash/final.md5
	$(call stage,final)

$(BUILD)/final.gds: $(BUILD)/final.def $(VIEWS)/$(SRAM).lef $(BUILD)/hash/gds.md5
	klayout -b -r flow/scripts/stream_gds.py > $(BUILD)/logs/stream_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/stream_gds.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/final.def flow/scripts/layout_image.py
	LAYOUT_STAGE=final klayout -b -r flow/scripts/layout_image.py

scan: $(BUILD)/scanned.odb

cts: $(BUILD)/cts.odb

route: $(BUILD)/grouted.odb $(BUILD)/routed.odb

route-eco: $(BUILD)/route_eco.odb $(BUILD)/reports/route_eco.rpt

final: $(BUILD)/final.gds $(BUILD)/final.lef $(BUILD)/final.png

clean-flow:
	rm -rf $(BUILD)

# own netlist simulations
.PHONY: x-after-reset scan-shift check-routed
SIM_BUILD ?= $(BUILD)/sim
export SIM_BUILD

RESET_NETLIST ?= $(BUILD)/synth.v

x-after-reset:
	NETLIST=$(RESET_NETLIST) scripts/x_after_reset.sh

# utilization over the l core, clock arrivals at registers and sram clock pins, and slew at the limited sram pins
check-routed:
	$(OPENROAD) scripts/check_routed.tcl

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

scan-shift:
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh

# the whole sign-off: the layout rebuilt to gds, the sign-off command, and the project's own netlist runs
.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/vdv.toml --record || status=1; \
	$(MAKE) x-after-reset RESET_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) check-routed || status=1; \
	exit $$status
