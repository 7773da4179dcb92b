include tools/checks.mk

TARGETS_DEF ?= $(BUILD_DIR)/6_place.def
TARGETS_NETLIST ?= $(BUILD_DIR)/6_place.v
TARGETS_LEF ?= $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)

.PHONY: targets test_targets checks test_checks

targets: $(TARGETS_DEF) $(TARGETS_NETLIST) signoff/targets.py
	@mkdir -p $(CHECK_ROOT)
	$(PYTHON) signoff/targets.py --def $(TARGETS_DEF) --netlist $(TARGETS_NETLIST) --lef $(TARGETS_LEF) \
	  > $(CHECK_ROOT)/targets.txt 2>&1; status=$$?; cat $(CHECK_ROOT)/targets.txt; exit $$status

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

checks: check_place equiv scan_sim xcheck xcheck_netlist targets
test_checks: test_check_place test_equiv test_scan_sim test_xcheck test_targets
