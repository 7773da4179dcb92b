include tools/tools.mk

DESIGN ?= vsq
BUILD_DIR ?= build/$(DESIGN)
CHECK_DIR ?= build/checks
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 4
CHECK_PNR_FLAGS ?= -no_init -no_splash -exit -threads $(CHECK_THREADS)
PLACED_NETLIST ?= $(BUILD_DIR)/6_place.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/vsq.v
SYNTH_STAGES ?= $(BUILD_DIR)/synth/stages
PYTHON ?= python3

export PLATFORM_DIR

CHECK_ROOT := $(abspath $(CHECK_DIR))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(filter-out %_FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
             $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib* $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)))
MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: equiv equiv_revb equiv_rtl check_place scan_sim xcheck xcheck_netlist \
        test_equiv test_equiv_revb test_equiv_rtl test_check_place test_scan_sim test_xcheck bench_sim

# equivalence: the placed netlist against the rtl

EQUIV_BUDGET ?= 600
comma := ,
space := $(subst x, ,x)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SS_LIBS) $(MACRO_LIB))))

# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the resolved folder with everything it reads copied into in/ below it.
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top vsq $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(abspath $(RTL_FILES)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; echo "equiv: the reference was not written"; false; }
	test -d $(SYNTH_STAGES) || { echo "equiv: no synthesis stages in $(SYNTH_STAGES)"; false; }
	cp -rl $(SYNTH_STAGES) $(1)/in/stages 2>/dev/null || cp -r $(SYNTH_STAGES) $(1)/in/stages
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[15:0\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
	  -e 's/(scan_out\[[0-9]*\])/()/' $(2) > $(1)/in/net.v
	@if grep -qE '^ *(output|input) .*\bscan_out\b|^ *scan_out[,)]' $(1)/in/net.v; then \
	  echo "equiv: scan_out is still a port of the netlist copy"; false; fi
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  tools/equiv.yaml.in > $(1)/job.yaml
	cd $$(readlink -f $(1)) && timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  if [ $$status -ne 0 ]; then tail -5 run.log; echo "equiv: FAIL, exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or no run, 124 time-out)"; false; fi
endef

equiv: $(PLACED_NETLIST) $(RTL_FILES) tools/equiv.yaml.in
	$(call run_equiv,$(CHECK_ROOT)/equiv,$(abspath $(PLACED_NETLIST)))
	@echo "equiv: PASS, $(PLACED_NETLIST) is equivalent to the RTL"

# the case ties dp_ready low in a copy of the netlist, which the proof must refute
test_equiv: $(PLACED_NETLIST) $(RTL_FILES) tools/equiv.yaml.in
	@mkdir -p $(CHECK_ROOT)/equiv_bad
	sed -f tests/cases/equiv_dp_ready_low.sed $(PLACED_NETLIST) > $(CHECK_ROOT)/equiv_bad/dp_ready_low.v
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv \
	    PLACED_NETLIST=$(CHECK_ROOT)/equiv_bad/dp_ready_low.v CHECK_DIR=$(CHECK_ROOT)/equiv_bad \
	    > $(CHECK_ROOT)/equiv_bad.log 2>&1; then \
	  echo "equiv passed the netlist with dp_ready tied low"; false; \
	fi
	@grep -h 'Verdict\|equiv: FAIL' $(CHECK_ROOT)/equiv_bad.log
	@grep -q 'equiv: FAIL, exit 1 ' $(CHECK_ROOT)/equiv_bad.log \
	  && grep -q 'difference for PO: dp_ready ' $(CHECK_ROOT)/equiv_bad/equiv/run.log \
	  || { echo "equiv failed on the bad case, but not by a difference at dp_ready"; false; }
	@echo "test_equiv: PASS, the bad netlist was refuted"

# equivalence: revision B's final netlist against revision A's, scan paths included

EQUIV_GOLDEN ?= $(BUILD_DIR)/13_eco.v
EQUIV_REVISED ?= $(BUILD_DIR)_revb/13_eco.v

# fill, tap and decap instances have no pins and no Liberty view, so the copies leave them out
PHYSICAL_ONLY := /^ *\(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$/d

define run_equiv_netlists
	rm -rf $(1) && mkdir -p $(1)/in
	sed -e '$(PHYSICAL_ONLY)' $(2) > $(1)/in/golden.v
	sed -e '$(PHYSICAL_ONLY)' $(3) > $(1)/in/revised.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  tools/equiv_netlists.yaml.in > $(1)/job.yaml
	cd $$(readlink -f $(1)) && timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  if [ $$status -ne 0 ]; then grep -h 'difference for PO' run.log | head -5; tail -3 run.log; \
	    echo "equiv_revb: FAIL, exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or no run, 124 time-out)"; false; fi
endef

# both netlists are read as they stand, never remade from here
equiv_revb: tools/equiv_netlists.yaml.in
	@for file in $(EQUIV_GOLDEN) $(EQUIV_REVISED); do \
	  test -f $$file || { echo "equiv_revb: $$file is missing"; exit 1; }; done
	$(call run_equiv_netlists,$(CHECK_ROOT)/equiv_revb,$(abspath $(EQUIV_GOLDEN)),$(abspath $(EQUIV_REVISED)))
	@echo "equiv_revb: PASS, $(EQUIV_REVISED) is equivalent to $(EQUIV_GOLDEN) with scan_en free"

# the case feeds scan_en into one flop's scan input in a copy of the revised netlist
test_equiv_revb: tools/equiv_netlists.yaml.in tests/cases/equiv_scan_in_cut.sed
	@test -f $(EQUIV_REVISED) || { echo "test_equiv_revb: $(EQUIV_REVISED) is missing"; exit 1; }
	@mkdir -p $(CHECK_ROOT)/equiv_revb_bad
	sed -f tests/cases/equiv_scan_in_cut.sed $(EQUIV_REVISED) > $(CHECK_ROOT)/equiv_revb_bad/scan_in_cut.v
	@if cmp -s $(EQUIV_REVISED) $(CHECK_ROOT)/equiv_revb_bad/scan_in_cut.v; then \
	  echo "tests/cases/equiv_scan_in_cut.sed changed nothing in $(EQUIV_REVISED)"; false; fi
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv_revb \
	    EQUIV_REVISED=$(CHECK_ROOT)/equiv_revb_bad/scan_in_cut.v CHECK_DIR=$(CHECK_ROOT)/equiv_revb_bad \
	    > $(CHECK_ROOT)/equiv_revb_bad.log 2>&1; then \
	  echo "equiv_revb passed the netlist with a cut scan input"; false; \
	fi
	@grep -h 'Verdict\|difference for PO\|equiv_revb: FAIL' $(CHECK_ROOT)/equiv_revb_bad.log
	@grep -q 'equiv_revb: FAIL, exit 1 ' $(CHECK_ROOT)/equiv_revb_bad.log \
	  && grep -q 'difference for PO: u_coal.buffered_q\[0\]' $(CHECK_ROOT)/equiv_revb_bad/equiv_revb/run.log \
	  || { echo "equiv_revb failed on the bad case, but not by a difference at u_coal.buffered_q[0]"; false; }
	@echo "test_equiv_revb: PASS, the bad netlist was refuted"

# equivalence: the working tree's rtl against release 1.1's, register by register

EQUIV_RTL_RELEASE ?= 481c322
EQUIV_RTL_MAP ?= tools/equiv_rtl.map
EQUIV_RTL_BUDGET ?= 300
YOSYS ?= yosys

# The checker reads only gates in the revised design, so both references are lowered to
# Yosys's one-bit cells. Only the revised one has its x read as 0; the release keeps its x
# free, so the revised design has to agree whatever value it takes.
define lower_ref
	$(YOSYS) -q -l $(1).log -p 'read_verilog -icells $(1)_words.v; techmap; $(3) \
	  setattr -set keep 1 t:$$_DFF_* t:[A-Za-z]*; opt_clean; write_verilog -noattr -noexpr $(2)' \
	  || { tail -5 $(1).log; echo "equiv_rtl: $(1)_words.v was not lowered to gates"; false; }
endef

# The checker pairs flops by instance name, and the references leave their registers
# unnamed, so each flop is named after the net it drives. A register that moved takes its
# release name from an assign or from the name map (tools/README.rst).
define run_equiv_rtl
	rm -rf $(1) && mkdir -p $(1)/in $(1)/release
	@git cat-file -e '$(EQUIV_RTL_RELEASE)^{commit}' 2>/dev/null \
	  || { echo "equiv_rtl: FAIL, commit $(EQUIV_RTL_RELEASE) is not in this clone (git fetch --unshallow)"; false; }
	git archive $(EQUIV_RTL_RELEASE) rtl | tar -x -C $(1)/release
	$(SYNTH) ref --top vsq $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIB)) -o $(1)/golden_words.v \
	  --findings $(1)/golden.findings $(1)/release/rtl/*.sv > $(1)/ref_golden.log 2>&1 \
	  || { tail -20 $(1)/ref_golden.log; echo "equiv_rtl: the release reference was not written"; false; }
	$(SYNTH) ref --top vsq $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIB)) -o $(1)/revised_words.v \
	  --findings $(1)/revised.findings $(2) > $(1)/ref_revised.log 2>&1 \
	  || { tail -20 $(1)/ref_revised.log; echo "equiv_rtl: the working tree's reference was not written"; false; }
	$(call lower_ref,$(1)/golden,$(1)/golden_gates.v,)
	$(call lower_ref,$(1)/revised,$(1)/revised_gates.v,setundef -zero;)
	$(PYTHON) tools/equiv_rtl_names.py --golden $(1)/golden_gates.v --revised $(1)/revised_gates.v \
	  $(if $(wildcard $(EQUIV_RTL_MAP)),--map $(EQUIV_RTL_MAP)) --out-golden $(1)/in/golden.v --out-revised $(1)/in/revised.v
	cp $(1)/golden_words.v.boxes $(1)/in/golden.v.boxes
	cp $(1)/revised_words.v.boxes $(1)/in/revised.v.boxes
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET@|$(EQUIV_RTL_BUDGET)|' \
	  tools/equiv_rtl.yaml.in > $(1)/job.yaml
	cd $$(readlink -f $(1)) && timeout $$(( $(EQUIV_RTL_BUDGET) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  if [ $$status -ne 0 ]; then grep -h 'difference for PO\|diagnosis' run.log | head -8; \
	    echo "equiv_rtl: FAIL, exit $$status (0 equivalent, 1 not, 2 no answer, 3-5 refused or no run, 124 time-out)"; false; fi
endef

equiv_rtl: $(RTL_FILES) tools/equiv_rtl.yaml.in tools/equiv_rtl_names.py $(wildcard $(EQUIV_RTL_MAP))
	$(call run_equiv_rtl,$(CHECK_ROOT)/equiv_rtl,$(abspath $(RTL_FILES)))
	@echo "equiv_rtl: PASS, the RTL is equivalent to commit $(EQUIV_RTL_RELEASE) register by register"

# The case narrows the enable of the dispatch port registers' clock gate in a copy of the
# RTL. The checker spends most of its budget looking for a pairing by behaviour before it
# reports a difference under names, so the case runs with a shorter one.
EQUIV_RTL_CASE ?= tests/cases/equiv_rtl_dq_gate.sed
EQUIV_RTL_CASE_BUDGET ?= 150

test_equiv_rtl: $(RTL_FILES) tools/equiv_rtl.yaml.in tools/equiv_rtl_names.py $(EQUIV_RTL_CASE)
	@rm -rf $(CHECK_ROOT)/equiv_rtl_bad && mkdir -p $(CHECK_ROOT)/equiv_rtl_bad/rtl
	cp $(RTL_FILES) $(CHECK_ROOT)/equiv_rtl_bad/rtl/
	sed -f $(EQUIV_RTL_CASE) $(filter %/vsq_seq.sv,$(RTL_FILES)) > $(CHECK_ROOT)/equiv_rtl_bad/rtl/vsq_seq.sv
	@if cmp -s $(filter %/vsq_seq.sv,$(RTL_FILES)) $(CHECK_ROOT)/equiv_rtl_bad/rtl/vsq_seq.sv; then \
	  echo "test_equiv_rtl: $(EQUIV_RTL_CASE) changed nothing in vsq_seq.sv (no clock gate enabled by dp_ready_q)"; false; fi
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv_rtl \
	    RTL_FILES="$(addprefix $(CHECK_ROOT)/equiv_rtl_bad/rtl/,$(notdir $(RTL_FILES)))" CHECK_DIR=$(CHECK_ROOT)/equiv_rtl_bad \
	    EQUIV_RTL_BUDGET=$(EQUIV_RTL_CASE_BUDGET) > $(CHECK_ROOT)/equiv_rtl_bad.log 2>&1; then \
	  echo "equiv_rtl passed the RTL with a narrowed dispatch port gate"; false; \
	fi
	@grep -h 'Verdict:\|^equiv_rtl: FAIL' $(CHECK_ROOT)/equiv_rtl_bad.log || tail -5 $(CHECK_ROOT)/equiv_rtl_bad.log
	@grep -q '^equiv_rtl: FAIL, exit 1 ' $(CHECK_ROOT)/equiv_rtl_bad.log \
	  && grep -q 'difference for PO: u_seq\.dq_[a-z_]*_q_reg' $(CHECK_ROOT)/equiv_rtl_bad/equiv_rtl/run.log \
	  && ! grep 'difference for PO' $(CHECK_ROOT)/equiv_rtl_bad/equiv_rtl/run.log | grep -qv 'PO: u_seq\.dq_' \
	  || { echo "equiv_rtl failed on the bad case, but not by differences at the dispatch port registers alone"; false; }
	@grep -h 'suspect:' $(CHECK_ROOT)/equiv_rtl_bad/equiv_rtl/run.log | head -2
	@echo "test_equiv_rtl: PASS, the narrowed gate was refuted"

# The second case lets every valid slot, not only a full one, take its line out of the
# mask buffer, in the line masks of the coalescer.
EQUIV_RTL_LEAVE_CASE ?= tests/cases/equiv_rtl_leave.sed

test_equiv_rtl_leave: $(RTL_FILES) tools/equiv_rtl.yaml.in tools/equiv_rtl_names.py $(EQUIV_RTL_LEAVE_CASE)
	@rm -rf $(CHECK_ROOT)/equiv_rtl_leave && mkdir -p $(CHECK_ROOT)/equiv_rtl_leave/rtl
	cp $(RTL_FILES) $(CHECK_ROOT)/equiv_rtl_leave/rtl/
	sed -f $(EQUIV_RTL_LEAVE_CASE) $(filter %/vsq_coal.sv,$(RTL_FILES)) > $(CHECK_ROOT)/equiv_rtl_leave/rtl/vsq_coal.sv
	@if cmp -s $(filter %/vsq_coal.sv,$(RTL_FILES)) $(CHECK_ROOT)/equiv_rtl_leave/rtl/vsq_coal.sv; then \
	  echo "test_equiv_rtl_leave: $(EQUIV_RTL_LEAVE_CASE) changed nothing in vsq_coal.sv"; false; fi
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv_rtl \
	    RTL_FILES="$(addprefix $(CHECK_ROOT)/equiv_rtl_leave/rtl/,$(notdir $(RTL_FILES)))" CHECK_DIR=$(CHECK_ROOT)/equiv_rtl_leave \
	    EQUIV_RTL_BUDGET=$(EQUIV_RTL_CASE_BUDGET) > $(CHECK_ROOT)/equiv_rtl_leave.log 2>&1; then \
	  echo "equiv_rtl passed the RTL whose valid slots leave the buffer"; false; \
	fi
	@grep -h 'Verdict:\|^equiv_rtl: FAIL' $(CHECK_ROOT)/equiv_rtl_leave.log || tail -5 $(CHECK_ROOT)/equiv_rtl_leave.log
	@grep -q '^equiv_rtl: FAIL, exit 1 ' $(CHECK_ROOT)/equiv_rtl_leave.log \
	  && grep -q 'difference for PO: u_coal\.buffered_q' $(CHECK_ROOT)/equiv_rtl_leave/equiv_rtl/run.log \
	  || { echo "equiv_rtl failed on the second case, but not by a difference at u_coal.buffered_q"; false; }
	@echo "test_equiv_rtl_leave: PASS, the wrong buffer leave was refuted"

# placement checks: constraints, macros, supplies

PLACED_DEF ?= $(BUILD_DIR)/6_place.def
PLACE_SDCS ?= constraints/vsq_func.sdc constraints/vsq_shift.sdc

# the router reports an empty get_ports -filter as STA-3486, and the port budgets test for it
SDC_ALLOWED ?= STA-3486

define run_check_place
	@mkdir -p $(CHECK_ROOT)
	@status=0; for sdc in $(2); do \
	  log=$(CHECK_ROOT)/check_place_$$(basename $$sdc .sdc).log; \
	  echo "check_place: $(1) with $$sdc"; \
	  PLACED_DEF=$(abspath $(1)) SDC_FILE=$(abspath $$sdc) SDC_ALLOWED="$(SDC_ALLOWED)" \
	    timeout 300 $(PNR) $(CHECK_PNR_FLAGS) flow/check_place.tcl > $$log 2>&1; \
	  code=$$?; grep -E '^(ok|FAIL|note) ' $$log; \
	  if [ $$code -ne 0 ]; then tail -3 $$log; echo "check_place: FAIL with $$sdc (exit $$code)"; status=1; fi; \
	done; exit $$status
endef

check_place: $(PLACED_DEF) $(PLACE_SDCS) flow/check_place.tcl
	$(call run_check_place,$(PLACED_DEF),$(PLACE_SDCS))
	@echo "check_place: PASS"

test_check_place: flow/check_place.tcl tests/cases/check_place_bad.def tests/cases/check_place_bad.sdc
	@mkdir -p $(CHECK_ROOT)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_place \
	    PLACED_DEF=tests/cases/check_place_bad.def PLACE_SDCS=tests/cases/check_place_bad.sdc \
	    > $(CHECK_ROOT)/check_place_bad.log 2>&1; then \
	  cat $(CHECK_ROOT)/check_place_bad.log; echo "check_place passed tests/cases/check_place_bad.def"; false; \
	fi
	@grep '^FAIL' $(CHECK_ROOT)/check_place_bad.log
	@for kind in 'unconstrained' 'not found' 'within the core' 'overlaps' 'on the grid' 'supply'; do \
	  grep '^FAIL' $(CHECK_ROOT)/check_place_bad.log | grep -q "$$kind" \
	    || { echo "check_place did not report: $$kind"; exit 1; }; done
	@echo "test_check_place: PASS, every planted fault was reported"

# scan shift through every chain

SCAN_RUN := $(CHECK_ROOT)/scan
CELL_DIR := $(CHECK_ROOT)/cells

# The kit's models name the RVT cells, so a run-time copy renames them for each threshold
# flavour in use; nothing else in the models changes.
$(CELL_DIR)/cells.f: $(CELL_MODELS)
	@mkdir -p $(@D)
	for model in $(CELL_MODELS); do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/L_$$(basename $$model); \
	done
	for model in $(CELL_MODELS); do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/SL_$$(basename $$model); \
	done
	ls $(@D)/*_asap7sc7p5t_*.v $(@D)/L_empty.v $(@D)/SL_empty.v > $@

define run_scan_sim
	@mkdir -p $(1)
	$(PYTHON) flow/scan_chains.py --netlist $(2) --chains 16 --out $(1)/scan_chains.svh
	cd $(1) && timeout 600 $(SIM) sim -nospecify --threads $(CHECK_THREADS) -f $(CELL_DIR)/cells.f \
	  $(abspath tb/models/fakeregfile_64x64.sv) $(abspath $(2)) -I $(1) $(abspath tb/scan_shift_tb.sv) \
	  --top scan_shift_tb --seed 1 > sim.log 2>&1; \
	  status=$$?; grep -h '^scan' sim.log | tail -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan: PASS' sim.log; then \
	    tail -5 sim.log; echo "scan_sim: FAIL (exit $$status)"; false; fi
endef

scan_sim: $(SCAN_NETLIST) $(CELL_DIR)/cells.f flow/scan_chains.py tb/scan_shift_tb.sv
	$(call run_scan_sim,$(SCAN_RUN),$(SCAN_NETLIST))

test_scan_sim: $(CELL_DIR)/cells.f flow/scan_chains.py tb/scan_shift_tb.sv tests/cases/scan_stuck.v
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan_sim \
	    SCAN_NETLIST=tests/cases/scan_stuck.v SCAN_RUN=$(CHECK_ROOT)/scan_bad \
	    > $(CHECK_ROOT)/scan_bad.log 2>&1; then \
	  cat $(CHECK_ROOT)/scan_bad.log; echo "scan_sim passed tests/cases/scan_stuck.v"; false; \
	fi
	@grep -h 'mismatch\|scan_sim: FAIL' $(CHECK_ROOT)/scan_bad.log | head -5
	@grep -q 'chain 5 ' $(CHECK_ROOT)/scan_bad.log || { echo "scan_sim failed, but not on chain 5"; false; }
	@echo "test_scan_sim: PASS, the stuck chain was found"

# control outputs known after reset, from an x start

XCHECK_RUN ?= $(CHECK_ROOT)/xcheck
XCHECK_DESIGN ?= $(abspath $(RTL_FILES))

define run_xcheck
	@mkdir -p $(1)
	cd $(1) && timeout 600 $(SIM) sim -nospecify --threads $(CHECK_THREADS) -f $(CELL_DIR)/cells.f \
	  $(abspath tb/models/fakeregfile_64x64.sv) $(2) $(abspath tb/xcheck_tb.sv) \
	  --top xcheck_tb --seed 1 > sim.log 2>&1; \
	  status=$$?; grep -h '^xcheck' sim.log | tail -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' sim.log; then \
	    tail -5 sim.log; echo "xcheck: FAIL (exit $$status)"; false; fi
endef

xcheck: $(RTL_FILES) $(CELL_DIR)/cells.f tb/xcheck_tb.sv
	$(call run_xcheck,$(XCHECK_RUN),$(XCHECK_DESIGN))

xcheck_netlist: $(SYNTH_NETLIST) $(CELL_DIR)/cells.f tb/xcheck_tb.sv
	$(call run_xcheck,$(CHECK_ROOT)/xcheck_netlist,$(abspath $(SYNTH_NETLIST)))

test_xcheck: $(CELL_DIR)/cells.f tb/xcheck_tb.sv tests/cases/xcheck_unreset.sv
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck \
	    XCHECK_DESIGN=$(abspath tests/cases/xcheck_unreset.sv) XCHECK_RUN=$(CHECK_ROOT)/xcheck_bad \
	    > $(CHECK_ROOT)/xcheck_bad.log 2>&1; then \
	  cat $(CHECK_ROOT)/xcheck_bad.log; echo "xcheck passed tests/cases/xcheck_unreset.sv"; false; \
	fi
	@grep -h 'unknown\|xcheck: FAIL' $(CHECK_ROOT)/xcheck_bad.log | head -5
	@grep -q 'rt_ready' $(CHECK_ROOT)/xcheck_bad.log || { echo "xcheck failed, but not on rt_ready"; false; }
	@echo "test_xcheck: PASS, the unreset ready was found"

# every bench run of design.json in four states

BENCH_SIM_RUN ?= $(CHECK_ROOT)/bench_sim
BENCH_PERIOD_NS ?= 1.111
BENCH_FILES := model/vsq_ref_pkg.sv tb/vsq_tb_pkg.sv tb/vsq_tb.sv

bench_sim: $(RTL_FILES) $(BENCH_FILES) $(CELL_DIR)/cells.f design.json
	@rm -rf $(BENCH_SIM_RUN) && mkdir -p $(BENCH_SIM_RUN)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_SIM_RUN)/runs.txt
	@status=0; count=0; while read -r args; do \
	  count=$$((count + 1)); dir=$(BENCH_SIM_RUN)/run$$count; mkdir -p $$dir; \
	  (cd $$dir && timeout 900 $(SIM) sim -nospecify --threads $(CHECK_THREADS) -f $(CELL_DIR)/cells.f \
	    $(abspath tb/models/fakeregfile_64x64.sv $(RTL_FILES) $(BENCH_FILES)) \
	    --top vsq_tb --seed 1 $$args +period_ns=$(BENCH_PERIOD_NS) > sim.log 2>&1); code=$$?; \
	  verdict=$$(grep -h '^BENCH ' $$dir/sim.log | tail -1); \
	  figure=$$(grep -h '^FIGURE cycles' $$dir/sim.log | tail -1); \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q '^BENCH PASS'; then status=1; fi; \
	  echo "bench_sim: $$args: $${verdict:-no verdict, exit $$code} ($${figure:-no cycle count})"; \
	done < $(BENCH_SIM_RUN)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "bench_sim: FAIL, design.json lists no run"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "bench_sim: FAIL"; exit 1; fi; \
	echo "bench_sim: PASS, $$count runs"
