# ----------------------------------------------------------------------
# eco.mk
# Functional ECO on a finished layout
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Change and start layout
# ----------------------------------------------------------------------

ECO_NAME           ?= eco1
ECO_PATCHES        ?= eco/eco1_stall_flags_rtl.patch eco/eco1_stall_flags_bench.patch
ECO_START_DB       ?= $(FINAL_DIR)/$(DESIGN).odb
ECO_START_NETLIST  ?= $(FINAL_DIR)/$(DESIGN).v
ECO_START_PLACE    ?= $(PLACE_DIR)
ECO_START_HANDOFF  ?= $(BUILD)/handoff
ECO_GUARDED        ?= res_ready
ECO_CASE_CHECK     ?=
ECO_COLUMNS8_CASE  ?= range_edges
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_1250_$(ECO_NAME).toml

ECO_DIR     = $(BUILD)/$(ECO_NAME)
ECO_PREFIX  = $(ECO_NAME)_
ECO_COPIED  = rtl tb model tests design.json
ECO_INPUTS  = $(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f)) design.json
ECO_RTL     = $(addprefix $(ECO_DIR)/,$(RTL_FILES))

# Goals that patch the copy stop here rather than after a layout run
# that the missing change would waste.
ECO_PATCHED_GOALS = eco eco-sources eco-synth eco-reset-x eco-columns8 eco-function

ifeq ($(strip $(ECO_PATCHES)),)
  ifneq ($(filter $(ECO_PATCHED_GOALS),$(MAKECMDGOALS)),)
    $(error ECO_PATCHES is empty: give the change's patches in the order they apply, for example make eco ECO_NAME=eco2 ECO_PATCHES="eco/eco2_rtl.patch eco/eco2_bench.patch")
  endif
endif

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The sources are copied and the patches applied in order. A patch that
# needs fuzz or leaves a reject stops the build. The patched model then
# writes the cases of the copy again, and ECO_CASE_CHECK, when given, is
# run on the locked and the new case folders.
$(ECO_DIR)/sources.sha: FORCE
	@test -n "$(strip $(ECO_PATCHES))" || { echo "$(ECO_NAME): ECO_PATCHES is empty"; exit 1; }
	@$(STAMP) $@ -v "$(ECO_CASE_CHECK)" $(ECO_PATCHES) $(ECO_INPUTS)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sha
	@echo "$(ECO_NAME): patched copy in $(ECO_DIR)"
	rm -rf $(addprefix $(ECO_DIR)/,$(ECO_COPIED)) $@
	cp -r $(ECO_COPIED) $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch > $(ECO_DIR)/patch.log 2>&1 || { echo "$(ECO_NAME): $$patch"; cat $(ECO_DIR)/patch.log; exit 1; }; \
	    if grep -q -E 'fuzz|FAILED|reject' $(ECO_DIR)/patch.log; then \
	        echo "$(ECO_NAME): $$patch"; cat $(ECO_DIR)/patch.log; exit 1; fi; \
	done
	python3 $(ECO_DIR)/model/make_cases.py --out $(ECO_DIR)/tests/cases > $(ECO_DIR)/cases.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/cases.log; exit 1; }
	$(if $(strip $(ECO_CASE_CHECK)),$(ECO_CASE_CHECK) tests/cases $(ECO_DIR)/tests/cases \
	    > $(ECO_DIR)/case_check.log 2>&1 || { tail -n 20 $(ECO_DIR)/case_check.log; exit 1; })
	touch $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

ECO_SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DIR)/sources.done
$(eval $(call synth_rules,$(ECO_SYNTH_DIR),$(COLUMNS),$(ECO_RTL)))

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------

# The ECO is drawn on release 2.0 as made, so the stage stops unless
# the start DEF is that of runs 120 and 126.
ECO_START_DEF    ?= $(FINAL_DIR)/$(DESIGN).def
ECO_START_SHA256 ?= 5ba4fa3b48559d9b88dad547dc891b453ff56dfc60cfbda722ad44975a9a4de8
ECO_EDITS        ?= flow/$(ECO_NAME)_edits.tcl

