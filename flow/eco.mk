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
ECO_COLUMNS8_CASE  ?=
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
# Copied cones
# ----------------------------------------------------------------------

ECO_CONE_DIR = $(ECO_DIR)/cone

$(ECO_CONE_DIR)/inputs.sha: $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_START_NETLIST) FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW)" -v "$(ECO_PREFIX) $(ECO_GUARDED)" \
	    scripts/eco_cone.py $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_START_NETLIST)

$(ECO_CONE_DIR)/edits.txt: $(ECO_CONE_DIR)/inputs.sha
	python3 scripts/eco_cone.py --start $(ECO_START_NETLIST) --patched $(ECO_SYNTH_DIR)/$(DESIGN).v \
	    --liberty $(LIB_SLOW) --prefix $(ECO_PREFIX) --guard $(ECO_GUARDED) \
	    --edits $@ --report $(ECO_CONE_DIR)/report.txt > $(ECO_CONE_DIR)/cone.log 2>&1 \
	    || { rm -f $@; tail -n 5 $(ECO_CONE_DIR)/cone.log; exit 1; }
	@head -n 1 $(ECO_CONE_DIR)/report.txt
	@grep -E '^(copied|joined|gates)' $(ECO_CONE_DIR)/report.txt

# ----------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------

ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_FINAL_DIR = $(ECO_DIR)/final

eco_script_1_edit   := flow/eco_edit.tcl
eco_script_2_route  := flow/eco_route.tcl
eco_script_3_repair := flow/eco_repair.tcl
eco_script_4_finish := flow/eco_finish.tcl

ECO_COMMON := $(FLOW_COMMON) flow/eco_steps.tcl $(SYNTH_SDC) $(SHIFT_SDC)

$(ECO_ROUTE_DIR)/1_edit.stamp: $(ECO_CONE_DIR)/edits.txt $(ECO_START_DB) FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW) $(LIB_FAST)" $(eco_script_1_edit) $(ECO_COMMON) \
	    $(ECO_CONE_DIR)/edits.txt $(ECO_START_DB)

define eco_stage
$(ECO_ROUTE_DIR)/$(2).stamp: $(ECO_ROUTE_DIR)/$(1).odb FORCE
	@$(STAMP) $$@ -v "$(LIB_SLOW) $(LIB_FAST)" $(eco_script_$(2)) $(ECO_COMMON) $$<
endef

$(eval $(call eco_stage,1_edit,2_route))
$(eval $(call eco_stage,2_route,3_repair))
$(eval $(call eco_stage,3_repair,4_finish))

$(ECO_ROUTE_DIR)/%.odb: $(ECO_ROUTE_DIR)/%.stamp
	@echo "$(ECO_NAME): $*"
	@STAGE_DIR=$(ECO_ROUTE_DIR) FINAL_DIR=$(ECO_FINAL_DIR) LIB_SLOW="$(LIB_SLOW)" LIB_FAST="$(LIB_FAST)" \
	ECO_START_DB=$(ECO_START_DB) ECO_EDITS=$(ECO_CONE_DIR)/edits.txt \
	    $(PNR) $(eco_script_$*) > $(ECO_ROUTE_DIR)/$*.log 2>&1 || \
	    { tail -n 30 $(ECO_ROUTE_DIR)/$*.log; exit 1; }
	@if grep -E 'GRT-(0232|1276|1288)' $(ECO_ROUTE_DIR)/$*.log; then \
	    echo "$(ECO_NAME): $* routed on guides with overflow"; exit 1; fi

# ----------------------------------------------------------------------
# Finished ECO layout
# ----------------------------------------------------------------------

ECO_FINAL_FILES := $(addprefix $(ECO_FINAL_DIR)/$(DESIGN).,odb def v spef)

$(ECO_FINAL_FILES): $(ECO_ROUTE_DIR)/4_finish.odb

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
eco: $(ECO_FINAL_FILES) $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN)_routed.png

# ----------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------

# The checks of the main flow, each reading the ECO's files and the start
# layout's floorplan, scan chains and hand-off. None builds a layout.
.PHONY: eco-check-place eco-check-clock eco-check-vt eco-check-supply eco-reset-x \
        eco-columns8 eco-scan-shift eco-check-bus eco-port-slacks

eco-check-place:
	$(PYTHON) flow/check_place.py --def $(ECO_ROUTE_DIR)/3_repair.def \
	    --floorplan-def $(ECO_START_PLACE)/1_floorplan.def \
	    --settings flow/settings.tcl --chains $(ECO_START_PLACE)/scan_chains.txt

eco-check-clock: ROUTE_DIR = $(ECO_ROUTE_DIR)
eco-check-clock: HANDOFF_DIR = $(ECO_DIR)/handoff
eco-check-clock:
	@test -f $(ECO_ROUTE_DIR)/4_finish.odb || { echo "eco-check-clock: no $(ECO_ROUTE_DIR)/4_finish.odb"; exit 1; }
	@mkdir -p $(ECO_ROUTE_DIR)/reports $(ECO_DIR)/handoff/clock
	$(call check_clock,4_finish,extraction,slow,$(LIB_SLOW))
	$(call check_clock,4_finish,extraction,typical,$(LIB_TYPICAL))
	$(call check_clock,4_finish,extraction,fast,$(LIB_FAST))
	cp $(foreach corner,slow typical fast,$(ECO_ROUTE_DIR)/reports/clock_pins_4_finish_$(corner).txt \
	    $(ECO_ROUTE_DIR)/reports/clock_4_finish_$(corner).txt) $(ECO_DIR)/handoff/clock/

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
	    SCAN_CHAINS=$(ECO_START_PLACE)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan_shift

eco-check-bus:
	$(MAKE) --no-print-directory check-bus BUS_DIR=$(ECO_DIR)/bus BUS_FINAL_DIR=$(ECO_FINAL_DIR)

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
