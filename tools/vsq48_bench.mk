VSQ48_BENCH_DIR ?= build/vsq48_bench
VSQ48_BENCH_ROOT = $(abspath $(VSQ48_BENCH_DIR))
VSQ48_DESIGN_JSON := vsq48/design.json
VSQ48_SIGNOFF := signoff/vsq48.toml
VSQ48_RTL_SECONDS ?= 300
VSQ48_GATE_SECONDS ?= 900

.PHONY: bench_vsq48 bench_vsq48_netlist bench_vsq48_f1 bench_vsq48_flush \
        test_bench_vsq48 test_bench_vsq48_netlist test_bench_vsq48_f1 test_bench_vsq48_flush test_bench_long_vector

# one run in $$dir with $$args, which leaves code, verdict, figure and seconds
define vsq48_sim
mkdir -p $$dir; start=$$(date +%s); \
(cd $$dir && timeout $(2) $(SIM) sim -nospecify --threads $(CHECK_THREADS) -f $(CELL_DIR)/cells.f \
  $(abspath tb/models/fakeregfile_64x64.sv) $(1) --top vsq_tb --seed 1 $$args +period_ns=$(BENCH_PERIOD_NS) \
  < /dev/null > sim.log 2>&1); code=$$?; seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -h '^BENCH ' $$dir/sim.log | tail -1); \
figure=$$(grep -h '^FIGURE cycles' $$dir/sim.log | tail -1); \
if [ $$code -eq 124 ]; then verdict="time-out after $(2) s"; fi
endef

# the sign-off's bench runs, then those of its further bench, each named once
define vsq48_run_list
$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(VSQ48_DESIGN_JSON) > $(1) && \
$(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); print("\n".join(args for bench in config.get("extra_bench", []) for args in bench["plusargs"]))' \
  $(VSQ48_SIGNOFF) >> $(1) && \
expected=$$($(PYTHON) -c 'import json, sys, tomllib; config = tomllib.load(open(sys.argv[2], "rb")); print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]) + sum(len(bench["plusargs"]) for bench in config.get("extra_bench", [])))' \
  $(VSQ48_DESIGN_JSON) $(VSQ48_SIGNOFF)) && \
named=$$(grep -c . $(1)); distinct=$$(grep . $(1) | sort -u | wc -l); \
test $$named -eq $$expected && test $$distinct -eq $$expected \
  || { echo "$(2): FAIL, $(VSQ48_DESIGN_JSON) and $(VSQ48_SIGNOFF) list $$expected runs, $$named named and $$distinct distinct"; exit 1; }
endef

# every run of $(2)/runs.txt on the files $(3), each within $(4) seconds
define vsq48_bench_runs
status=0; count=0; while read -r args; do \
  count=$$((count + 1)); dir=$(2)/$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
  $(call vsq48_sim,$(3),$(4)); \
  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$figure" ]; then status=1; fi; \
  echo "$(1): $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
