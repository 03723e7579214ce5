# ----------------------------------------------------------------------
# handoff.mk
# Layout, abstract, timing views and constraints for the top
# ----------------------------------------------------------------------

# Another release is handed off beside this one by naming its folders
# and its sign-off record, for example
#   make handoff HANDOFF_FINAL_DIR=build/eco1/final HANDOFF_DIR=build/eco1/handoff HANDOFF_RECORD=ime_eco1
HANDOFF_FINAL_DIR ?= $(FINAL_DIR)
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_RECORD    ?= $(DESIGN)
HANDOFF_SIGNOFF   ?= runs/signoff.csv
HANDOFF_DOC_DIR   ?= doc
HANDOFF_FUNC_SDC  ?= $(SYNTH_SDC)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC)

HANDOFF_LOG_DIR    = $(HANDOFF_DIR)/log
HANDOFF_READ_DIR   = $(HANDOFF_DIR)/read
HANDOFF_DB         = $(HANDOFF_FINAL_DIR)/$(DESIGN).odb
HANDOFF_DEF        = $(HANDOFF_FINAL_DIR)/$(DESIGN).def
HANDOFF_SPEF       = $(HANDOFF_DIR)/$(DESIGN).spef

HANDOFF_CORNERS    = ss tt ff
HANDOFF_MODES      = func shift
handoff_libs_ss    = $(LIB_SLOW)
handoff_libs_tt    = $(LIB_TYPICAL)
handoff_libs_ff    = $(LIB_FAST)
handoff_sdc_func   = $(HANDOFF_FUNC_SDC)
handoff_sdc_shift  = $(HANDOFF_SHIFT_SDC)

handoff_upper      = $(shell echo $(1) | tr a-z A-Z)

# The timing views are written and read back by the open timer that
# sign-off uses, in a session of its own for each corner and check.
STA               ?= sta
HANDOFF_STA        = $(STA) -no_splash -no_init -threads $(PNR_THREADS) -exit
HANDOFF_LEFS       = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

HANDOFF_COPIES     = $(DESIGN).gds $(DESIGN).v
HANDOFF_DOCS       = bus_plan.rst integration.rst
HANDOFF_LIB_FILES  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC_FILES  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                       $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_VIEW_SDC   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOG_DIR)/views_func_$(corner).sdc)
HANDOFF_FILES      = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(HANDOFF_DOCS) $(DESIGN).lef $(DESIGN).spef) \
                     $(HANDOFF_LIB_FILES) $(HANDOFF_SDC_FILES)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Each view depends on a digest of its inputs, rewritten only when their
# content changes, as the layout stages do. The database and SPEF are
# hashed once here, and the views list these digests. The finished files
# are no prerequisites, so that a hand-off never starts a layout run, and
# a missing one fails its digest.
$(HANDOFF_LOG_DIR)/database.sha: FORCE
	@$(STAMP) $@ $(HANDOFF_DB)

$(HANDOFF_LOG_DIR)/spef.sha: $(HANDOFF_SPEF) FORCE
	@$(STAMP) $@ $(HANDOFF_SPEF)

HANDOFF_LAYOUT_SHA = $(HANDOFF_LOG_DIR)/database.sha $(HANDOFF_LOG_DIR)/spef.sha

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

# handoff_copy FILE SOURCE
define handoff_copy
$(HANDOFF_LOG_DIR)/copy_$(1).sha: FORCE
	@$$(STAMP) $$@ $(2)

$(HANDOFF_DIR)/$(1): $(HANDOFF_LOG_DIR)/copy_$(1).sha
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach file,$(HANDOFF_COPIES),\
    $(eval $(call handoff_copy,$(file),$(HANDOFF_FINAL_DIR)/$(file))))
$(foreach file,$(HANDOFF_DOCS),\
    $(eval $(call handoff_copy,$(file),$(HANDOFF_DOC_DIR)/$(file))))

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The hand-off parasitics are extracted from the finished DEF with the
# platform's rules and cut resistances by the open extractor, as
# sign-off extracts them. The layout tool's own extraction, which the
# flow repairs on, read the worst setup path of release 2.0 14.2 ps
# better than sign-off (runs/122-handoff.rst), and the top must see the
# sign-off figures.
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