# ----------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------

ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_COMMON   := flow/settings.tcl flow/stage.tcl $(LAYOUT_STEPS)
ECO_ENV       = STAGE_DIR=$(ECO_ROUTE_DIR) PLACE_DIR=$(PLACE_DIR) FINAL_DIR=$(ECO_FINAL_DIR) \
                PLATFORM_DIR=$(PLATFORM_DIR) LIB_SLOW="$(LIB_SLOW)" LIB_FAST="$(LIB_FAST)" \
                SYNTH_SDC=$(SYNTH_SDC) PNR_THREADS=$(PNR_THREADS) ECO_START_DB=$(ECO_START_DB) \
                ECO_EDITS=$(ECO_EDITS) TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" MACRO_LEF="$(MACRO_LEF)"

$(ECO_ROUTE_DIR)/start.done: FORCE
	@mkdir -p $(ECO_ROUTE_DIR)
	@sum=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_START_SHA256)" ]; then \
	    echo "$(ECO_NAME): the start DEF $(ECO_START_DEF) has sha256 $$sum, not that of release 2.0"; \
	    rm -f $@; exit 1; fi; \
	test -f $@ || touch $@

$(ECO_ROUTE_DIR)/1_edit.stamp: $(ECO_ROUTE_DIR)/start.done FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW)" flow/eco_edit.tcl flow/eco_steps.tcl $(ECO_COMMON) \
	    $(ECO_EDITS) $(ECO_START_DB)

$(ECO_ROUTE_DIR)/1_edit.odb: $(ECO_ROUTE_DIR)/1_edit.stamp
	@echo "$(ECO_NAME): edit"
	@$(ECO_ENV) $(PNR) flow/eco_edit.tcl > $(ECO_ROUTE_DIR)/1_edit.log 2>&1 || \
	    { tail -n 30 $(ECO_ROUTE_DIR)/1_edit.log; exit 1; }
	@grep '^eco:' $(ECO_ROUTE_DIR)/1_edit.log

$(ECO_ROUTE_DIR)/2_route.stamp: $(ECO_ROUTE_DIR)/1_edit.odb FORCE
	@$(STAMP) $@ flow/eco_route.tcl $(ECO_COMMON) scripts/eco_splice.py \
	    $(ECO_ROUTE_DIR)/1_edit.odb $(ECO_ROUTE_DIR)/1_edit.nets $(ECO_ROUTE_DIR)/1_edit.taps

# The changed nets are routed in a session of their own, in which every
# other wire is held, and their routes are then spliced into the edited
# DEF. A route left with a rule violation stops the ECO, and the
# finish stage checks the whole spliced layout again.
$(ECO_ROUTE_DIR)/2_route.def: $(ECO_ROUTE_DIR)/2_route.stamp
	@echo "$(ECO_NAME): route"
	@$(ECO_ENV) $(PNR) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/2_route.log 2>&1 || \
	    { tail -n 30 $(ECO_ROUTE_DIR)/2_route.log; exit 1; }
	@grep '^eco route:' $(ECO_ROUTE_DIR)/2_route.log
	@if grep -E 'GRT-(0232|1276|1288)' $(ECO_ROUTE_DIR)/2_route.log; then \
	    echo "$(ECO_NAME): routed on guides with overflow"; exit 1; fi
	python3 scripts/eco_splice.py --edited $(ECO_ROUTE_DIR)/1_edit.def \
	    --routed $(ECO_ROUTE_DIR)/2_route_scratch.def --nets $(ECO_ROUTE_DIR)/1_edit.nets \
	    --taps $(ECO_ROUTE_DIR)/1_edit.taps --drc $(ECO_ROUTE_DIR)/reports/route_drc.rpt --out $@.part
	@mv $@.part $@

# ----------------------------------------------------------------------
# Timing on sign-off's parasitics
# ----------------------------------------------------------------------

# The spliced layout is extracted and timed as sign-off does, with the
# open extractor and timer, before it becomes the finished layout: setup
# in the functional mode at SS, hold in both modes at FF.
ECO_TIMING_DIR  = $(ECO_DIR)/timing
ECO_TIMING_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

$(ECO_TIMING_DIR)/$(DESIGN).spef: $(ECO_ROUTE_DIR)/2_route.def
	@mkdir -p $(ECO_TIMING_DIR)
	@EXTRACT_LEFS="$(ECO_TIMING_LEFS)" EXTRACT_DEF=$< EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	EXTRACT_SPEF=$@.part \
	    $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit scripts/handoff_extract.tcl \
	    > $(ECO_TIMING_DIR)/extract.log 2>&1 || { tail -n 20 $(ECO_TIMING_DIR)/extract.log; exit 1; }
	@mv $@.part $@

