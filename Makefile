# ----------------------------------------------------------------------
# Makefile
# Build of the ime block from RTL to layout
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

DESIGN        = ime
BUILD         = build
RTL_FILES     = $(sort $(wildcard rtl/*.v))

# A plain assignment, because terminals export COLUMNS as their width
COLUMNS       = 16

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC     = constraints/func.sdc
SHIFT_SDC     = constraints/shift.sdc

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

# LVT comes first, so it sets the units and gives the flops and clock buffers.
# RVT is taken by the power recovery after routing. The stages before it
# read the flavours of VT_BUILD alone, because timed placement changed
# its layout when RVT was only read, even under dont_use.
VT_FLAVOURS   = LVT SLVT RVT
VT_BUILD      = LVT SLVT
CELL_GROUPS   = AO INVBUF OA SEQ SIMPLE
MACROS        = fakeram7_128x64 fakeram7_64x256 fakeram_256x64

# The kit holds the FF view of the RVT simple cells twice (211120 and
# 250407, the same file), so each group takes its first view, as
# sign-off does.
cell_libs = $(foreach vt,$(2),$(foreach group,$(CELL_GROUPS),\
              $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))

TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF        = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
SC_LEF_BUILD  = $(filter-out %_R_1x_220121a.lef,$(SC_LEF))
MACRO_LEF     = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIB     = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# The macros have a single corner, so their views go into every list.
LIB_SLOW      = $(call cell_libs,SS,$(VT_FLAVOURS)) $(MACRO_LIB)
LIB_FAST      = $(call cell_libs,FF,$(VT_FLAVOURS)) $(MACRO_LIB)
LIB_TYPICAL   = $(call cell_libs,TT,$(VT_FLAVOURS)) $(MACRO_LIB)

LIB_SLOW_BUILD = $(call cell_libs,SS,$(VT_BUILD)) $(MACRO_LIB)
LIB_FAST_BUILD = $(call cell_libs,FF,$(VT_BUILD)) $(MACRO_LIB)

ifeq ($(words $(call cell_libs,SS,$(VT_FLAVOURS))),0)
  $(error no ASAP7 Liberty found under $(LIB_DIR))
endif

# ----------------------------------------------------------------------
# Resources
# ----------------------------------------------------------------------

SYNTH_THREADS = 4
PNR_THREADS   = 4

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

STAMP = scripts/stamp.sh

# make handoff hands off release 1.2, the ECO on release 1.1, and
# make handoff-1.1 release 1.1 beside it.
HANDOFF_FINAL_DIR ?= $(BUILD)/eco1/final
HANDOFF_DIR       ?= $(BUILD)/eco1/handoff
HANDOFF_RECORD    ?= $(DESIGN)_eco1

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
-include flow/bus.mk
-include flow/handoff.mk
-include flow/eco.mk

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Both column counts side by side, for the choice of COLUMNS
.PHONY: synth-columns
synth-columns: $(BUILD)/synth-columns8/$(DESIGN).v $(BUILD)/synth-columns16/$(DESIGN).v
	@printf '%-22s %16s %16s\n' "" "8 columns" "16 columns"
	@paste $(BUILD)/synth-columns8/reports/summary.rpt $(BUILD)/synth-columns16/reports/summary.rpt \
	    | awk -F'\t' '{ printf "%-22s %16s %16s\n", substr($$1, 1, 22), substr($$1, 23), substr($$2, 23) }'

# Constraints and exceptions against the synthesized netlist
.PHONY: early-synth
early-synth: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN).toml --early $(SYNTH_NETLIST) -j $(SYNTH_THREADS)

.PHONY: clean-synth
clean-synth:
	rm -rf $(SYNTH_DIR) $(BUILD)/synth-columns*

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

SIGNOFF_CONFIG  = signoff/$(DESIGN).toml
SIGNOFF_THREADS = 8
SIGNOFF_FLAGS   =
CI_DIR          = $(BUILD)/ci

# Specification, bench, coverage and mutants on the RTL
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(CI_DIR)/function -j $(SIGNOFF_THREADS)

# Constraints and taps on the placed design
.PHONY: early-place
early-place: $(PLACE_DIR)/8_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/8_detail_place.def \
	    --out $(CI_DIR)/early -j $(SIGNOFF_THREADS)

# The test command of the project
.PHONY: ci
ci: function eco1-function eco1-columns8 reset-x place check-place early-place equivalence
	@echo "ci: 8 passed, 0 failed"

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The README's layout picture, the routed picture of the release 1.2 ECO
# layout scaled down
doc/images/ime_routed.png: $(BUILD)/eco1/final/ime_routed.png
	mkdir -p $(dir $@)
	convert $< -resize 640x -strip -colors 64 $@

# SLVT share of the finished netlist against 32% of the cells
.PHONY: check-vt
check-vt: $(FINAL_DIR)/ime.v
	tclsh scripts/cell_mix.tcl $< - 32

# Die, signal pins and M9 straps against those of release 1.2, so that
# either grade takes the same slot at the top
OUTLINE_TABLE ?= flow/outline_1.2.txt
OUTLINE_DEF   ?= $(FINAL_DIR)/ime.def

.PHONY: check-outline
check-outline:
	@test -f $(OUTLINE_DEF) || { echo "check-outline: no $(OUTLINE_DEF)"; exit 1; }
	python3 scripts/outline_table.py --def $(OUTLINE_DEF) --check $(OUTLINE_TABLE)

# M8 and M9 rules of the kit's deck over the whole die, which sign-off
# also runs as its own deck. KLayout places a relative report path beside
# the input, so the report is named by its full path.
.PHONY: check-supply
check-supply: $(FINAL_DIR)/ime.gds
	$(KLAYOUT) -b -r scripts/supply_rules.drc -rd input=$< \
	    -rd report=$(abspath $(FINAL_DIR)/supply_rules.lyrdb) -rd threads=4 > $(FINAL_DIR)/supply_rules.log 2>&1 \
	    || { tail -n 5 $(FINAL_DIR)/supply_rules.log; exit 1; }
	@grep -E '^markers' $(FINAL_DIR)/supply_rules.log
	@grep -q -x 'markers 0' $(FINAL_DIR)/supply_rules.log

# Sign-off DRC markers of a new layout against a base one on the windows
# that both drew: for no rule may the markers outside the kit's cells
# rise, nor the markers per instance of a kit cell. DRC_BASE and DRC_NEW
# are sign-off output folders, each with its drc/ folder.
DRC_NEW      ?= $(BUILD)/signoff/$(DESIGN)
DRC_NEW_DEF  ?= $(FINAL_DIR)/$(DESIGN).def
DRC_BASE     ?=
DRC_BASE_DEF ?=

.PHONY: check-drc-cells
check-drc-cells:
	@test -n "$(DRC_BASE)" -a -n "$(DRC_BASE_DEF)" \
	    || { echo "check-drc-cells: give DRC_BASE and DRC_BASE_DEF"; exit 1; }
	@mkdir -p $(BUILD)/reports
	python3 scripts/drc_cells.py --drc $(DRC_NEW)/drc --def $(DRC_NEW_DEF) \
	    --base-drc $(DRC_BASE)/drc --base-def $(DRC_BASE_DEF) \
	    --lef $(SC_LEF) $(MACRO_LEF) --cell-gds $(CELL_GDS) | tee $(BUILD)/reports/drc_cells.txt

# Release 1.1 hand-off, from the database of make final
RELEASE11_HANDOFF = HANDOFF_FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(BUILD)/handoff HANDOFF_RECORD=$(DESIGN)

.PHONY: handoff-1.1 check-handoff-1.1
handoff-1.1:
	$(MAKE) --no-print-directory handoff $(RELEASE11_HANDOFF)

check-handoff-1.1:
	$(MAKE) --no-print-directory check-handoff $(RELEASE11_HANDOFF)

# Release 1.1 from a clean checkout to GDS, the ECO of release 1.2 on it,
# the project's own checks on both layouts and the sign-off command on
# both configurations. Each part runs even when an earlier one fails, and
# the target fails if any did. The M8 and M9 rules over the whole die run
# inside the sign-off command as its own deck.
.PHONY: signoff
signoff: final eco1
	status=0; \
	$(MAKE) check-place                               || status=1; \
	$(MAKE) check-clock HANDOFF_DIR=$(BUILD)/handoff  || status=1; \
	$(MAKE) check-vt                                  || status=1; \
	$(MAKE) reset-x                                   || status=1; \
	$(MAKE) scan-shift                                || status=1; \
	$(MAKE) equivalence-finished                      || status=1; \
	$(MAKE) check-bus                                 || status=1; \
	$(MAKE) handoff-1.1                               || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-handoff-1.1                         || status=1; \
	$(MAKE) eco1-check-place                          || status=1; \
	$(MAKE) eco1-check-clock                          || status=1; \
	$(MAKE) eco1-check-vt                             || status=1; \
	$(MAKE) eco1-reset-x                              || status=1; \
	$(MAKE) eco1-columns8                             || status=1; \
	$(MAKE) eco1-scan-shift                           || status=1; \
	$(MAKE) equivalence-eco1-finished                 || status=1; \
	$(MAKE) eco1-check-bus                            || status=1; \
	$(MAKE) handoff                                   || status=1; \
	$(MAKE) eco1-port-slacks                          || status=1; \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-handoff                             || status=1; \
	exit $$status
