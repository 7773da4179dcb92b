include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include grade/grade.mk
include eco/m1/m1.mk
include eco/m1/layout.mk
include eco/m2/m2.mk
include tools/m2_route.mk
include eco/m2/layout.mk
include vsq48/vsq48.mk
include tools/m1_bench.mk
include tools/m2_bench.mk
include tools/vsq48_bench.mk
include tools/m1_fix.mk
-include formal/model.mk

SIGNOFF ?= signoff
CONFIG ?= signoff/vsq.toml
CI_DIR ?= build/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci_m2 function_m2 ci_vsq48 function_vsq48 early_vsq48 ci_m1 function_m1 early_m1 function early early_1ghz own_checks own_tests signoff signoff_a signoff_b signoff_1ghz \
  signoff_a_m1 signoff_b_m1 signoff_1ghz_m1 checks_m1_a checks_m1_b checks_m1_1ghz release floorplan_picture floorplan_picture_revb unit_cells handoff test_pin_order

# design, bench and mutants on the sources
function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out $(CI_DIR)/function

# constraints and taps on the placed layout
early: $(BUILD_DIR)/6_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/6_place.def --out $(CI_DIR)/early

# the grade's constraints on the same placed netlist, which the grade only buffers and sizes
early_1ghz: $(BUILD_DIR)/6_place.def
	$(SIGNOFF) run $(CONFIG_1GHZ) --early $(BUILD_DIR)/6_place.def --out $(CI_DIR)/early_1ghz

# the flow through global placement, then its checks and the equivalence proof
own_checks: place check_place check_floorplan equiv equiv_rtl

# each own check must fail on its planted bad case
own_tests: test_check_floorplan test_check_place test_targets test_targets_pending test_targets_revb test_pin_order \
  test_scan_spares test_gating_share test_power_parts test_equiv_rtl test_equiv_rtl_leave \
  test_place_reading test_check_layouts

ci: function bench_sim own_checks early early_1ghz own_tests ci_m1 ci_vsq48 ci_m2

# The 48-entry derivative: its bench runs on its RTL, the 32-entry bench failing on it,
# the held-beat flush case, each with its planted bad case, the long-vector run failing
# on its planted RTL fault, its configuration through the lock, design and bench checks,
# and the early sign-off on its placed layout.
ci_vsq48: bench_vsq48 bench_vsq48_f1 bench_vsq48_flush test_bench_vsq48 test_bench_vsq48_netlist \
  test_bench_vsq48_f1 test_bench_vsq48_flush test_bench_long_vector function_vsq48 early_vsq48

function_vsq48: vsq48_sources
	$(SIGNOFF) run $(CONFIG_VSQ48) --only lock,design,bench --out $(CI_DIR)/function_vsq48

early_vsq48: vsq48_place
	$(SIGNOFF) run $(CONFIG_VSQ48) --early $(VSQ48_DIR)/6_place.def --out $(CI_DIR)/early_vsq48

# The metal fix: the sixteen runs on the patched RTL, the two new runs failing on the
# frozen RTL, the locked runs traced on both, the fix's proof, and the metal revisions'
# configurations through the lock and design checks. The bench check and the early
# sign-off run on revision A's metal configuration only: the three share the patched RTL
# and bench, and the early checks of revision A and the grade read the same placed
# layout with each SDC.
M1_CONFIGS := signoff/vsq_m1.toml signoff/vsq_revb_m1.toml signoff/vsq_1ghz_m1.toml
CONFIG_M1 ?= signoff/vsq_m1.toml

function_m1: m1_sources
	status=0; for config in $(M1_CONFIGS); do \
	  checks=lock,design; [ $$config = $(CONFIG_M1) ] && checks=lock,design,bench; \
	  $(SIGNOFF) run $$config --only $$checks --out $(CI_DIR)/function_$$(basename $$config .toml) || status=1; \
	done; exit $$status

early_m1: $(BUILD_DIR)/6_place.def m1_sources
	$(SIGNOFF) run $(CONFIG_M1) --early $(BUILD_DIR)/6_place.def --out $(CI_DIR)/early_m1

ci_m1: bench_m1 bench_m1_frozen m1_traces m1_fix_proof function_m1 early_m1 \
  test_bench_m1 test_bench_m1_frozen test_bench_m1_netlist test_m1_traces test_m1_fix_proof

