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

.PHONY: all ci placed-floorplan signoff-function power-sources views synth floorplan place check-floorplan early image clean-flow \
  scan cts route route-eco final
all: place

# stages are redone only when the content of their inputs changes
# the sign-off targets' two sub-makes check the same fingerprints at once, so each writes its own scratch file
define fingerprint
$(BUILD)/hash/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@scratch=$$@.$$$$$$$$; md5sum $(2) > $$$$scratch; if cmp -s $$$$scratch $$@; then rm -f $$$$scratch; else mv -f $$$$scratch $$@; fi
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
$(eval $(call fingerprint,image,flow/scripts/layout_image.py))

# run-time views of the sram
SRAM_LEF := $(SRAM_KIT)/lef/$(SRAM).lef
SRAM_LIB := $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
$(eval $(call fingerprint,sram_lef,$(SRAM_LEF)))
$(eval $(call fingerprint,sram_lib,$(SRAM_LIB)))

$(VIEWS)/$(SRAM).lef: $(BUILD)/hash/sram_lef.md5
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_LEF) > $@

# the liberty's 0.04 ns pin slew stops repair; the sdc sets the limit that the pin drivers meet
$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(BUILD)/hash/sram_lib.md5
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04;/d' $(SRAM_LIB) > $@

views: $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# synthesis through orfs
# orfs copies the sdc elsewhere, so flow/synth.sdc finds the real one through the environment
export VDV_FUNC_SDC := $(abspath flow/constraints/vdv_func.sdc)

# orfs runs alone: its rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets, so under make -j the same synthesis
# ran twice at once and one run read the other's half-written mem.json
$(ORFS_RESULTS)/1_synth.odb: $(BUILD)/hash/synth.md5 $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
	rm -rf $(BUILD)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)/orfs) \
	  NUM_CORES=$(THREADS) RTL_FILES="$(abspath $(RTL))" SYNTH_SDC=$(abspath flow/synth.sdc) \
	  VIEWS=$(abspath $(VIEWS)) synth

$(BUILD)/1_synth.odb $(BUILD)/synth.v &: $(ORFS_RESULTS)/1_synth.odb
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

$(BUILD)/placed.odb $(BUILD)/placed.def &: $(BUILD)/6_global.odb $(BUILD)/hash/detail_place.md5
	$(call stage,detail_place)

$(BUILD)/reports/timing_%.rpt: $(BUILD)/placed.odb $(BUILD)/hash/report.md5
	CORE_PERIOD=$* $(OPENROAD) flow/scripts/report_timing.tcl > $(BUILD)/logs/report_$*.log 2>&1

$(BUILD)/placed.png: $(BUILD)/placed.def $(BUILD)/hash/image.md5
	klayout -b -r flow/scripts/layout_image.py

floorplan: $(BUILD)/5_pdn.odb

place: $(BUILD)/placed.odb $(BUILD)/reports/timing_11.904.rpt $(BUILD)/reports/timing_11.428.rpt

image: $(BUILD)/placed.png

# the check reads the placed database as it stands, so that a planted fault is not rebuilt away
check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/placed.odb
	signoff run signoff/vdv.toml --early $(BUILD)/placed.odb

# every part runs, and any failure fails ci. The function checks go beside the flow, and the early run beside
# the floorplan check
ci: views
	$(MAKE) -k -j3 signoff-function early placed-floorplan

placed-floorplan: $(BUILD)/placed.odb
	$(MAKE) check-floorplan

signoff-function: views
	signoff lock
	signoff run signoff/vdv.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# sign-off feed points at the met5 strap ends, regenerated when the grid changes
power-sources: $(BUILD)/5_pdn.odb
	POWER_SOURCES=signoff/vdv_power.toml $(OPENROAD) flow/scripts/power_sources.tcl


# own stages after placement

