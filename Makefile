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

# The RTL of the release, patched in a copy (flow/sources.mk), with the
# files that its patches add
SOURCES_DIR   = $(BUILD)/sources
RTL_FILES     = $(addprefix $(SOURCES_DIR)/,$(sort $(wildcard rtl/*.v) $(RELEASE_RTL)))
BENCH_TB      = $(SOURCES_DIR)/tb/ime_tb.sv
BENCH_CASES   = $(SOURCES_DIR)/tests/cases
COLUMNS8_TB   = $(BENCH_TB)
COLUMNS8_CASES = $(BENCH_CASES)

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

# The sign-off record of the 1.25 GHz grade, which the hand-off reads
HANDOFF_RECORD    ?= $(DESIGN)_1250

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/sources.mk
-include flow/flow.mk
-include flow/bus.mk
-include flow/handoff.mk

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
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(SYNTH_THREADS)

.PHONY: clean-synth
clean-synth:
	rm -rf $(SYNTH_DIR) $(BUILD)/synth-columns*

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

SIGNOFF_CONFIG  = signoff/$(DESIGN)_1250.toml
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
ci: function columns8 late-stop reset-x reset-crossing place check-place check-outline-placed early-place equivalence
	@echo "ci: 10 passed, 0 failed"

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The README's layout picture, the routed picture scaled down
doc/images/ime_routed.png: $(FINAL_DIR)/ime_routed.png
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

.PHONY: check-outline check-outline-placed
check-outline:
	@test -f $(OUTLINE_DEF) || { echo "check-outline: no $(OUTLINE_DEF)"; exit 1; }
	python3 scripts/outline_table.py --def $(OUTLINE_DEF) --check $(OUTLINE_TABLE)

check-outline-placed: $(PLACE_DIR)/8_detail_place.odb
	$(MAKE) --no-print-directory check-outline OUTLINE_DEF=$(PLACE_DIR)/8_detail_place.def

# Worst setup and hold slack of each interface at SS and FF, on the
# finished layout under the standalone constraints of the hand-off, and
# on the placed layout with ideal clocks, where both sets agree
PORT_DIR ?= $(BUILD)/ports

.PHONY: port-slacks port-slacks-placed
port-slacks:
	@mkdir -p $(PORT_DIR)
	@for corner in ss ff; do \
	    libs="$(LIB_SLOW)"; if [ $$corner = ff ]; then libs="$(LIB_FAST)"; fi; \
	    PORT_LIBS="$$libs" PORT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" PORT_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	    PORT_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef PORT_SDC=$(HANDOFF_DIR)/$(DESIGN)_func_$$corner.sdc \
	    PORT_REPORT=$(PORT_DIR)/ports_final_$$corner.txt \
	        $(PNR) scripts/port_slacks.tcl > $(PORT_DIR)/ports_final_$$corner.log 2>&1 \
	        || { tail -n 5 $(PORT_DIR)/ports_final_$$corner.log; exit 1; }; \
	    echo "finished layout at $$corner"; cat $(PORT_DIR)/ports_final_$$corner.txt; \
	done

port-slacks-placed: $(PLACE_DIR)/8_detail_place.odb
	@mkdir -p $(PORT_DIR)
	@for corner in ss ff; do \
	    libs="$(LIB_SLOW_BUILD)"; if [ $$corner = ff ]; then libs="$(LIB_FAST_BUILD)"; fi; \
	    PORT_LIBS="$$libs" PORT_LEFS="$(TECH_LEF) $(SC_LEF_BUILD) $(MACRO_LEF)" \
	    PORT_DEF=$(PLACE_DIR)/8_detail_place.def PORT_SDC=$(SYNTH_SDC) \
	    PORT_REPORT=$(PORT_DIR)/ports_placed_$$corner.txt \
	        $(PNR) scripts/port_slacks.tcl > $(PORT_DIR)/ports_placed_$$corner.log 2>&1 \
	        || { tail -n 5 $(PORT_DIR)/ports_placed_$$corner.log; exit 1; }; \
	    echo "placed layout at $$corner"; cat $(PORT_DIR)/ports_placed_$$corner.txt; \
	done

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
# rise, nor the markers per instance of a kit cell. The base is release
# 1.2's window table, or a sign-off output folder given as DRC_BASE.
DRC_NEW        ?= $(BUILD)/signoff/$(DESIGN)_1250
DRC_NEW_DEF    ?= $(FINAL_DIR)/$(DESIGN).def
DRC_BASE_TABLE ?= flow/drc_base_1.2.txt
DRC_BASE       ?=
DRC_BASE_DEF   ?=
DRC_BASE_LABEL ?= the sign-off DRC of release 1.2
DRC_REPORT     ?= $(BUILD)/reports/drc_cells.txt

.PHONY: check-drc-cells drc-base-table
check-drc-cells:
	@mkdir -p $(dir $(DRC_REPORT))
	python3 scripts/drc_cells.py --drc $(DRC_NEW)/drc --def $(DRC_NEW_DEF) \
	    $(if $(DRC_BASE),--base-drc $(DRC_BASE)/drc --base-def $(DRC_BASE_DEF),--base-table $(DRC_BASE_TABLE)) \
	    --lef $(SC_LEF) $(MACRO_LEF) --cell-gds $(CELL_GDS) | tee $(DRC_REPORT)

# The base table from a sign-off output folder and its DEF
drc-base-table:
	@test -n "$(DRC_BASE)" -a -n "$(DRC_BASE_DEF)" \
	    || { echo "drc-base-table: give DRC_BASE and DRC_BASE_DEF"; exit 1; }
	python3 scripts/drc_cells.py --write-base $(DRC_BASE_TABLE) --label "$(DRC_BASE_LABEL)" \
	    --drc $(DRC_BASE)/drc --def $(DRC_BASE_DEF) \
	    --lef $(SC_LEF) $(MACRO_LEF) --cell-gds $(CELL_GDS)

# The 1.25 GHz grade from a clean checkout to GDS, the project's own
# checks on its layout, its hand-off and the sign-off command. Each part
# runs even when an earlier one fails, and the target fails if any did.
# The M8 and M9 rules over the whole die run inside the sign-off command
# as its own deck.
.PHONY: signoff signoff-own
signoff: final
	status=0; \
	$(MAKE) signoff-own                               || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-drc-cells                           || status=1; \
	$(MAKE) check-handoff                             || status=1; \
	exit $$status

# Own checks of the finished layout
signoff-own:
	status=0; \
	$(MAKE) check-place CHECK_DROP_REPORTS="$(PLACE_DIR)/reports/drop_power.txt $(ROUTE_DIR)/reports/drop_power.txt" \
	                                                  || status=1; \
	$(MAKE) check-outline                             || status=1; \
	$(MAKE) check-clock                               || status=1; \
	$(MAKE) check-vt                                  || status=1; \
	$(MAKE) hold-buffers                              || status=1; \
	$(MAKE) reset-x                                   || status=1; \
	$(MAKE) reset-crossing                            || status=1; \
	$(MAKE) columns8                                  || status=1; \
	$(MAKE) late-stop                                 || status=1; \
	$(MAKE) scan-shift                                || status=1; \
	$(MAKE) equivalence-finished                      || status=1; \
	$(MAKE) check-bus                                 || status=1; \
	$(MAKE) handoff                                   || status=1; \
	$(MAKE) port-slacks                               || status=1; \
	exit $$status
