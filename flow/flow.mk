# ----------------------------------------------------------------------
# flow.mk
# Layout stages from floorplan to detailed placement
# ----------------------------------------------------------------------

PLACE_DIR      ?= $(BUILD)/place
PLACED_NETLIST  = $(PLACE_DIR)/ime.v
OPENROAD       ?= openroad
PYTHON         ?= python3
STAMP          ?= scripts/stamp.sh

export TECH_LEF SC_LEF MACRO_LEF LIB_SLOW SYNTH_NETLIST SYNTH_SDC
export PLATFORM_DIR PNR_THREADS PLACE_DIR

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

PLACE_STAGES := 1_floorplan 2_macros 3_pins 4_power \
                5_scan_swap 6_global_place 7_scan_stitch 8_detail_place

script_1_floorplan    := flow/floorplan.tcl
script_2_macros       := flow/macros.tcl
script_3_pins         := flow/pins.tcl
script_4_power        := flow/power.tcl
script_5_scan_swap    := flow/scan_swap.tcl
script_6_global_place := flow/global_place.tcl
script_7_scan_stitch  := flow/scan_stitch.tcl
script_8_detail_place := flow/detail_place.tcl

FLOW_COMMON := flow/settings.tcl flow/stage.tcl

# A stage reruns when the content of its inputs changes, never on dates.
$(PLACE_DIR)/1_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ -v "$(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(LIB_SLOW)" \
	    $(script_1_floorplan) $(FLOW_COMMON) $(SYNTH_NETLIST) $(SYNTH_SDC)

define place_stage
$(PLACE_DIR)/$(2).stamp: $(PLACE_DIR)/$(1).odb FORCE
	@$(STAMP) $$@ -v "$(LIB_SLOW)" $(script_$(2)) $(FLOW_COMMON) $(SYNTH_SDC) $$<
endef

$(foreach pair,1_floorplan:2_macros 2_macros:3_pins 3_pins:4_power \
               4_power:5_scan_swap 5_scan_swap:6_global_place \
               6_global_place:7_scan_stitch 7_scan_stitch:8_detail_place, \
    $(eval $(call place_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(PLACE_DIR)/%.odb: $(PLACE_DIR)/%.stamp
	@echo "place: $*"
	@$(PNR) $(script_$*) > $(PLACE_DIR)/$*.log 2>&1 || \
	    { tail -n 30 $(PLACE_DIR)/$*.log; exit 1; }

$(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/7_scan_stitch.odb
$(PLACED_NETLIST): $(PLACE_DIR)/8_detail_place.odb

# ----------------------------------------------------------------------
# Picture and check
# ----------------------------------------------------------------------

$(PLACE_DIR)/ime_placed.png: $(PLACE_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/8_detail_place.def PICTURE_FILE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || \
	    { tail -n 30 $(PLACE_DIR)/picture.log; exit 1; }

.PHONY: floorplan place check-place

floorplan: $(PLACE_DIR)/4_power.odb

place: $(PLACE_DIR)/8_detail_place.odb $(PLACE_DIR)/ime_placed.png

check-place: $(PLACE_DIR)/8_detail_place.odb
	$(PYTHON) flow/check_place.py --def $(PLACE_DIR)/8_detail_place.def \
	    --floorplan-def $(PLACE_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl --chains $(PLACE_DIR)/scan_chains.txt
