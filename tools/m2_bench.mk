M2_BENCH_DIR ?= build/m2bench
M2_BENCH_ROOT = $(abspath $(M2_BENCH_DIR))
M2_NEW_RUNS := +test=inval_hold +test=clean_misaligned +test=misaligned_reset +test=fence_drain
M2_NEW_NAMES := $(patsubst +test=%,%,$(M2_NEW_RUNS))
M2_FAULT_RUNS := $(M1_NEW_RUNS)
M2_LONG_RUNS := +test=long_vector +test=field_overlap
M2_DESIGN_JSON := eco/m2/design.json
M2_RTL_SECONDS ?= 300
M2_GATE_SECONDS ?= 900
M2_BUILD_SECONDS ?= 1200
VERILATOR ?= verilator

.PHONY: bench_m2 bench_m2_frozen bench_m2_netlist test_bench_m2 test_bench_m2_frozen test_bench_m2_netlist

# the verdict, figure and seconds of the run in $$dir
define m2_verdict
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -h '^BENCH ' $$dir/sim.log | tail -1); \
figure=$$(grep -h '^FIGURE cycles' $$dir/sim.log | tail -1); \
if [ $$code -eq 124 ]; then verdict="time-out after $(1) s"; fi
endef

# one run in four states in $$dir with $$args, on the files $(1)
define m2_sim
mkdir -p $$dir; start=$$(date +%s); \
(cd $$dir && timeout $(2) $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -f $(CELL_DIR)/cells.f $(abspath tb/models/fakeregfile_64x64.sv) $(1) --top vsq_tb --seed 1 $$args \
  +period_ns=$(BENCH_PERIOD_NS) < /dev/null > sim.log 2>&1); code=$$?; \
$(call m2_verdict,$(2))
endef

# one run in $$dir with $$args, of the bench that Verilator built in $(1)
define m2_verilated
mkdir -p $$dir; start=$$(date +%s); \
(cd $$dir && timeout $(2) $(1)/obj/Vvsq_tb $$args +period_ns=$(BENCH_PERIOD_NS) < /dev/null > sim.log 2>&1); code=$$?; \
$(call m2_verdict,$(2))
endef

# Verilator starts every register at 0, so rtl builds define VSQ_RTL, under which the power-up
# run sets the cut register to 1 before reset.
M2_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) --top-module vsq_tb \
  --timescale 1ns/1ps -DVSQ_RTL

# the bench built in $(1) from the files $(2), for the target $(3)
define m2_verilate
rm -rf $(1) && mkdir -p $(1)
cd $(1) && timeout $(M2_BUILD_SECONDS) $(VERILATOR) $(M2_VERILATOR_FLAGS) --Mdir obj \
  $$(sed 's/^/-v /' $(CELL_DIR)/cells.f) $(abspath tb/models/fakeregfile_64x64.sv) $(2) > build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "$(3): FAIL, Verilator did not build the bench in $(1)"; exit 1; }
endef

# the bench with both metal fixes' runs, alone and with the long-vector patch in the
# derivative's order, for other RTL and for netlists

M2_BENCH_PATCHES := $(M1_BENCH_PATCHES) eco/m2/tb.patch
M2_BENCH_SRC = $(M2_BENCH_ROOT)/src
M2_BENCH_COPY = $(addprefix $(M2_BENCH_SRC)/,model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv)

$(M2_BENCH_ROOT)/src/patched.txt: $(BENCH_FILES) $(M2_BENCH_PATCHES) tools/m2_bench.mk
	$(call bench_copy,$(M2_BENCH_SRC),$(M2_BENCH_PATCHES))

M2_LONG_PATCHES := $(M1_BENCH_PATCHES) bench/long_vector.patch eco/m2/tb.patch
M2_LONG_SRC = $(M2_BENCH_ROOT)/long
M2_LONG_COPY = $(addprefix $(M2_LONG_SRC)/,model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv)

$(M2_BENCH_ROOT)/long/patched.txt: $(BENCH_FILES) $(M2_LONG_PATCHES) tools/m2_bench.mk
	$(call bench_copy,$(M2_LONG_SRC),$(M2_LONG_PATCHES))

M2_VERILATOR_ROOT = $(M2_BENCH_ROOT)/verilator

$(M2_VERILATOR_ROOT)/m2/obj/Vvsq_tb: $(M2_SRC)/patched.txt $(CELL_DIR)/cells.f tools/m2_bench.mk
	$(call m2_verilate,$(M2_VERILATOR_ROOT)/m2,$(abspath $(M2_RTL_FILES) $(M2_BENCH_FILES)),bench_m2)

