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
# the locked ones carry zero flags, and may differ from the locked ones
# only in those flags.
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
	python3 $(ECO1_DIR)/model/compare_cases.py tests/cases $(ECO1_DIR)/tests/cases > $(ECO1_DIR)/compare.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/compare.log; exit 1; }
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

# ----------------------------------------------------------------------
# Copied cones
# ----------------------------------------------------------------------

# The start is release 1.1's finished database, which make final builds
# from the frozen flow.
ECO1_START_DB  = $(FINAL_DIR)/$(DESIGN).odb
ECO1_CONE_DIR  = $(ECO1_DIR)/cone
ECO1_PREFIX    = eco1_
ECO1_GUARDED   = res_ready

$(ECO1_CONE_DIR)/inputs.sha: $(ECO1_SYNTH_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).v FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW)" -v "$(ECO1_PREFIX) $(ECO1_GUARDED)" \
	    scripts/eco_cone.py $(ECO1_SYNTH_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).v

$(ECO1_CONE_DIR)/edits.txt: $(ECO1_CONE_DIR)/inputs.sha
	python3 scripts/eco_cone.py --start $(FINAL_DIR)/$(DESIGN).v --patched $(ECO1_SYNTH_DIR)/$(DESIGN).v \
	    --liberty $(LIB_SLOW) --prefix $(ECO1_PREFIX) --guard $(ECO1_GUARDED) \
	    --edits $@ --report $(ECO1_CONE_DIR)/report.txt > $(ECO1_CONE_DIR)/cone.log 2>&1 \
	    || { rm -f $@; tail -n 5 $(ECO1_CONE_DIR)/cone.log; exit 1; }
	@head -n 1 $(ECO1_CONE_DIR)/report.txt
	@grep -E '^(copied|joined|gates)' $(ECO1_CONE_DIR)/report.txt

# ----------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------

ECO1_ROUTE_DIR = $(ECO1_DIR)/route
ECO1_FINAL_DIR = $(ECO1_DIR)/final

eco1_script_1_edit   := flow/eco1_edit.tcl
eco1_script_2_route  := flow/eco1_route.tcl
eco1_script_3_repair := flow/eco1_repair.tcl
eco1_script_4_finish := flow/eco1_finish.tcl

ECO1_COMMON := $(FLOW_COMMON) flow/eco1_steps.tcl $(SYNTH_SDC) $(SHIFT_SDC)

$(ECO1_ROUTE_DIR)/1_edit.stamp: $(ECO1_CONE_DIR)/edits.txt $(ECO1_START_DB) FORCE
	@$(STAMP) $@ -v "$(LIB_SLOW) $(LIB_FAST)" -v "$(ECO1_PREFIX)" $(eco1_script_1_edit) $(ECO1_COMMON) \
	    $(ECO1_CONE_DIR)/edits.txt $(ECO1_START_DB)

define eco1_stage
$(ECO1_ROUTE_DIR)/$(2).stamp: $(ECO1_ROUTE_DIR)/$(1).odb FORCE
	@$(STAMP) $$@ -v "$(LIB_SLOW) $(LIB_FAST)" -v "$(ECO1_PREFIX)" $(eco1_script_$(2)) $(ECO1_COMMON) $$<
endef

$(eval $(call eco1_stage,1_edit,2_route))
$(eval $(call eco1_stage,2_route,3_repair))
$(eval $(call eco1_stage,3_repair,4_finish))

$(ECO1_ROUTE_DIR)/%.odb: $(ECO1_ROUTE_DIR)/%.stamp
	@echo "eco1: $*"
	@STAGE_DIR=$(ECO1_ROUTE_DIR) FINAL_DIR=$(ECO1_FINAL_DIR) LIB_SLOW="$(LIB_SLOW)" LIB_FAST="$(LIB_FAST)" \
	ECO_START_DB=$(ECO1_START_DB) ECO_EDITS=$(ECO1_CONE_DIR)/edits.txt ECO_PREFIX=$(ECO1_PREFIX) \
	    $(PNR) $(eco1_script_$*) > $(ECO1_ROUTE_DIR)/$*.log 2>&1 || \
	    { tail -n 30 $(ECO1_ROUTE_DIR)/$*.log; exit 1; }
	@if grep -E 'GRT-(0232|1276|1288)' $(ECO1_ROUTE_DIR)/$*.log; then \
	    echo "eco1: $* routed on guides with overflow"; exit 1; fi

# ----------------------------------------------------------------------
# Finished ECO layout
# ----------------------------------------------------------------------

ECO1_FINAL_FILES := $(addprefix $(ECO1_FINAL_DIR)/$(DESIGN).,odb def v spef)

$(ECO1_FINAL_FILES): $(ECO1_ROUTE_DIR)/4_finish.odb

$(ECO1_FINAL_DIR)/$(DESIGN).lyt: $(ECO1_FINAL_DIR)/$(DESIGN).def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --reference-dir $(ECO1_FINAL_DIR)

$(ECO1_FINAL_DIR)/$(DESIGN).gds: $(ECO1_FINAL_DIR)/$(DESIGN).def $(ECO1_FINAL_DIR)/$(DESIGN).lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO1_FINAL_DIR)/$(DESIGN).lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_FINAL_DIR)/gds.log 2>&1 || \
	    { tail -n 30 $(ECO1_FINAL_DIR)/gds.log; exit 1; }

$(ECO1_FINAL_DIR)/$(DESIGN)_routed.png: $(ECO1_FINAL_DIR)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO1_FINAL_DIR)/picture.log 2>&1 || \
	    { tail -n 30 $(ECO1_FINAL_DIR)/picture.log; exit 1; }