# Release 1.7's fix: the runs on the mended RTL, the four new runs failing on the frozen
# and on release 1.4's RTL, each target with its planted bad case, the derivative's runs
# on its mended RTL, and the four configurations through the lock and design checks,
# with the bench check on revision A's and the derivative's.
M2_CONFIGS := signoff/vsq_m2.toml signoff/vsq_revb_m2.toml signoff/vsq_1ghz_m2.toml signoff/vsq48_m2.toml

function_m2: m2_sources vsq48_m2_sources
	status=0; for config in $(M2_CONFIGS); do \
	  checks=lock,design; case $$config in $(CONFIG_M2)|$(CONFIG_VSQ48_M2)) checks=lock,design,bench;; esac; \
	  $(SIGNOFF) run $$config --only $$checks --out $(CI_DIR)/function_$$(basename $$config .toml) || status=1; \
	done; exit $$status

ci_m2: bench_m2 bench_m2_frozen bench_vsq48_m2 function_m2 test_bench_m2 test_bench_m2_frozen test_bench_m2_netlist

# Revision A: every stage to GDS and the hand-off views, the project's own scripts on
# the final layout, then the whole sign-off. Revision B: the ECO on revision A's final
# database, its own scripts, then its sign-off. A failing own check does not stop the
# sign-off run; every verdict is given, and any failure fails the target.
FINAL_CHECKS := SCAN_NETLIST=$(BUILD_DIR)/$(FINAL_STAGE).v TARGETS_DEF=$(BUILD_DIR)/$(FINAL_STAGE).def \
  TARGETS_NETLIST=$(BUILD_DIR)/$(FINAL_STAGE).v TARGETS_SYNTH=$(BUILD_DIR)/synth/vsq.v
CONFIG_REVB ?= signoff/vsq_revb.toml

# The shipping layouts are built first. Where release 1.4's six equal run s13's byte for
# byte, run s13's sign-offs stand for them; otherwise all six are signed off again. The
# derivative's release 1.6 layout is the start of its metal fix and is not shipped, so it
# is built and not signed off again. Release 1.7's four metal revisions are built and
# signed off in every case.
signoff:
	status=0; $(MAKE) --no-print-directory layouts_m2 || status=1; \
	if [ $$status -eq 0 ] && $(MAKE) --no-print-directory check_layouts; then \
	  echo "make signoff: the six shipping layouts equal run s13's, whose sign-offs stand for them"; \
	else \
	  for target in signoff_a signoff_b signoff_1ghz signoff_a_m1 signoff_b_m1 signoff_1ghz_m1; do \
	    $(MAKE) --no-print-directory $$target || status=1; done; \
	fi; \
	for target in signoff_a_m2 signoff_b_m2 signoff_1ghz_m2 signoff_vsq48_m2; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or a sign-off failed"; fi; exit $$status

signoff_a: $(BUILD_DIR)/$(FINAL_STAGE).gds views
	status=0; $(MAKE) --no-print-directory -k checks $(FINAL_CHECKS) || status=1; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_a: an own check or the sign-off failed"; fi; exit $$status

signoff_b: revb revb_spare
	status=0; $(MAKE) --no-print-directory -k checks_revb || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_b: an own check or the sign-off failed"; fi; exit $$status

# The 1 GHz grade: revision B's ECO again with the grade's constraints and SLVT cells,
# its own checks and its sign-off.
CONFIG_1GHZ ?= signoff/vsq_1ghz.toml

signoff_1ghz: grade grade_spare
	status=0; $(MAKE) --no-print-directory -k checks_grade || status=1; \
	$(SIGNOFF) run $(CONFIG_1GHZ) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_1ghz: an own check or the sign-off failed"; fi; exit $$status

# The metal revisions: faults E1 and E2 fixed on each base's spare cells in metal only,
# the own checks of the final netlist against the patched RTL, the two new bench runs and
# the long-vector and field-overlap runs on that netlist, then the whole sign-off.
CONFIG_REVB_M1 ?= signoff/vsq_revb_m1.toml
CONFIG_1GHZ_M1 ?= signoff/vsq_1ghz_m1.toml
M1_CHECKS = RTL_FILES="$(M1_RTL_FILES)" SYNTH_STAGES=$(M1_SYNTH_DIR)/stages

