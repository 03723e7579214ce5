# ----------------------------------------------------------------------
# eco1.mk
# Range edge flags as an ECO on release 1.1
# ----------------------------------------------------------------------

ECO1_DIR      = $(BUILD)/eco1
ECO1_PATCHES  = eco/eco1_range_edge_rtl.patch eco/eco1_range_edge_bench.patch
ECO1_COPIED   = rtl tb model tests design.json
ECO1_INPUTS   = $(sort $(shell find $(filter-out design.json,$(ECO1_COPIED)) -type f)) design.json
ECO1_RTL      = $(addprefix $(ECO1_DIR)/,$(RTL_FILES))

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The frozen sources are copied and both patches applied in order. A
# patch that needs fuzz or leaves a reject stops the build. The cases'
# expected beats are then written again by the patched model, because
# the locked ones carry zero flags.
$(ECO1_DIR)/sources.sha: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_INPUTS)

$(ECO1_DIR)/sources.done: $(ECO1_DIR)/sources.sha
	@echo "eco1: patched copy in $(ECO1_DIR)"
	rm -rf $(addprefix $(ECO1_DIR)/,$(ECO1_COPIED)) $@
	cp -r $(ECO1_COPIED) $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -d $(ECO1_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch > $(ECO1_DIR)/patch.log 2>&1 || { cat $(ECO1_DIR)/patch.log; exit 1; }; \
	    if grep -q -E 'fuzz|FAILED|reject' $(ECO1_DIR)/patch.log; then cat $(ECO1_DIR)/patch.log; exit 1; fi; \
	done
	python3 $(ECO1_DIR)/model/make_cases.py --out $(ECO1_DIR)/tests/cases > $(ECO1_DIR)/cases.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/cases.log; exit 1; }
	touch $@

.PHONY: eco1-sources eco1-synth
eco1-sources: $(ECO1_DIR)/sources.done

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_DIR)/sources.done
$(eval $(call synth_rules,$(ECO1_SYNTH_DIR),$(COLUMNS),$(ECO1_RTL)))

eco1-synth: $(ECO1_SYNTH_DIR)/$(DESIGN).v
