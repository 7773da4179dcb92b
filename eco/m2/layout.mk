# Release 1.7's metal revisions fix E3, E4 and E5 on the spare cells of each layout that
# ships: revision A, B and the grade on top of release 1.4's metal fix (15_m1), and the
# derivative on its routed repair (13_eco). Revision A's and the derivative's folders are
# built by the flow's rules and stamps, revision B's and the grade's by those of the ECO.
M2_START ?= 15_m1
M2_STAGE ?= 16_m2
M2_REFERENCE ?= $(M2_SYNTH_DIR)/vsq.v
M2_FIX_INPUTS := eco/m2/fix.py eco/m1/fix.py eco/m1/netlist.py eco/m1/def_edit.py flow/spare_plan.tcl
M2_ENV = M2_START=$(M2_START) M2_STAGE=$(M2_STAGE)

m2_fix = PYTHONHASHSEED=0 $(PYTHON) eco/m2/fix.py --def $(1)/$(M2_START).def --verilog $(1)/$(M2_START).v \
  --reference $(M2_REFERENCE) $(addprefix --liberty ,$(M1_LIBS)) $(addprefix --lef ,$(M1_LEFS)) \
  --plan flow/spare_plan.tcl --slack $(1)/m2_slack.txt --out-def $(1)/m2_edit.def --out-verilog $(1)/m2_edit.v \
  --report $(1)/m2_fix.rpt --nets $(1)/m2_nets.txt --avoid $(1)/m2_avoid.txt --slew $(1)/m2_slew.txt

m2_compare = $(PYTHON) eco/m1/compare.py --base $(1)/$(M2_START).def --fixed $(1)/$(M2_STAGE).def \
  --nets $(1)/m2_nets.txt --report $(1)/m2_layers.rpt

.PHONY: m2_layout m2_a m2_b m2_grade revb_m2

m2_layout: $(BUILD_DIR)/$(M2_STAGE).gds $(BUILD_DIR)/clock_$(M2_STAGE)_slow.rpt
m2_a: m2_synth
	$(MAKE) --no-print-directory m2_layout
m2_b: m2_synth
	$(MAKE) --no-print-directory revb_m2
revb_m2: $(REVB_ROOT)/$(M2_STAGE).gds $(REVB_ROOT)/clock_$(M2_STAGE)_slow.rpt
m2_grade: m2_synth
	$(GRADE_MAKE) revb_m2

# revision A and the derivative

$(BUILD_DIR)/m2_slack.txt: $(call hashes,$(BUILD_DIR)/$(M2_START).odb eco/m2/slack.tcl flow/threshold_views.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(M2_ENV) $(PNR) $(PNR_FLAGS) eco/m2/slack.tcl,m2_slack)

# The route must leave every net outside the fix as the start has it, so a layout that
# differs elsewhere is taken back. A spare whose output pin the held wiring shuts in is
# given up, and the fix is made again without it.
$(BUILD_DIR)/$(M2_STAGE).odb: $(call hashes,$(BUILD_DIR)/$(M2_START).odb $(BUILD_DIR)/m2_slack.txt $(M2_REFERENCE) $(M2_FIX_INPUTS) eco/m2/route.tcl eco/m1/compare.py flow/threshold_views.tcl $(STAGE_COMMON))
	$(call m2_fix_route,$(BUILD_DIR),$(call timed,$(call m2_fix,$(BUILD_DIR)),m2_fix),$(FUNC_SDC) $(M2_ENV) $(PNR) $(PNR_FLAGS) eco/m2/route.tcl,timed)

$(BUILD_DIR)/$(M2_STAGE).gds: $(call hashes,$(BUILD_DIR)/$(M2_STAGE).odb flow/gds.py)
	$(call timed,$(PYTHON) flow/gds.py $(M1_GDS_INPUTS) --def $(BUILD_DIR)/$(M2_STAGE).def $@,m2_gds)

# revision B, and the grade through GRADE_MAKE

$(REVB_ROOT)/m2_slack.txt: $(call revb_hashes,$(REVB_ROOT)/$(M2_START).odb eco/m2/slack.tcl flow/threshold_views.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(M2_ENV) $(PNR) $(PNR_FLAGS) eco/m2/slack.tcl,m2_slack)