done < $(2)/runs.txt; \
listed=$$(grep -c . $(2)/runs.txt); \
if [ $$count -ne $$listed ]; then echo "$(1): FAIL, $$count runs where $$listed were listed"; exit 1; fi; \
if [ $$status -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
echo "$(1): PASS, $$count runs"
endef

# every run on the derivative's rtl

VSQ48_RTL_RUN ?= $(VSQ48_BENCH_DIR)/rtl

bench_vsq48: $(VSQ48_SRC)/made.txt $(CELL_DIR)/cells.f $(VSQ48_DESIGN_JSON) $(VSQ48_SIGNOFF)
	@rm -rf $(abspath $(VSQ48_RTL_RUN)) && mkdir -p $(abspath $(VSQ48_RTL_RUN))
	@$(call vsq48_run_list,$(abspath $(VSQ48_RTL_RUN))/runs.txt,bench_vsq48)
	@$(call vsq48_bench_runs,bench_vsq48,$(abspath $(VSQ48_RTL_RUN)),$(abspath $(VSQ48_RTL_FILES) $(VSQ48_BENCH_FILES)),$(VSQ48_RTL_SECONDS))

# every run on a gate netlist

# The scan ports exist in the rtl, so a synthesized netlist without chains runs as a final
# one does, with scan_en and scan_in held at 0 by the bench.
NETLIST ?=
VSQ48_NETLIST_RUN ?= $(VSQ48_BENCH_DIR)/netlist/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(notdir $(basename $(NETLIST)))

bench_vsq48_netlist: $(VSQ48_SRC)/made.txt $(CELL_DIR)/cells.f $(VSQ48_DESIGN_JSON) $(VSQ48_SIGNOFF)
	@test -n "$(NETLIST)" || { echo "bench_vsq48_netlist: FAIL, no NETLIST given"; exit 1; }
	@test -f "$(NETLIST)" || { echo "bench_vsq48_netlist: FAIL, $(NETLIST) is missing"; exit 1; }
	@rm -rf $(abspath $(VSQ48_NETLIST_RUN)) && mkdir -p $(abspath $(VSQ48_NETLIST_RUN))
	@echo "bench_vsq48_netlist: $(NETLIST)"
	@$(call vsq48_run_list,$(abspath $(VSQ48_NETLIST_RUN))/runs.txt,bench_vsq48_netlist)
	@$(call vsq48_bench_runs,bench_vsq48_netlist,$(abspath $(VSQ48_NETLIST_RUN)),$(abspath $(NETLIST) $(VSQ48_BENCH_FILES)),$(VSQ48_GATE_SECONDS))

# the 32-entry bench against the 48-entry rtl

VSQ48_BENCH32_SRC = $(VSQ48_BENCH_ROOT)/bench32
VSQ48_BENCH32_FILES = $(addprefix $(VSQ48_BENCH32_SRC)/,model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv)

$(VSQ48_BENCH32_SRC)/made.txt: $(BENCH_FILES) $(M1_BENCH_PATCHES) tools/vsq48_bench.mk
	rm -rf $(VSQ48_BENCH32_SRC) && mkdir -p $(VSQ48_BENCH32_SRC)
	cp -r tb model $(VSQ48_BENCH32_SRC)/
	for patch in $(M1_BENCH_PATCHES); do \
	  patch -d $(VSQ48_BENCH32_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	test $$(grep -cF '$(VSQ48_BENCH_SIZE_LINE)' $(VSQ48_BENCH32_SRC)/tb/vsq_tb.sv) -eq 1 \
	  || { echo "bench copy: FAIL, '$(VSQ48_BENCH_SIZE_LINE)' does not occur once"; exit 1; }
	printf 'patch %s\n' $(M1_BENCH_PATCHES) > $@

# The loads run keeps three rounds of sixteen stores, so on 48 entries the third round
# sits in entries 32 to 47, which the 32-entry bench takes for blocking entries out of range.
VSQ48_F1_ERROR := lq[01] blocking entry source 0 id (3[2-9]|4[0-7]) out of range
VSQ48_F1_RTL ?= $(VSQ48_RTL_FILES)
VSQ48_F1_RUN ?= $(VSQ48_BENCH_DIR)/f1

bench_vsq48_f1: $(VSQ48_SRC)/made.txt $(VSQ48_BENCH32_SRC)/made.txt $(CELL_DIR)/cells.f
	@rm -rf $(abspath $(VSQ48_F1_RUN))
	@args=+test=loads; dir=$(abspath $(VSQ48_F1_RUN)); \
	$(call vsq48_sim,$(abspath $(VSQ48_F1_RTL) $(VSQ48_BENCH32_FILES)),$(VSQ48_RTL_SECONDS)); \
	errors=$$(grep -c '^ERROR' $$dir/sim.log); \
	others=$$(grep '^ERROR' $$dir/sim.log | grep -cvE '^ERROR edge [0-9]+: $(VSQ48_F1_ERROR)$$'); \
	echo "bench_vsq48_f1: $$args on the 32-entry bench: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
	if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -qE '^BENCH FAIL [0-9]+ errors, first: $(VSQ48_F1_ERROR)$$'; then \
	  echo "bench_vsq48_f1: FAIL, the run did not fail on a blocking entry of 32 to 47 out of range"; exit 1; fi; \
	if [ $$others -ne 0 ]; then \
	  echo "bench_vsq48_f1: FAIL, $$others of $$errors errors are not blocking entries of 32 to 47 out of range"; exit 1; fi; \
	echo "bench_vsq48_f1: PASS, the 32-entry bench fails on the 48-entry rtl, $$errors errors, all blocking entries of 32 to 47 out of range"

# the held-beat flush case at 48 entries

VSQ48_FLUSH_RUN ?= $(VSQ48_BENCH_DIR)/flush

bench_vsq48_flush: $(VSQ48_SRC)/made.txt $(CELL_DIR)/cells.f
	@rm -rf $(abspath $(VSQ48_FLUSH_RUN))
	@args=+test=flush; dir=$(abspath $(VSQ48_FLUSH_RUN)); \
	$(call vsq48_sim,$(abspath $(VSQ48_RTL_FILES) $(VSQ48_BENCH_FILES)),$(VSQ48_RTL_SECONDS)); \
	flushes=$$(sed -n 's/^held beat flushes \([0-9][0-9]*\), .*/\1/p' $$dir/sim.log | tail -1); \
	built=$$(sed -n 's/^FIGURE held_beat_gated \([0-9][0-9]*\)$$/\1/p' $$dir/sim.log | tail -1); \
	echo "bench_vsq48_flush: $$args: $${verdict:-no verdict, exit $$code} (held-beat flushes $${flushes:-not printed}, beat held and withdrawn before the fallback $${built:-not printed}, $${figure:-no cycle count}, $$seconds s)"; \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then echo "bench_vsq48_flush: FAIL, the run did not pass"; exit 1; fi; \
	if [ -z "$$built" ] || [ -z "$$flushes" ]; then echo "bench_vsq48_flush: FAIL, the run printed no count of held beats"; exit 1; fi; \
	if [ $$built -eq 0 ]; then echo "bench_vsq48_flush: FAIL, no held beat was withdrawn before the fallback"; exit 1; fi; \
	echo "bench_vsq48_flush: PASS, $$built of $$flushes held-beat flushes withdrew a held beat before the fallback"

# each target must fail on a bad input

# the derivative without the metal fix's rtl patch, where the runs of faults E1 and E2 fail
VSQ48_UNFIXED_LIST = $(VSQ48_BENCH_ROOT)/unfixed/runs/runs.txt

test_bench_vsq48: $(CELL_DIR)/cells.f
	@mkdir -p $(VSQ48_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_vsq48 VSQ48_SRC=$(VSQ48_BENCH_DIR)/unfixed/src \
	    VSQ48_PATCHES="$(filter-out eco/m1/rtl.patch,$(VSQ48_PATCHES))" VSQ48_RTL_RUN=$(VSQ48_BENCH_DIR)/unfixed/runs \
	    > $(VSQ48_BENCH_ROOT)/unfixed.log 2>&1; then \
	  cat $(VSQ48_BENCH_ROOT)/unfixed.log; echo "bench_vsq48 passed the derivative without the metal fix"; false; \
	fi
	@grep -h '^bench_vsq48: ' $(VSQ48_BENCH_ROOT)/unfixed.log | grep -v 'BENCH PASS'
	@test -s $(VSQ48_UNFIXED_LIST) \
	  && test $$(grep -c '^bench_vsq48: +.*BENCH FAIL' $(VSQ48_BENCH_ROOT)/unfixed.log) -eq 2 \
	  && test $$(grep -c '^bench_vsq48: +.*BENCH PASS' $(VSQ48_BENCH_ROOT)/unfixed.log) -eq $$(( $$(grep -c . $(VSQ48_UNFIXED_LIST)) - 2 )) \
	  && grep -q '^bench_vsq48: +test=config_reuse: BENCH FAIL' $(VSQ48_BENCH_ROOT)/unfixed.log \
	  && grep -q '^bench_vsq48: +test=inval_flush: BENCH FAIL' $(VSQ48_BENCH_ROOT)/unfixed.log \
	  || { echo "bench_vsq48 failed the derivative without the metal fix, but not in exactly the runs of faults E1 and E2"; false; }
	@echo "test_bench_vsq48: PASS, the derivative without the metal fix failed the runs of faults E1 and E2 and passed the others"

# a missing netlist, then one whose top lacks the bench's ports
VSQ48_NETLIST_CASE ?= tests/cases/m1_netlist_no_ports.v

test_bench_vsq48_netlist: $(CELL_DIR)/cells.f $(VSQ48_NETLIST_CASE)
	@mkdir -p $(VSQ48_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_vsq48_netlist \
	    NETLIST=$(VSQ48_BENCH_DIR)/absent/13_eco.v > $(VSQ48_BENCH_ROOT)/absent.log 2>&1; then \
	  cat $(VSQ48_BENCH_ROOT)/absent.log; echo "bench_vsq48_netlist passed a missing netlist"; false; \
	fi
	@grep -h '^bench_vsq48_netlist: FAIL, .* is missing' $(VSQ48_BENCH_ROOT)/absent.log \
	  || { echo "bench_vsq48_netlist failed, but not on the missing netlist"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_vsq48_netlist NETLIST=$(VSQ48_NETLIST_CASE) \
	    VSQ48_NETLIST_RUN=$(VSQ48_BENCH_DIR)/no_ports > $(VSQ48_BENCH_ROOT)/no_ports.log 2>&1; then \
	  cat $(VSQ48_BENCH_ROOT)/no_ports.log; echo "bench_vsq48_netlist passed $(VSQ48_NETLIST_CASE)"; false; \
	fi
	@grep -h '^bench_vsq48_netlist: ' $(VSQ48_BENCH_ROOT)/no_ports.log
	@listed=$$(grep -c . $(VSQ48_BENCH_ROOT)/no_ports/runs.txt); \
	test $$listed -gt 0 && test $$(grep -c '^bench_vsq48_netlist: +.*no verdict' $(VSQ48_BENCH_ROOT)/no_ports.log) -eq $$listed \
	  || { echo "bench_vsq48_netlist failed $(VSQ48_NETLIST_CASE), but not for want of every verdict"; false; }
	@echo "test_bench_vsq48_netlist: PASS, the missing netlist and the runs without a verdict failed the target"

# the shipping 32-entry rtl, on which the 32-entry bench passes
test_bench_vsq48_f1: $(CELL_DIR)/cells.f
	@mkdir -p $(VSQ48_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_vsq48_f1 VSQ48_F1_RTL="$(RTL_FILES)" \
	    VSQ48_F1_RUN=$(VSQ48_BENCH_DIR)/f1_32 > $(VSQ48_BENCH_ROOT)/f1_32.log 2>&1; then \
	  cat $(VSQ48_BENCH_ROOT)/f1_32.log; echo "bench_vsq48_f1 passed the 32-entry rtl"; false; \
	fi
	@grep -h '^bench_vsq48_f1: ' $(VSQ48_BENCH_ROOT)/f1_32.log
	@grep -q '^bench_vsq48_f1: +test=loads on the 32-entry bench: BENCH PASS' $(VSQ48_BENCH_ROOT)/f1_32.log \
	  || { echo "bench_vsq48_f1 failed the 32-entry rtl, but not because the run passed"; false; }
	@echo "test_bench_vsq48_f1: PASS, a passing loads run failed the target"

# The gate case shuts the held-beat gate, so each such flush waits for the fallback. The
# bench still passes it, since the beat is held then too, and only the count tells.
VSQ48_FLUSH_CASE ?= tests/cases/vsq48_flush_gate_shut.patch

test_bench_vsq48_flush: $(CELL_DIR)/cells.f $(VSQ48_FLUSH_CASE)
	@mkdir -p $(VSQ48_BENCH_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_vsq48_flush VSQ48_SRC=$(VSQ48_BENCH_DIR)/gate_shut/src \
	    VSQ48_PATCHES="$(VSQ48_PATCHES) $(VSQ48_FLUSH_CASE)" VSQ48_FLUSH_RUN=$(VSQ48_BENCH_DIR)/gate_shut/run \
	    > $(VSQ48_BENCH_ROOT)/gate_shut.log 2>&1; then \
	  cat $(VSQ48_BENCH_ROOT)/gate_shut.log; echo "bench_vsq48_flush passed with the held-beat gate shut"; false; \
	fi
	@grep -h '^bench_vsq48_flush: ' $(VSQ48_BENCH_ROOT)/gate_shut.log
	@grep -q '^bench_vsq48_flush: FAIL, no held beat was withdrawn before the fallback' $(VSQ48_BENCH_ROOT)/gate_shut.log \
	  || { echo "bench_vsq48_flush failed with the gate shut, but not on the count"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench_vsq48_flush VSQ48_SRC=$(VSQ48_BENCH_DIR)/no_count/src \
	    VSQ48_PATCHES="$(filter-out vsq48/bench.patch,$(VSQ48_PATCHES))" VSQ48_FLUSH_RUN=$(VSQ48_BENCH_DIR)/no_count/run \
	    > $(VSQ48_BENCH_ROOT)/no_count.log 2>&1; then \
	  cat $(VSQ48_BENCH_ROOT)/no_count.log; echo "bench_vsq48_flush passed a bench that prints no count"; false; \
	fi
	@grep -h '^bench_vsq48_flush: ' $(VSQ48_BENCH_ROOT)/no_count.log
	@grep -q '^bench_vsq48_flush: FAIL, the run printed no count' $(VSQ48_BENCH_ROOT)/no_count.log \
	  || { echo "bench_vsq48_flush failed the bench without its count, but not for want of the count"; false; }
	@echo "test_bench_vsq48_flush: PASS, the shut gate and the missing count failed the target"

# The fault case compares the element index with vstart on eight bits, which only a store
# longer than 256 elements with a vstart above 0 can show. The long-vector run must fail
# on it with an error of its own, not a crash, a time-out or its watchdog. The copy is
# remade on every call, because a case may come without a newer file.
VSQ48_LONG_CASE ?= tests/cases/long_vector_fault.patch
VSQ48_LONG_RUN ?= $(VSQ48_BENCH_DIR)/long_fault
VSQ48_LONG_ERROR := first: (memory byte|fence ROB [0-9]+ completed|lq[01] (answered clear|blocking report)|L1 write of line)
VSQ48_LONG_SRC = $(abspath $(VSQ48_LONG_RUN))/src

test_bench_long_vector: $(CELL_DIR)/cells.f $(VSQ48_LONG_CASE)
	@mkdir -p $(VSQ48_BENCH_ROOT) && rm -f $(VSQ48_LONG_SRC)/made.txt
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory vsq48_sources VSQ48_SRC=$(VSQ48_LONG_RUN)/src \
	    VSQ48_PATCHES="$(VSQ48_PATCHES) $(VSQ48_LONG_CASE)" > $(VSQ48_BENCH_ROOT)/long_fault.log 2>&1 \
	  || { cat $(VSQ48_BENCH_ROOT)/long_fault.log; echo "test_bench_long_vector: FAIL, no copy with $(VSQ48_LONG_CASE)"; false; }
	@args=+test=long_vector; dir=$(abspath $(VSQ48_LONG_RUN))/run; rm -rf $$dir; \
	$(call vsq48_sim,$(addprefix $(VSQ48_LONG_SRC)/,$(sort $(wildcard rtl/*.sv)) model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv),$(VSQ48_RTL_SECONDS)); \
	echo "test_bench_long_vector: $$args with $(VSQ48_LONG_CASE): $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count}, $$seconds s)"; \
	grep -m1 '^ERROR' $$dir/sim.log; \
	if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -qE '^BENCH FAIL [0-9]+ errors, $(VSQ48_LONG_ERROR)'; then \
	  echo "test_bench_long_vector: FAIL, the long-vector run did not fail on a check of its stores"; exit 1; fi; \
	echo "test_bench_long_vector: PASS, the long-vector run failed on $(notdir $(VSQ48_LONG_CASE))"