.PHONY: eco1
eco1: $(ECO1_FINAL_FILES) $(ECO1_FINAL_DIR)/$(DESIGN).gds $(ECO1_FINAL_DIR)/$(DESIGN)_routed.png

# ----------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------

# The same checks as on release 1.1, each reading the ECO's files. None
# rebuilds a layout.
.PHONY: eco1-check-place eco1-check-clock eco1-check-vt eco1-check-supply eco1-reset-x \
        eco1-columns8 eco1-scan-shift eco1-check-bus eco1-port-slacks

eco1-check-place:
	$(PYTHON) flow/check_place.py --def $(ECO1_ROUTE_DIR)/3_repair.def \
	    --floorplan-def $(PLACE_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl --chains $(PLACE_DIR)/scan_chains.txt

eco1-check-clock: ROUTE_DIR = $(ECO1_ROUTE_DIR)
eco1-check-clock: HANDOFF_DIR = $(ECO1_DIR)/handoff
eco1-check-clock:
	@test -f $(ECO1_ROUTE_DIR)/4_finish.odb || { echo "eco1-check-clock: no 4_finish.odb"; exit 1; }
	@mkdir -p $(ECO1_ROUTE_DIR)/reports $(ECO1_DIR)/handoff/clock
	$(call check_clock,4_finish,extraction,slow,$(LIB_SLOW))
	$(call check_clock,4_finish,extraction,typical,$(LIB_TYPICAL))
	$(call check_clock,4_finish,extraction,fast,$(LIB_FAST))
	cp $(foreach corner,slow typical fast,$(ECO1_ROUTE_DIR)/reports/clock_pins_4_finish_$(corner).txt \
	    $(ECO1_ROUTE_DIR)/reports/clock_4_finish_$(corner).txt) $(ECO1_DIR)/handoff/clock/

eco1-check-vt:
	tclsh scripts/cell_mix.tcl $(ECO1_FINAL_DIR)/$(DESIGN).v - 32

eco1-check-supply:
	@test -f $(ECO1_FINAL_DIR)/$(DESIGN).gds || { echo "eco1-check-supply: no GDS"; exit 1; }
	$(KLAYOUT) -b -r scripts/supply_rules.drc -rd input=$(ECO1_FINAL_DIR)/$(DESIGN).gds \
	    -rd report=$(abspath $(ECO1_FINAL_DIR)/supply_rules.lyrdb) -rd threads=4 > $(ECO1_FINAL_DIR)/supply_rules.log 2>&1 \
	    || { tail -n 5 $(ECO1_FINAL_DIR)/supply_rules.log; exit 1; }
	@grep -E '^markers' $(ECO1_FINAL_DIR)/supply_rules.log
	@grep -q -x 'markers 0' $(ECO1_FINAL_DIR)/supply_rules.log

eco1-reset-x: $(ECO1_DIR)/sources.done
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$(ECO1_RTL)" RESET_X_DIR=$(ECO1_DIR)/reset_x

eco1-columns8: $(ECO1_DIR)/sources.done
	$(MAKE) --no-print-directory columns8 COLUMNS8_RTL="$(ECO1_RTL)" COLUMNS8_DIR=$(ECO1_DIR)/columns8 \
	    COLUMNS8_TB=$(ECO1_DIR)/tb/ime_tb.sv COLUMNS8_CASES=$(ECO1_DIR)/tests/cases COLUMNS8_CASE=range_edges

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FINAL_DIR)/$(DESIGN).v SCAN_DIR=$(ECO1_DIR)/scan_shift

eco1-check-bus:
	$(MAKE) --no-print-directory check-bus BUS_DIR=$(ECO1_DIR)/bus BUS_FINAL_DIR=$(ECO1_FINAL_DIR)

# Worst slack of each interface under the standalone constraints, on
# release 1.1 and on the ECO, at SS and FF
ECO1_PORT_DIR = $(ECO1_DIR)/ports

eco1-port-slacks:
	@mkdir -p $(ECO1_PORT_DIR)
	@status=0; \
	for corner in ss ff; do \
	    libs="$(LIB_SLOW)"; if [ $$corner = ff ]; then libs="$(LIB_FAST)"; fi; \
	    for release in 1.1:$(BUILD)/handoff 1.2:$(ECO1_DIR)/handoff; do \
	        name=$${release%%:*}; dir=$${release#*:}; \
	        PORT_LIBS="$$libs" PORT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" PORT_NETLIST=$$dir/$(DESIGN).v \
	        PORT_SPEF=$$dir/$(DESIGN).spef PORT_SDC=$$dir/$(DESIGN)_func_$$corner.sdc \
	        PORT_REPORT=$(ECO1_PORT_DIR)/ports_$${name}_$$corner.txt \
	            $(PNR) scripts/port_slacks.tcl > $(ECO1_PORT_DIR)/ports_$${name}_$$corner.log 2>&1 \
	            || { echo "eco1-port-slacks: release $$name at $$corner failed"; status=1; continue; }; \
	        printf 'release %s at %s\n' $$name $$corner; \
	        grep -E '^(interface|res) ' $(ECO1_PORT_DIR)/ports_$${name}_$$corner.txt; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------

ECO1_SIGNOFF_CONFIG = signoff/ime_eco1.toml

# Lock, design, bench, coverage and mutants on the patched RTL
.PHONY: eco1-function
eco1-function: $(ECO1_DIR)/sources.done
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(CI_DIR)/eco1_function -j $(SIGNOFF_THREADS)
