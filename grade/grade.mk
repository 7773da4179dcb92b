# The 1 GHz grade: revision B's ECO on revision A's final database, with the grade's
# constraints and settings, in a build folder of its own.
GRADE_DIR ?= build/vsq_1ghz
GRADE_SDC ?= constraints/vsq_1ghz_func.sdc
GRADE_MAKE = $(MAKE) --no-print-directory -f Makefile REVB_DIR=$(GRADE_DIR) REVB_SDC=$(GRADE_SDC) \
  REVB_SETTINGS=grade/settings.tcl REVB_CELL_VIEWS="L SL"

.PHONY: grade grade_paths

grade:
	$(GRADE_MAKE) revb

grade_%:
	$(GRADE_MAKE) revb_$*

# worst setup path of each class on one of the grade's stages (PATHS_STAGE)
grade_paths:
	GRADE_SETTINGS=$(abspath grade/settings.tcl) $(MAKE) --no-print-directory -f Makefile path_classes \
	  BUILD_DIR=$(GRADE_DIR) SDC_FUNC=$(GRADE_SDC)