$(eval $(call fingerprint,scan_stitch,flow/scripts/scan_stitch.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,cts,flow/scripts/cts.tcl flow/scripts/weak_drivers.tcl flow/scripts/clock_report.tcl flow/scripts/clock_gates.tcl \
  flow/scripts/clock_pin_buffer.tcl flow/scripts/clock_tree.tcl $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,global_route,flow/scripts/global_route.tcl flow/scripts/weak_drivers.tcl flow/scripts/clock_report.tcl \
  $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,detail_route,flow/scripts/detail_route.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,extract,flow/scripts/extract.tcl flow/scripts/kit_rc.tcl $(STAGE_COMMON)))
$(eval $(call fingerprint,route_eco,flow/scripts/route_eco.tcl flow/scripts/eco_electrical.tcl flow/scripts/weak_drivers.tcl \
  flow/scripts/clock_report.tcl flow/scripts/clock_tree.tcl flow/scripts/kit_rc.tcl \
  flow/scripts/settings.tcl $(FUNC_SDC)))
$(eval $(call fingerprint,report_routed,flow/scripts/report_routed.tcl flow/scripts/clock_report.tcl flow/scripts/kit_rc.tcl \
  $(STAGE_COMMON) $(FUNC_SDC)))
$(eval $(call fingerprint,final,flow/scripts/final.tcl flow/scripts/clock_report.tcl flow/scripts/kit_rc.tcl $(STAGE_COMMON) \
  $(FUNC_SDC)))
$(eval $(call fingerprint,gds,flow/scripts/stream_gds.py))

$(BUILD)/scanned.odb $(BUILD)/scan_chains.txt &: $(BUILD)/placed.odb $(BUILD)/hash/scan_stitch.md5
	$(call stage,scan_stitch)

$(BUILD)/cts.odb: $(BUILD)/scanned.odb $(BUILD)/hash/cts.md5
	$(call stage,cts)

$(BUILD)/grouted.odb: $(BUILD)/cts.odb $(BUILD)/hash/global_route.md5
	$(call stage,global_route)

$(BUILD)/routed.odb: $(BUILD)/grouted.odb $(BUILD)/hash/detail_route.md5
	$(call stage,detail_route)

