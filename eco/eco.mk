include tools/tools.mk

FROZEN_DIR ?= build/vsq
REVB_DIR ?= build/vsq_revb
REVB_SDC ?= constraints/vsq_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad

export PLATFORM_DIR

FROZEN_ROOT := $(abspath $(FROZEN_DIR))
REVB_ROOT := $(abspath $(REVB_DIR))
FROZEN_DB := $(FROZEN_ROOT)/13_eco.odb
FROZEN_DEF := $(FROZEN_ROOT)/13_eco.def

# Stamps hold a file's hash and change only with its content, as in the flow, so a
# stage reruns for new content and never for a new date alone.
REVB_HASH_DIR := $(REVB_ROOT)/hash
revb_hashes = $(addprefix $(REVB_HASH_DIR)/,$(addsuffix .sha256,$(1)))
# A further configuration of the same ECO, such as the 1 GHz grade, adds its own
# settings file and cell views.
REVB_SETTINGS ?=
REVB_CELL_VIEWS ?= L SL
REVB_COMMON := flow/platform.tcl flow/settings.tcl tools/pnr_options.tcl $(REVB_SETTINGS)
REVB_STAGE_COMMON := $(REVB_COMMON) flow/stage.tcl tools/frozen_repair.tcl $(REVB_SDC)
REVB_ENV := BUILD_DIR=$(REVB_ROOT) SDC_FILE=$(abspath $(REVB_SDC)) \
  $(if $(REVB_SETTINGS),GRADE_SETTINGS=$(abspath $(REVB_SETTINGS)))
revb_logged = $(1) > $(2) 2>&1 || (tail -20 $(2); false)
revb_timed = start=$$(date +%s) && $(call revb_logged,$(1),$(REVB_ROOT)/$(2).log) && \
  echo "$(2) $$(( $$(date +%s) - $$start ))" >> $(REVB_ROOT)/stage_seconds.txt

.PHONY: revb revb_strip revb_floorplan revb_place revb_dplace revb_cts revb_groute revb_route \
        revb_final revb_eco revb_gds revb_clock_report revb_spare clean_revb FORCE

revb: revb_place revb_cts revb_groute revb_final revb_gds revb_clock_report
revb_strip: $(REVB_ROOT)/1_strip.odb
revb_floorplan: $(REVB_ROOT)/5_grid.odb
revb_place: $(REVB_ROOT)/6_place.odb $(REVB_ROOT)/place.png
revb_dplace: $(REVB_ROOT)/7_dplace.odb
revb_cts: $(REVB_ROOT)/8_cts.odb $(REVB_ROOT)/clock_8_cts_slow.rpt
revb_groute: $(REVB_ROOT)/9_groute.odb $(REVB_ROOT)/groute.png
revb_route: $(REVB_ROOT)/10_route.odb
revb_final: $(REVB_ROOT)/11_final.odb $(REVB_ROOT)/clock_11_final_slow.rpt
revb_eco: $(REVB_ROOT)/13_eco.odb
revb_gds: $(REVB_ROOT)/13_eco.gds
revb_clock_report: $(REVB_ROOT)/clock_13_eco_slow.rpt
revb_spare: $(REVB_ROOT)/14_spare.gds $(REVB_ROOT)/clock_14_spare_slow.rpt

