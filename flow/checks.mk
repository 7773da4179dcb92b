include tools/checks.mk

TARGETS_DEF ?= $(BUILD_DIR)/6_place.def
TARGETS_NETLIST ?= $(BUILD_DIR)/6_place.v
# the synthesized netlist, for the utilization at the floorplan; left out when empty
TARGETS_SYNTH ?=
# the pending list whose targets- rows the report reads; signoff/pending when empty
TARGETS_PENDING ?=
TARGETS_LEF ?= $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)

.PHONY: targets test_targets test_targets_pending targets_revb test_targets_revb checks test_checks checks_revb test_checks_revb checks_grade test_checks_grade \
        gating_share test_gating_share power_parts test_power_parts channel_power view_figures

targets: $(TARGETS_DEF) $(TARGETS_NETLIST) signoff/targets.py
	@mkdir -p $(CHECK_ROOT)
	$(PYTHON) signoff/targets.py --def $(TARGETS_DEF) --netlist $(TARGETS_NETLIST) --lef $(TARGETS_LEF) \
	  $(if $(TARGETS_SYNTH),--synth $(TARGETS_SYNTH)) $(if $(TARGETS_PENDING),--pending $(TARGETS_PENDING)) \
	  > $(CHECK_ROOT)/targets.txt 2>&1; \
	  status=$$?; cat $(CHECK_ROOT)/targets.txt; exit $$status

