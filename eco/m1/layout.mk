# Release 1.4's metal revisions fix E1 and E2 on the spare cells of each base (14_spare).
# Revision A's folder is built by the flow's rules and stamps, revision B's and the
# grade's by those of the ECO.

M1_FIX_INPUTS := eco/m1/fix.py eco/m1/netlist.py eco/m1/def_edit.py flow/spare_plan.tcl
M1_LIBS = $(filter-out %_FAKE.lib,$(sort $(foreach threshold,LVT SLVT RVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(threshold)_SS_nldm_*.lib*))))
M1_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The bases' setup margin may swap cells to SLVT, so every metal revision streams both views.
M1_GDS_INPUTS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach view,L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(view)_1x_220121a.lef) \
  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(foreach view,L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(view)_220121a.gds) \
  --allow-empty 'fake.*' --top vsq

m1_fix = $(PYTHON) eco/m1/fix.py --def $(1)/14_spare.def --verilog $(1)/14_spare.v \
  $(addprefix --liberty ,$(M1_LIBS)) $(addprefix --lef ,$(M1_LEFS)) --plan flow/spare_plan.tcl --slack $(1)/m1_slack.txt \
  --out-def $(1)/m1_edit.def --out-verilog $(1)/m1_edit.v --report $(1)/m1_fix.rpt --nets $(1)/m1_nets.txt
m1_compare = $(PYTHON) eco/m1/compare.py --base $(1)/14_spare.def --fixed $(1)/15_m1.def \
  --nets $(1)/m1_nets.txt --report $(1)/m1_layers.rpt

.PHONY: m1_a m1_b m1_grade revb_m1 m1_equiv_a m1_equiv_b m1_equiv_grade test_m1_fix test_m1_compare

m1_a: $(BUILD_DIR)/15_m1.gds $(BUILD_DIR)/clock_15_m1_slow.rpt
m1_b: revb_m1
revb_m1: $(REVB_ROOT)/15_m1.gds $(REVB_ROOT)/clock_15_m1_slow.rpt
m1_grade:
	$(GRADE_MAKE) revb_m1

# revision A

$(BUILD_DIR)/m1_slack.txt: $(call hashes,$(BUILD_DIR)/14_spare.odb eco/m1/slack.tcl flow/threshold_views.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) eco/m1/slack.tcl,m1_slack)

$(BUILD_DIR)/m1_edit.def: $(call hashes,$(BUILD_DIR)/14_spare.odb $(BUILD_DIR)/m1_slack.txt $(M1_FIX_INPUTS))
	$(call timed,$(call m1_fix,$(BUILD_DIR)),m1_fix)

# The route must leave every net outside the fix as the base has it, so a layout that
# differs elsewhere is taken back.
$(BUILD_DIR)/15_m1.odb: $(call hashes,$(BUILD_DIR)/m1_edit.def eco/m1/route.tcl eco/m1/compare.py flow/threshold_views.tcl $(STAGE_COMMON))
	$(call timed,$(FUNC_SDC) $(PNR) $(PNR_FLAGS) eco/m1/route.tcl,m1_route)
	$(call m1_compare,$(BUILD_DIR)) > /dev/null || { cat $(BUILD_DIR)/m1_layers.rpt; rm -f $@; false; }
	@cat $(BUILD_DIR)/m1_summary.rpt

$(BUILD_DIR)/15_m1.gds: $(call hashes,$(BUILD_DIR)/15_m1.odb flow/gds.py)
	$(call timed,$(PYTHON) flow/gds.py $(M1_GDS_INPUTS) --def $(BUILD_DIR)/15_m1.def $@,m1_gds)

# revision B, and the grade through GRADE_MAKE

$(REVB_ROOT)/m1_slack.txt: $(call revb_hashes,$(REVB_ROOT)/14_spare.odb eco/m1/slack.tcl flow/threshold_views.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/m1/slack.tcl,m1_slack)

$(REVB_ROOT)/m1_edit.def: $(call revb_hashes,$(REVB_ROOT)/14_spare.odb $(REVB_ROOT)/m1_slack.txt $(M1_FIX_INPUTS))
	$(call revb_timed,$(call m1_fix,$(REVB_ROOT)),m1_fix)