$(REVB_HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# buffers, tree, fill, taps, wiring and grid off the frozen layout
$(REVB_ROOT)/1_strip.odb: $(call revb_hashes,$(FROZEN_DB) eco/strip.tcl $(REVB_COMMON))
	$(call revb_timed,FROZEN_DB=$(FROZEN_DB) $(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/strip.tcl,strip)
	@cat $(REVB_ROOT)/strip.rpt
	$(MAKE) --no-print-directory -f Makefile equiv_revb EQUIV_GOLDEN=$(FROZEN_ROOT)/13_eco.v \
	  EQUIV_REVISED=$(REVB_ROOT)/1_strip.v CHECK_DIR=$(REVB_ROOT)/strip_proof || { rm -f $@; false; }

$(REVB_ROOT)/2_floorplan.odb: $(call revb_hashes,$(REVB_ROOT)/1_strip.odb eco/floorplan.tcl flow/macros.tcl $(REVB_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/floorplan.tcl,floorplan)
	@cat $(REVB_ROOT)/floorplan.rpt

$(REVB_ROOT)/pins.tcl: $(call revb_hashes,$(REVB_ROOT)/2_floorplan.odb $(FROZEN_DEF) eco/pins.py)
	$(PYTHON) eco/pins.py $(FROZEN_DEF) $(REVB_ROOT)/2_floorplan.def > $@.new && mv $@.new $@

$(REVB_ROOT)/3_pins.odb: $(call revb_hashes,$(REVB_ROOT)/2_floorplan.odb $(REVB_ROOT)/pins.tcl flow/pins.tcl $(REVB_COMMON))
	$(call revb_timed,PIN_SCRIPT=$(REVB_ROOT)/pins.tcl $(REVB_ENV) $(PNR) $(PNR_FLAGS) flow/pins.tcl,pins)

$(REVB_ROOT)/4_grid.odb: $(call revb_hashes,$(REVB_ROOT)/3_pins.odb flow/grid.tcl $(REVB_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) flow/grid.tcl,grid)

$(REVB_ROOT)/5_grid.odb: $(call revb_hashes,$(REVB_ROOT)/4_grid.odb eco/stripe_clearance.tcl $(REVB_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/stripe_clearance.tcl,stripe_clearance)

$(REVB_ROOT)/6_place.odb: $(call revb_hashes,$(REVB_ROOT)/5_grid.odb eco/place.tcl tools/frozen_repair.tcl $(REVB_COMMON) $(REVB_SDC))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/place.tcl,place)
	@cat $(REVB_ROOT)/place_summary.rpt

$(REVB_ROOT)/place.png: $(call revb_hashes,$(REVB_ROOT)/6_place.odb flow/picture.tcl)
	$(call revb_logged,$(REVB_ENV) SMALL_PICTURE=$(REVB_ROOT)/place_small.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl,$(REVB_ROOT)/picture.log)

$(REVB_ROOT)/7_dplace.odb: $(call revb_hashes,$(REVB_ROOT)/6_place.odb eco/dplace.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/dplace.tcl,dplace)

$(REVB_ROOT)/8_cts.odb: $(call revb_hashes,$(REVB_ROOT)/7_dplace.odb eco/cts.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/cts.tcl,cts)

$(REVB_ROOT)/9_groute.odb: $(call revb_hashes,$(REVB_ROOT)/8_cts.odb eco/groute.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/groute.tcl,groute)

$(REVB_ROOT)/groute.png: $(call revb_hashes,$(REVB_ROOT)/9_groute.odb flow/route_picture.tcl)
	$(call revb_logged,$(REVB_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/route_picture.tcl,$(REVB_ROOT)/route_picture.log)

# routing and fill take no repair, so the flow's own stages serve
$(REVB_ROOT)/10_route.odb: $(call revb_hashes,$(REVB_ROOT)/9_groute.odb flow/droute.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) flow/droute.tcl,droute)

$(REVB_ROOT)/11_final.odb: $(call revb_hashes,$(REVB_ROOT)/10_route.odb flow/final.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) flow/final.tcl,final)

$(REVB_ROOT)/13_eco.odb: $(call revb_hashes,$(REVB_ROOT)/11_final.odb eco/eco.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/eco.tcl,eco)
	@cat $(REVB_ROOT)/eco_summary.rpt

# spare cells in the free sites of the final layout, every other cell in its place
$(REVB_ROOT)/14_spare.odb: $(call revb_hashes,$(REVB_ROOT)/13_eco.odb flow/spare.tcl flow/spare_plan.tcl flow/threshold_views.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) flow/spare.tcl,spare)
	@cat $(REVB_ROOT)/spare_summary.rpt

REVB_GDS_INPUTS := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach view,$(REVB_CELL_VIEWS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(view)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(foreach view,$(REVB_CELL_VIEWS),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(view)_220121a.gds) \
  --allow-empty 'fake.*' --top vsq

$(REVB_ROOT)/13_eco.gds: $(call revb_hashes,$(REVB_ROOT)/13_eco.odb flow/gds.py)
	$(call revb_timed,$(PYTHON) flow/gds.py $(REVB_GDS_INPUTS) --def $(REVB_ROOT)/13_eco.def $@,eco_gds)

$(REVB_ROOT)/14_spare.gds: $(call revb_hashes,$(REVB_ROOT)/14_spare.odb flow/gds.py)
	$(call revb_timed,$(PYTHON) flow/gds.py $(REVB_GDS_INPUTS) --def $(REVB_ROOT)/14_spare.def $@,spare_gds)

# clock skew and insertion delay, one corner a session
$(REVB_ROOT)/clock_%_slow.rpt $(REVB_ROOT)/clock_%_fast.rpt: $(call revb_hashes,$(REVB_ROOT)/%.odb flow/clock_report.tcl flow/threshold_views.tcl $(REVB_COMMON))
	for corner in slow fast; do \
	  $(call revb_logged,$(REVB_ENV) CLOCK_STAGE=$* CLOCK_CORNER=$$corner $(PNR) $(PNR_FLAGS) flow/clock_report.tcl,$(REVB_ROOT)/clock_$*_$$corner.log) || exit 1; \
	done
	@cat $(REVB_ROOT)/clock_$*_slow.rpt $(REVB_ROOT)/clock_$*_fast.rpt

clean_revb:
	rm -rf $(REVB_ROOT)
