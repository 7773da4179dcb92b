M1_BENCH_DIR ?= build/m1/bench
M1_BENCH_ROOT = $(abspath $(M1_BENCH_DIR))
M1_NEW_RUNS := +test=config_reuse +test=inval_flush
M1_RTL_SECONDS ?= 300
M1_GATE_SECONDS ?= 900

.PHONY: bench_m1 bench_m1_frozen bench_m1_netlist test_bench_m1 test_bench_m1_frozen test_bench_m1_netlist

# one run in $$dir with $$args, which leaves code, verdict, figure and seconds
define m1_sim
mkdir -p $$dir; start=$$(date +%s); \
(cd $$dir && timeout $(2) $(SIM) sim -nospecify --threads $(CHECK_THREADS) -f $(CELL_DIR)/cells.f \
  $(abspath tb/models/fakeregfile_64x64.sv) $(1) --top vsq_tb --seed 1 $$args +period_ns=$(BENCH_PERIOD_NS) \
  > sim.log 2>&1); code=$$?; seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -h '^BENCH ' $$dir/sim.log | tail -1); \
figure=$$(grep -h '^FIGURE cycles' $$dir/sim.log | tail -1)
endef

# the sixteen runs on the patched RTL: the twelve of the metal configurations'
# design.json, which the sign-off's bench check takes, and the two of their further
# bench, on the patched copy, then the long-vector and field-overlap runs on a bench copy
# of their own, since the metal configurations' sign-off reads the patched copy as it stands

M1_DESIGN_JSON := eco/m1/design.json
M1_EXTRA_RUNS := $(M1_NEW_RUNS)
M1_LONG_RUNS := +test=long_vector +test=field_overlap

bench_m1: $(M1_SRC)/patched.txt $(M1_BENCH_ROOT)/long/patched.txt $(CELL_DIR)/cells.f $(M1_DESIGN_JSON)
	@rm -rf $(M1_BENCH_ROOT)/m1 && mkdir -p $(M1_BENCH_ROOT)/m1
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"] + sys.argv[2:]))' \
	  $(M1_DESIGN_JSON) $(M1_EXTRA_RUNS) $(M1_LONG_RUNS) > $(M1_BENCH_ROOT)/m1/runs.txt
	@test $$(sort -u $(M1_BENCH_ROOT)/m1/runs.txt | wc -l) -eq 16 \
	  || { echo "bench_m1: FAIL, $(M1_DESIGN_JSON), the two new runs and the two long-vector runs give no sixteen distinct runs"; exit 1; }
	@status=0; count=0; while read -r args; do \
	  count=$$((count + 1)); dir=$(M1_BENCH_ROOT)/m1/run$$count; bench="$(abspath $(M1_BENCH_FILES))"; \
	  case " $(M1_LONG_RUNS) " in *" $$args "*) bench="$(M1_LONG_COPY)";; esac; \
	  $(call m1_sim,$(abspath $(M1_RTL_FILES)) $$bench,$(M1_RTL_SECONDS)); \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q '^BENCH PASS'; then status=1; fi; \
	  echo "bench_m1: $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
	done < $(M1_BENCH_ROOT)/m1/runs.txt; \
	if [ $$count -eq 0 ]; then echo "bench_m1: FAIL, $(M1_DESIGN_JSON) lists no run"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "bench_m1: FAIL"; exit 1; fi; \
	echo "bench_m1: PASS, $$count runs"

# the patched bench alone, for release 1.3's RTL and netlists

M1_BENCH_PATCHES := $(wildcard eco/m1/tb.patch eco/m1/model.patch)
M1_BENCH_SRC = $(M1_BENCH_ROOT)/src
M1_BENCH_COPY = $(addprefix $(M1_BENCH_SRC)/,model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv)

# a copy of the bench in $(1) with the patches $(2), listed in the target
define bench_copy
rm -rf $(1) && mkdir -p $(1)
cp -r tb model $(1)/
for patch in $(2); do \
  patch -d $(1) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
done
printf '%s\n' $(2) > $@
endef

$(M1_BENCH_ROOT)/src/patched.txt: $(BENCH_FILES) $(M1_BENCH_PATCHES) tools/m1_bench.mk
	$(call bench_copy,$(M1_BENCH_SRC),$(M1_BENCH_PATCHES))

