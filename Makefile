include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include grade/grade.mk
include eco/m1/m1.mk
include tools/m1_bench.mk
include tools/m1_fix.mk
-include formal/model.mk

SIGNOFF ?= signoff
CONFIG ?= signoff/vsq.toml
CI_DIR ?= build/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci function early early_1ghz own_checks own_tests signoff signoff_a signoff_b signoff_1ghz release floorplan_picture floorplan_picture_revb unit_cells handoff test_pin_order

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
own_tests: test_check_floorplan test_check_place test_targets test_targets_revb test_pin_order \
  test_gating_share test_power_parts test_equiv_rtl test_equiv_rtl_leave

ci: function bench_sim own_checks early early_1ghz own_tests

# Revision A: every stage to GDS and the hand-off views, the project's own scripts on
# the final layout, then the whole sign-off. Revision B: the ECO on revision A's final
# database, its own scripts, then its sign-off. A failing own check does not stop the
# sign-off run; every verdict is given, and any failure fails the target.
FINAL_CHECKS := SCAN_NETLIST=$(BUILD_DIR)/$(FINAL_STAGE).v TARGETS_DEF=$(BUILD_DIR)/$(FINAL_STAGE).def \
  TARGETS_NETLIST=$(BUILD_DIR)/$(FINAL_STAGE).v TARGETS_SYNTH=$(BUILD_DIR)/synth/vsq.v
CONFIG_REVB ?= signoff/vsq_revb.toml

signoff:
	status=0; $(MAKE) --no-print-directory signoff_a || status=1; \
	$(MAKE) --no-print-directory signoff_b || status=1; \
	$(MAKE) --no-print-directory signoff_1ghz || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or a sign-off failed"; fi; exit $$status

signoff_a: $(BUILD_DIR)/$(FINAL_STAGE).gds views
	status=0; $(MAKE) --no-print-directory -k checks $(FINAL_CHECKS) || status=1; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_a: an own check or the sign-off failed"; fi; exit $$status

signoff_b: revb
	status=0; $(MAKE) --no-print-directory -k checks_revb || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_b: an own check or the sign-off failed"; fi; exit $$status

# The 1 GHz grade: revision B's ECO again with the grade's constraints and SLVT cells,
# its own checks and its sign-off.
CONFIG_1GHZ ?= signoff/vsq_1ghz.toml

signoff_1ghz: grade
	status=0; $(MAKE) --no-print-directory -k checks_grade || status=1; \
	$(SIGNOFF) run $(CONFIG_1GHZ) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff_1ghz: an own check or the sign-off failed"; fi; exit $$status

# the README's picture of a final layout: macros, reserved M7 stripes, pin edges and cell density
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DEF ?= $(BUILD_DIR)/$(FINAL_STAGE).def
PICTURE ?= doc/vsq_layout.png
PICTURE_WIDTH ?= 640
floorplan_picture: $(PICTURE_DEF) flow/floorplan_picture.py
	$(KLAYOUT_PYTHON) flow/floorplan_picture.py --def $(PICTURE_DEF) --width $(PICTURE_WIDTH) \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PICTURE)

# revision B at the same scale as revision A
floorplan_picture_revb:
	$(MAKE) --no-print-directory floorplan_picture PICTURE_DEF=$(REVB_DIR)/$(FINAL_STAGE).def \
	  PICTURE=doc/vsq_revb_layout.png PICTURE_WIDTH=589

# cells of each unit in the synthesized and the final netlist
unit_cells: $(BUILD_DIR)/synth/vsq.v $(BUILD_DIR)/$(FINAL_STAGE).v $(BUILD_DIR)/$(FINAL_STAGE).def flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py --synthesized $(BUILD_DIR)/synth/vsq.v --placed $(BUILD_DIR)/$(FINAL_STAGE).v \
	  --def $(BUILD_DIR)/$(FINAL_STAGE).def \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# hand-off views of both revisions and the grade, each from its own final layout and sign-off report
handoff:
	$(MAKE) -f flow/handoff.mk handoff REVISION=a
	$(MAKE) -f flow/handoff.mk handoff REVISION=b
	$(MAKE) -f flow/handoff.mk handoff REVISION=1ghz

test_pin_order:
	$(MAKE) -f flow/handoff.mk test_pin_order

# the release bars on both revisions and the grade, after make signoff; each report goes to build/release
release:
	status=0; $(SIGNOFF) run $(CONFIG) --release --out build/release/vsq || status=1; \
	$(SIGNOFF) run $(CONFIG_REVB) --release --out build/release/vsq-revb || status=1; \
	$(SIGNOFF) run $(CONFIG_1GHZ) --release --out build/release/vsq-1ghz || status=1; exit $$status