# eco_timing NAME LIBS SDC CHECK
define eco_timing
	@TIMING_LEFS="$(ECO_TIMING_LEFS)" TIMING_DEF=$(ECO_ROUTE_DIR)/2_route.def \
	TIMING_SPEF=$(ECO_TIMING_DIR)/$(DESIGN).spef TIMING_LIBS="$(2)" TIMING_SDC=$(3) TIMING_CHECK=$(4) \
	TIMING_NETS=$(ECO_ROUTE_DIR)/1_edit.nets TIMING_REPORT=$(ECO_TIMING_DIR)/$(1).txt \
	    $(OPENROAD) -no_splash -no_init -exit scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$(1).log 2>&1 \
	    || { rm -f $(ECO_TIMING_DIR)/$(1).txt; tail -n 20 $(ECO_TIMING_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(head -n 1 $(ECO_TIMING_DIR)/$(1).txt)"
	@awk '$$1 == "worst" && $$3 < 0 { exit 1 }' $(ECO_TIMING_DIR)/$(1).txt || \
	    { echo "$(ECO_NAME): $(1) has negative slack"; mv $(ECO_TIMING_DIR)/$(1).txt $(ECO_TIMING_DIR)/$(1).failed; exit 1; }
endef

$(ECO_TIMING_DIR)/func_ss_setup.txt: $(ECO_TIMING_DIR)/$(DESIGN).spef scripts/eco_timing.tcl
	$(call eco_timing,func_ss_setup,$(LIB_SLOW),$(SYNTH_SDC),max)

$(ECO_TIMING_DIR)/func_ff_hold.txt: $(ECO_TIMING_DIR)/$(DESIGN).spef scripts/eco_timing.tcl
	$(call eco_timing,func_ff_hold,$(LIB_FAST),$(SYNTH_SDC),min)

$(ECO_TIMING_DIR)/shift_ff_hold.txt: $(ECO_TIMING_DIR)/$(DESIGN).spef scripts/eco_timing.tcl
	$(call eco_timing,shift_ff_hold,$(LIB_FAST),$(SHIFT_SDC),min)

# The three sessions are independent, so make -j runs them side by side.
$(ECO_TIMING_DIR)/done: $(addprefix $(ECO_TIMING_DIR)/,func_ss_setup.txt func_ff_hold.txt shift_ff_hold.txt)
	@touch $@

.PHONY: eco-timing
eco-timing: $(ECO_TIMING_DIR)/done

# ----------------------------------------------------------------------
# Finished ECO layout
# ----------------------------------------------------------------------

$(ECO_ROUTE_DIR)/3_finish.stamp: $(ECO_ROUTE_DIR)/2_route.def $(ECO_TIMING_DIR)/done FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW) $(LIB_FAST)" flow/eco_finish.tcl $(ECO_COMMON) $(ECO_ROUTE_DIR)/2_route.def

$(ECO_ROUTE_DIR)/3_finish.odb: $(ECO_ROUTE_DIR)/3_finish.stamp
	@echo "$(ECO_NAME): finish"
	@$(ECO_ENV) $(PNR) flow/eco_finish.tcl > $(ECO_ROUTE_DIR)/3_finish.log 2>&1 || \
	    { tail -n 30 $(ECO_ROUTE_DIR)/3_finish.log; exit 1; }
	@grep '^finish:' $(ECO_ROUTE_DIR)/3_finish.log

ECO_FINAL_FILES := $(addprefix $(ECO_FINAL_DIR)/$(DESIGN).,odb def v)

# The finished layout's parasitics are those that timed it, extracted as
# sign-off extracts from the spliced DEF, whose wires the finish stage
# keeps.
$(ECO_FINAL_DIR)/$(DESIGN).spef: $(ECO_TIMING_DIR)/$(DESIGN).spef $(ECO_ROUTE_DIR)/3_finish.odb
	cp $< $@

# The recipe makes make read the files' times again after the finish
# stage, so that the GDS and the picture follow a new layout.
$(ECO_FINAL_FILES): $(ECO_ROUTE_DIR)/3_finish.odb
	@test -f $@

$(ECO_FINAL_DIR)/$(DESIGN).lyt: $(ECO_FINAL_DIR)/$(DESIGN).def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --reference-dir $(ECO_FINAL_DIR)

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO_FINAL_DIR)/$(DESIGN).lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/gds.log 2>&1 || \
	    { tail -n 30 $(ECO_FINAL_DIR)/gds.log; exit 1; }