$(HANDOFF_LOG_DIR)/extract.sha: FORCE
	@mkdir -p $(HANDOFF_LOG_DIR)
	@$(STAMP) $@ -v "$(HANDOFF_LEFS)" $(HANDOFF_DEF) $(HANDOFF_RULES) scripts/handoff_extract.tcl

$(HANDOFF_SPEF): $(HANDOFF_LOG_DIR)/extract.sha
	@echo "handoff: parasitics $@"
	@EXTRACT_LEFS="$(HANDOFF_LEFS)" EXTRACT_DEF=$(HANDOFF_DEF) EXTRACT_RULES=$(HANDOFF_RULES) \
	EXTRACT_SPEF=$@.part \
	    $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/handoff_extract.tcl \
	    > $(HANDOFF_LOG_DIR)/extract.log 2>&1 || { tail -n 20 $(HANDOFF_LOG_DIR)/extract.log; exit 1; }
	@mv $@.part $@

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

$(HANDOFF_LOG_DIR)/abstract.sha: $(HANDOFF_LOG_DIR)/database.sha FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW)" $(HANDOFF_LOG_DIR)/database.sha flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_LOG_DIR)/abstract.sha
	@mkdir -p $(HANDOFF_LOG_DIR)
	@echo "handoff: abstract $@"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_FILE=$@ \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_LOG_DIR)/abstract.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG_DIR)/abstract.log; exit 1; }

# ----------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------

# One file for each mode and corner, because the port budgets become
# numbers that hold the clock arrival of that corner. The copy without
# port drivers is the one that the timing views are written from.
define handoff_constraints
$(HANDOFF_LOG_DIR)/sdc_$(1)_$(2).sha: $(HANDOFF_LAYOUT_SHA) $(handoff_sdc_$(1)) FORCE
	@$$(STAMP) $$@ -v "$(handoff_libs_$(2))" $(HANDOFF_LAYOUT_SHA) $(handoff_sdc_$(1)) scripts/handoff_sdc.tcl

$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_LOG_DIR)/views_$(1)_$(2).sdc &: $(HANDOFF_LOG_DIR)/sdc_$(1)_$(2).sha
	@mkdir -p $(HANDOFF_LOG_DIR)
	@echo "handoff: constraints $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc"
	@SDC_LIBS="$(handoff_libs_$(2))" SDC_DB=$(HANDOFF_DB) SDC_SPEF=$(HANDOFF_SPEF) \
	SDC_MODE_FILE=$(handoff_sdc_$(1)) \
	SDC_TITLE="Generated by scripts/handoff_sdc.tcl, $(1) mode at $(call handoff_upper,$(2))" \
	SDC_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc SDC_VIEWS_FILE=$(HANDOFF_LOG_DIR)/views_$(1)_$(2).sdc \
	    $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_LOG_DIR)/sdc_$(1)_$(2).log 2>&1 || \
	    { rm -f $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc; tail -n 20 $(HANDOFF_LOG_DIR)/sdc_$(1)_$(2).log; exit 1; }
	@if grep -q -E 'reference_pin|^ *source |clock_tree_built' $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc; then \
	    echo "handoff: $(DESIGN)_$(1)_$(2).sdc still depends on the flow"; \
	    rm -f $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc; exit 1; fi
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_constraints,$(mode),$(corner)))))

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Each view is written from the netlist and parasitics that the
# read-back times, one corner in each session, because with several
# corners loaded the fast view takes the slow corner's delays. The
# session also measures the ports, and scripts/handoff_view_adjust.py
# derates the check arcs and adds the earliest clock-to-output arcs.
define handoff_view
$(HANDOFF_LOG_DIR)/timing_$(1).sha: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LOG_DIR)/spef.sha \
                                    $(HANDOFF_LOG_DIR)/views_func_$(1).sdc FORCE
	@$$(STAMP) $$@ -v "$(handoff_libs_$(1))" $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_LOG_DIR)/spef.sha \
	    $(HANDOFF_LOG_DIR)/views_func_$(1).sdc scripts/handoff_view.tcl scripts/handoff_view_adjust.py

