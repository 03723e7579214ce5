# ----------------------------------------------------------------------
# handoff.mk
# Layout, abstract, timing views and constraints for the top
# ----------------------------------------------------------------------

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_FINAL_DIR ?= $(FINAL_DIR)
HANDOFF_LOG_DIR    = $(HANDOFF_DIR)/log

HANDOFF_CORNERS    = ss tt ff
handoff_libs_ss    = $(LIB_SLOW)
handoff_libs_tt    = $(LIB_TYPICAL)
handoff_libs_ff    = $(LIB_FAST)

HANDOFF_COPIES     = $(DESIGN).gds $(DESIGN).v $(DESIGN).spef
HANDOFF_FILES      = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(DESIGN).lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
                       $(notdir $(SYNTH_SDC) $(SHIFT_SDC)))

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(HANDOFF_FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_FINAL_DIR)/$(DESIGN).odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_LOG_DIR)
	@echo "handoff: abstract $@"
	@HANDOFF_VIEW=abstract HANDOFF_DB=$< HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_FILE=$@ \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/abstract.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG_DIR)/abstract.log; exit 1; }

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# The views are written without the port driving cells, because a model
# counts the driver into every arc and would flatter hold at the top.
$(HANDOFF_LOG_DIR)/views.sdc: $(SYNTH_SDC)
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "handoff: set_driving_cell left in $@"; exit 1; fi

# One session for each corner, because with several corners loaded a
# view takes the slow corner's clock to output.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_FINAL_DIR)/$(DESIGN).odb $(HANDOFF_FINAL_DIR)/$(DESIGN).spef \
                                $(HANDOFF_LOG_DIR)/views.sdc flow/handoff.tcl
	@echo "handoff: timing view $@"
	@HANDOFF_VIEW=timing HANDOFF_DB=$< HANDOFF_LIBS="$(handoff_libs_$*)" HANDOFF_FILE=$@ \
	HANDOFF_SDC=$(HANDOFF_LOG_DIR)/views.sdc HANDOFF_SPEF=$(HANDOFF_FINAL_DIR)/$(DESIGN).spef \
	HANDOFF_LIBRARY=$(DESIGN)_$* \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/timing_$*.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG_DIR)/timing_$*.log; exit 1; }

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@for file in $^; do \
	    if [ ! -s $$file ]; then echo "handoff: $$file is empty"; exit 1; fi; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    grep -q -E "cell *\( *\"?$(DESIGN)\"? *\)" $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib || \
	        { echo "handoff: no cell $(DESIGN) in $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib"; exit 1; }; \
	done
	@HANDOFF_VIEW=ports HANDOFF_DB=$(HANDOFF_FINAL_DIR)/$(DESIGN).odb HANDOFF_LIBS="$(LIB_SLOW)" \
	HANDOFF_FILE=$(HANDOFF_DIR)/$(DESIGN).lef \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/ports.log 2>&1 || \
	    { grep '^handoff:' $(HANDOFF_LOG_DIR)/ports.log; tail -n 5 $(HANDOFF_LOG_DIR)/ports.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOG_DIR)/ports.log
	@stat -c '%12s  %n' $^