$(M2_VERILATOR_ROOT)/frozen/obj/Vvsq_tb: $(RTL_FILES) $(M2_BENCH_ROOT)/src/patched.txt $(CELL_DIR)/cells.f tools/m2_bench.mk
	$(call m2_verilate,$(M2_VERILATOR_ROOT)/frozen,$(abspath $(RTL_FILES)) $(M2_BENCH_COPY),bench_m2_frozen)

$(M2_VERILATOR_ROOT)/m1/obj/Vvsq_tb: $(M1_SRC)/patched.txt $(M2_BENCH_ROOT)/src/patched.txt $(CELL_DIR)/cells.f tools/m2_bench.mk
	$(call m2_verilate,$(M2_VERILATOR_ROOT)/m1,$(abspath $(M1_RTL_FILES)) $(M2_BENCH_COPY),bench_m2_frozen)

# The twenty runs on the twice-patched RTL: the twelve of the second metal fix's design.json,
# the two fault runs of the first fix and the four of the second on the patched copy, then the
# long-vector runs on a bench copy of their own. The four new runs also run in Verilator.
bench_m2: $(M2_SRC)/patched.txt $(M2_BENCH_ROOT)/long/patched.txt $(M2_VERILATOR_ROOT)/m2/obj/Vvsq_tb \
  $(CELL_DIR)/cells.f $(M2_DESIGN_JSON)
	@rm -rf $(M2_BENCH_ROOT)/m2 && mkdir -p $(M2_BENCH_ROOT)/m2
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"] + sys.argv[2:]))' \
	  $(M2_DESIGN_JSON) $(M2_FAULT_RUNS) $(M2_NEW_RUNS) $(M2_LONG_RUNS) > $(M2_BENCH_ROOT)/m2/runs.txt
	@test $$(sort -u $(M2_BENCH_ROOT)/m2/runs.txt | wc -l) -eq 20 \
	  || { echo "bench_m2: FAIL, $(M2_DESIGN_JSON), the fault runs, the new runs and the long-vector runs give no twenty distinct runs"; exit 1; }
	@status=0; count=0; while read -r args; do \
	  count=$$((count + 1)); dir=$(M2_BENCH_ROOT)/m2/$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  bench="$(abspath $(M2_BENCH_FILES))"; \
	  case " $(M2_LONG_RUNS) " in *" $$args "*) bench="$(M2_LONG_COPY)";; esac; \
	  $(call m2_sim,$(abspath $(M2_RTL_FILES)) $$bench,$(M2_RTL_SECONDS)); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$figure" ]; then status=1; fi; \
	  echo "bench_m2: $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
	done < $(M2_BENCH_ROOT)/m2/runs.txt; \
	for args in $(M2_NEW_RUNS); do \
	  dir=$(M2_BENCH_ROOT)/m2/verilator/$${args#+test=}; \
	  $(call m2_verilated,$(M2_VERILATOR_ROOT)/m2,$(M2_RTL_SECONDS)); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$figure" ]; then status=1; fi; \
	  echo "bench_m2: $$args (verilator): $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
	done; \
	if [ $$status -ne 0 ]; then echo "bench_m2: FAIL"; exit 1; fi; \
	echo "bench_m2: PASS, $$count runs and the four new runs in Verilator"

# The first error that each new run must stop at where its fault is present. The power-up run
# reads an unknown in four states and the 1 written before reset in Verilator.
M2_FAIL_inval_hold ?= first: TLB request \(tlb_req_valid\) for VPN [0-9a-f]+ in cycle [0-9]+ while invalidate
M2_FAIL_clean_misaligned ?= first: store ROB [0-9]+ tag [0-9]+ completed with fault 0 misaligned 1 segment 0,
M2_FAIL_misaligned_reset ?= first: store ROB [0-9]+ tag [0-9]+ completed with fault 0 misaligned [x1] segment 0,
M2_FAIL_fence_drain ?= first: no L1 write \(l1_valid\) of line

# the four new runs in four states, and in Verilator where a build is given: label, run folder,
# design files, Verilator build or nothing, seconds, expected outcome
define m2_new_runs
status=0; for name in $(M2_NEW_NAMES); do \
  for simulator in poppy $(if $(4),verilator); do \
    args=+test=$$name; dir=$(2)/$$simulator/$$name; \
    if [ $$simulator = poppy ]; then $(call m2_sim,$(3) $(M2_BENCH_COPY),$(5)); \
    else $(call m2_verilated,$(4),$(5)); fi; \
    case $$name in \
      inval_hold) pattern='$(M2_FAIL_inval_hold)';; \
      clean_misaligned) pattern='$(M2_FAIL_clean_misaligned)';; \
      misaligned_reset) pattern='$(M2_FAIL_misaligned_reset)';; \
      *) pattern='$(M2_FAIL_fence_drain)';; \
    esac; \
    echo "$(1): $$args ($$simulator): $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
    grep -m1 '^ERROR' $$dir/sim.log; \
    if [ $$code -ne 0 ] || [ -z "$$figure" ]; then status=1; \
    elif [ "$(6)" = pass ] && [ "$$verdict" != "BENCH PASS" ]; then status=1; \
    elif [ "$(6)" = fail ] && ! echo "$$verdict" | grep -qE "^BENCH FAIL [0-9]+ errors, $$pattern"; then \
      echo "$(1): $$args ($$simulator) does not end with the expected error ($$pattern)"; status=1; fi; \
  done; \
