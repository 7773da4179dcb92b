# Release 1.7's metal fix works on a copy of release 1.4's patched sources with the
# patches of eco/m2 applied on top, so that rtl/, tb/, model/ and eco/m1 stay as they are.
M2_SRC ?= build/m2/src
M2_PATCHES := $(sort $(wildcard eco/m1/*.patch)) $(sort $(wildcard eco/m2/*.patch))
M2_RTL_FILES = $(addprefix $(M2_SRC)/,$(sort $(wildcard rtl/*.sv)))
M2_BENCH_FILES = $(M2_SRC)/model/vsq_ref_pkg.sv $(M2_SRC)/tb/vsq_tb_pkg.sv $(M2_SRC)/tb/vsq_tb.sv

.PHONY: m2_sources m2_synth

m2_sources: $(M2_SRC)/patched.txt

$(M2_SRC)/patched.txt: $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)) $(M2_PATCHES) eco/m2/m2.mk
	rm -rf $(M2_SRC).new && mkdir -p $(M2_SRC).new
	cp -r rtl tb model $(M2_SRC).new/
	for patch in $(M2_PATCHES); do \
	  patch -d $(M2_SRC).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	mkdir -p $(M2_SRC)
	cd $(M2_SRC).new && find . -type f | sort | while read -r file; do \
	  target=$(abspath $(M2_SRC))/$$file; \
	  if ! cmp -s $$file $$target; then mkdir -p $$(dirname $$target) && cp $$file $$target; fi; \
	done
	rm -rf $(M2_SRC).new
	printf '%s\n' $(M2_PATCHES) > $@

# synthesis of the twice-patched RTL, the reference of the second metal revisions' netlists
M2_SYNTH_DIR ?= build/m2/synth

m2_synth: $(M2_SYNTH_DIR)/vsq.v

$(M2_SYNTH_DIR)/vsq.v: $(M2_SRC)/patched.txt $(SYNTH_SCRIPT) $(SDC_FUNC)
	mkdir -p $(@D) && rm -rf $(@D)/stages
	printf '%s\n' $(abspath $(M2_RTL_FILES)) > $(@D)/rtl.f
	$(call logged,$(SYNTH) $(SYNTH_SCRIPT) $(abspath $(@D)) $(abspath $(@D))/rtl.f $(SDC_FUNC),$(@D)/synth.log)
