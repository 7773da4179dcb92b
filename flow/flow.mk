include tools/tools.mk

DESIGN ?= vsq
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TOP_RTL ?= rtl/vsq.sv
SDC_FUNC ?= constraints/vsq_func.sdc
SDC_SHIFT ?= constraints/vsq_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
SMALL_PICTURE ?= doc/vsq_place.png

# a derivative's own settings, read after the common ones
DESIGN_SETTINGS ?=
# the database that global placement starts from
PLACE_START ?= 5_scan

export PLATFORM_DIR THREADS DESIGN_SETTINGS PLACE_START
export BUILD_DIR := $(abspath $(BUILD_DIR))

HASH_DIR := $(BUILD_DIR)/hash
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))
FLOW_COMMON := flow/platform.tcl flow/settings.tcl tools/pnr_options.tcl $(DESIGN_SETTINGS)
logged = $(1) > $(2) 2>&1 || (tail -20 $(2); false)
# a stage's wall time goes to stage_seconds.txt beside its database
timed = start=$$(date +%s) && $(call logged,$(1),$(BUILD_DIR)/$(2).log) && \
  echo "$(2) $$(( $$(date +%s) - $$start ))" >> $(BUILD_DIR)/stage_seconds.txt
STAGE_COMMON := $(FLOW_COMMON) flow/stage.tcl $(SDC_FUNC)
FUNC_SDC := SDC_FILE=$(abspath $(SDC_FUNC))
HANDOFF_DIR := $(BUILD_DIR)/handoff
FINAL_STAGE ?= 14_spare

.PHONY: synth floorplan pins grid scan place picture check_floorplan test_check_floorplan \
        dplace cts groute route final gds eco spare views clock_report named_paths path_classes hold_buffers \
        clean_synth clean_floorplan clean_place clean_route FORCE

synth: $(BUILD_DIR)/synth/vsq.v
floorplan: $(BUILD_DIR)/5_scan.odb
pins: $(BUILD_DIR)/3_pins.odb
grid: $(BUILD_DIR)/4_grid.odb
scan: $(BUILD_DIR)/5_scan.odb
place: $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/place.png
dplace: $(BUILD_DIR)/7_dplace.odb
cts: $(BUILD_DIR)/8_cts.odb $(BUILD_DIR)/clock_8_cts_slow.rpt $(BUILD_DIR)/clock_8_cts_fast.rpt
groute: $(BUILD_DIR)/9_groute.odb $(BUILD_DIR)/groute.png
route: $(BUILD_DIR)/10_route.odb
final: $(BUILD_DIR)/11_final.odb $(BUILD_DIR)/clock_11_final_slow.rpt $(BUILD_DIR)/clock_11_final_fast.rpt
gds: $(BUILD_DIR)/11_final.gds
eco: $(BUILD_DIR)/13_eco.gds $(BUILD_DIR)/clock_13_eco_slow.rpt $(BUILD_DIR)/clock_13_eco_fast.rpt
spare: $(BUILD_DIR)/14_spare.gds $(BUILD_DIR)/clock_14_spare_slow.rpt $(BUILD_DIR)/clock_14_spare_fast.rpt

# A stamp holds a file's hash and is rewritten only when that changes, so a stage
# reruns for a change of content and never for a new date alone.
$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/synth/vsq.v: $(BUILD_DIR)/rtl.f $(call hashes,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC))
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call logged,$(SYNTH) $(SYNTH_SCRIPT) $(@D) $(BUILD_DIR)/rtl.f $(SDC_FUNC),$(@D)/synth.log)

$(BUILD_DIR)/2_floorplan.odb: $(call hashes,$(BUILD_DIR)/synth/vsq.v flow/floorplan.tcl flow/macros.tcl $(FLOW_COMMON) $(SDC_FUNC))
	$(call logged,NETLIST=$(BUILD_DIR)/synth/vsq.v SDC_FILE=$(abspath $(SDC_FUNC)) \
	  $(PNR) $(PNR_FLAGS) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.log)

$(BUILD_DIR)/pins.tcl: $(call hashes,$(BUILD_DIR)/2_floorplan.odb $(TOP_RTL) flow/pins.py flow/defread.py)
	$(PYTHON) flow/pins.py $(BUILD_DIR)/2_floorplan.def $(TOP_RTL) > $@.new && mv $@.new $@

