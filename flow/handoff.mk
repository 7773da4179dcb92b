include tools/tools.mk

# The hand-off reads only the final files of one build folder and never names a stage
# rule, so revision A's flow cannot run on revision B's folder. Run it as its own make:
# make -f flow/handoff.mk REVISION=b
REVISION ?= a
ifeq ($(REVISION),a)
BUILD_DIR := build/vsq
SIGNOFF_CONFIG := signoff/vsq.toml
else ifeq ($(REVISION),b)
BUILD_DIR := build/vsq_revb
SIGNOFF_CONFIG := signoff/vsq_revb.toml
else ifeq ($(REVISION),1ghz)
BUILD_DIR := build/vsq_1ghz
SIGNOFF_CONFIG := signoff/vsq_1ghz.toml
SDC_FUNC := constraints/vsq_1ghz_func.sdc
GRADE_SETTINGS := grade/settings.tcl
else
$(error REVISION is a, b or 1ghz, not '$(REVISION)')
endif

# The sign-off writes its report under the name given ahead of the configuration's first
# table, or else under the file's name.
SIGNOFF_NAME := $(or $(shell awk -F'"' '/^\[/ {exit} /^name *=/ {print $$2}' $(SIGNOFF_CONFIG) 2>/dev/null),$(basename $(notdir $(SIGNOFF_CONFIG))))
SIGNOFF_REPORT := build/signoff/$(SIGNOFF_NAME)/report.json

FINAL_STAGE := 13_eco
FINAL := $(BUILD_DIR)/$(FINAL_STAGE)
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_WORK := $(BUILD_DIR)/views
PIN_ORDER := doc/pin_order_$(REVISION).txt
SDC_FUNC ?= constraints/vsq_func.sdc
SDC_SHIFT ?= constraints/vsq_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
CORNERS := slow typ fast

VIEWS := $(addprefix $(HANDOFF_DIR)/,vsq.gds vsq.lef vsq.v vsq_func.sdc vsq_shift.sdc \
  $(foreach corner,$(CORNERS),vsq_$(corner).lib vsq_$(corner).spef))
VIEW_ENV := BUILD_DIR=$(abspath $(BUILD_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STAGE=$(FINAL_STAGE) \
  VIEW_DIR=$(abspath $(HANDOFF_DIR)) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS)))
logged = $(1) > $(2) 2>&1 || (tail -20 $(2); false)

.PHONY: handoff views pin_order test_pin_order
.DELETE_ON_ERROR:

handoff: $(HANDOFF_DIR)/signoff_report.json $(VIEWS) $(HANDOFF_DIR)/vsq_pin_order.txt
views: $(VIEWS)
pin_order: $(PIN_ORDER)

# final files of the layout
$(FINAL).gds $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef:
	@echo "$@ is missing: revision $(REVISION) has no finished layout in $(BUILD_DIR)"; false

$(SIGNOFF_REPORT):
	@echo "$@ is missing: revision $(REVISION) has no sign-off report from $(SIGNOFF_CONFIG)"; false

$(HANDOFF_DIR)/signoff_report.json: $(SIGNOFF_REPORT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vsq.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vsq.v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(HANDOFF_DIR)/vsq_%.spef: $(FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vsq_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vsq_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vsq.lef: $(FINAL).odb flow/abstract.tcl flow/platform.tcl flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(@D) $(VIEW_WORK)
	$(call logged,$(VIEW_ENV) $(PNR) $(PNR_FLAGS) flow/abstract.tcl,$(VIEW_WORK)/lef.log)

# The timing views take the functional SDC without its driving cell, whose delay would
# otherwise be counted into every arc from an input.
$(VIEW_WORK)/views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# one session a corner
$(HANDOFF_DIR)/vsq_%.lib: $(FINAL).odb $(FINAL).spef $(VIEW_WORK)/views.sdc flow/timing_model.tcl \
    flow/platform.tcl flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	$(call logged,$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEW_WORK)/views.sdc) \
	  $(PNR) $(PNR_FLAGS) flow/timing_model.tcl,$(VIEW_WORK)/lib_$*.log)

ifeq ($(REVISION),1ghz)
# The grade is a drop-in for revision B, so its pin order must be revision B's.
$(HANDOFF_DIR)/vsq_pin_order.txt: $(FINAL).def flow/pin_order.py flow/defread.py doc/pin_order_b.txt
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py $< -o $@
	cmp $@ doc/pin_order_b.txt || { echo "the grade's pin order differs from doc/pin_order_b.txt"; rm -f $@; false; }
else
$(PIN_ORDER): $(FINAL).def flow/pin_order.py flow/defread.py
	$(PYTHON) flow/pin_order.py $< -o $@

$(HANDOFF_DIR)/vsq_pin_order.txt: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@
endif

# Each hand-written case must be refused by the script's own verdict for its own fault,
# not by a crash or a missing file.
refused = if message=$$($(PYTHON) flow/pin_order.py $(1) 2>&1 >/dev/null); then \
  echo "the pin order was written from $(1)"; exit 1; fi; \
  echo "$$message" | grep '^pin_order: .*$(2)' || { echo "$$message"; exit 1; }

test_pin_order:
	@$(call refused,tests/cases/pin_order_no_pins.def,no PINS section)
	@$(call refused,tests/cases/pin_order_off_edge.def,lies on no edge)
	@echo "test_pin_order: PASS, both cases were refused"
