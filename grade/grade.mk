# The 1 GHz grade: revision B's ECO on revision A's final database, with the grade's
# constraints and settings, in a build folder of its own.
GRADE_DIR ?= build/vsq_1ghz
GRADE_SDC ?= constraints/vsq_1ghz_func.sdc
GRADE_SETTINGS_FILE ?= grade/settings.tcl
GRADE_MAKE = $(MAKE) --no-print-directory -f Makefile REVB_DIR=$(GRADE_DIR) REVB_SDC=$(GRADE_SDC) \
  REVB_SETTINGS=$(GRADE_SETTINGS_FILE) REVB_CELL_VIEWS="L SL"

.PHONY: grade grade_paths grade_leakage

grade:
	$(GRADE_MAKE) revb

grade_%:
	$(GRADE_MAKE) revb_$*

# worst setup path of each class on one of the grade's stages (PATHS_STAGE)
grade_paths:
	GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS_FILE)) $(MAKE) --no-print-directory -f Makefile path_classes \
	  BUILD_DIR=$(GRADE_DIR) SDC_FUNC=$(GRADE_SDC)

# SLVT cells of the grade's final layout and the leakage that they add at TT
grade_leakage: flow/threshold_leakage.tcl
	GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS_FILE)) BUILD_DIR=$(abspath $(GRADE_DIR)) SDC_FILE=$(abspath $(GRADE_SDC)) \
	  LEAKAGE_STAGE=13_eco $(PNR) $(PNR_FLAGS) flow/threshold_leakage.tcl > $(GRADE_DIR)/threshold_leakage.log 2>&1 \
	  || { tail -5 $(GRADE_DIR)/threshold_leakage.log; false; }
	cat $(GRADE_DIR)/threshold_leakage_13_eco.rpt
