# ----------------------------------------------------------------------
# bus.mk
# Bus plan conformance check on the finished layout
# ----------------------------------------------------------------------

BUS_DIR       ?= $(BUILD)/bus
BUS_FINAL_DIR ?= $(FINAL_DIR)
BUS_SDC       ?= $(SYNTH_SDC)
BUS_SHRINK_UM ?= 0
BUS_REGIONS   ?= flow/bus_regions.tcl

# ----------------------------------------------------------------------
# Placement stages
# ----------------------------------------------------------------------

# Global and detailed placement read the stations and regions from
# flow/bus_regions.tcl, which the stage stamps of flow.mk do not list.
$(PLACE_DIR)/bus_regions.stamp: FORCE
	@$(STAMP) $@ flow/bus_regions.tcl

$(PLACE_DIR)/5_spares.odb $(PLACE_DIR)/6_global_place.odb $(PLACE_DIR)/8_detail_place.odb: $(PLACE_DIR)/bus_regions.stamp

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# The check reads the finished database as it stands and never rebuilds
# it, so that a layout in another build folder can be judged. A missing
# file fails the check.
.PHONY: check-bus
check-bus:
	@mkdir -p $(BUS_DIR)
	@echo "check-bus: $(BUS_FINAL_DIR)/$(DESIGN).odb with $(BUS_SDC) and $(BUS_REGIONS), regions shrunk by $(BUS_SHRINK_UM) um"
	@status=0; BUS_DB=$(BUS_FINAL_DIR)/$(DESIGN).odb BUS_SPEF=$(BUS_FINAL_DIR)/$(DESIGN).spef \
	BUS_LIBS="$(LIB_SLOW)" BUS_SDC=$(BUS_SDC) BUS_SETTINGS=flow/settings.tcl BUS_REGIONS=$(BUS_REGIONS) \
	BUS_SHRINK_UM=$(BUS_SHRINK_UM) BUS_REPORT=$(BUS_DIR)/bus_check.txt \
	    $(PNR) scripts/bus_check.tcl > $(BUS_DIR)/bus_check.log 2>&1 || status=$$?; \
	    sed -n '/^bus check: regions/,$$p' $(BUS_DIR)/bus_check.log; \
	    if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR|bus check: [^rF])' $(BUS_DIR)/bus_check.log | head -n 5 || true; exit 1; fi