# each routed stage's extraction with the kit's rules, one spef for each timing corner
define extract_stage
$(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef $(BUILD)/$(1)_typical.spef &: $(BUILD)/$(1).odb $(BUILD)/hash/extract.md5
	EXTRACT_STAGE=$(1) $(OPENROAD) flow/scripts/extract.tcl > $(BUILD)/logs/extract_$(1).log 2>&1 || { tail -n 20 $(BUILD)/logs/extract_$(1).log; exit 1; }
endef
$(foreach stage,routed route_eco_1 route_eco,$(eval $(call extract_stage,$(stage))))

# two eco rounds on the routed database, each timed on the extraction of its input
# the first round's hold repair times its new clock branches on estimates, so the second repairs hold again on the
# first round's own extraction
$(BUILD)/route_eco_1.odb: $(BUILD)/routed.odb $(BUILD)/routed_slow.spef $(BUILD)/routed_fast.spef $(BUILD)/routed_typical.spef \
  $(BUILD)/hash/route_eco.md5
	@mkdir -p $(BUILD)/logs
	ROUTE_ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/route_eco.tcl > $(BUILD)/logs/route_eco_1.log 2>&1 || { tail -n 40 $(BUILD)/logs/route_eco_1.log; exit 1; }

$(BUILD)/route_eco.odb: $(BUILD)/route_eco_1.odb $(BUILD)/route_eco_1_slow.spef $(BUILD)/route_eco_1_fast.spef \
  $(BUILD)/route_eco_1_typical.spef \
  $(BUILD)/hash/route_eco.md5
	ROUTE_ECO_INPUT=$(BUILD)/route_eco_1.odb ROUTE_ECO_SPEF=$(BUILD)/route_eco_1 $(OPENROAD) flow/scripts/route_eco.tcl \
	  > $(BUILD)/logs/route_eco.log 2>&1 || { tail -n 40 $(BUILD)/logs/route_eco.log; exit 1; }

$(BUILD)/reports/route_eco.rpt: $(BUILD)/route_eco_slow.spef $(BUILD)/route_eco_fast.spef $(BUILD)/hash/report_routed.md5
	@mkdir -p $(@D)
	REPORT_STAGE=route_eco $(OPENROAD) flow/scripts/report_routed.tcl > $@ 2>&1 || { tail -n 20 $@; exit 1; }

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.lef $(BUILD)/final.v $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef \
  $(BUILD)/final_typical.spef &: \
  $(BUILD)/route_eco.odb $(BUILD)/hash/final.md5
	$(call stage,final)

$(BUILD)/final.gds: $(BUILD)/final.def $(VIEWS)/$(SRAM).lef $(BUILD)/hash/gds.md5
	klayout -b -r flow/scripts/stream_gds.py > $(BUILD)/logs/stream_gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/stream_gds.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/final.def $(BUILD)/hash/image.md5
	LAYOUT_STAGE=final klayout -b -r flow/scripts/layout_image.py

$(BUILD)/final_clock_tree.png: $(BUILD)/final.def flow/scripts/clock_tree_image.py
	LAYOUT_STAGE=final CLOCK_IMAGE=$@ klayout -b -r flow/scripts/clock_tree_image.py

scan: $(BUILD)/scanned.odb

cts: $(BUILD)/cts.odb

route: $(BUILD)/grouted.odb $(BUILD)/routed.odb

route-eco: $(BUILD)/route_eco.odb $(BUILD)/reports/route_eco.rpt

final: $(BUILD)/final.gds $(BUILD)/final.lef $(BUILD)/final.png $(BUILD)/final_clock_tree.png

clean-flow:
	rm -rf $(BUILD)

# clock figures at three corners against the clock targets, on the routed database with the kit's extraction
# (clock-report) and on the clock tree stage with placement estimates (clock-report-cts)
# each corner and mode is timed in a session of its own, since several loaded corners mix the clock latencies
.PHONY: clock-report clock-report-cts
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES := func capture shift
CLOCK_ROUTED ?= $(BUILD)/final
CLOCK_CTS ?= $(BUILD)/cts.odb
CLOCK_VIEWS ?= $(VIEWS)
CLOCK_DIR ?= $(BUILD)/reports/clock
clock_sessions = $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_MODES:%=$(CLOCK_DIR)/$(1)/$(corner).%))
clock_rc = $(if $(filter ss_%,$(1)),slow,$(if $(filter tt_%,$(1)),typical,fast))
clock_run = CLOCK_CORNER=$(basename $*) CLOCK_MODE=$(subst .,,$(suffix $*)) CLOCK_VIEWS=$(CLOCK_VIEWS) CLOCK_OUTPUT=$@ \
  $(OPENROAD) scripts/clock_figures.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
clock_table = for corner in $(CLOCK_CORNERS); do cat $(CLOCK_MODES:%=$(CLOCK_DIR)/$(1)/$$corner.%) > $(CLOCK_DIR)/$(1)/$$corner.txt || exit 1; done; \
  python3 scripts/clock_figures.py --stage $(1) $(CLOCK_DIR)/$(1) > $(CLOCK_DIR)/$(1).txt; status=$$?; cat $(CLOCK_DIR)/$(1).txt; exit $$status

$(CLOCK_DIR)/routed/%: FORCE
	@mkdir -p $(@D)
	CLOCK_DATABASE=$(CLOCK_ROUTED).odb CLOCK_SPEF=$(CLOCK_ROUTED)_$(call clock_rc,$*).spef $(clock_run)

$(CLOCK_DIR)/cts/%: FORCE
	@mkdir -p $(@D)
	CLOCK_DATABASE=$(CLOCK_CTS) CLOCK_ESTIMATE=placement $(clock_run)

clock-report: $(call clock_sessions,routed)
	@$(call clock_table,routed)

clock-report-cts: $(call clock_sessions,cts)
	@$(call clock_table,cts)

