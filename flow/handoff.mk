include tools/tools.mk

# The hand-off reads only the final files of one build folder and never names a stage
# rule, so revision A's flow cannot run on revision B's folder. Run it as its own make:
# make -f flow/handoff.mk REVISION=b
REVISION ?= a
ifeq ($(REVISION),a)
BUILD_DIR := build/vsq
SIGNOFF_CONFIG := signoff/vsq.toml
PIN_REFERENCE := doc/pin_order_a.txt
else ifeq ($(REVISION),b)
BUILD_DIR := build/vsq_revb
SIGNOFF_CONFIG := signoff/vsq_revb.toml
PIN_REFERENCE := doc/pin_order_b.txt
else ifeq ($(REVISION),1ghz)
BUILD_DIR := build/vsq_1ghz
SIGNOFF_CONFIG := signoff/vsq_1ghz.toml
SDC_FUNC := constraints/vsq_1ghz_func.sdc
GRADE_SETTINGS := grade/settings.tcl
PIN_REFERENCE := doc/pin_order_b.txt
else ifeq ($(REVISION),vsq48)
BUILD_DIR := build/vsq48
SIGNOFF_CONFIG := signoff/vsq48.toml
DESIGN_SETTINGS := vsq48/settings.tcl
PIN_REFERENCE := doc/pin_order_vsq48.txt
else
$(error REVISION is a, b, 1ghz or vsq48, not '$(REVISION)')
endif

# METAL=m1 or m2 hands off the revision's metal fix, from its own stage, configuration and folder.
METAL ?=
ifeq ($(METAL),m1)
SIGNOFF_CONFIG := $(basename $(SIGNOFF_CONFIG))_m1.toml
FINAL_STAGE := 15_m1
HANDOFF_DIR := $(BUILD_DIR)/handoff_m1
VIEW_WORK := $(BUILD_DIR)/views_m1
else ifeq ($(METAL)$(REVISION),m2vsq48)
SIGNOFF_CONFIG := signoff/vsq48_m2.toml
FINAL_STAGE := 14_m2
HANDOFF_DIR := $(BUILD_DIR)/handoff_m2
VIEW_WORK := $(BUILD_DIR)/views_m2
else ifeq ($(METAL),m2)
SIGNOFF_CONFIG := $(basename $(SIGNOFF_CONFIG))_m2.toml
FINAL_STAGE := 16_m2
HANDOFF_DIR := $(BUILD_DIR)/handoff_m2
VIEW_WORK := $(BUILD_DIR)/views_m2
else ifeq ($(METAL)$(REVISION),vsq48)
FINAL_STAGE := 13_eco
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_WORK := $(BUILD_DIR)/views
else ifeq ($(METAL),)
FINAL_STAGE := 14_spare
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_WORK := $(BUILD_DIR)/views
else
$(error METAL is m1, m2 or empty, not '$(METAL)')
endif

# The sign-off writes its report under the name given ahead of the configuration's first
# table, or else under the file's name. Where make signoff kept an earlier run's sign-off
# for an unchanged layout, the report of make release stands in.
SIGNOFF_NAME := $(or $(shell awk -F'"' '/^\[/ {exit} /^name *=/ {print $$2}' $(SIGNOFF_CONFIG) 2>/dev/null),$(basename $(notdir $(SIGNOFF_CONFIG))))
SIGNOFF_REPORT := $(firstword $(wildcard build/signoff/$(SIGNOFF_NAME)/report.json build/release/$(SIGNOFF_NAME)/report.json) \
  build/signoff/$(SIGNOFF_NAME)/report.json)

FINAL := $(BUILD_DIR)/$(FINAL_STAGE)
PIN_ORDER := doc/pin_order_$(REVISION).txt
SDC_FUNC ?= constraints/vsq_func.sdc
SDC_SHIFT ?= constraints/vsq_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
CORNERS := slow typ fast

VIEWS := $(addprefix $(HANDOFF_DIR)/,vsq.gds vsq.lef vsq.v vsq_func.sdc vsq_shift.sdc \
  $(foreach corner,$(CORNERS),vsq_$(corner).lib vsq_$(corner).spef))
