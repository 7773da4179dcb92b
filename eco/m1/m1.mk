# Release 1.4's metal fix works on a copy of the frozen sources with the patches of
# eco/m1 applied, so that rtl/, tb/ and model/ stay as the lock holds them.
M1_SRC ?= build/m1/src
M1_PATCHES := $(sort $(wildcard eco/m1/*.patch))
M1_RTL_FILES = $(addprefix $(M1_SRC)/,$(sort $(wildcard rtl/*.sv)))
M1_BENCH_FILES = $(M1_SRC)/model/vsq_ref_pkg.sv $(M1_SRC)/tb/vsq_tb_pkg.sv $(M1_SRC)/tb/vsq_tb.sv

.PHONY: m1_sources

m1_sources: $(M1_SRC)/patched.txt

# A copied file is rewritten only when its content changes, so that later stages
# rerun for new content and never for a new date alone.
$(M1_SRC)/patched.txt: $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)) $(M1_PATCHES) eco/m1/m1.mk
	rm -rf $(M1_SRC).new && mkdir -p $(M1_SRC).new
	cp -r rtl tb model $(M1_SRC).new/
	for patch in $(M1_PATCHES); do \
	  patch -d $(M1_SRC).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	mkdir -p $(M1_SRC)
	cd $(M1_SRC).new && find . -type f | sort | while read -r file; do \
	  target=$(abspath $(M1_SRC))/$$file; \
	  if ! cmp -s $$file $$target; then mkdir -p $$(dirname $$target) && cp $$file $$target; fi; \
	done
	rm -rf $(M1_SRC).new
	printf '%s\n' $(M1_PATCHES) > $@

# synthesis of the patched RTL, the reference of the metal revisions' netlists
M1_SYNTH_DIR ?= build/m1/synth

.PHONY: m1_synth

m1_synth: $(M1_SYNTH_DIR)/vsq.v

$(M1_SYNTH_DIR)/vsq.v: $(M1_SRC)/patched.txt $(SYNTH_SCRIPT) $(SDC_FUNC)
	mkdir -p $(@D) && rm -rf $(@D)/stages
	printf '%s\n' $(abspath $(M1_RTL_FILES)) > $(@D)/rtl.f
	$(call logged,$(SYNTH) $(SYNTH_SCRIPT) $(abspath $(@D)) $(abspath $(@D))/rtl.f $(SDC_FUNC),$(@D)/synth.log)