# the same with the long-vector patch on top
M1_LONG_PATCHES := $(M1_BENCH_PATCHES) bench/long_vector.patch
M1_LONG_SRC = $(M1_BENCH_ROOT)/long
M1_LONG_COPY = $(addprefix $(M1_LONG_SRC)/,model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv)

$(M1_BENCH_ROOT)/long/patched.txt: $(BENCH_FILES) $(M1_LONG_PATCHES) tools/m1_bench.mk
	$(call bench_copy,$(M1_LONG_SRC),$(M1_LONG_PATCHES))

# The first error that each new run must stop at on release 1.3. The configuration run fails
# at the L1 port, and the invalidate run at the TLB request or, failing that, the completion.
M1_FAIL_config_reuse ?= first: L1 write of
M1_FAIL_inval_flush ?= first: no (TLB request \(tlb_req_valid\)|completion \(cmp_valid\))

# the two new runs: label, run folder, design files, seconds, expected outcome
define m1_new_runs
status=0; for name in config_reuse inval_flush; do \
  args=+test=$$name; dir=$(2)/$$name; \
  $(call m1_sim,$(3) $(M1_BENCH_COPY),$(4)); \
  case $$name in config_reuse) pattern='$(M1_FAIL_config_reuse)';; *) pattern='$(M1_FAIL_inval_flush)';; esac; \
  echo "$(1): $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
  grep -m1 '^ERROR' $$dir/sim.log; \
  if [ $$code -ne 0 ] || [ -z "$$figure" ]; then status=1; \
  elif [ "$(5)" = pass ] && [ "$$verdict" != "BENCH PASS" ]; then status=1; \
  elif [ "$(5)" = fail ] && ! echo "$$verdict" | grep -qE "^BENCH FAIL [0-9]+ errors, $$pattern"; then \
    echo "$(1): $$args does not end with the expected error ($$pattern)"; status=1; fi; \
done; \
if [ $$status -ne 0 ]; then echo "$(1): FAIL, expected both runs to $(5)"; exit 1; fi; \
echo "$(1): PASS, both runs $(5) as expected"
endef

# The long-vector and field-overlap runs hold no retire at a dispatch edge, no flush and no
# invalidate, so they meet neither fault E1 nor E2 and must pass on every netlist, release
# 1.3's included.
define m1_long_runs
status=0; for args in $(M1_LONG_RUNS); do \
  dir=$(2)/$${args#+test=}; \
  $(call m1_sim,$(3) $(M1_LONG_COPY),$(4)); \
  echo "$(1): $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$figure" ]; then status=1; fi; \
done; \
if [ $$status -ne 0 ]; then echo "$(1): FAIL, expected both long-vector runs to pass"; exit 1; fi; \
echo "$(1): PASS, both long-vector runs pass"
endef

M1_FROZEN_RUN ?= $(M1_BENCH_DIR)/frozen

bench_m1_frozen: $(M1_BENCH_ROOT)/src/patched.txt $(CELL_DIR)/cells.f $(RTL_FILES)
	@rm -rf $(abspath $(M1_FROZEN_RUN)) && mkdir -p $(abspath $(M1_FROZEN_RUN))
	@$(call m1_new_runs,bench_m1_frozen,$(abspath $(M1_FROZEN_RUN)),$(abspath $(RTL_FILES)),$(M1_RTL_SECONDS),fail)

# gate netlists run from the netlist's own folder name
NETLIST ?=
M1_EXPECT ?= pass
M1_NETLIST_RUN ?= $(M1_BENCH_DIR)/netlist/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))

bench_m1_netlist: $(M1_BENCH_ROOT)/src/patched.txt $(M1_BENCH_ROOT)/long/patched.txt $(CELL_DIR)/cells.f
	@test -n "$(NETLIST)" || { echo "bench_m1_netlist: FAIL, no NETLIST given"; exit 1; }
	@test -f "$(NETLIST)" || { echo "bench_m1_netlist: FAIL, $(NETLIST) is missing"; exit 1; }
	@case "$(M1_EXPECT)" in pass|fail) ;; *) echo "bench_m1_netlist: FAIL, M1_EXPECT is pass or fail"; exit 1;; esac
	@rm -rf $(abspath $(M1_NETLIST_RUN)) && mkdir -p $(abspath $(M1_NETLIST_RUN))
	@echo "bench_m1_netlist: $(NETLIST)"
	@status=0; \
	( $(call m1_new_runs,bench_m1_netlist,$(abspath $(M1_NETLIST_RUN)),$(abspath $(NETLIST)),$(M1_GATE_SECONDS),$(M1_EXPECT)) ) || status=1; \
	( $(call m1_long_runs,bench_m1_netlist,$(abspath $(M1_NETLIST_RUN)),$(abspath $(NETLIST)),$(M1_GATE_SECONDS)) ) || status=1; \
	exit $$status