$(REVB_ROOT)/15_m1.odb: $(call revb_hashes,$(REVB_ROOT)/m1_edit.def eco/m1/route.tcl eco/m1/compare.py flow/threshold_views.tcl $(REVB_STAGE_COMMON))
	$(call revb_timed,$(REVB_ENV) $(PNR) $(PNR_FLAGS) eco/m1/route.tcl,m1_route)
	$(call m1_compare,$(REVB_ROOT)) > /dev/null || { cat $(REVB_ROOT)/m1_layers.rpt; rm -f $@; false; }
	@cat $(REVB_ROOT)/m1_summary.rpt

$(REVB_ROOT)/15_m1.gds: $(call revb_hashes,$(REVB_ROOT)/15_m1.odb flow/gds.py)
	$(call revb_timed,$(PYTHON) flow/gds.py $(M1_GDS_INPUTS) --def $(REVB_ROOT)/15_m1.def $@,m1_gds)

# Each metal revision's netlist against the patched RTL, with the hints of its synthesis.
M1_EQUIV = $(MAKE) --no-print-directory equiv SYNTH_STAGES=$(M1_SYNTH_DIR)/stages RTL_FILES="$(M1_RTL_FILES)"

m1_equiv_a: $(M1_SYNTH_DIR)/vsq.v
	$(M1_EQUIV) PLACED_NETLIST=$(BUILD_DIR)/15_m1.v CHECK_DIR=build/m1/eco_a
m1_equiv_b: $(M1_SYNTH_DIR)/vsq.v
	$(M1_EQUIV) PLACED_NETLIST=$(REVB_DIR)/15_m1.v CHECK_DIR=build/m1/eco_b
m1_equiv_grade: $(M1_SYNTH_DIR)/vsq.v
	$(M1_EQUIV) PLACED_NETLIST=$(GRADE_DIR)/15_m1.v CHECK_DIR=build/m1/eco_grade

# The case moves one spare of revision A's base out of its cluster, which the fix must
# refuse, by its own verdict.
M1_FIX_CASE ?= tests/cases/m1_spare_moved.sed
M1_TEST_DIR ?= build/m1/fix_test

test_m1_fix: $(BUILD_DIR)/14_spare.odb $(BUILD_DIR)/m1_slack.txt $(M1_FIX_CASE)
	@rm -rf $(M1_TEST_DIR) && mkdir -p $(M1_TEST_DIR)
	sed -f $(M1_FIX_CASE) $(BUILD_DIR)/14_spare.def > $(M1_TEST_DIR)/14_spare.def
	@if cmp -s $(BUILD_DIR)/14_spare.def $(M1_TEST_DIR)/14_spare.def; then \
	  echo "test_m1_fix: $(M1_FIX_CASE) changed nothing"; false; fi
	ln -sf $(abspath $(BUILD_DIR)/14_spare.v) $(M1_TEST_DIR)/14_spare.v
	ln -sf $(abspath $(BUILD_DIR)/m1_slack.txt) $(M1_TEST_DIR)/m1_slack.txt
	@if $(call m1_fix,$(M1_TEST_DIR)) > $(M1_TEST_DIR)/fix.log 2>&1; then \
	  echo "test_m1_fix: the fix took a base with a moved spare"; false; fi
	@cat $(M1_TEST_DIR)/fix.log
	@grep -q '^fix: spare_[0-9_a-z]* at .* lies outside its cluster' $(M1_TEST_DIR)/fix.log \
	  || { echo "test_m1_fix: the fix failed, but not by refusing the moved spare"; false; }
	@echo "test_m1_fix: PASS, the moved spare was refused"

# The comparison is given revision A's fixed layout with one changed net left off its
# list, and must fail on that net.
test_m1_compare: $(BUILD_DIR)/15_m1.odb
	@mkdir -p $(M1_TEST_DIR)
	sed 1d $(BUILD_DIR)/m1_nets.txt > $(M1_TEST_DIR)/nets.txt
	@if $(PYTHON) eco/m1/compare.py --base $(BUILD_DIR)/14_spare.def --fixed $(BUILD_DIR)/15_m1.def \
	    --nets $(M1_TEST_DIR)/nets.txt --report $(M1_TEST_DIR)/layers.rpt > /dev/null; then \
	  echo "test_m1_compare: the comparison passed a net that is not on the list"; false; fi
	@grep '^FAIL' $(M1_TEST_DIR)/layers.rpt
	@grep -qxF "FAIL 1 nets outside the fix have new wiring: $$(head -1 $(BUILD_DIR)/m1_nets.txt)" $(M1_TEST_DIR)/layers.rpt \
	  || { echo "test_m1_compare: the comparison failed, but not on the net left off"; false; }
	@echo "test_m1_compare: PASS, the net left off the list was found"
