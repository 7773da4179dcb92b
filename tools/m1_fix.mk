# release 1.4's metal fix against the frozen RTL

M1_FIX_DIR ?= build/m1/fix
M1_FIX_PATCHES ?= eco/m1/rtl.patch
M1_FIX_THREADS ?= 4
M1_FIX_ROOT = $(abspath $(M1_FIX_DIR))
M1_FIX_SRC = $(M1_FIX_DIR)/src
M1_FIX_RTL = $(addprefix $(M1_FIX_SRC)/,$(RTL_FILES))
M1_FIX_CELLS = $(M1_FIX_ROOT)/checks/cells/cells.f

.PHONY: m1_fix_sources m1_fix_cells m1_traces m1_fix_proof test_m1_traces test_m1_fix_proof

# The copy is remade on every call, because a bad case may bring other patches into
# the same folder without a newer file.
m1_fix_sources:
	rm -f $(M1_FIX_SRC)/patched.txt
	$(MAKE) --no-print-directory m1_sources M1_SRC=$(M1_FIX_SRC) M1_PATCHES="$(M1_FIX_PATCHES)"

# cell models for the simulator, from the rule of the own checks
m1_fix_cells: $(CELL_MODELS)
	$(MAKE) --no-print-directory CHECK_DIR=$(M1_FIX_DIR)/checks $(M1_FIX_CELLS)

# The locked bench runs on frozen and patched RTL, with every port traced and the two
# cases that the fix changes reported by edge. The runs may part only after a case.

M1_CASES := eco/m1/case_retire_at_dispatch.sv eco/m1/case_flush_invalidate.sv
M1_TRACE_MODULES := eco/m1/vsq_port_trace.sv $(M1_CASES)

m1_traces: m1_fix_sources m1_fix_cells $(RTL_FILES) $(BENCH_FILES) $(M1_TRACE_MODULES) design.json
	@rm -rf $(M1_FIX_DIR)/traces && mkdir -p $(M1_FIX_DIR)/traces
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(M1_FIX_DIR)/traces/runs.txt
	@status=0; count=0; while read -r args; do \
	  count=$$((count + 1)); \
	  for design in frozen patched; do \
	    dir=$(M1_FIX_ROOT)/traces/$$design/run$$count; mkdir -p $$dir; \
	    if [ $$design = frozen ]; then rtl="$(abspath $(RTL_FILES))"; else rtl="$(abspath $(M1_FIX_RTL))"; fi; \
	    (cd $$dir && timeout 900 $(SIM) sim -nospecify --threads $(M1_FIX_THREADS) -f $(M1_FIX_CELLS) \
	      $(abspath tb/models/fakeregfile_64x64.sv) $$rtl $(abspath $(BENCH_FILES) $(M1_TRACE_MODULES)) \
	      --top vsq_tb --seed 1 $$args +period_ns=$(BENCH_PERIOD_NS) > sim.log 2>&1); echo $$? > $$dir/exit; \
	    grep -h '^BENCH ' $$dir/sim.log | tail -1 > $$dir/verdict; \
	    grep -h '^FIGURE cycles' $$dir/sim.log | tail -1 | cut -d' ' -f3 > $$dir/cycles; \
	    tail -1 $$dir/ports.trace 2>/dev/null | grep '^end ' | cut -d' ' -f2 > $$dir/edges; \
	  done; \
	  frozen=$(M1_FIX_ROOT)/traces/frozen/run$$count; patched=$(M1_FIX_ROOT)/traces/patched/run$$count; \
	  result=same; failed=0; \
	  for dir in $$frozen $$patched; do \
	    if [ ! -s $$dir/verdict ] || [ ! -s $$dir/cycles ]; then \
	      result="no verdict or cycle count in $$dir/sim.log (exit $$(cat $$dir/exit))"; failed=1; \
	    elif [ ! -s $$dir/edges ]; then result="no complete trace in $$dir"; failed=1; \
	    elif [ "$$(cat $$dir/exit)" != 0 ] || ! grep -q '^BENCH PASS' $$dir/verdict; then \
	      result="the bench fails in $$dir"; failed=1; fi; \
	  done; \
	  cases=$$(grep -c '^CASE ' $$frozen/sim.log); \
	  case_line=$$(grep -h '^CASE ' $$frozen/sim.log | head -1); \
	  case_edge=$$(echo "$$case_line" | cut -s -d' ' -f3); \
	  if [ $$failed -eq 0 ] && ! cmp -s $$frozen/ports.trace $$patched/ports.trace; then \
	    line=$$(cmp $$frozen/ports.trace $$patched/ports.trace 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p'); \
	    edge=$$(sed -n "$${line:-1}p" $$frozen/ports.trace | cut -d' ' -f1); \
	    if [ -n "$$case_edge" ] && [ "$$edge" -gt "$$case_edge" ] 2>/dev/null; then \
	      result="parted at edge $$edge, after $$(echo $$case_line | cut -d' ' -f2) at edge $$case_edge ($$cases cases)"; \
	    else \
	      result="ports differ at edge $$edge ($$(sed -n "$${line:-1}p" $$frozen/ports.trace | cut -d' ' -f2)), before any case"; failed=1; \
	    fi; \
	  elif [ $$failed -eq 0 ] && ! cmp -s $$frozen/cycles $$patched/cycles; then \
	    result="same ports, but the cycle counts differ"; failed=1; \
	  elif [ $$failed -eq 0 ] && [ -n "$$case_edge" ]; then \
	    result="same, with $$cases cases, the first $$(echo $$case_line | cut -d' ' -f2) at edge $$case_edge"; \
	  fi; \
	  [ $$failed -eq 0 ] || status=1; \
	  echo "m1_traces: $$args: $$result; frozen $$(cat $$frozen/verdict), $$(cat $$frozen/cycles) cycles;" \
	    "patched $$(cat $$patched/verdict), $$(cat $$patched/cycles) cycles; $$(wc -l < $$frozen/ports.trace) trace lines"; \
	done < $(M1_FIX_DIR)/traces/runs.txt; \
	if [ $$count -eq 0 ]; then echo "m1_traces: FAIL, design.json lists no run"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "m1_traces: FAIL"; exit 1; fi; \
	echo "m1_traces: PASS, $$count runs with the same ports up to any case of the fix"

# The case ends the translation hold on every flush, on top of the fix, in the copy.
M1_TRACES_CASE ?= tests/cases/m1_hold_any_flush.patch

test_m1_traces: $(M1_TRACES_CASE)
	@mkdir -p $(M1_FIX_DIR)_bad
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory m1_traces M1_FIX_DIR=$(M1_FIX_DIR)_bad \
	    M1_FIX_PATCHES="$(M1_FIX_PATCHES) $(M1_TRACES_CASE)" > $(M1_FIX_DIR)_bad/traces.log 2>&1; then \
	  echo "m1_traces passed with $(M1_TRACES_CASE)"; false; \
	fi
	@grep -h '^m1_traces:' $(M1_FIX_DIR)_bad/traces.log || tail -5 $(M1_FIX_DIR)_bad/traces.log
	@grep -q '^m1_traces: .*: ports differ' $(M1_FIX_DIR)_bad/traces.log \
	  || { echo "m1_traces failed with $(M1_TRACES_CASE), but not by a port difference"; false; }
	@echo "test_m1_traces: PASS, the changed behaviour was seen at the ports"

# Proof of frozen against patched RTL, register by register, with the cases that the fix
# changes excluded. Every register and macro pin is cut into a free input and a compared
# output, so the miter has no state and one SAT call decides it.

M1_PROOF_CASES ?= $(M1_CASES)
M1_PROOF_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) $(MACRO_LIB)
M1_PROOF_BUDGET ?= 600
M1_PROOF_DIR = $(M1_FIX_DIR)/proof