$(BUILD_DIR)/3_pins.odb: $(call hashes,$(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/pins.tcl flow/pins.tcl $(FLOW_COMMON))
	$(call logged,PIN_SCRIPT=$(BUILD_DIR)/pins.tcl $(PNR) $(PNR_FLAGS) flow/pins.tcl,$(BUILD_DIR)/pins.log)

$(BUILD_DIR)/4_grid.odb: $(call hashes,$(BUILD_DIR)/3_pins.odb flow/grid.tcl $(FLOW_COMMON))
	$(call logged,$(PNR) $(PNR_FLAGS) flow/grid.tcl,$(BUILD_DIR)/grid.log)

$(BUILD_DIR)/5_scan.odb: $(call hashes,$(BUILD_DIR)/4_grid.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(call logged,$(PNR) $(PNR_FLAGS) flow/scan_swap.tcl,$(BUILD_DIR)/scan.log)

# spare cells laid in ahead of the logic, for a layout planned with them
$(BUILD_DIR)/5_spare.odb: $(call hashes,$(BUILD_DIR)/5_scan.odb flow/spare_first.tcl flow/spare_plan.tcl $(FLOW_COMMON))
	$(call logged,$(PNR) $(PNR_FLAGS) flow/spare_first.tcl,$(BUILD_DIR)/spare_first.log)
	@cat $(BUILD_DIR)/spare_first.rpt

$(BUILD_DIR)/6_place.odb: $(call hashes,$(BUILD_DIR)/$(PLACE_START).odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC))
	$(call logged,SDC_FILE=$(abspath $(SDC_FUNC)) $(PNR) $(PNR_FLAGS) flow/place.tcl,$(BUILD_DIR)/place.log)
	@cat $(BUILD_DIR)/place_summary.rpt

$(BUILD_DIR)/place.png: $(call hashes,$(BUILD_DIR)/6_place.odb flow/picture.tcl)
	$(call logged,SMALL_PICTURE=$(abspath $(SMALL_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl,$(BUILD_DIR)/picture.log)

$(BUILD_DIR)/7_dplace.odb: $(call hashes,$(BUILD_DIR)/6_place.odb flow/dplace.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/dplace.tcl,dplace)

$(BUILD_DIR)/8_cts.odb: $(call hashes,$(BUILD_DIR)/7_dplace.odb flow/cts.tcl flow/gate_feeds.tcl flow/scan_reorder.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/cts.tcl,cts)

$(BUILD_DIR)/9_groute.odb: $(call hashes,$(BUILD_DIR)/8_cts.odb flow/groute.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/groute.tcl,groute)

# layout and congestion after global route, to be looked at before detailed routing
$(BUILD_DIR)/groute.png: $(call hashes,$(BUILD_DIR)/9_groute.odb flow/route_picture.tcl)
	$(call logged,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/route_picture.tcl,$(BUILD_DIR)/route_picture.log)

$(BUILD_DIR)/10_route.odb: $(call hashes,$(BUILD_DIR)/9_groute.odb flow/droute.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/droute.tcl,droute)

$(BUILD_DIR)/11_final.odb: $(call hashes,$(BUILD_DIR)/10_route.odb flow/final.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/final.tcl,final)

$(BUILD_DIR)/13_eco.odb: $(call hashes,$(BUILD_DIR)/11_final.odb flow/eco.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/eco.tcl,eco)

# spare cells in the free sites of the final layout, every other cell in its place
$(BUILD_DIR)/14_spare.odb: $(call hashes,$(BUILD_DIR)/13_eco.odb flow/spare.tcl flow/spare_plan.tcl flow/threshold_views.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) flow/spare.tcl,spare)
	@cat $(BUILD_DIR)/spare_summary.rpt

# Each layout is streamed by KLayout from its DEF. The register files have no layout in
# the kit, so their cells are allowed to stay empty.
GDS_INPUTS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  --allow-empty 'fake.*' --top $(DESIGN)

$(BUILD_DIR)/11_final.gds: $(call hashes,$(BUILD_DIR)/11_final.odb flow/gds.py)
	$(call timed,$(PYTHON) flow/gds.py $(GDS_INPUTS) --def $(BUILD_DIR)/11_final.def $@,gds)

$(BUILD_DIR)/13_eco.gds: $(call hashes,$(BUILD_DIR)/13_eco.odb flow/gds.py)
	$(call timed,$(PYTHON) flow/gds.py $(GDS_INPUTS) --def $(BUILD_DIR)/13_eco.def $@,eco_gds)

$(BUILD_DIR)/14_spare.gds: $(call hashes,$(BUILD_DIR)/14_spare.odb flow/gds.py)
	$(call timed,$(PYTHON) flow/gds.py $(GDS_INPUTS) --def $(BUILD_DIR)/14_spare.def $@,spare_gds)

# clock skew and insertion delay, one corner a session
$(BUILD_DIR)/clock_%_slow.rpt $(BUILD_DIR)/clock_%_fast.rpt: $(call hashes,$(BUILD_DIR)/%.odb flow/clock_report.tcl flow/threshold_views.tcl $(FLOW_COMMON))
	for corner in slow fast; do \
	  $(call logged,$(FUNC_SDC) CLOCK_STAGE=$* CLOCK_CORNER=$$corner $(PNR) $(PNR_FLAGS) flow/clock_report.tcl,$(BUILD_DIR)/clock_$*_$$corner.log) || exit 1; \
	done
	@cat $(BUILD_DIR)/clock_$*_slow.rpt $(BUILD_DIR)/clock_$*_fast.rpt

clock_report: $(BUILD_DIR)/clock_$(FINAL_STAGE)_slow.rpt

# worst setup path of each named group of registers on a final layout (runs t7 to t11);
# it builds nothing, so BUILD_DIR may name revision B's folder too
named_paths: flow/named_paths.tcl
	@test -f $(BUILD_DIR)/$(FINAL_STAGE).odb || { echo "named_paths: FAIL, no $(BUILD_DIR)/$(FINAL_STAGE).odb"; exit 1; }
	$(call logged,$(FUNC_SDC) PATHS_STAGE=$(FINAL_STAGE) $(PNR) $(PNR_FLAGS) flow/named_paths.tcl,$(BUILD_DIR)/named_paths.log)
	cat $(BUILD_DIR)/named_paths_$(FINAL_STAGE).rpt

# worst setup path of each class (load-query search, coalescer, sequencer, store queue,
# ports) on one stage's layout; it builds nothing, so BUILD_DIR may name another folder
PATHS_STAGE ?= $(FINAL_STAGE)
path_classes: flow/path_classes.tcl
	@test -f $(BUILD_DIR)/$(PATHS_STAGE).odb || { echo "path_classes: FAIL, no $(BUILD_DIR)/$(PATHS_STAGE).odb"; exit 1; }
	$(call logged,$(FUNC_SDC) PATHS_STAGE=$(PATHS_STAGE) $(PNR) $(PNR_FLAGS) flow/path_classes.tcl,$(BUILD_DIR)/path_classes.log)
	cat $(BUILD_DIR)/path_classes_$(PATHS_STAGE).rpt

# Hand-off views of the final layout, by the rules that build them for either revision
# from its final files alone.
views: $(BUILD_DIR)/$(FINAL_STAGE).gds
	$(MAKE) -f flow/handoff.mk views REVISION=a BUILD_DIR=$(BUILD_DIR)

check_floorplan: $(BUILD_DIR)/6_place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl $(if $(DESIGN_SETTINGS),--settings $(DESIGN_SETTINGS)) \
	  --floorplan $(BUILD_DIR)/2_floorplan.def --placed $(BUILD_DIR)/6_place.def

# The hand-written case breaks several targets, so the check must fail on it, and by
# its own verdict rather than a crash.
test_check_floorplan:
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --floorplan tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def > $(BUILD_DIR)/check_bad.txt 2>&1; then \
	  echo "the floorplan check passed tests/cases/floorplan_bad.def"; false; \
	else \
	  grep 'floorplan checks failed' $(BUILD_DIR)/check_bad.txt; \
	fi

clean_synth:
	rm -rf $(BUILD_DIR)/synth
clean_floorplan:
	rm -f $(BUILD_DIR)/[2-5]_*.odb $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/pins.tcl
clean_place:
	rm -f $(BUILD_DIR)/6_place.* $(BUILD_DIR)/place*
clean_route:
	rm -rf $(BUILD_DIR)/[7-9]_* $(BUILD_DIR)/1[0-3]_* $(BUILD_DIR)/clock_* $(HANDOFF_DIR)

# the routed layout for the README
LAYOUT_PICTURE ?= doc/vsq_layout.png
layout_picture: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/layout_picture.tcl
	$(call logged,PICTURE_STAGE=$(FINAL_STAGE) LAYOUT_PICTURE=$(abspath $(LAYOUT_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/layout_picture.tcl,$(BUILD_DIR)/layout_picture.log)

# the load-query search's worst path and the query registers' fan-out on one stage
search_path: flow/search_path.tcl
	@test -f $(BUILD_DIR)/$(PATHS_STAGE).odb || { echo "search_path: FAIL, no $(BUILD_DIR)/$(PATHS_STAGE).odb"; exit 1; }
	$(call logged,$(FUNC_SDC) PATHS_STAGE=$(PATHS_STAGE) $(PNR) $(PNR_FLAGS) flow/search_path.tcl,$(BUILD_DIR)/search_path.log)
	cat $(BUILD_DIR)/search_path_$(PATHS_STAGE).rpt

# hold buffers of one stage by the pins that they serve
HOLD_STAGE ?= $(FINAL_STAGE)
hold_buffers: flow/hold_buffers.tcl
	@test -f $(BUILD_DIR)/$(HOLD_STAGE).odb || { echo "hold_buffers: FAIL, no $(BUILD_DIR)/$(HOLD_STAGE).odb"; exit 1; }
	$(call logged,HOLD_STAGE=$(HOLD_STAGE) $(PNR) $(PNR_FLAGS) flow/hold_buffers.tcl,$(BUILD_DIR)/hold_buffers.log)
	cat $(BUILD_DIR)/hold_buffers_$(HOLD_STAGE).rpt

# The placement stage's reading of the worst search path against the later stages' on the
# same placed database (review row F3): the path is found with the later stages' loading,
# then read as the placement stage loads.
READING_STAGE ?= 6_place
READING_ENV = $(FUNC_SDC) READING_STAGE=$(READING_STAGE)
place_reading: flow/place_reading.tcl flow/compare_reading.py
	@test -f $(BUILD_DIR)/$(READING_STAGE).odb || { echo "place_reading: FAIL, no $(BUILD_DIR)/$(READING_STAGE).odb"; exit 1; }
	$(call logged,$(READING_ENV) READING_LOADER=stage $(PNR) $(PNR_FLAGS) flow/place_reading.tcl,$(BUILD_DIR)/place_reading_stage.log)
	from=$$(sed -n '1s/.* cells \([^ ]*\) to .*/\1/p' $(BUILD_DIR)/place_reading_$(READING_STAGE)_stage.rpt); \
	to=$$(sed -n '1s/.* to \([^ ]*\)$$/\1/p' $(BUILD_DIR)/place_reading_$(READING_STAGE)_stage.rpt); \
	$(call logged,$(READING_ENV) READING_LOADER=flow READING_FROM="$$from" READING_TO="$$to" \
	  $(PNR) $(PNR_FLAGS) flow/place_reading.tcl,$(BUILD_DIR)/place_reading_flow.log)
	$(PYTHON) flow/compare_reading.py $(BUILD_DIR)/place_reading_$(READING_STAGE)_flow.rpt \
	  $(BUILD_DIR)/place_reading_$(READING_STAGE)_stage.rpt

# Revision A keeps the placement setting of releases 1.0 to 1.4, so its placed database
# must fail the comparison.
test_place_reading: flow/place_reading.tcl flow/compare_reading.py
	@if $(MAKE) --no-print-directory -f Makefile place_reading BUILD_DIR=build/vsq > $(BUILD_DIR)/place_reading_old.log 2>&1; then \
	  cat $(BUILD_DIR)/place_reading_old.log; echo "place_reading passed revision A's placement"; false; fi
	@grep '^compare_reading: FAIL, [0-9]* figures differ' $(BUILD_DIR)/place_reading_old.log || \
	  { tail -5 $(BUILD_DIR)/place_reading_old.log; echo "place_reading failed without its own verdict"; false; }
	@echo "test_place_reading: PASS"