done; \
if [ $$status -ne 0 ]; then echo "$(1): FAIL, expected the four new runs to $(6)"; exit 1; fi; \
echo "$(1): PASS, the four new runs $(6) as expected"
endef

# The fault runs of the first fix and the long-vector runs meet none of the three faults
# that the new runs are for, so they pass on every netlist of a metal revision.
define m2_kept_runs
status=0; for args in $(M2_FAULT_RUNS) $(M2_LONG_RUNS); do \
  dir=$(2)/kept/$${args#+test=}; bench="$(M2_BENCH_COPY)"; \
  case " $(M2_LONG_RUNS) " in *" $$args "*) bench="$(M2_LONG_COPY)";; esac; \
  $(call m2_sim,$(3) $$bench,$(4)); \
  echo "$(1): $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$figure" ]; then status=1; fi; \
done; \
if [ $$status -ne 0 ]; then echo "$(1): FAIL, expected the fault runs and the long-vector runs to pass"; exit 1; fi; \
echo "$(1): PASS, the fault runs and the long-vector runs pass"
endef

# the four new runs on the frozen RTL and on release 1.4's RTL, where all three faults remain

M2_FROZEN_RUN ?= $(M2_BENCH_DIR)/frozen

bench_m2_frozen: $(M2_BENCH_ROOT)/src/patched.txt $(M1_SRC)/patched.txt $(M2_VERILATOR_ROOT)/frozen/obj/Vvsq_tb \
  $(M2_VERILATOR_ROOT)/m1/obj/Vvsq_tb $(CELL_DIR)/cells.f $(RTL_FILES)
	@rm -rf $(abspath $(M2_FROZEN_RUN)) && mkdir -p $(abspath $(M2_FROZEN_RUN))
	@status=0; \
	echo "bench_m2_frozen: the frozen RTL"; \
	( $(call m2_new_runs,bench_m2_frozen,$(abspath $(M2_FROZEN_RUN))/frozen,$(abspath $(RTL_FILES)),$(M2_VERILATOR_ROOT)/frozen,$(M2_RTL_SECONDS),fail) ) || status=1; \
	echo "bench_m2_frozen: release 1.4's RTL"; \
	( $(call m2_new_runs,bench_m2_frozen,$(abspath $(M2_FROZEN_RUN))/m1,$(abspath $(M1_RTL_FILES)),$(M2_VERILATOR_ROOT)/m1,$(M2_RTL_SECONDS),fail) ) || status=1; \
	exit $$status

# gate netlists run in four states from the netlist's own folder and file name
M2_EXPECT ?= pass
M2_NETLIST_RUN ?= $(M2_BENCH_DIR)/netlist/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(notdir $(basename $(NETLIST)))