$(ECO_FINAL_DIR)/$(DESIGN)_routed.png: $(ECO_FINAL_DIR)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 || \
	    { tail -n 30 $(ECO_FINAL_DIR)/picture.log; exit 1; }

.PHONY: eco
# The patched copy's synthesis is the reference of the equivalence
# checks and sign-off's synthesized netlist of the ECO.
eco: $(ECO_FINAL_FILES) $(ECO_FINAL_DIR)/$(DESIGN).spef $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN)_routed.png \
     $(ECO_SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------

# The checks of the main flow, each reading the ECO's files and the start
# layout's floorplan, scan chains and hand-off. None builds a layout.
.PHONY: eco-check-place eco-check-clock eco-check-vt eco-check-supply eco-reset-x \
        eco-columns8 eco-scan-shift eco-check-bus eco-port-slacks

# The ECO's own chain file holds each flag flop at its place.
eco-check-place:
	$(PYTHON) flow/check_place.py --def $(ECO_FINAL_DIR)/$(DESIGN).def \
	    --floorplan-def $(ECO_START_PLACE)/1_floorplan.def \
	    --settings flow/settings.tcl --chains $(ECO_ROUTE_DIR)/scan_chains.txt

eco-check-clock: ROUTE_DIR = $(ECO_ROUTE_DIR)
eco-check-clock: HANDOFF_DIR = $(ECO_DIR)/handoff
eco-check-clock:
	@test -f $(ECO_ROUTE_DIR)/3_finish.odb || { echo "eco-check-clock: no $(ECO_ROUTE_DIR)/3_finish.odb"; exit 1; }
	@mkdir -p $(ECO_ROUTE_DIR)/reports $(ECO_DIR)/handoff/clock
	$(call check_clock,3_finish,extraction,slow,$(LIB_SLOW))
	$(call check_clock,3_finish,extraction,typical,$(LIB_TYPICAL))
	$(call check_clock,3_finish,extraction,fast,$(LIB_FAST))
	cp $(foreach corner,slow typical fast,$(ECO_ROUTE_DIR)/reports/clock_pins_3_finish_$(corner).txt \
	    $(ECO_ROUTE_DIR)/reports/clock_3_finish_$(corner).txt) $(ECO_DIR)/handoff/clock/

eco-check-vt:
	tclsh scripts/cell_mix.tcl $(ECO_FINAL_DIR)/$(DESIGN).v - 32

eco-check-supply:
	@test -f $(ECO_FINAL_DIR)/$(DESIGN).gds || { echo "eco-check-supply: no $(ECO_FINAL_DIR)/$(DESIGN).gds"; exit 1; }
	$(KLAYOUT) -b -r scripts/supply_rules.drc -rd input=$(ECO_FINAL_DIR)/$(DESIGN).gds \
	    -rd report=$(abspath $(ECO_FINAL_DIR)/supply_rules.lyrdb) -rd threads=4 > $(ECO_FINAL_DIR)/supply_rules.log 2>&1 \
	    || { tail -n 5 $(ECO_FINAL_DIR)/supply_rules.log; exit 1; }
	@grep -E '^markers' $(ECO_FINAL_DIR)/supply_rules.log
	@grep -q -x 'markers 0' $(ECO_FINAL_DIR)/supply_rules.log

eco-reset-x: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$(ECO_RTL)" RESET_X_DIR=$(ECO_DIR)/reset_x

eco-columns8: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory columns8 COLUMNS8_RTL="$(ECO_RTL)" COLUMNS8_DIR=$(ECO_DIR)/columns8 \
	    COLUMNS8_TB=$(ECO_DIR)/tb/ime_tb.sv COLUMNS8_CASES=$(ECO_DIR)/tests/cases COLUMNS8_CASE=$(ECO_COLUMNS8_CASE)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	    SCAN_CHAINS=$(ECO_ROUTE_DIR)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan_shift

eco-check-bus:
	$(MAKE) --no-print-directory check-bus BUS_DIR=$(ECO_DIR)/bus BUS_FINAL_DIR=$(ECO_FINAL_DIR)

eco-check-outline:
	$(MAKE) --no-print-directory check-outline OUTLINE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def

# The ECO's own DRC criterion: against its start on the windows that
# both drew, no rule may gain markers outside the kit's cells. eco-drc
# runs the kit's deck on both layouts by itself, before the ECO is
# signed off. eco-drc-start reads the whole sign-off runs of make
# signoff instead.
ECO_DRC_DIR      = $(ECO_DIR)/drc
ECO_DRC_START    = DRC_BASE_DEF=$(FINAL_DIR)/$(DESIGN).def DRC_BASE_LABEL="the sign-off DRC of release 2.0" \
                   DRC_NEW_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def DRC_REPORT=$(ECO_DIR)/reports/drc_cells_start.txt

.PHONY: eco-check-outline eco-drc eco-drc-start
eco-drc:
	@test -f $(ECO_FINAL_DIR)/$(DESIGN).gds || { echo "eco-drc: no $(ECO_FINAL_DIR)/$(DESIGN).gds"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only drc --out $(ECO_DRC_DIR)/start -j $(SIGNOFF_THREADS)
	signoff run $(ECO_SIGNOFF_CONFIG) --only drc --out $(ECO_DRC_DIR)/$(ECO_NAME) -j $(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory check-drc-cells $(ECO_DRC_START) \
	    DRC_BASE=$(ECO_DRC_DIR)/start DRC_NEW=$(ECO_DRC_DIR)/$(ECO_NAME)

eco-drc-start:
	$(MAKE) --no-print-directory check-drc-cells $(ECO_DRC_START) \
	    DRC_BASE=$(BUILD)/signoff/$(DESIGN)_1250 DRC_NEW=$(BUILD)/signoff/$(DESIGN)_1250_$(ECO_NAME)

# Masks that the ECO changes against its start, from the two GDS files
.PHONY: eco-masks
eco-masks:
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON_EXE) scripts/mask_diff.py --start $(FINAL_DIR)/$(DESIGN).gds --new $(ECO_FINAL_DIR)/$(DESIGN).gds \
	    --names $(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO_DIR)/reports/masks.txt
	@grep '^changed layers' $(ECO_DIR)/reports/masks.txt

# Worst slack of each interface under the standalone constraints, on
# the start layout's hand-off and on the ECO's, at SS and FF
ECO_PORT_DIR = $(ECO_DIR)/ports

eco-port-slacks:
	@mkdir -p $(ECO_PORT_DIR)
	@status=0; \
	for corner in ss ff; do \
	    libs="$(LIB_SLOW)"; if [ $$corner = ff ]; then libs="$(LIB_FAST)"; fi; \
	    for layout in start:$(ECO_START_HANDOFF) $(ECO_NAME):$(ECO_DIR)/handoff; do \
	        name=$${layout%%:*}; dir=$${layout#*:}; \
	        test -f $$dir/$(DESIGN).v || { echo "eco-port-slacks: no hand-off in $$dir"; status=1; continue; }; \
	        PORT_LIBS="$$libs" PORT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" PORT_NETLIST=$$dir/$(DESIGN).v \
	        PORT_SPEF=$$dir/$(DESIGN).spef PORT_SDC=$$dir/$(DESIGN)_func_$$corner.sdc \
	        PORT_REPORT=$(ECO_PORT_DIR)/ports_$${name}_$$corner.txt \
	            $(PNR) scripts/port_slacks.tcl > $(ECO_PORT_DIR)/ports_$${name}_$$corner.log 2>&1 \
	            || { echo "eco-port-slacks: $$name at $$corner failed"; status=1; continue; }; \
	        printf '%s at %s\n' $$name $$corner; \
	        grep -E '^(interface|res) ' $(ECO_PORT_DIR)/ports_$${name}_$$corner.txt; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------

# Lock, design, bench, coverage and mutants on the patched RTL
.PHONY: eco-function
eco-function: $(ECO_DIR)/sources.done
	@test -f $(ECO_SIGNOFF_CONFIG) || { echo "eco-function: no $(ECO_SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(CI_DIR)/$(ECO_NAME)_function -j $(SIGNOFF_THREADS)
