# ----------------------------------------------------------------------
# flow.mk
# Layout stages from floorplan to the final database
# ----------------------------------------------------------------------

PLACE_DIR      ?= $(BUILD)/place
ROUTE_DIR      ?= $(BUILD)/route
FINAL_DIR      ?= $(BUILD)/final
PLACED_NETLIST  = $(PLACE_DIR)/ime.v
OPENROAD       ?= openroad
PYTHON         ?= python3
STAMP          ?= scripts/stamp.sh

export TECH_LEF SC_LEF MACRO_LEF LIB_SLOW SYNTH_NETLIST SYNTH_SDC
export PLATFORM_DIR PNR_THREADS PLACE_DIR LIB_FAST

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

PLACE_STAGES := 1_floorplan 2_macros 3_pins 4_power \
                5_scan_swap 5_spares 6_global_place 7_scan_stitch 8_detail_place

script_1_floorplan    := flow/floorplan.tcl
script_2_macros       := flow/macros.tcl
script_3_pins         := flow/pins.tcl
script_4_power        := flow/power.tcl
script_5_scan_swap    := flow/scan_swap.tcl
script_5_spares       := flow/spares.tcl
script_6_global_place := flow/global_place.tcl
script_7_scan_stitch  := flow/scan_stitch.tcl
script_8_detail_place := flow/detail_place.tcl

# The grade's limits give the SRAM power of the drop analysis.
LIMITS_FILE ?= signoff/$(DESIGN)_1250.limits.toml
export LIMITS_FILE

FLOW_COMMON := flow/settings.tcl flow/stage.tcl $(LAYOUT_STEPS) $(LIMITS_FILE)

# A stage reruns when the content of its inputs changes, never on dates.
$(PLACE_DIR)/1_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ -v "$(TECH_LEF) $(SC_LEF_BUILD) $(MACRO_LEF) $(LIB_SLOW_BUILD)" \
	    $(script_1_floorplan) $(FLOW_COMMON) $(SYNTH_NETLIST) $(SYNTH_SDC)

define place_stage
$(PLACE_DIR)/$(2).stamp: $(PLACE_DIR)/$(1).odb FORCE
	@$(STAMP) $$@ -v "$(LIB_SLOW_BUILD)" $(script_$(2)) $(FLOW_COMMON) $(SYNTH_SDC) $$<
endef