# power budget of a sign-off run, from its power and activity folders (specification, section Power)
POWER_BUDGET_SIGNOFF ?= build/signoff/vdv
POWER_BUDGET_NAME ?= $(notdir $(POWER_BUDGET_SIGNOFF))
.PHONY: power-budget
power-budget:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	POWER_BUDGET_SIGNOFF=$(POWER_BUDGET_SIGNOFF) POWER_BUDGET_OUTPUT=$(BUILD)/reports/power_budget_$(POWER_BUDGET_NAME).tsv \
	  $(OPENROAD) scripts/power_budget.tcl > $(BUILD)/logs/power_budget_$(POWER_BUDGET_NAME).log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/power_budget_$(POWER_BUDGET_NAME).log; exit 1; }
	python3 scripts/power_budget.py $(POWER_BUDGET_SIGNOFF) $(BUILD)/reports/power_budget_$(POWER_BUDGET_NAME).tsv \
	  | tee $(BUILD)/reports/power_budget_$(POWER_BUDGET_NAME).txt

# own netlist simulations
.PHONY: x-after-reset scan-shift check-routed
SIM_BUILD ?= $(BUILD)/sim
export SIM_BUILD

RESET_NETLIST ?= $(BUILD)/synth.v

x-after-reset:
	NETLIST=$(RESET_NETLIST) scripts/x_after_reset.sh

# utilization over the l core, clock arrivals at registers and sram clock pins, and slew at the limited sram pins
check-routed:
	ROUTED=$(BUILD)/final.odb $(OPENROAD) scripts/check_routed.tcl

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

scan-shift:
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh

# hand-off views of one revision, from its final database and mode constraints, which the eco revision names itself
# (make handoff HANDOFF_NAME=vdv_eco HANDOFF_FROM=build/eco HANDOFF_FUNC_SDC=...)
.PHONY: handoff
HANDOFF_NAME ?= vdv
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DIR ?= build/handoff/$(HANDOFF_NAME)
HANDOFF_FUNC_SDC ?= flow/constraints/vdv_func.sdc
HANDOFF_CAPTURE_SDC ?= flow/constraints/vdv_capture.sdc
HANDOFF_SHIFT_SDC ?= flow/constraints/vdv_shift.sdc
HANDOFF_CHAINS ?= $(HANDOFF_FROM)/scan_chains.txt
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func capture shift
export HANDOFF_NAME HANDOFF_FROM HANDOFF_DIR

HANDOFF_DB := $(HANDOFF_FROM)/final.odb $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib flow/scripts/settings.tcl
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/vdv_%.spef)
HANDOFF_CONSTRAINTS := flow/constraints/vdv_common.sdc flow/constraints/vdv_interfaces.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,vdv.gds vdv.lef vdv.v vdv_pg.v pin_order.txt scan_chains.txt) \
  $(HANDOFF_SPEF) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/vdv_%.lib) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/vdv_%.sdc)
handoff_run = @mkdir -p $(HANDOFF_DIR)/logs && $(2) $(OPENROAD) $(1) > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }

$(HANDOFF_DIR)/vdv.gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vdv.lef $(HANDOFF_DIR)/vdv.v $(HANDOFF_DIR)/vdv_pg.v &: $(HANDOFF_DB) flow/scripts/handoff_abstract.tcl
	$(call handoff_run,flow/scripts/handoff_abstract.tcl,,abstract)

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_DB) flow/scripts/pin_order.tcl
	$(call handoff_run,flow/scripts/pin_order.tcl,,pin_order)

$(HANDOFF_DIR)/vdv_%.spef: $(HANDOFF_DB) flow/scripts/handoff_spef.tcl flow/scripts/kit_rc.tcl
	$(call handoff_run,flow/scripts/handoff_spef.tcl,HANDOFF_CORNER=$*,spef_$*)

define handoff_mode
$(HANDOFF_DIR)/vdv_$(1).sdc $(HANDOFF_DIR)/vdv_$(1)_ports.rpt &: $(2) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SPEF) flow/scripts/handoff_mode.tcl
	$$(call handoff_run,flow/scripts/handoff_mode.tcl,HANDOFF_MODE=$(1) HANDOFF_SDC=$(2),mode_$(1))
endef
$(eval $(call handoff_mode,func,$(HANDOFF_FUNC_SDC)))
$(eval $(call handoff_mode,capture,$(HANDOFF_CAPTURE_SDC)))
$(eval $(call handoff_mode,shift,$(HANDOFF_SHIFT_SDC)))