checks_m1_a: m1_sources m1_synth
	status=0; $(MAKE) --no-print-directory -k $(M1_CHECKS) CHECK_DIR=build/checks_m1 \
	  PLACED_NETLIST=$(BUILD_DIR)/15_m1.v SCAN_NETLIST=$(BUILD_DIR)/15_m1.v TARGETS_DEF=$(BUILD_DIR)/15_m1.def \
	  TARGETS_NETLIST=$(BUILD_DIR)/15_m1.v TARGETS_SYNTH=$(BUILD_DIR)/synth/vsq.v equiv scan_sim xcheck targets || status=1; \
	$(MAKE) --no-print-directory bench_m1_netlist NETLIST=$(BUILD_DIR)/15_m1.v M1_EXPECT=pass || status=1; \
	$(MAKE) --no-print-directory -k test_m1_fix test_m1_compare || status=1; exit $$status

checks_m1_b: m1_sources m1_synth
	status=0; $(MAKE) --no-print-directory -k $(M1_CHECKS) CHECK_DIR=build/checks_revb_m1 SHIP_STAGE=15_m1 \
	  PLACED_NETLIST=$(REVB_DIR)/15_m1.v SCAN_NETLIST=$(REVB_DIR)/15_m1.v SYNTH_NETLIST=$(REVB_DIR)/15_m1.v \
	  REVB_REFERENCE=$(BUILD_DIR)/14_spare.def equiv scan_sim targets_revb || status=1; \
	$(MAKE) --no-print-directory bench_m1_netlist NETLIST=$(REVB_DIR)/15_m1.v M1_EXPECT=pass || status=1; exit $$status

checks_m1_1ghz: m1_sources m1_synth
	status=0; $(MAKE) --no-print-directory -k $(M1_CHECKS) CHECK_DIR=build/checks_1ghz_m1 SHIP_STAGE=15_m1 \
	  PLACED_NETLIST=$(GRADE_DIR)/15_m1.v SCAN_NETLIST=$(GRADE_DIR)/15_m1.v SYNTH_NETLIST=$(GRADE_DIR)/15_m1.v \
	  REVB_DEF=$(GRADE_DIR)/15_m1.def REVB_NETLIST=$(GRADE_DIR)/15_m1.v REVB_REFERENCE=$(BUILD_DIR)/14_spare.def \
	  equiv scan_sim targets_revb || status=1; \
	$(MAKE) --no-print-directory bench_m1_netlist NETLIST=$(GRADE_DIR)/15_m1.v M1_EXPECT=pass || status=1; exit $$status

signoff_a_m1: m1_a
	status=0; $(MAKE) --no-print-directory checks_m1_a || status=1; \
	$(SIGNOFF) run $(CONFIG_M1) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_a_m1: an own check or the sign-off failed"; fi; exit $$status

signoff_b_m1: m1_b
	status=0; $(MAKE) --no-print-directory checks_m1_b || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB_M1) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_b_m1: an own check or the sign-off failed"; fi; exit $$status

signoff_1ghz_m1: m1_grade
	status=0; $(MAKE) --no-print-directory checks_m1_1ghz || status=1; \
	$(SIGNOFF) run $(CONFIG_1GHZ_M1) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_1ghz_m1: an own check or the sign-off failed"; fi; exit $$status

# Release 1.7's metal revisions: faults E3, E4 and E5 fixed on further spare cells of each
# metal revision of release 1.4, the own checks of the final netlist against the mended
# RTL, the fault and long-vector runs on that netlist, then the whole sign-off.
CONFIG_M2 ?= signoff/vsq_m2.toml
CONFIG_REVB_M2 ?= signoff/vsq_revb_m2.toml
CONFIG_1GHZ_M2 ?= signoff/vsq_1ghz_m2.toml
M2_CHECKS = RTL_FILES="$(M2_RTL_FILES)" SYNTH_STAGES=$(M2_SYNTH_DIR)/stages

checks_m2_a: m2_sources m2_synth
	status=0; $(MAKE) --no-print-directory -k $(M2_CHECKS) CHECK_DIR=build/checks_m2 \
	  PLACED_NETLIST=$(BUILD_DIR)/16_m2.v SCAN_NETLIST=$(BUILD_DIR)/16_m2.v TARGETS_DEF=$(BUILD_DIR)/16_m2.def \
	  TARGETS_NETLIST=$(BUILD_DIR)/16_m2.v TARGETS_SYNTH=$(BUILD_DIR)/synth/vsq.v equiv scan_sim xcheck targets || status=1; \
	$(MAKE) --no-print-directory bench_m2_netlist NETLIST=$(BUILD_DIR)/16_m2.v M2_EXPECT=pass || status=1; \
	$(MAKE) --no-print-directory -k test_m2_fix || status=1; exit $$status