bench_m2_netlist: $(M2_BENCH_ROOT)/src/patched.txt $(M2_BENCH_ROOT)/long/patched.txt $(CELL_DIR)/cells.f
	@test -n "$(NETLIST)" || { echo "bench_m2_netlist: FAIL, no NETLIST given"; exit 1; }
	@test -f "$(NETLIST)" || { echo "bench_m2_netlist: FAIL, $(NETLIST) is missing"; exit 1; }
	@case "$(M2_EXPECT)" in pass|fail) ;; *) echo "bench_m2_netlist: FAIL, M2_EXPECT is pass or fail"; exit 1;; esac
	@rm -rf $(abspath $(M2_NETLIST_RUN)) && mkdir -p $(abspath $(M2_NETLIST_RUN))
	@echo "bench_m2_netlist: $(NETLIST)"
	@status=0; \
	( $(call m2_new_runs,bench_m2_netlist,$(abspath $(M2_NETLIST_RUN)),$(abspath $(NETLIST)),,$(M2_GATE_SECONDS),$(M2_EXPECT)) ) || status=1; \
	( $(call m2_kept_runs,bench_m2_netlist,$(abspath $(M2_NETLIST_RUN)),$(abspath $(NETLIST)),$(M2_GATE_SECONDS)) ) || status=1; \
	exit $$status

# each target must fail on a bad input

# the RTL with the bench patches alone, where the four new runs fail
test_bench_m2: $(CELL_DIR)/cells.f
	@mkdir -p $(M2_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_m2 M2_SRC=$(M2_BENCH_DIR)/unmended \
	    M2_PATCHES="$(sort $(wildcard eco/m1/*.patch)) eco/m2/tb.patch" M2_BENCH_DIR=$(M2_BENCH_DIR)/unmended_runs \
	    > $(M2_BENCH_ROOT)/unmended.log 2>&1; then \
	  cat $(M2_BENCH_ROOT)/unmended.log; echo "bench_m2 passed the RTL without the second fix"; false; \
	fi
	@grep -h '^bench_m2: ' $(M2_BENCH_ROOT)/unmended.log | grep -v 'BENCH PASS'
	@for args in $(M2_NEW_RUNS); do \
	  grep -q "^bench_m2: $$args: BENCH FAIL" $(M2_BENCH_ROOT)/unmended.log \
	    && grep -q "^bench_m2: $$args (verilator): BENCH FAIL" $(M2_BENCH_ROOT)/unmended.log \
	    || { echo "bench_m2 failed the RTL without the second fix, but $$args passed"; exit 1; }; \
	done
	@echo "test_bench_m2: PASS, the RTL without the second fix failed the four new runs in both simulators"

# each run given another run's expected error
test_bench_m2_frozen: $(CELL_DIR)/cells.f
	@mkdir -p $(M2_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_m2_frozen \
	    M2_FAIL_inval_hold='$(M2_FAIL_misaligned_reset)' M2_FAIL_clean_misaligned='$(M2_FAIL_fence_drain)' \
	    M2_FAIL_misaligned_reset='$(M2_FAIL_inval_hold)' M2_FAIL_fence_drain='$(M2_FAIL_clean_misaligned)' \
	    M2_FROZEN_RUN=$(M2_BENCH_DIR)/rotated > $(M2_BENCH_ROOT)/rotated.log 2>&1; then \
	  cat $(M2_BENCH_ROOT)/rotated.log; echo "bench_m2_frozen passed with each run given another run's error"; false; \
	fi
	@grep -h 'does not end with' $(M2_BENCH_ROOT)/rotated.log
	@test $$(grep -c 'does not end with the expected error' $(M2_BENCH_ROOT)/rotated.log) -eq 16 \
	  || { echo "bench_m2_frozen failed, but not on all sixteen expected errors"; false; }
	@echo "test_bench_m2_frozen: PASS, the rotated expectations were refused"

# the netlist case of the first fix, whose top lacks the bench's ports, so that none of the
# eight runs reaches a verdict
M2_NETLIST_CASE ?= tests/cases/m1_netlist_no_ports.v

test_bench_m2_netlist: $(CELL_DIR)/cells.f $(M2_NETLIST_CASE)
	@mkdir -p $(M2_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_m2_netlist NETLIST=$(M2_NETLIST_CASE) \
	    M2_EXPECT=fail M2_NETLIST_RUN=$(M2_BENCH_DIR)/no_ports > $(M2_BENCH_ROOT)/no_ports.log 2>&1; then \
	  cat $(M2_BENCH_ROOT)/no_ports.log; echo "bench_m2_netlist passed $(M2_NETLIST_CASE)"; false; \
	fi
	@grep -h '^bench_m2_netlist: ' $(M2_BENCH_ROOT)/no_ports.log
	@test $$(grep -c 'no verdict' $(M2_BENCH_ROOT)/no_ports.log) -eq 8 \
	  || { echo "bench_m2_netlist failed $(M2_NETLIST_CASE), but not for want of a verdict"; false; }
	@echo "test_bench_m2_netlist: PASS, the runs without a verdict failed the target"