$(HANDOFF_DIR)/vdv_%.lib: $(HANDOFF_DIR)/vdv_%.spef $(HANDOFF_DIR)/vdv_func.sdc flow/scripts/handoff_model.tcl
	$(call handoff_run,flow/scripts/handoff_model.tcl,HANDOFF_CORNER=$*,model_$*)

# each view read back: the abstract and models against the database, the netlists linked, the models timed in a top level
$(HANDOFF_DIR)/checks.log: $(HANDOFF_VIEWS) scripts/check_handoff.tcl scripts/check_handoff_netlist.tcl \
  scripts/check_handoff_model.tcl
	$(OPENROAD) scripts/check_handoff.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	NETLIST=$(HANDOFF_DIR)/vdv.v $(OPENROAD) scripts/check_handoff_netlist.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }
	NETLIST=$(HANDOFF_DIR)/vdv_pg.v SUPPLY_PINS=1 $(OPENROAD) scripts/check_handoff_netlist.tcl >> $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	$(OPENROAD) scripts/check_handoff_model.tcl >> $@.new 2>&1 || { cat $@.new; exit 1; }
	grep -E '^(pass|FAIL) ' $@.new
	mv $@.new $@

handoff: $(HANDOFF_DIR)/checks.log

# the whole sign-off of both revisions: the base's layout rebuilt to gds, its hand-off views, the sign-off command and
# the project's own netlist runs, then the eco revision's rounds on that layout, their gds and views and the sign-off
# command on the last round
# (make signoff SIGNOFF_FLAGS=--release applies the release bars to both)
SIGNOFF_FLAGS ?=
# a run writes its figures to runs/signoff.csv, except a release run, which the sign-off command compares with that
# record instead and refuses to give --record
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
.PHONY: signoff signoff-base signoff-eco
# the two revisions' sign-off runs go side by side once the base's layout is built, since each takes over an hour
signoff: final
	$(MAKE) -j2 -k signoff-base signoff-eco

# two runs that record both write runs/signoff.csv, so each holds a lock for its whole run and the second waits
SIGNOFF_LOCK = $(if $(SIGNOFF_RECORD),flock $(BUILD)/signoff-record.lock,)

signoff-base: final
	status=0; \
	$(MAKE) -j3 handoff || status=1; \
	$(SIGNOFF_LOCK) signoff run signoff/vdv.toml -j $(THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) x-after-reset RESET_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) check-routed || status=1; \
	exit $$status

# the eco revision's last round, and the equivalence runs of the rounds before it, since each round is proved on its
# own netlist; the clock tree, scan chains and pins are the base's
ECO_FINAL ?= 2
ECO_EARLIER = $(addprefix eco-equiv-,$(wordlist 2,$(ECO_FINAL),x 1 2))
# the folder is named too, since the base's HANDOFF_DIR reaches the sub-make through the environment
ECO_HANDOFF = HANDOFF_NAME=vdv_eco HANDOFF_DIR=build/handoff/vdv_eco HANDOFF_FROM=$(ECO)/round-$(ECO_FINAL) \
  HANDOFF_FUNC_SDC=flow/constraints/vdv_eco_func.sdc HANDOFF_CHAINS=$(BUILD)/scan_chains.txt
signoff-eco: final
	status=0; \
	$(MAKE) -j3 eco-round-$(ECO_FINAL) eco-gds-$(ECO_FINAL) $(ECO_EARLIER) || status=1; \
	$(MAKE) -j3 handoff $(ECO_HANDOFF) || status=1; \
	$(SIGNOFF_LOCK) signoff run signoff/vdv_eco.toml -D round=$(ECO)/round-$(ECO_FINAL) -j $(THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) \
	  || status=1; \
	exit $$status