checks_m2_b: m2_sources m2_synth
	status=0; $(MAKE) --no-print-directory -k $(M2_CHECKS) CHECK_DIR=build/checks_revb_m2 SHIP_STAGE=16_m2 \
	  PLACED_NETLIST=$(REVB_DIR)/16_m2.v SCAN_NETLIST=$(REVB_DIR)/16_m2.v SYNTH_NETLIST=$(REVB_DIR)/16_m2.v \
	  REVB_REFERENCE=$(BUILD_DIR)/14_spare.def equiv scan_sim targets_revb || status=1; \
	$(MAKE) --no-print-directory bench_m2_netlist NETLIST=$(REVB_DIR)/16_m2.v M2_EXPECT=pass || status=1; exit $$status

checks_m2_1ghz: m2_sources m2_synth
	status=0; $(MAKE) --no-print-directory -k $(M2_CHECKS) CHECK_DIR=build/checks_1ghz_m2 SHIP_STAGE=16_m2 \
	  PLACED_NETLIST=$(GRADE_DIR)/16_m2.v SCAN_NETLIST=$(GRADE_DIR)/16_m2.v SYNTH_NETLIST=$(GRADE_DIR)/16_m2.v \
	  REVB_DEF=$(GRADE_DIR)/16_m2.def REVB_NETLIST=$(GRADE_DIR)/16_m2.v REVB_REFERENCE=$(BUILD_DIR)/14_spare.def \
	  equiv scan_sim targets_revb || status=1; \
	$(MAKE) --no-print-directory bench_m2_netlist NETLIST=$(GRADE_DIR)/16_m2.v M2_EXPECT=pass || status=1; exit $$status

signoff_a_m2: m2_a
	status=0; $(MAKE) --no-print-directory checks_m2_a || status=1; \
	$(SIGNOFF) run $(CONFIG_M2) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_a_m2: an own check or the sign-off failed"; fi; exit $$status

signoff_b_m2: m2_b
	status=0; $(MAKE) --no-print-directory checks_m2_b || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB_M2) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_b_m2: an own check or the sign-off failed"; fi; exit $$status

signoff_1ghz_m2: m2_grade
	status=0; $(MAKE) --no-print-directory checks_m2_1ghz || status=1; \
	$(SIGNOFF) run $(CONFIG_1GHZ_M2) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_1ghz_m2: an own check or the sign-off failed"; fi; exit $$status

# The six shipping layouts without their checks and sign-offs, and their final DEFs and
# netlists compared with those of run s13, whose sign-offs they then keep.
SHIP_LAYOUTS := vsq/14_spare vsq/15_m1 vsq_revb/14_spare vsq_revb/15_m1 vsq_1ghz/14_spare vsq_1ghz/15_m1
LAYOUT_DIGESTS ?= runs/s13_layouts.sha256

.PHONY: layouts layout_digests check_layouts test_check_layouts

layouts:
	$(MAKE) --no-print-directory spare m1_a
	$(MAKE) --no-print-directory revb revb_spare m1_b
	$(MAKE) --no-print-directory grade grade_spare m1_grade

layouts_m2: layouts
	$(MAKE) --no-print-directory m2_a m2_b m2_grade vsq48_m2

layout_digests:
	@cd build && for layout in $(SHIP_LAYOUTS); do sha256sum $$layout.def $$layout.v; done

check_layouts:
	@test -f $(LAYOUT_DIGESTS) || { echo "check_layouts: FAIL, no $(LAYOUT_DIGESTS)"; exit 1; }
	@test $$(grep -vc '^#' $(LAYOUT_DIGESTS)) -eq 12 || { echo "check_layouts: FAIL, $(LAYOUT_DIGESTS) lists no twelve files"; exit 1; }
	@grep -v "^#" $(LAYOUT_DIGESTS) | (cd build && sha256sum -c) \
	  || { echo "check_layouts: FAIL, a shipping layout differs from $(LAYOUT_DIGESTS)"; exit 1; }
	@echo "check_layouts: PASS, the six shipping layouts equal $(LAYOUT_DIGESTS) byte for byte"

test_check_layouts:
	@if $(MAKE) --no-print-directory check_layouts LAYOUT_DIGESTS=tests/cases/layouts_changed.sha256 > build/check_layouts_bad.log 2>&1; then \
	  cat build/check_layouts_bad.log; echo "check_layouts passed tests/cases/layouts_changed.sha256"; false; fi
	@grep 'check_layouts: FAIL' build/check_layouts_bad.log
	@echo "test_check_layouts: PASS"