$(foreach pair,1_floorplan:2_macros 2_macros:3_pins 3_pins:4_power \
               4_power:5_scan_swap 5_scan_swap:5_spares 5_spares:6_global_place \
               6_global_place:7_scan_stitch 7_scan_stitch:8_detail_place, \
    $(eval $(call place_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(PLACE_DIR)/%.odb: $(PLACE_DIR)/%.stamp
	@echo "place: $*"
	@SC_LEF="$(SC_LEF_BUILD)" LIB_SLOW="$(LIB_SLOW_BUILD)" \
	    $(PNR) $(script_$*) > $(PLACE_DIR)/$*.log 2>&1 || \
	    { tail -n 30 $(PLACE_DIR)/$*.log; exit 1; }

$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/7_scan_stitch.odb
$(PLACED_NETLIST): $(PLACE_DIR)/8_detail_place.odb

# ----------------------------------------------------------------------
# Picture and check
# ----------------------------------------------------------------------

# The picture session has ended without a message now and then, and a
# second start has always drawn the picture, so it gets one retry.
picture = for try in 1 2; do \
	      QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
	          $(OPENROAD) -no_init -exit flow/picture.tcl > $(3) 2>&1 && break; \
	      if [ $$try = 2 ]; then tail -n 30 $(3); exit 1; fi; \
	  done

$(PLACE_DIR)/ime_placed.png: $(PLACE_DIR)/8_detail_place.odb flow/picture.tcl
	@$(call picture,$(PLACE_DIR)/8_detail_place.def,$@,$(PLACE_DIR)/picture.log)

.PHONY: floorplan place check-place

floorplan: $(PLACE_DIR)/4_power.odb

place: $(PLACE_DIR)/8_detail_place.odb $(PLACE_DIR)/ime_placed.png

# The drop reports whose SRAM power is judged, the finished layout's too
# once it stands
CHECK_DROP_REPORTS ?= $(PLACE_DIR)/reports/drop_power.txt

check-place: $(PLACE_DIR)/8_detail_place.odb
	$(PYTHON) flow/check_place.py --def $(PLACE_DIR)/8_detail_place.def \
	    --floorplan-def $(PLACE_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl --chains $(PLACE_DIR)/scan_chains.txt \
	    --limits $(LIMITS_FILE) --drop-power $(CHECK_DROP_REPORTS)

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

script_9_cts             := flow/cts.tcl
script_10_global_route   := flow/global_route.tcl
script_11_detail_route   := flow/detail_route.tcl
script_11_power_recovery := flow/power_recovery.tcl
script_12_finish         := flow/finish.tcl

SHIFT_SDC ?= constraints/shift.sdc
export SHIFT_SDC

# Scripts and constraints that a stage reads beside its own
inputs_9_cts             := flow/clock_ports.tcl $(SHIFT_SDC)
inputs_10_global_route   := $(SHIFT_SDC)
inputs_11_detail_route   := $(SHIFT_SDC)
inputs_11_power_recovery := $(SHIFT_SDC)

# Libraries of each stage: RVT from the power recovery on
$(foreach stage,9_cts 10_global_route 11_detail_route, \
    $(eval slow_$(stage) = $$(LIB_SLOW_BUILD)) $(eval fast_$(stage) = $$(LIB_FAST_BUILD)))
$(foreach stage,11_power_recovery 12_finish, \
    $(eval slow_$(stage) = $$(LIB_SLOW)) $(eval fast_$(stage) = $$(LIB_FAST)))

define route_stage
$(ROUTE_DIR)/$(2).stamp: $(1) FORCE
	@$(STAMP) $$@ -v "$(slow_$(2)) $(fast_$(2))" $(script_$(2)) $(inputs_$(2)) $(FLOW_COMMON) $(SYNTH_SDC) $$<
endef

$(eval $(call route_stage,$(PLACE_DIR)/8_detail_place.odb,9_cts))
$(eval $(call route_stage,$(ROUTE_DIR)/9_cts.odb,10_global_route))
$(eval $(call route_stage,$(ROUTE_DIR)/10_global_route.odb,11_detail_route))
$(eval $(call route_stage,$(ROUTE_DIR)/11_detail_route.odb,11_power_recovery))
$(eval $(call route_stage,$(ROUTE_DIR)/11_power_recovery.odb,12_finish))

$(ROUTE_DIR)/%.odb: $(ROUTE_DIR)/%.stamp
	@echo "route: $*"
	@STAGE_DIR=$(ROUTE_DIR) LIB_SLOW="$(slow_$*)" LIB_FAST="$(fast_$*)" \
	    $(PNR) $(script_$*) > $(ROUTE_DIR)/$*.log 2>&1 || \
	    { tail -n 30 $(ROUTE_DIR)/$*.log; exit 1; }

# ----------------------------------------------------------------------
# Final database, GDS and picture
# ----------------------------------------------------------------------

FINAL_FILES := $(FINAL_DIR)/ime.odb $(FINAL_DIR)/ime.def $(FINAL_DIR)/ime.v $(FINAL_DIR)/ime.spef
CELL_GDS    := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT     ?= klayout
PYTHON_EXE  ?= python3

export FINAL_DIR

$(FINAL_FILES): $(ROUTE_DIR)/12_finish.odb

# The technology file names its LEFs relative to the DEF's folder, so it
# is written beside the DEF.
$(FINAL_DIR)/ime.lyt: $(FINAL_DIR)/ime.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --reference-dir $(FINAL_DIR)

# The SRAMs have no layout of their own and stay empty cells.
$(FINAL_DIR)/ime.gds: $(FINAL_DIR)/ime.def $(FINAL_DIR)/ime.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=ime \
	    -rd in_def=$(FINAL_DIR)/ime.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/ime.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || \
	    { tail -n 30 $(FINAL_DIR)/gds.log; exit 1; }

$(FINAL_DIR)/ime_routed.png: $(FINAL_DIR)/ime.def flow/picture.tcl
	@$(call picture,$(FINAL_DIR)/ime.def,$@,$(FINAL_DIR)/picture.log)

.PHONY: final
final: $(FINAL_FILES) $(FINAL_DIR)/ime.gds $(FINAL_DIR)/ime_routed.png

# ----------------------------------------------------------------------
# Clock check
# ----------------------------------------------------------------------

CLOCK_LATENCY_PS         ?= 350
CLOCK_DIVIDED_LATENCY_PS ?= 420
CLOCK_SKEW_PS            ?= 70
CLOCK_PORT_SKEW_PS       ?= 40

# check_clock STAGE WIRES CORNER LIBS
define check_clock
	CLOCK_DB=$(ROUTE_DIR)/$(1).odb CLOCK_WIRES=$(2) CLOCK_CORNER=$(3) CLOCK_LIBS="$(4)" \
	CLOCK_SDC=$(SYNTH_SDC) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_PORT_SKEW_PS=$(CLOCK_PORT_SKEW_PS) \
	CLOCK_LIMITS="clk $(CLOCK_LATENCY_PS) axi_clk $(CLOCK_DIVIDED_LATENCY_PS)" \
	CLOCK_REPORT=$(ROUTE_DIR)/reports/clock_$(1)_$(3).txt \
	CLOCK_PIN_REPORT=$(ROUTE_DIR)/reports/clock_pins_$(1)_$(3).txt \
	    $(PNR) scripts/clock_check.tcl > $(ROUTE_DIR)/clock_$(1)_$(3).log 2>&1 || \
	    { tail -n 12 $(ROUTE_DIR)/clock_$(1)_$(3).log; exit 1; }
	@grep -E "^[a-z_]+ +$(3) " $(ROUTE_DIR)/reports/clock_$(1)_$(3).txt
endef

.PHONY: cts global-route route check-cts check-clock

cts: $(ROUTE_DIR)/9_cts.odb
global-route: $(ROUTE_DIR)/10_global_route.odb
route: $(ROUTE_DIR)/11_detail_route.odb

check-cts: $(ROUTE_DIR)/9_cts.odb
	@mkdir -p $(ROUTE_DIR)/reports
	$(call check_clock,9_cts,placement,slow,$(LIB_SLOW))
	$(call check_clock,9_cts,placement,fast,$(LIB_FAST))

# The per-pin reports of the finished block go to the hand-off folder too.
check-clock: $(ROUTE_DIR)/12_finish.odb
	@mkdir -p $(ROUTE_DIR)/reports $(HANDOFF_DIR)/clock
	$(call check_clock,12_finish,extraction,slow,$(LIB_SLOW))
	$(call check_clock,12_finish,extraction,typical,$(LIB_TYPICAL))
	$(call check_clock,12_finish,extraction,fast,$(LIB_FAST))
	cp $(foreach corner,slow typical fast,$(ROUTE_DIR)/reports/clock_pins_12_finish_$(corner).txt \
	    $(ROUTE_DIR)/reports/clock_12_finish_$(corner).txt) $(HANDOFF_DIR)/clock/

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

HOLD_STAGES := 9_cts 10_global_route 11_detail_route

# A session holds one database, so each stage lists its hold buffers in
# a session of its own before the finished database is counted.
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(ROUTE_DIR)/reports
	@rm -f $(ROUTE_DIR)/reports/hold_buffers.txt
	@for stage in $(HOLD_STAGES); do \
	    HOLD_DIR=$(ROUTE_DIR) HOLD_STAGE=$$stage $(PNR) scripts/hold_buffers.tcl \
	        > $(ROUTE_DIR)/hold_buffers_$$stage.log 2>&1 || \
	        { tail -n 3 $(ROUTE_DIR)/hold_buffers_$$stage.log; exit 1; }; \
	done
	@HOLD_DIR=$(ROUTE_DIR) HOLD_STAGE=12_finish HOLD_EARLIER="$(HOLD_STAGES)" \
	    HOLD_REPORT=$(ROUTE_DIR)/reports/hold_buffers.txt $(PNR) scripts/hold_buffers.tcl \
	    > $(ROUTE_DIR)/hold_buffers.log 2>&1 || \
	    { tail -n 3 $(ROUTE_DIR)/hold_buffers.log; exit 1; }
	@cat $(ROUTE_DIR)/reports/hold_buffers.txt