# eco revision: timing rounds on the base's routed database, each in a folder of its own
# a round copies its start, runs the routed eco stage with its edits and the base's final stage for fill and netlist,
# extracts each corner with the kit's rules, times every mode at every corner and counts the touched instances against
# the base
.PHONY: eco eco-round-1 eco-round-2 eco-equiv-1 eco-equiv-2 eco-gds-1 eco-gds-2
ECO := build/eco
ROUTE_ECO_SCRIPT ?= flow/scripts/route_eco.tcl
ECO_MODES := func capture shift
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_SDC := flow/constraints/vdv_eco_func.sdc flow/constraints/vdv_capture.sdc flow/constraints/vdv_shift.sdc $(FUNC_SDC)
ECO_STAGE := $(ROUTE_ECO_SCRIPT) flow/scripts/final.tcl flow/scripts/clock_report.tcl flow/scripts/kit_rc.tcl $(STAGE_COMMON) \
  flow/constraints/vdv_eco_func.sdc $(FUNC_SDC)
eco_log = { tail -n 40 $(1); exit 1; }

# the rounds take the base's final database as it stands, by its content
# a missing base is built, but one that exists is never remade from here, because the base's stage scripts may have
# moved on since it was routed and a rebuild would replace the layout that the revision is frozen to
$(ECO)/hash/base.md5: $(if $(wildcard $(BUILD)/final.odb),,$(BUILD)/final.odb) FORCE
	@mkdir -p $(@D)
	@md5sum $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef $(BUILD)/final_typical.spef \
	  > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
ECO_BASE := $(ECO)/hash/base.md5
eco_start = $(if $(filter $(BUILD),$(1)),$(ECO_BASE),$(1)/final.odb)

# the count fails when it passes the limit or finds a clock-tree cell changed
touch_count = mkdir -p $(ECO)/round-$(1)/logs; \
  TOUCH_BASE=$(BUILD)/final.odb TOUCH_ROUND=$(ECO)/round-$(1)/final.odb TOUCH_LIST=$(ECO)/round-$(1)/touched.txt \
  $(OPENROAD) eco/touch_count.tcl > $(ECO)/round-$(1)/logs/touch_count.log 2>&1; \
  status=$$?; grep '^touch count' $(ECO)/round-$(1)/logs/touch_count.log; \
  test $$status -eq 0 || { grep -q '^touch count' $(ECO)/round-$(1)/logs/touch_count.log || \
  tail -n 20 $(ECO)/round-$(1)/logs/touch_count.log; exit 1; }

define eco_round
$(ECO)/round-$(1)/final.odb $(ECO)/round-$(1)/final.v $(ECO)/round-$(1)/final.def $(ECO)/round-$(1)/final_slow.spef \
  $(ECO)/round-$(1)/final_fast.spef $(ECO)/round-$(1)/final_typical.spef &: $(call eco_start,$(2)) $(3) \
  $(ECO_STAGE)
	rm -rf $(ECO)/round-$(1)
	mkdir -p $(ECO)/round-$(1)/logs
	ln -s $(abspath $(VIEWS)) $(ECO)/round-$(1)/views
	cp $(2)/final.odb $(ECO)/round-$(1)/start.odb
	cp $(2)/final_slow.spef $(ECO)/round-$(1)/start_slow.spef
	cp $(2)/final_fast.spef $(ECO)/round-$(1)/start_fast.spef
	cp $(2)/final_typical.spef $(ECO)/round-$(1)/start_typical.spef
	BUILD=$(ECO)/round-$(1) ROUTE_ECO_INPUT=$(ECO)/round-$(1)/start.odb ROUTE_ECO_SPEF=$(ECO)/round-$(1)/start \
	  ROUTE_ECO_EDITS=$(3) ROUTE_ECO_OUTPUT=$(ECO)/round-$(1)/route_eco.odb \
	  $(OPENROAD) $(ROUTE_ECO_SCRIPT) > $(ECO)/round-$(1)/logs/route_eco.log 2>&1 || $$(call eco_log,$(ECO)/round-$(1)/logs/route_eco.log)
	BUILD=$(ECO)/round-$(1) $(OPENROAD) flow/scripts/final.tcl > $(ECO)/round-$(1)/logs/final.log 2>&1 || $$(call eco_log,$(ECO)/round-$(1)/logs/final.log)