$(REVB_ROOT)/$(M2_STAGE).odb: $(call revb_hashes,$(REVB_ROOT)/$(M2_START).odb $(REVB_ROOT)/m2_slack.txt $(M2_REFERENCE) $(M2_FIX_INPUTS) eco/m2/route.tcl eco/m1/compare.py flow/threshold_views.tcl $(REVB_STAGE_COMMON))
	$(call m2_fix_route,$(REVB_ROOT),$(call revb_timed,$(call m2_fix,$(REVB_ROOT)),m2_fix),$(REVB_ENV) $(M2_ENV) $(PNR) $(PNR_FLAGS) eco/m2/route.tcl,revb_timed)

$(REVB_ROOT)/$(M2_STAGE).gds: $(call revb_hashes,$(REVB_ROOT)/$(M2_STAGE).odb flow/gds.py)
	$(call revb_timed,$(PYTHON) flow/gds.py $(M1_GDS_INPUTS) --def $(REVB_ROOT)/$(M2_STAGE).def $@,m2_gds)

# Each metal revision's netlist against the mended RTL, with the hints of its synthesis.
M2_EQUIV = $(MAKE) --no-print-directory equiv SYNTH_STAGES=$(M2_SYNTH_DIR)/stages RTL_FILES="$(M2_RTL_FILES)"

.PHONY: m2_equiv_a m2_equiv_b m2_equiv_grade

m2_equiv_a: $(M2_SYNTH_DIR)/vsq.v
	$(M2_EQUIV) PLACED_NETLIST=$(BUILD_DIR)/16_m2.v CHECK_DIR=build/m2/eco_a
m2_equiv_b: $(M2_SYNTH_DIR)/vsq.v
	$(M2_EQUIV) PLACED_NETLIST=$(REVB_DIR)/16_m2.v CHECK_DIR=build/m2/eco_b
m2_equiv_grade: $(M2_SYNTH_DIR)/vsq.v
	$(M2_EQUIV) PLACED_NETLIST=$(GRADE_DIR)/16_m2.v CHECK_DIR=build/m2/eco_grade

# The fix is held to release 1.4's synthesis, which lacks the mend, and must refuse the
# edit by its own verdict.
M2_TEST_DIR ?= build/m2/fix_test

.PHONY: test_m2_fix

test_m2_fix: $(BUILD_DIR)/$(M2_START).odb $(BUILD_DIR)/m2_slack.txt $(M1_SYNTH_DIR)/vsq.v
	@rm -rf $(M2_TEST_DIR) && mkdir -p $(M2_TEST_DIR) && touch $(M2_TEST_DIR)/m2_avoid.txt
	@ln -sf $(abspath $(BUILD_DIR)/m2_slack.txt) $(M2_TEST_DIR)/m2_slack.txt
	@ln -sf $(abspath $(BUILD_DIR)/m2_slew.txt) $(M2_TEST_DIR)/m2_slew.txt
	@if $(MAKE) --no-print-directory -s m2_fix_only M2_REFERENCE=$(M1_SYNTH_DIR)/vsq.v M2_OUT=$(abspath $(M2_TEST_DIR)) \
	    > $(M2_TEST_DIR)/fix.log 2>&1; then \
	  echo "test_m2_fix: the fix passed against release 1.4's synthesis"; false; fi
	@cat $(M2_TEST_DIR)/fix.log
	@grep -q '^fix: the edited netlist departs from the reference at ' $(M2_TEST_DIR)/fix.log \
	  || { echo "test_m2_fix: the fix failed, but not by departing from the reference"; false; }
	@echo "test_m2_fix: PASS, the edit was refused against the synthesis without the mend"

# one fix into M2_OUT, for the test above
M2_OUT ?= $(BUILD_DIR)

.PHONY: m2_fix_only
m2_fix_only:
	$(subst $(BUILD_DIR)/m2_,$(M2_OUT)/m2_,$(call m2_fix,$(BUILD_DIR)))