$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(HANDOFF_LOG_DIR)/timing_$(1).sha
	@echo "handoff: timing view $$@"
	@rm -f $$@
	@VIEW_LIBS="$(handoff_libs_$(1))" VIEW_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v VIEW_TOP=$(DESIGN) \
	VIEW_SPEF=$(HANDOFF_SPEF) VIEW_SDC=$(HANDOFF_LOG_DIR)/views_func_$(1).sdc VIEW_LIBRARY=$(DESIGN)_$(1) \
	VIEW_FILE=$(HANDOFF_LOG_DIR)/timing_$(1).lib VIEW_ADJUST_FILE=$(HANDOFF_LOG_DIR)/adjust_$(1).txt \
	    $(HANDOFF_STA) scripts/handoff_view.tcl > $(HANDOFF_LOG_DIR)/timing_$(1).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_LOG_DIR)/timing_$(1).log; exit 1; }
	@python3 scripts/handoff_view_adjust.py --view $(HANDOFF_LOG_DIR)/timing_$(1).lib \
	    --adjust $(HANDOFF_LOG_DIR)/adjust_$(1).txt --out $$@ >> $(HANDOFF_LOG_DIR)/timing_$(1).log 2>&1 || \
	    { rm -f $$@; tail -n 5 $(HANDOFF_LOG_DIR)/timing_$(1).log; exit 1; }
	@tail -n 1 $(HANDOFF_LOG_DIR)/timing_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# The views are read as the top will read them, each corner and mode in
# a fresh session: the abstract and the GDS labels against the finished
# DEF, each timing view against the routed netlist under the same
# constraints, and the slacks against the sign-off record of the same
# layout.
HANDOFF_SLACK_PS  = 5
HANDOFF_VIEW_PS   = 2
HANDOFF_PIN_NM    = 1

# handoff_read KIND MODE CORNER LIBS SDC REPORT
define handoff_read
	READ_KIND=$(1) READ_MODE=$(2) READ_CORNER=$(3) READ_LIBS="$(strip $(4))" READ_SDC=$(strip $(5)) \
	READ_REPORT=$(HANDOFF_READ_DIR)/$(6).txt READ_TOP=$(DESIGN) READ_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	READ_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef READ_WRAPPER=$(HANDOFF_READ_DIR)/wrapper.v \
	READ_FLAT=$(HANDOFF_READ_DIR)/ports_$(3).txt READ_TOLERANCE_PS=$(HANDOFF_VIEW_PS) \
	    $(HANDOFF_STA) scripts/handoff_read.tcl > $(HANDOFF_READ_DIR)/$(6).log 2>&1 || \
	    { echo "handoff read: $(6) failed"; grep -E '^(over|missing|unmatched|Error)' $(HANDOFF_READ_DIR)/$(6).log | head -5 || true; status=1; }
endef

$(HANDOFF_LOG_DIR)/read.sha: $(HANDOFF_FILES) FORCE
	@$(STAMP) $@ -v "$(foreach corner,$(HANDOFF_CORNERS),$(handoff_libs_$(corner)))" \
	    -v "pins $(HANDOFF_PIN_NM) nm, views $(HANDOFF_VIEW_PS) ps" \
	    $(addprefix $(HANDOFF_DIR)/,$(DESIGN).lef $(DESIGN).gds $(DESIGN).v $(DESIGN).spef) \
	    $(HANDOFF_LIB_FILES) $(HANDOFF_VIEW_SDC) $(HANDOFF_DEF) scripts/handoff_pins.py scripts/handoff_read.tcl