# each target must fail on a bad input

# release 1.3's RTL with the bench patches alone, where both new runs fail
test_bench_m1: $(CELL_DIR)/cells.f
	@mkdir -p $(M1_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_m1 M1_SRC=$(M1_BENCH_DIR)/unfixed \
	    M1_PATCHES="$(M1_BENCH_PATCHES)" M1_BENCH_DIR=$(M1_BENCH_DIR)/unfixed_runs > $(M1_BENCH_ROOT)/unfixed.log 2>&1; then \
	  cat $(M1_BENCH_ROOT)/unfixed.log; echo "bench_m1 passed release 1.3's RTL"; false; \
	fi
	@grep -h '^bench_m1: ' $(M1_BENCH_ROOT)/unfixed.log | grep -v 'BENCH PASS'
	@test $$(grep -c '^bench_m1: +.*BENCH FAIL' $(M1_BENCH_ROOT)/unfixed.log) -eq 2 \
	  && grep -q '^bench_m1: +test=config_reuse: BENCH FAIL' $(M1_BENCH_ROOT)/unfixed.log \
	  && grep -q '^bench_m1: +test=inval_flush: BENCH FAIL' $(M1_BENCH_ROOT)/unfixed.log \
	  || { echo "bench_m1 failed release 1.3's RTL, but not in exactly the two new runs"; false; }
	@echo "test_bench_m1: PASS, release 1.3's RTL failed the two new runs"

# the two expected errors swapped between the runs
test_bench_m1_frozen: $(CELL_DIR)/cells.f
	@mkdir -p $(M1_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_m1_frozen \
	    M1_FAIL_config_reuse='$(M1_FAIL_inval_flush)' M1_FAIL_inval_flush='$(M1_FAIL_config_reuse)' \
	    M1_FROZEN_RUN=$(M1_BENCH_DIR)/swapped > $(M1_BENCH_ROOT)/swapped.log 2>&1; then \
	  cat $(M1_BENCH_ROOT)/swapped.log; echo "bench_m1_frozen passed with the expected errors swapped"; false; \
	fi
	@grep -h 'does not end with' $(M1_BENCH_ROOT)/swapped.log
	@test $$(grep -c 'does not end with the expected error' $(M1_BENCH_ROOT)/swapped.log) -eq 2 \
	  || { echo "bench_m1_frozen failed, but not on both expected errors"; false; }
	@echo "test_bench_m1_frozen: PASS, the swapped expectations were refused"

# a netlist whose top lacks the bench's ports, so that none of the four runs reaches a verdict
M1_NETLIST_CASE ?= tests/cases/m1_netlist_no_ports.v

test_bench_m1_netlist: $(CELL_DIR)/cells.f $(M1_NETLIST_CASE)
	@mkdir -p $(M1_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_m1_netlist NETLIST=$(M1_NETLIST_CASE) \
	    M1_EXPECT=fail M1_NETLIST_RUN=$(M1_BENCH_DIR)/no_ports > $(M1_BENCH_ROOT)/no_ports.log 2>&1; then \
	  cat $(M1_BENCH_ROOT)/no_ports.log; echo "bench_m1_netlist passed $(M1_NETLIST_CASE)"; false; \
	fi
	@grep -h '^bench_m1_netlist: ' $(M1_BENCH_ROOT)/no_ports.log
	@test $$(grep -c 'no verdict' $(M1_BENCH_ROOT)/no_ports.log) -eq 4 \
	  || { echo "bench_m1_netlist failed $(M1_NETLIST_CASE), but not for want of a verdict"; false; }
	@echo "test_bench_m1_netlist: PASS, the runs without a verdict failed the target"