VIEW_ENV := BUILD_DIR=$(abspath $(BUILD_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STAGE=$(FINAL_STAGE) \
  VIEW_DIR=$(abspath $(HANDOFF_DIR)) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS))) \
  $(if $(DESIGN_SETTINGS),DESIGN_SETTINGS=$(abspath $(DESIGN_SETTINGS)))
logged = $(1) > $(2) 2>&1 || (tail -20 $(2); false)

.PHONY: handoff views pin_order test_pin_order
.DELETE_ON_ERROR:

handoff: $(HANDOFF_DIR)/signoff_report.json $(VIEWS) $(HANDOFF_DIR)/vsq_pin_order.txt
views: $(VIEWS)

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

$(HANDOFF_DIR)/vsq.lef: $(FINAL).odb flow/abstract.tcl flow/platform.tcl flow/settings.tcl $(GRADE_SETTINGS) $(DESIGN_SETTINGS)
	@mkdir -p $(@D) $(VIEW_WORK)
	$(call logged,$(VIEW_ENV) $(PNR) $(PNR_FLAGS) flow/abstract.tcl,$(VIEW_WORK)/lef.log)

# The timing views take the functional SDC without its driving cell, whose delay would
# otherwise be counted into every arc from an input.
$(VIEW_WORK)/views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# one session a corner
$(HANDOFF_DIR)/vsq_%.lib: $(FINAL).odb $(FINAL).spef $(VIEW_WORK)/views.sdc flow/timing_model.tcl flow/threshold_views.tcl \
    flow/platform.tcl flow/settings.tcl $(GRADE_SETTINGS) $(DESIGN_SETTINGS)
	@mkdir -p $(@D)
	$(call logged,$(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEW_WORK)/views.sdc) \
	  $(PNR) $(PNR_FLAGS) flow/timing_model.tcl,$(VIEW_WORK)/lib_$*.log)

same_pin_order = diff -I '^\# generated by flow/pin_order.py from ' $(1) $(2)

# Every hand-off's pin order must equal the committed one of its outline: revision A's,
# revision B's for revision B and the grade, which is a drop-in for it, or the
# derivative's own. The files differ only in the title line, which names the DEF that
# each was written from.
$(HANDOFF_DIR)/vsq_pin_order.txt: $(FINAL).def flow/pin_order.py flow/defread.py $(PIN_REFERENCE)
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py $< -o $@
	$(call same_pin_order,$@,$(PIN_REFERENCE)) \
	  || { echo "the pin order of $(FINAL).def differs from $(PIN_REFERENCE)"; rm -f $@; false; }
	@echo "pin order: equal to $(PIN_REFERENCE)"

# make pin_order rewrites the committed file of revision A or B from its final layout. It
# is no file rule, so that the hand-off compares against the file as committed.
pin_order: $(FINAL).def flow/pin_order.py flow/defread.py
	@test "$(REVISION)" != 1ghz || { echo "pin_order: the grade keeps revision B's pin order"; false; }
	$(PYTHON) flow/pin_order.py $< -o $(PIN_ORDER)

# Each hand-written case must be refused by the script's own verdict for its own fault,
# not by a crash or a missing file.
refused = if message=$$($(PYTHON) flow/pin_order.py $(1) 2>&1 >/dev/null); then \
  echo "the pin order was written from $(1)"; exit 1; fi; \
  echo "$$message" | grep '^pin_order: .*$(2)' || { echo "$$message"; exit 1; }

test_pin_order:
	@$(call refused,tests/cases/pin_order_no_pins.def,no PINS section)
	@$(call refused,tests/cases/pin_order_off_edge.def,lies on no edge)
	@mkdir -p build/checks
	sed -f tests/cases/pin_order_swap.sed doc/pin_order_b.txt > build/checks/pin_order_swapped.txt
	@if $(call same_pin_order,build/checks/pin_order_swapped.txt,doc/pin_order_b.txt) > /dev/null; then \
	  echo "two swapped pins passed as revision B's pin order"; exit 1; fi
	@echo "test_pin_order: PASS, both cases were refused and the swapped pins were found"
