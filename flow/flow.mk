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

export PLATFORM_DIR THREADS
export BUILD_DIR := $(abspath $(BUILD_DIR))

HASH_DIR := $(BUILD_DIR)/hash
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))
FLOW_COMMON := flow/platform.tcl flow/settings.tcl
logged = $(1) > $(2) 2>&1 || (tail -20 $(2); false)

.PHONY: synth floorplan pins grid scan place picture check_floorplan test_check_floorplan \
        clean_synth clean_floorplan clean_place FORCE

synth: $(BUILD_DIR)/synth/vsq.v
floorplan: $(BUILD_DIR)/5_scan.odb
pins: $(BUILD_DIR)/3_pins.odb
grid: $(BUILD_DIR)/4_grid.odb
scan: $(BUILD_DIR)/5_scan.odb
place: $(BUILD_DIR)/6_place.odb $(BUILD_DIR)/place.png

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

$(BUILD_DIR)/6_place.odb: $(call hashes,$(BUILD_DIR)/5_scan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC))
	$(call logged,SDC_FILE=$(abspath $(SDC_FUNC)) $(PNR) $(PNR_FLAGS) flow/place.tcl,$(BUILD_DIR)/place.log)
	@cat $(BUILD_DIR)/place_summary.rpt

$(BUILD_DIR)/place.png: $(call hashes,$(BUILD_DIR)/6_place.odb flow/picture.tcl)
	$(call logged,SMALL_PICTURE=$(abspath $(SMALL_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl,$(BUILD_DIR)/picture.log)

check_floorplan: $(BUILD_DIR)/6_place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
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