test_targets: signoff/targets.py tests/cases/targets_bad.def tests/cases/targets_bad.v
	@mkdir -p $(CHECK_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets TARGETS_DEF=tests/cases/targets_bad.def \
	    TARGETS_NETLIST=tests/cases/targets_bad.v CHECK_DIR=$(CHECK_ROOT)/targets_bad > $(CHECK_ROOT)/targets_bad.log 2>&1; then \
	  cat $(CHECK_ROOT)/targets_bad.log; echo "targets passed tests/cases/targets_bad.def"; false; \
	fi
	@grep -q '^targets: .* failed' $(CHECK_ROOT)/targets_bad.log || { echo "targets ended without its own verdict"; exit 1; }
	@for name in slvt_share m7_reserved_tracks pins_dp_off_north pins_north_south_in_east_tenth macros_in_east_tenth; do \
	  grep -q "^TARGET $$name .* FAIL$$" $(CHECK_ROOT)/targets_bad.log || { echo "targets did not fail $$name"; exit 1; }; done
	@echo "test_targets: PASS, every planted miss was reported"

# The over case's one inverter is copied 55,000 times, so 55,001 cells are placed, one
# over the tenth, and every other target passes. With its row listed the count must be
# open and the report pass; without the row the count must fail, and nothing else.
TARGETS_OVER_DIR = $(CHECK_ROOT)/targets_over
TARGETS_OVER := TARGETS_DEF=$(TARGETS_OVER_DIR)/targets_over.def TARGETS_NETLIST=$(TARGETS_OVER_DIR)/targets_over.v

test_targets_pending: signoff/targets.py tests/cases/targets_over.def tests/cases/targets_over.v tests/cases/targets_pending
	@mkdir -p $(TARGETS_OVER_DIR)
	@for file in targets_over.def targets_over.v; do \
	  awk -v copies=55000 '/^COMPONENTS / { $$2 += copies - 1 } \
	    / u_cell / { at = index($$0, "u_cell") + 5; for (i = 0; i < copies; i++) print substr($$0, 1, at) "_" i substr($$0, at + 1); next } \
	    { print }' tests/cases/$$file > $(TARGETS_OVER_DIR)/$$file || exit 1; done
	@grep -v '^targets-cells ' tests/cases/targets_pending > $(TARGETS_OVER_DIR)/pending_without_cells
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets $(TARGETS_OVER) \
	    TARGETS_PENDING=tests/cases/targets_pending CHECK_DIR=$(TARGETS_OVER_DIR)/listed \
	    > $(TARGETS_OVER_DIR)/listed.log 2>&1 || \
	  { cat $(TARGETS_OVER_DIR)/listed.log; echo "targets failed the over count with its row listed"; exit 1; }
	@grep -x 'TARGET cells 55001 55000 OPEN targets-cells' $(TARGETS_OVER_DIR)/listed.log || \
	  { cat $(TARGETS_OVER_DIR)/listed.log; echo "targets did not give the listed count as open"; exit 1; }
	@if grep '^TARGET .* FAIL$$' $(TARGETS_OVER_DIR)/listed.log; then echo "targets failed an item of the over case"; exit 1; fi
	@grep '^note: targets-slvt_share is listed' $(TARGETS_OVER_DIR)/listed.log || \
	  { echo "targets did not name the listed row under which nothing fails"; exit 1; }
	@grep '^targets: 2 of .* open' $(TARGETS_OVER_DIR)/listed.log || { echo "targets ended without its own verdict"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets $(TARGETS_OVER) \
	    TARGETS_PENDING=$(TARGETS_OVER_DIR)/pending_without_cells CHECK_DIR=$(TARGETS_OVER_DIR)/absent \
	    > $(TARGETS_OVER_DIR)/absent.log 2>&1; then \
	  cat $(TARGETS_OVER_DIR)/absent.log; echo "targets passed the over count without its row"; false; \
	fi
	@grep -x 'TARGET cells 55001 55000 FAIL' $(TARGETS_OVER_DIR)/absent.log || \
	  { cat $(TARGETS_OVER_DIR)/absent.log; echo "targets did not fail the count"; exit 1; }
	@grep '^targets: 2 of .* failed' $(TARGETS_OVER_DIR)/absent.log || { echo "targets ended without its own verdict"; exit 1; }
	@failed=$$(grep '^TARGET .* FAIL$$' $(TARGETS_OVER_DIR)/absent.log | cut -d' ' -f2 | tr '\n' ' '); \
	  [ "$$failed" = "cells cells_ratio " ] || { echo "targets failed: $$failed"; echo "planted miss: cells cells_ratio"; exit 1; }
	@echo "test_targets_pending: PASS, the count over 55,000 was open with its row listed and failed without it"

# clock gating of the final netlist

GATING_NETLIST ?= $(BUILD_DIR)/$(FINAL_STAGE).v
GATING_DIR ?= $(CHECK_ROOT)/gating
# unit floors as UNIT=PCT, total for all flops; none when empty
GATING_MIN_SHARE ?=

gating_share: $(GATING_NETLIST) flow/gating_share.py flow/unit_cells.py
	@mkdir -p $(GATING_DIR)
	$(PYTHON) flow/gating_share.py $(GATING_NETLIST) --lef $(TARGETS_LEF) \
	  $(if $(GATING_MIN_SHARE),--min-share $(GATING_MIN_SHARE)) > $(GATING_DIR)/gating_share.txt 2>&1; \
	  status=$$?; cat $(GATING_DIR)/gating_share.txt; exit $$status

test_gating_share: flow/gating_share.py flow/unit_cells.py tests/cases/gating_wrong_clock.v
	@mkdir -p $(GATING_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gating_share \
	    GATING_NETLIST=tests/cases/gating_wrong_clock.v GATING_DIR=$(GATING_DIR)/wrong_clock \
	    > $(GATING_DIR)/wrong_clock.log 2>&1; then \
	  cat $(GATING_DIR)/wrong_clock.log; echo "gating_share passed tests/cases/gating_wrong_clock.v"; false; \
	fi
	@grep -q '^gating_share: FAIL, 2 faults in' $(GATING_DIR)/wrong_clock.log || \
	  { cat $(GATING_DIR)/wrong_clock.log; echo "gating_share ended without its own verdict on the two planted faults"; exit 1; }
	@grep '^fault: flop u_seq.wrong_q.* comes from data net data_clock' $(GATING_DIR)/wrong_clock.log || \
	  { echo "gating_share did not name the flop on a data net"; exit 1; }
	@grep '^fault: flop spare_0_0_dffhqnx1_1 .* comes from data net data_clock' $(GATING_DIR)/wrong_clock.log || \
	  { echo "gating_share did not name the spare flop on a data net"; exit 1; }
	@grep -q '^spare flops with the clock tied, left out of the table: 1$$' $(GATING_DIR)/wrong_clock.log || \
	  { echo "gating_share did not set the tied spare flop apart"; exit 1; }
	@echo "test_gating_share: PASS, the flops on a data net were reported and the tied spare set apart"

# parts of the sign-off power report, from a run with --only power

POWER_DIR ?= build/signoff/vsq
POWER_INSTANCES ?= $(POWER_DIR)/power/instances.tsv
POWER_REPORT ?= $(POWER_DIR)/report.json
POWER_NETLIST ?= $(BUILD_DIR)/$(FINAL_STAGE).v
POWER_LIMITS ?= signoff/vsq.limits.toml

power_parts: flow/power_parts.py flow/gating_share.py flow/unit_cells.py
	@mkdir -p $(GATING_DIR)
	$(PYTHON) flow/power_parts.py --instances $(POWER_INSTANCES) --report $(POWER_REPORT) --netlist $(POWER_NETLIST) \
	  --limits $(POWER_LIMITS) --lef $(TARGETS_LEF) > $(GATING_DIR)/power_parts.txt 2>&1; \
	  status=$$?; cat $(GATING_DIR)/power_parts.txt; exit $$status

# power of the cells in the channel between the queue banks, by kind, from the same report
CHANNEL_DEF ?= $(BUILD_DIR)/$(FINAL_STAGE).def
channel_power: flow/channel_power.py flow/defread.py flow/unit_cells.py
	@mkdir -p $(GATING_DIR)
	$(PYTHON) flow/channel_power.py --def $(CHANNEL_DEF) --instances $(POWER_INSTANCES) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef > $(GATING_DIR)/channel_power.txt 2>&1; \
	  status=$$?; cat $(GATING_DIR)/channel_power.txt; exit $$status

# the figures of the hand-off timing views that the integration notes quote
VIEW_FIGURE_LIBS ?= $(foreach dir,$(BUILD_DIR) $(REVB_DIR) $(GRADE_DIR),$(foreach corner,fast typ slow,$(dir)/handoff/vsq_$(corner).lib))
view_figures: flow/view_figures.py
	$(PYTHON) flow/view_figures.py $(VIEW_FIGURE_LIBS)

test_power_parts: flow/power_parts.py tests/cases/power_parts_bad.tsv
	@mkdir -p $(GATING_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_parts \
	    POWER_INSTANCES=tests/cases/power_parts_bad.tsv POWER_NETLIST=tests/cases/gating_wrong_clock.v \
	    GATING_DIR=$(GATING_DIR)/power_bad > $(GATING_DIR)/power_bad.log 2>&1; then \
	  cat $(GATING_DIR)/power_bad.log; echo "power_parts passed tests/cases/power_parts_bad.tsv"; false; \
	fi
	@grep '^power_parts: FAIL, tests/cases/power_parts_bad.tsv line 10 has 3 fields' $(GATING_DIR)/power_bad.log || \
	  { cat $(GATING_DIR)/power_bad.log; echo "power_parts did not report the cut row by its own verdict"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power_parts \
	    POWER_INSTANCES=$(GATING_DIR)/no_such.tsv POWER_NETLIST=tests/cases/gating_wrong_clock.v \
	    GATING_DIR=$(GATING_DIR)/power_missing > $(GATING_DIR)/power_missing.log 2>&1; then \
	  cat $(GATING_DIR)/power_missing.log; echo "power_parts passed without an instance report"; false; \
	fi
	@grep '^power_parts: FAIL, the instance report cannot be read' $(GATING_DIR)/power_missing.log || \
	  { cat $(GATING_DIR)/power_missing.log; echo "power_parts did not report the missing file by its own verdict"; exit 1; }
	@echo "test_power_parts: PASS, the cut report and the missing one were refused"

# The chain count leaves out a spare flop only while its clock is tied: the case has
# one tied spare, set apart, and one on the clock outside the chain, which must fail.
test_scan_spares: flow/scan_chains.py tests/cases/scan_spare_clocked.v
	@mkdir -p $(CHECK_ROOT)
	@if $(PYTHON) flow/scan_chains.py --netlist tests/cases/scan_spare_clocked.v --chains 1 \
	    --out $(CHECK_ROOT)/scan_spares.svh > $(CHECK_ROOT)/scan_spares.log 2>&1; then \
	  cat $(CHECK_ROOT)/scan_spares.log; echo "the chain count passed tests/cases/scan_spare_clocked.v"; false; \
	fi
	@grep -qx 'scan: the chains hold 1 of 2 scan flops' $(CHECK_ROOT)/scan_spares.log || \
	  { cat $(CHECK_ROOT)/scan_spares.log; echo "the chain count failed, but not on the clocked spare"; false; }
	@echo "test_scan_spares: PASS, the clocked spare was counted and the tied one set apart"

# revision B against revision A's final layout; the shipping layouts are the spare-cell
# bases, and SHIP_STAGE=15_m1 checks the metal revisions

SHIP_STAGE ?= $(FINAL_STAGE)
REVB_DIR ?= $(BUILD_DIR)_revb
REVB_CHECK_DIR ?= build/checks_revb
REVB_DEF ?= $(REVB_DIR)/$(SHIP_STAGE).def
REVB_NETLIST ?= $(REVB_DIR)/$(SHIP_STAGE).v
REVB_REFERENCE ?= $(BUILD_DIR)/$(SHIP_STAGE).def
REVB_SYNTH ?= $(BUILD_DIR)/synth/vsq.v
REVB_STRIP ?= 18.846
REVB_GOLDEN ?= $(BUILD_DIR)/$(SHIP_STAGE).v

# Revision A's files are read as they stand. As prerequisites they could be remade by the
# flow from a newer RTL, so they are only tested for.
targets_revb: signoff/targets.py
	@for file in $(REVB_DEF) $(REVB_NETLIST) $(REVB_REFERENCE) $(REVB_SYNTH); do \
	  test -f $$file || { echo "targets_revb: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECK_ROOT)
	$(PYTHON) signoff/targets.py --def $(REVB_DEF) --netlist $(REVB_NETLIST) --lef $(TARGETS_LEF) \
	  --reference $(REVB_REFERENCE) --strip $(REVB_STRIP) --synth $(REVB_SYNTH) \
	  > $(CHECK_ROOT)/targets_revb.txt 2>&1; status=$$?; cat $(CHECK_ROOT)/targets_revb.txt; exit $$status

REVB_PLANTED := die_width_um pins_kept_position pins_kept_layer_shape pins_east_offset pins_east_layer_shape \
                pins_east_order m7_stripes_kept m7_reserved_tracks slvt_share

test_targets_revb: signoff/targets.py tests/cases/revb_reference.def tests/cases/revb_bad.def tests/cases/revb_bad.v
	@mkdir -p $(CHECK_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets_revb REVB_DEF=tests/cases/revb_bad.def \
	    REVB_NETLIST=tests/cases/revb_bad.v REVB_SYNTH=tests/cases/revb_bad.v REVB_REFERENCE=tests/cases/revb_reference.def \
	    CHECK_DIR=$(CHECK_ROOT)/targets_revb_bad > $(CHECK_ROOT)/targets_revb_bad.log 2>&1; then \
	  cat $(CHECK_ROOT)/targets_revb_bad.log; echo "targets passed tests/cases/revb_bad.def"; false; \
	fi
	@grep -q '^targets: .* failed' $(CHECK_ROOT)/targets_revb_bad.log || { echo "targets ended without its own verdict"; exit 1; }
	@grep '^TARGET .* FAIL$$\|miss:' $(CHECK_ROOT)/targets_revb_bad.log
	@for name in utilization_final utilization_floorplan; do \
	  grep -q "^FIGURE $$name " $(CHECK_ROOT)/targets_revb_bad.log || { echo "targets did not report $$name"; exit 1; }; done
	@failed=$$(grep '^TARGET .* FAIL$$' $(CHECK_ROOT)/targets_revb_bad.log | cut -d' ' -f2 | sort | tr '\n' ' '); \
	  planted=$$(echo $(REVB_PLANTED) | tr ' ' '\n' | sort | tr '\n' ' '); \
	  [ "$$failed" = "$$planted" ] || { echo "targets failed: $$failed"; echo "planted misses: $$planted"; exit 1; }
	@echo "test_targets_revb: PASS, every planted miss was reported and nothing else failed"

# Each check writes under REVB_CHECK_DIR, so revision A's results stay; -k runs every check
# even after one fails.
REVB_CHECKS := CHECK_DIR=$(REVB_CHECK_DIR) SCAN_NETLIST=$(REVB_NETLIST) SYNTH_NETLIST=$(REVB_NETLIST) \
  EQUIV_GOLDEN=$(REVB_GOLDEN) EQUIV_REVISED=$(REVB_NETLIST)

checks_revb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(REVB_CHECKS) scan_sim xcheck_netlist equiv_revb targets_revb

test_checks_revb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(REVB_CHECKS) test_equiv_revb test_targets_revb

# The 1 GHz grade: revision B's targets against revision A's layout, its final netlist
# against the RTL and against revision B's final netlist, scan paths included.
GRADE_DIR ?= build/vsq_1ghz
GRADE_CHECK_DIR ?= build/checks_1ghz
GRADE_NETLIST ?= $(GRADE_DIR)/$(SHIP_STAGE).v
GRADE_CHECKS := CHECK_DIR=$(GRADE_CHECK_DIR) SCAN_NETLIST=$(GRADE_NETLIST) SYNTH_NETLIST=$(GRADE_NETLIST) \
  PLACED_NETLIST=$(GRADE_NETLIST) EQUIV_GOLDEN=$(REVB_DIR)/$(SHIP_STAGE).v EQUIV_REVISED=$(GRADE_NETLIST) \
  REVB_DEF=$(GRADE_DIR)/$(SHIP_STAGE).def REVB_NETLIST=$(GRADE_NETLIST)

checks_grade:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(GRADE_CHECKS) \
	  scan_sim xcheck_netlist equiv equiv_revb targets_revb

test_checks_grade:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(GRADE_CHECKS) test_equiv test_equiv_revb

checks: check_place equiv equiv_rtl scan_sim xcheck xcheck_netlist targets gating_share
test_checks: test_check_place test_equiv test_scan_sim test_xcheck test_targets test_targets_pending test_targets_revb \
  test_gating_share test_power_parts test_equiv_rtl