$(HANDOFF_READ_DIR)/done: $(HANDOFF_LOG_DIR)/read.sha
	@for file in $(HANDOFF_FILES); do \
	    if [ ! -s $$file ]; then echo "handoff: $$file is empty"; exit 1; fi; \
	done
	@echo "handoff: reading the views back in $(HANDOFF_READ_DIR)"
	@rm -rf $(HANDOFF_READ_DIR)
	@mkdir -p $(HANDOFF_READ_DIR)
	@status=0; \
	python3 scripts/handoff_pins.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(HANDOFF_DEF) \
	    --gds $(HANDOFF_DIR)/$(DESIGN).gds --macro $(DESIGN) --tolerance-nm $(HANDOFF_PIN_NM) \
	    > $(HANDOFF_READ_DIR)/pins.txt || { cat $(HANDOFF_READ_DIR)/pins.txt; status=1; }; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_read,ports,func,$(corner),$(handoff_libs_$(corner)),\
	        $(HANDOFF_LOG_DIR)/views_func_$(corner).sdc,ports_$(corner)); \
	    $(call handoff_read,model,func,$(corner),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib,\
	        $(HANDOFF_LOG_DIR)/views_func_$(corner).sdc,model_$(corner)); \
	    grep -q -E '^(worst|ports)' $(HANDOFF_READ_DIR)/model_$(corner).txt || status=1; ) \
	echo $$status > $(HANDOFF_READ_DIR)/status
	@touch $@

# The comparison with sign-off needs the read-back to have run, not to
# have passed, so that a view outside its tolerance still shows how the
# netlist's slacks stand against the record.
$(HANDOFF_READ_DIR)/pass: $(HANDOFF_READ_DIR)/done
	@test "$$(cat $(HANDOFF_READ_DIR)/status)" = 0 || \
	    { echo "handoff: the read-back failed"; cat $(HANDOFF_READ_DIR)/pins.txt; \
	      grep -h -E '^(over|missing|unmatched)' $(HANDOFF_MODEL_FILES); exit 1; }
	@touch $@

# ----------------------------------------------------------------------
# Slacks against sign-off
# ----------------------------------------------------------------------

HANDOFF_MODEL_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READ_DIR)/model_$(corner).txt)

$(HANDOFF_LOG_DIR)/check.sha: $(HANDOFF_READ_DIR)/done $(HANDOFF_SIGNOFF) FORCE
	@$(STAMP) $@ -v "$(foreach corner,$(HANDOFF_CORNERS),$(handoff_libs_$(corner)))" \
	    -v "record $(HANDOFF_RECORD), slacks $(HANDOFF_SLACK_PS) ps" \
	    $(HANDOFF_SDC_FILES) $(addprefix $(HANDOFF_DIR)/,$(DESIGN).v $(DESIGN).spef) $(HANDOFF_MODEL_FILES) \
	    $(HANDOFF_SIGNOFF) scripts/handoff_read.tcl scripts/handoff_summary.py

# The read-back empties its folder, which takes this result with it.
$(HANDOFF_READ_DIR)/checked: $(HANDOFF_LOG_DIR)/check.sha
	@echo "handoff: slacks against the sign-off record $(HANDOFF_RECORD)"
	@rm -f $@
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_read,slack,$(mode),$(corner),$(handoff_libs_$(corner)),\
	        $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc,slack_$(mode)_$(corner)); )) \
	python3 scripts/handoff_summary.py --signoff $(HANDOFF_SIGNOFF) --design $(HANDOFF_RECORD) \
	    --tolerance-ps $(HANDOFF_SLACK_PS) --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
	    $(HANDOFF_READ_DIR)/slack_*.txt $(HANDOFF_MODEL_FILES) \
	    > $(HANDOFF_READ_DIR)/summary.txt || { cat $(HANDOFF_READ_DIR)/summary.txt; status=1; }; \
	exit $$status
	@touch $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

.PHONY: handoff check-handoff

# Both targets print the results kept from the last run of each step.
handoff: $(HANDOFF_READ_DIR)/pass
	@cat $(HANDOFF_READ_DIR)/pins.txt
	@grep -h -E '^(worst|ports)' $(HANDOFF_MODEL_FILES)
	@stat -c '%12s  %n' $(HANDOFF_FILES)

# Run after a whole sign-off of the layout in HANDOFF_FINAL_DIR, whose
# figures stand in HANDOFF_SIGNOFF under HANDOFF_RECORD.
check-handoff: $(HANDOFF_READ_DIR)/checked
	@cat $(HANDOFF_READ_DIR)/summary.txt
