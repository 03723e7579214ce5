# ----------------------------------------------------------------------
# sources.mk
# Patched sources of the current release
# ----------------------------------------------------------------------

# The sources in rtl, tb, model and tests stay those of release 2.0,
# which the locked bench and cases test. Each later release is a series
# of patches on them, applied in order to a copy in SOURCES_DIR, from
# which the whole build runs.
RELEASE_PATCHES ?= eco/eco1_stall_flags_rtl.patch eco/eco1_stall_flags_bench.patch \
                   eco/r22_reset_command_rtl.patch eco/r22_reset_command_bench.patch
# RTL files that the patches touch, those they add among them
RELEASE_RTL     := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.v\)$$|\1|p' $(RELEASE_PATCHES))

SOURCES_COPIED   = rtl tb model tests design.json
SOURCES_INPUTS   = $(sort $(shell find $(filter-out design.json,$(SOURCES_COPIED)) -type f)) design.json

# A patch that needs fuzz or leaves a reject stops the build. The patched
# model then writes the cases of the copy again.
$(SOURCES_DIR)/sources.sha: FORCE
	@$(STAMP) $@ $(RELEASE_PATCHES) $(SOURCES_INPUTS)

$(SOURCES_DIR)/sources.done: $(SOURCES_DIR)/sources.sha
	@echo "sources: patched copy in $(SOURCES_DIR)"
	rm -rf $(addprefix $(SOURCES_DIR)/,$(SOURCES_COPIED)) $@
	cp -r $(SOURCES_COPIED) $(SOURCES_DIR)/
	for patch in $(RELEASE_PATCHES); do \
	    patch -p1 -d $(SOURCES_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch > $(SOURCES_DIR)/patch.log 2>&1 || { echo "sources: $$patch"; cat $(SOURCES_DIR)/patch.log; exit 1; }; \
	    if grep -q -E 'fuzz|FAILED|reject' $(SOURCES_DIR)/patch.log; then \
	        echo "sources: $$patch"; cat $(SOURCES_DIR)/patch.log; exit 1; fi; \
	done
	python3 $(SOURCES_DIR)/model/make_cases.py --out $(SOURCES_DIR)/tests/cases > $(SOURCES_DIR)/cases.log 2>&1 \
	    || { tail -n 20 $(SOURCES_DIR)/cases.log; exit 1; }
	touch $@

.PHONY: sources
sources: $(SOURCES_DIR)/sources.done

# Every step that reads the RTL, the bench or the cases
$(SYNTH_DIR)/inputs.sha $(BUILD)/synth-columns8/inputs.sha $(BUILD)/synth-columns16/inputs.sha: \
    $(SOURCES_DIR)/sources.done
function reset-x reset-crossing columns8 row-fill late-stop: $(SOURCES_DIR)/sources.done
