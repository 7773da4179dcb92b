# The 48-entry derivative vsq48: release 1.4's fixed RTL (the frozen RTL with the
# patches of eco/m1) with the store queue set to VSQ48_ENTRIES, and the locked bench
# with the two fault runs and its queue size set from the same variable, so that the
# block and its bench cannot differ. Both are copies under build/, made by make;
# rtl/, tb/ and model/ stay as the lock holds them.
VSQ48_ENTRIES := 48
VSQ48_DIR ?= build/vsq48
VSQ48_SETTINGS ?= vsq48/settings.tcl
VSQ48_SRC ?= $(VSQ48_DIR)/src
VSQ48_PATCHES := $(sort $(wildcard eco/m1/*.patch)) vsq48/bench.patch bench/long_vector.patch
VSQ48_RTL_FILES = $(addprefix $(VSQ48_SRC)/,$(sort $(wildcard rtl/*.sv)))
VSQ48_BENCH_FILES = $(VSQ48_SRC)/model/vsq_ref_pkg.sv $(VSQ48_SRC)/tb/vsq_tb_pkg.sv $(VSQ48_SRC)/tb/vsq_tb.sv

# the one line of each file that sets the size, as the frozen sources hold it
VSQ48_RTL_SIZE_LINE := parameter int SQ_ENTRIES = 32
VSQ48_BENCH_SIZE_LINE := localparam int QUEUE_ENTRIES = 32;

.PHONY: vsq48_sources

vsq48_sources: $(VSQ48_SRC)/made.txt

# Each size line must occur exactly once, or the copy fails. A copied file is rewritten
# only when its content changes, so that later stages rerun for new content alone.
$(VSQ48_SRC)/made.txt: $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)) $(VSQ48_PATCHES) vsq48/vsq48.mk
	rm -rf $(VSQ48_SRC).new && mkdir -p $(VSQ48_SRC).new
	cp -r rtl tb model $(VSQ48_SRC).new/
	for patch in $(VSQ48_PATCHES); do \
	  patch -d $(VSQ48_SRC).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	for item in 'rtl/vsq.sv|$(VSQ48_RTL_SIZE_LINE)' 'tb/vsq_tb.sv|$(VSQ48_BENCH_SIZE_LINE)'; do \
	  file=$(VSQ48_SRC).new/$${item%%|*}; line="$${item#*|}"; \
	  count=$$(grep -cF "$$line" $$file); \
	  if [ "$$count" != 1 ]; then echo "vsq48_sources: FAIL, '$$line' occurs $$count times in $$file"; exit 1; fi; \
	  sed -i "s/$$line/$$(echo "$$line" | sed 's/= 32/= $(VSQ48_ENTRIES)/')/" $$file; \
	  grep -qF "$$(echo "$$line" | sed 's/= 32/= $(VSQ48_ENTRIES)/')" $$file || { echo "vsq48_sources: FAIL, $$file not set"; exit 1; }; \
	done
	mkdir -p $(VSQ48_SRC)
	cd $(VSQ48_SRC).new && find . -type f | sort | while read -r file; do \
	  target=$(abspath $(VSQ48_SRC))/$$file; \
	  if ! cmp -s $$file $$target; then mkdir -p $$(dirname $$target) && cp $$file $$target; fi; \
	done
	rm -rf $(VSQ48_SRC).new
	printf 'entries %s\n' $(VSQ48_ENTRIES) > $@
	printf 'patch %s\n' $(VSQ48_PATCHES) >> $@

# The derivative's layout runs the common flow in a folder of its own, with its own
# settings, its spare cells placed ahead of the logic, and the routed repair as its
# final stage.
VSQ48_MAKE = $(MAKE) --no-print-directory -f Makefile BUILD_DIR=$(VSQ48_DIR) RTL_FILES="$(VSQ48_RTL_FILES)" \
  TOP_RTL=$(VSQ48_SRC)/rtl/vsq.sv DESIGN_SETTINGS=$(VSQ48_SETTINGS) PLACE_START=5_spare FINAL_STAGE=13_eco \
  SMALL_PICTURE=$(abspath $(VSQ48_DIR))/place_small.png

.PHONY: vsq48_synth vsq48_place vsq48_cts vsq48_groute vsq48_layout

vsq48_synth: vsq48_sources
	$(VSQ48_MAKE) synth
vsq48_place: vsq48_synth
	$(VSQ48_MAKE) place
vsq48_cts: vsq48_place
	$(VSQ48_MAKE) cts
vsq48_groute: vsq48_cts
	$(VSQ48_MAKE) groute
vsq48_layout: vsq48_groute
	$(VSQ48_MAKE) eco

# own checks of the final layout: floorplan, placement constraints, equivalence with
# the derivative's RTL, scan shift, X propagation, targets, clock gating, and the
# seventeen bench runs on the final netlist
VSQ48_CHECK_DIR ?= build/checks_vsq48
VSQ48_FINAL := $(VSQ48_DIR)/13_eco
VSQ48_CHECKS := CHECK_DIR=$(VSQ48_CHECK_DIR) PLACED_NETLIST=$(VSQ48_FINAL).v SCAN_NETLIST=$(VSQ48_FINAL).v \
  SYNTH_NETLIST=$(VSQ48_FINAL).v TARGETS_DEF=$(VSQ48_FINAL).def TARGETS_NETLIST=$(VSQ48_FINAL).v \
  TARGETS_SYNTH=$(VSQ48_DIR)/synth/vsq.v GATING_NETLIST=$(VSQ48_FINAL).v \
  GATING_DIR=$(VSQ48_CHECK_DIR)/gating

.PHONY: checks_vsq48 signoff_vsq48

checks_vsq48: vsq48_layout
	status=0; $(VSQ48_MAKE) -k $(VSQ48_CHECKS) check_floorplan check_place equiv scan_sim xcheck xcheck_netlist \
	  targets gating_share || status=1; \
	$(MAKE) --no-print-directory bench_vsq48_netlist NETLIST=$(VSQ48_FINAL).v || status=1; exit $$status

CONFIG_VSQ48 ?= signoff/vsq48.toml

signoff_vsq48: vsq48_layout
	status=0; $(MAKE) --no-print-directory checks_vsq48 || status=1; \
	$(SIGNOFF) run $(CONFIG_VSQ48) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_vsq48: an own check or the sign-off failed"; fi; exit $$status

# Release 1.7's derivative: faults E3, E4 and E5 fixed on the spare cells of release 1.6's
# layout (13_eco), in metal only, against the 48-entry RTL with the patches of eco/m2 on
# top. The copy, its synthesis and the bench runs use the derivative's rules with these
# sources in place of release 1.6's.
VSQ48_M2_DIR := $(VSQ48_DIR)/m2
VSQ48_M2_ARGS = VSQ48_SRC=$(VSQ48_M2_DIR)/src VSQ48_PATCHES="$(VSQ48_PATCHES) $(sort $(wildcard eco/m2/*.patch))" \
  VSQ48_DESIGN_JSON=vsq48/design_m2.json VSQ48_SIGNOFF=signoff/vsq48_m2.toml VSQ48_BENCH_DIR=build/vsq48_m2_bench
VSQ48_M2_RTL_FILES = $(addprefix $(VSQ48_M2_DIR)/src/,$(sort $(wildcard rtl/*.sv)))
VSQ48_M2_FINAL := $(VSQ48_DIR)/14_m2

.PHONY: vsq48_m2_sources vsq48_m2_synth vsq48_m2 bench_vsq48_m2 checks_vsq48_m2 signoff_vsq48_m2

vsq48_m2_sources:
	$(MAKE) --no-print-directory $(VSQ48_M2_ARGS) vsq48_sources
vsq48_m2_synth: vsq48_m2_sources
	$(MAKE) --no-print-directory -f Makefile BUILD_DIR=$(VSQ48_M2_DIR) RTL_FILES="$(VSQ48_M2_RTL_FILES)" \
	  TOP_RTL=$(VSQ48_M2_DIR)/src/rtl/vsq.sv synth
vsq48_m2: vsq48_layout vsq48_m2_synth
	$(VSQ48_MAKE) m2_layout M2_START=13_eco M2_STAGE=14_m2 M2_REFERENCE=$(VSQ48_M2_DIR)/synth/vsq.v
bench_vsq48_m2: vsq48_m2_sources
	$(MAKE) --no-print-directory $(VSQ48_M2_ARGS) bench_vsq48

# own checks of the fixed layout: equivalence with the mended RTL, scan shift, X
# propagation, targets, clock gating, and every bench run on the final netlist
VSQ48_M2_CHECKS := CHECK_DIR=build/checks_vsq48_m2 PLACED_NETLIST=$(VSQ48_M2_FINAL).v SCAN_NETLIST=$(VSQ48_M2_FINAL).v \
  SYNTH_NETLIST=$(VSQ48_M2_FINAL).v TARGETS_DEF=$(VSQ48_M2_FINAL).def TARGETS_NETLIST=$(VSQ48_M2_FINAL).v \
  TARGETS_SYNTH=$(VSQ48_DIR)/synth/vsq.v GATING_NETLIST=$(VSQ48_M2_FINAL).v GATING_DIR=build/checks_vsq48_m2/gating \
  RTL_FILES="$(VSQ48_M2_RTL_FILES)" SYNTH_STAGES=$(VSQ48_M2_DIR)/synth/stages

checks_vsq48_m2: vsq48_m2
	status=0; $(VSQ48_MAKE) -k $(VSQ48_M2_CHECKS) equiv scan_sim xcheck xcheck_netlist targets gating_share || status=1; \
	$(MAKE) --no-print-directory $(VSQ48_M2_ARGS) bench_vsq48_netlist NETLIST=$(VSQ48_M2_FINAL).v || status=1; exit $$status

CONFIG_VSQ48_M2 ?= signoff/vsq48_m2.toml

signoff_vsq48_m2: vsq48_m2
	status=0; $(MAKE) --no-print-directory checks_vsq48_m2 || status=1; \
	$(SIGNOFF) run $(CONFIG_VSQ48_M2) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_vsq48_m2: an own check or the sign-off failed"; fi; exit $$status