# the README's picture of a final layout: macros, reserved M7 stripes, pin edges, cell
# density, spare clusters, and the spare cells that the metal fix took
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DEF ?= $(BUILD_DIR)/16_m2.def
PICTURE_FIX ?= $(BUILD_DIR)/m1_m2_fix.rpt
PICTURE ?= doc/vsq_layout.png
PICTURE_WIDTH ?= 640
floorplan_picture: $(PICTURE_DEF) $(PICTURE_FIX) flow/floorplan_picture.py
	$(KLAYOUT_PYTHON) flow/floorplan_picture.py --def $(PICTURE_DEF) --width $(PICTURE_WIDTH) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(if $(PICTURE_FIX),--fix-report $(PICTURE_FIX)) $(PICTURE)

# the spare cells of both metal fixes, drawn alike
%/m1_m2_fix.rpt: %/m1_fix.rpt %/m2_fix.rpt
	cat $^ > $@

# revision B at the same scale as revision A
floorplan_picture_revb: $(REVB_DIR)/m1_m2_fix.rpt
	$(MAKE) --no-print-directory floorplan_picture PICTURE_DEF=$(REVB_DIR)/16_m2.def \
	  PICTURE_FIX=$(REVB_DIR)/m1_m2_fix.rpt PICTURE=doc/vsq_revb_layout.png PICTURE_WIDTH=589

floorplan_picture_1ghz: $(GRADE_DIR)/m1_m2_fix.rpt
	$(MAKE) --no-print-directory floorplan_picture PICTURE_DEF=$(GRADE_DIR)/16_m2.def \
	  PICTURE_FIX=$(GRADE_DIR)/m1_m2_fix.rpt PICTURE=doc/vsq_1ghz_layout.png PICTURE_WIDTH=589

# cells of each unit in the synthesized and the final netlist
unit_cells: $(BUILD_DIR)/synth/vsq.v $(BUILD_DIR)/$(FINAL_STAGE).v $(BUILD_DIR)/$(FINAL_STAGE).def flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py --synthesized $(BUILD_DIR)/synth/vsq.v --placed $(BUILD_DIR)/$(FINAL_STAGE).v \
	  --def $(BUILD_DIR)/$(FINAL_STAGE).def \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# hand-off views of the three metal revisions, each from its own final layout and
# sign-off report, with its pin order compared against the committed one
handoff:
	$(MAKE) -f flow/handoff.mk handoff REVISION=vsq48 METAL=m2
	$(MAKE) -f flow/handoff.mk handoff REVISION=a METAL=m2
	$(MAKE) -f flow/handoff.mk handoff REVISION=b METAL=m2
	$(MAKE) -f flow/handoff.mk handoff REVISION=1ghz METAL=m2

test_pin_order:
	$(MAKE) -f flow/handoff.mk test_pin_order

# the release bars on release 1.7's four metal revisions after make signoff, or on any
# of the eleven configurations named in RELEASE_NAMES; each report goes to build/release.
# The metal configurations read the patched sources and their synthesis.
RELEASE_NAMES ?= vsq48-m2 vsq-m2 vsq-revb-m2 vsq-1ghz-m2
RELEASE_CONFIGS = vsq48=$(CONFIG_VSQ48) vsq=$(CONFIG) vsq-revb=$(CONFIG_REVB) vsq-1ghz=$(CONFIG_1GHZ) \
  vsq-m1=$(CONFIG_M1) vsq-revb-m1=$(CONFIG_REVB_M1) vsq-1ghz-m1=$(CONFIG_1GHZ_M1) vsq48-m2=$(CONFIG_VSQ48_M2) \
  vsq-m2=$(CONFIG_M2) vsq-revb-m2=$(CONFIG_REVB_M2) vsq-1ghz-m2=$(CONFIG_1GHZ_M2)

release: m1_sources m1_synth vsq48_sources m2_sources m2_synth vsq48_m2_sources vsq48_m2_synth
	status=0; for name in $(RELEASE_NAMES); do \
	  config=$$(printf '%s\n' $(RELEASE_CONFIGS) | sed -n "s/^$$name=//p"); \
	  if [ -z "$$config" ]; then echo "make release: no configuration $$name"; status=1; continue; fi; \
	  $(SIGNOFF) run $$config --release --out build/release/$$name || status=1; \
	done; exit $$status