m1_fix_proof: m1_fix_sources eco/m1/fix_proof.ys.in $(M1_PROOF_CASES) $(RTL_FILES)
	@rm -rf $(M1_PROOF_DIR) && mkdir -p $(M1_PROOF_DIR)
	@test $(words $(M1_PROOF_LIBS)) -eq 2 \
	  || { echo "m1_fix_proof: FAIL, the sequential cell and macro libraries are not both in $(LIB_DIR)"; false; }
	sed -e 's|@LIBERTY@|$(M1_PROOF_LIBS)|' -e 's|@FROZEN@|$(abspath $(RTL_FILES))|' \
	  -e 's|@PATCHED@|$(abspath $(M1_FIX_RTL))|' -e 's|@CASES@|$(abspath $(M1_PROOF_CASES))|' \
	  eco/m1/fix_proof.ys.in > $(M1_PROOF_DIR)/proof.ys
	@cd $(M1_PROOF_DIR) && start=$$(date +%s); \
	  TMPDIR=/tmp timeout $(M1_PROOF_BUDGET) $(YOSYS) -q -l proof.log proof.ys > /dev/null 2>&1; code=$$?; \
	  echo "m1_fix_proof: $$(( $$(date +%s) - start )) s, exit $$code"; \
	  sed -n '/model found: FAIL/,$$p' proof.log | awk '$$1 ~ /^\\cmp_/ && $$2 == "0" {print substr($$1, 6)}' \
	    | sort -u > differences.txt; \
	  if [ $$code -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' proof.log; then \
	    echo "m1_fix_proof: PASS, the patched RTL is equal to the frozen RTL outside the cases of $(notdir $(M1_PROOF_CASES))"; \
	  elif [ $$code -eq 0 ] && grep -q 'SAT proof finished - model found: FAIL' proof.log; then \
	    echo "m1_fix_proof: FAIL, the RTLs differ at $$(paste -sd' ' differences.txt)"; false; \
	  else \
	    grep -h 'ERROR' proof.log | head -3; echo "m1_fix_proof: FAIL, no verdict (exit $$code, 124 is the time-out)"; false; \
	  fi

# Three runs must fail: each case left out in turn, where the proof has to find the
# departure that the fix makes there, and a patch that ends the translation hold on every flush.
define expect_proof_failure
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory m1_fix_proof M1_FIX_DIR=$(M1_FIX_DIR)_$(1) \
	    $(2) > $(M1_FIX_DIR)_$(1).log 2>&1; then \
	  echo "m1_fix_proof passed $(1)"; false; \
	fi
	@grep -h '^m1_fix_proof:' $(M1_FIX_DIR)_$(1).log
	@test -s $(M1_FIX_DIR)_$(1)/proof/differences.txt \
	  && ! grep -qvE '$(3)' $(M1_FIX_DIR)_$(1)/proof/differences.txt \
	  || { echo "m1_fix_proof failed on $(1), but not by a difference at $(3) alone"; false; }
endef

test_m1_fix_proof: $(M1_TRACES_CASE)
	$(call expect_proof_failure,open_retire,M1_PROOF_CASES=eco/m1/case_flush_invalidate.sv,^u_stores\.cfg_(idle|merge)_q\.d$$)
	$(call expect_proof_failure,open_flush,M1_PROOF_CASES=eco/m1/case_retire_at_dispatch.sv,^u_seq\.hold_q\.d$$)
	$(call expect_proof_failure,bad_hold,M1_FIX_PATCHES="$(M1_FIX_PATCHES) $(M1_TRACES_CASE)",^u_seq\.hold_q\.d$$)
	@echo "test_m1_fix_proof: PASS, both departures and the bad patch were found"