$(ECO)/round-$(1)/parasitics/%.spef: $(ECO)/round-$(1)/final.odb eco/extract.tcl flow/scripts/kit_rc.tcl
	mkdir -p $$(@D)
	ECO_DATABASE=$(ECO)/round-$(1)/final.odb ECO_CORNER=$$* ECO_SPEF=$$@ \
	  $(OPENROAD) eco/extract.tcl > $(ECO)/round-$(1)/logs/extract_$$*.log 2>&1 || $$(call eco_log,$(ECO)/round-$(1)/logs/extract_$$*.log)

$(ECO)/round-$(1)/timing/%.txt: $(ECO)/round-$(1)/final.odb $(foreach corner,$(ECO_CORNERS),$(ECO)/round-$(1)/parasitics/$(corner).spef) \
  eco/timing.tcl $(ECO_SDC)
	ECO_DATABASE=$(ECO)/round-$(1)/final.odb ECO_SPEF='$(ECO)/round-$(1)/parasitics/{corner}.spef' ECO_MODE=$$* \
	  ECO_REPORT=$(ECO)/round-$(1)/timing/$$* $(OPENROAD) eco/timing.tcl > $(ECO)/round-$(1)/logs/timing_$$*.log 2>&1 \
	  || $$(call eco_log,$(ECO)/round-$(1)/logs/timing_$$*.log)

$(ECO)/round-$(1)/touch.txt: $(ECO)/round-$(1)/final.odb $(ECO_BASE) eco/touch_count.tcl
	$$(call touch_count,$(1))
	grep '^touch count' $(ECO)/round-$(1)/logs/touch_count.log > $$@

eco-round-$(1): $(foreach mode,$(ECO_MODES),$(ECO)/round-$(1)/timing/$(mode).txt) $(ECO)/round-$(1)/touch.txt
	@grep -h -e 'setup:' -e 'hold:' $(foreach mode,$(ECO_MODES),$(ECO)/round-$(1)/timing/$(mode).txt)

$(ECO)/round-$(1)/final.gds: $(ECO)/round-$(1)/final.def $(VIEWS)/$(SRAM).lef flow/scripts/stream_gds.py
	BUILD=$(ECO)/round-$(1) klayout -b -r flow/scripts/stream_gds.py > $(ECO)/round-$(1)/logs/stream_gds.log 2>&1 \
	  || $$(call eco_log,$(ECO)/round-$(1)/logs/stream_gds.log)

eco-gds-$(1): $(ECO)/round-$(1)/final.gds

# the proofs are run again only when the round's netlist, the rtl or the configuration change
$(eval $(call fingerprint,eco_equiv_$(1),$(ECO)/round-$(1)/final.odb $(BUILD)/synth.v $(RTL) signoff/vdv_eco.toml \
  signoff/vdv_common.toml signoff/vdv.limits.toml signoff/vdv_power.toml))
$(BUILD)/hash/eco_equiv_$(1).md5: $(ECO)/round-$(1)/final.odb $(BUILD)/synth.v
$(ECO)/round-$(1)/equiv.txt: $(BUILD)/hash/eco_equiv_$(1).md5
	signoff run signoff/vdv_eco.toml -D round=$(ECO)/round-$(1) -j $(THREADS) --only equiv,rtl \
	  --out $(ECO)/round-$(1)/signoff-equiv > $(ECO)/round-$(1)/logs/equiv.log 2>&1 || $$(call eco_log,$(ECO)/round-$(1)/logs/equiv.log)
	tail -n 1 $(ECO)/round-$(1)/logs/equiv.log > $$@

eco-equiv-$(1): $(ECO)/round-$(1)/equiv.txt
	@cat $$<
endef

$(eval $(call eco_round,1,$(BUILD),eco/timing_repair.tcl))
$(eval $(call eco_round,2,$(ECO)/round-1,eco/timing_repair.tcl))

eco: eco-round-1

# the count on a round's database as it stands, so that a planted fault is not rebuilt away
ECO_ROUND ?= 1
.PHONY: eco-touch-count
eco-touch-count:
	$(call touch_count,$(ECO_ROUND))
