# ----------------------------------------------------------------------
# tools.mk
# Tool commands of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

GATESYN  = gatesyn
EQCHECK  = eqcheck
PNR      = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# The layout steps that take the layout tool's own commands, which the
# stage scripts source
export LAYOUT_STEPS = tools/layout.tcl

TOOL_VERSIONS = $(shell $(GATESYN) --version | head -1) $(shell $(EQCHECK) --version | head -1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# One rule serves the main build, the column count comparison
# (build/synth-columns8 and so on), which differ only in COLUMNS, and the
# patched copy of an ECO, which differs in its RTL files (third argument).
define synth_rules
$(1)/inputs.sha: FORCE
	@$$(STAMP) $$@ -v "columns $(2)" -v "$$(TOOL_VERSIONS)" \
	    tools/tools.mk tools/synth.tcl scripts/cell_mix.tcl $$(SYNTH_SDC) /opt/signoff/sdc.tcl $(or $(3),$$(RTL_FILES)) $$(LIB_SLOW) $$(TECH_LEF) $$(SC_LEF)

$(1)/$$(DESIGN).v: $(1)/inputs.sha
	rm -rf $(1)/stages $(1)/reports
	LIB_SLOW="$$(LIB_SLOW)" TECH_LEF="$$(TECH_LEF)" SC_LEF="$$(SC_LEF)" \
	    RTL_FILES="$(or $(3),$$(RTL_FILES))" SYNTH_THREADS=$$(SYNTH_THREADS) \
	    $$(GATESYN) tools/synth.tcl $(1) $(2) $$(SYNTH_SDC) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	$$(GATESYN) ref --top $$(DESIGN) -G COLUMNS=$(2) $$(foreach lib,$$(LIB_SLOW),--lib $$(lib)) \
	    --findings $(1)/ref.findings -o $(1)/ref.v $(or $(3),$$(RTL_FILES)) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	$$(GATESYN) ref --top $$(DESIGN) -G COLUMNS=$(2) $$(foreach lib,$$(LIB_SLOW),--lib $$(lib)) \
	    --remove-port scan_out --findings $(1)/ref_noscan.findings -o $(1)/ref_noscan.v $(or $(3),$$(RTL_FILES)) > $(1)/ref_noscan.log 2>&1 \
	    || { tail -20 $(1)/ref_noscan.log; exit 1; }
	tclsh scripts/cell_mix.tcl $$@ $(1)/reports/results.rpt > $(1)/reports/summary.rpt
	cat $(1)/reports/summary.rpt
endef

$(eval $(call synth_rules,$(SYNTH_DIR),$(COLUMNS)))
$(eval $(call synth_rules,$(BUILD)/synth-columns8,8))
$(eval $(call synth_rules,$(BUILD)/synth-columns16,16))

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder,
# so each job runs in the real build folder with its inputs one below.
EQ_BUDGET_S     = 3600
PLACED_NETLIST ?= $(BUILD)/place/$(DESIGN).v
FINAL_NETLIST  ?= $(FINAL_DIR)/$(DESIGN).v

# eq_rules NAME NETLIST_VARIABLE REFERENCE DROPPED_PORTS [unbuilt] [SYNTH_DIR]
# The netlist is named by its variable, so that flow/flow.mk may set it
# after this file is read. With unbuilt, the netlist is no prerequisite,
# so the job never starts a layout run and fails where the file is missing.
define eq_rules
$(BUILD)/eqcheck/$(1)/inputs.sha: FORCE $(if $(5),,$$$$($(2))) $(3)
	@test -f $$($(2)) || { echo "equivalence of $(1): no $$($(2))"; exit 1; }
	@$$(STAMP) $$@ -v "$$(TOOL_VERSIONS)" -v "dropped $(4)" \
	    $(or $(7),tools/eqcheck.yaml) scripts/drop_port.tcl $$($(2)) $(3) $(3).boxes $(3:.v=.findings)

$(BUILD)/eqcheck/$(1)/pass: $(BUILD)/eqcheck/$(1)/inputs.sha
	rm -rf $(BUILD)/eqcheck/$(1)/in $$@
	mkdir -p $(BUILD)/eqcheck/$(1)/in
	cp $(3) $(3).boxes $(BUILD)/eqcheck/$(1)/in/
	cp $$($(2)) $(BUILD)/eqcheck/$(1)/in/netlist.v
	for port in $(4); do \
	    tclsh scripts/drop_port.tcl $(BUILD)/eqcheck/$(1)/in/netlist.v \
	        $(BUILD)/eqcheck/$(1)/in/netlist.v $$$$port; \
	done
	cp -r $(or $(6),$$(SYNTH_DIR))/stages $(BUILD)/eqcheck/$(1)/in/stages
	sed -e 's|@REFERENCE@|in/$$(notdir $(3))|g' \
	    -e 's|@NETLIST@|in/netlist.v|g' \
	    -e 's|@TOP@|$$(DESIGN)|g' \
	    -e "s|@LIBERTY@|$$(subst $$(space),$$(comma) ,$$(strip $$(LIB_SLOW)))|" \
	    -e 's|@BUDGET@|$$(EQ_BUDGET_S)|' \
	    -e 's|@THREADS@|$$(SYNTH_THREADS)|' \
	    -e "s|@GOLDEN_X@|$$$$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(3:.v=.findings) \
	                          && echo dont_care || echo free)|" \
	    $(or $(7),tools/eqcheck.yaml) > $(BUILD)/eqcheck/$(1)/job.yaml
	status=0; cd $$$$(realpath $(BUILD)/eqcheck/$(1)) \
	    && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$$$?; \
	    grep -h Verdict eqcheck.log | cut -c1-400 || true; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence of $(1) failed with exit $$$$status"; exit 1; fi
	touch $$@
endef

space := $(subst ,, )
comma := ,

.SECONDEXPANSION:
$(eval $(call eq_rules,synth,SYNTH_NETLIST,$(SYNTH_DIR)/ref.v,))
$(eval $(call eq_rules,placed,PLACED_NETLIST,$(SYNTH_DIR)/ref_noscan.v,scan_out))
$(eval $(call eq_rules,finished,FINAL_NETLIST,$(SYNTH_DIR)/ref_noscan.v,scan_out,unbuilt))

.PHONY: eqcheck eqcheck-synth eqcheck-placed eqcheck-finished equivalence
eqcheck-synth:        $(BUILD)/eqcheck/synth/pass
eqcheck-placed:       $(BUILD)/eqcheck/placed/pass
eqcheck-finished:     $(BUILD)/eqcheck/finished/pass
eqcheck: eqcheck-synth eqcheck-placed

# The names that the rest of the build uses
.PHONY: equivalence-finished
equivalence: eqcheck
equivalence-finished: eqcheck-finished

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

SIM4        = poppy sim
SIM_MODELS  = $(sort $(wildcard tb/models/*.v))

# No control output may be unknown once the resets are released.
RESET_X_DIR ?= $(BUILD)/reset_x
RESET_X_RTL ?= $(RTL_FILES)

.PHONY: reset-x
reset-x:
	mkdir -p $(RESET_X_DIR)
	$(SIM4) $(RESET_X_RTL) $(SIM_MODELS) tb/reset_x_tb.sv --top reset_x_tb > $(RESET_X_DIR)/sim.log 2>&1 \
	    || { grep -v warning $(RESET_X_DIR)/sim.log | tail -20; exit 1; }
	grep -q '^BENCH PASS' $(RESET_X_DIR)/sim.log
	@echo "reset-x: no control output unknown after reset"

# The bench's vectors run with the block built at 8 columns by a second
# top; COLUMNS8_CASE names a case that the run must reach. The other
# runs keep limits stated for 16 columns (search latency, run length).
COLUMNS8_DIR   ?= $(BUILD)/columns8
COLUMNS8_RTL   ?= $(RTL_FILES)
BENCH_TB       ?= tb/ime_tb.sv
BENCH_CASES    ?= tests/cases
COLUMNS8_TB    ?= $(BENCH_TB)
COLUMNS8_CASES ?= $(BENCH_CASES)
COLUMNS8_CASE  ?= range_edges
COLUMNS8_TOP   ?= scripts/columns8.sv
COLUMNS8_ARGS   = +test=vectors +cases=$(COLUMNS8_CASES)/ +period_ns=0.8

.PHONY: columns8
columns8:
	rm -rf $(COLUMNS8_DIR)
	mkdir -p $(COLUMNS8_DIR)
	$(SIM4) $(COLUMNS8_RTL) $(SIM_MODELS) $(COLUMNS8_TB) $(COLUMNS8_TOP) --top ime_tb --top columns8 \
	    $(COLUMNS8_ARGS) > $(COLUMNS8_DIR)/sim.log 2>&1 \
	    || { grep -v warning $(COLUMNS8_DIR)/sim.log | tail -20; exit 1; }
	@grep -q '^columns 8,' $(COLUMNS8_DIR)/sim.log || { echo "columns8: the block was not built at 8 columns"; exit 1; }
	@test -z "$(COLUMNS8_CASE)" || grep -q '^case $(COLUMNS8_CASE)$$' $(COLUMNS8_DIR)/sim.log \
	    || { echo "columns8: the case $(COLUMNS8_CASE) did not run"; exit 1; }
	@grep -E '^(edge flags|[0-9]+ errors)' $(COLUMNS8_DIR)/sim.log || true
	@grep -q '^BENCH PASS' $(COLUMNS8_DIR)/sim.log || { echo "columns8: BENCH FAIL"; exit 1; }
	@echo "columns8: the vectors run passes at 8 columns"

# The registers run with a second top that fails the bench wherever the
# register side's view of the core reset changes off an axi_clk edge, or
# search control's view of the AXI reset off a clk edge
RESET_CROSSING_DIR ?= $(BUILD)/reset_crossing

.PHONY: reset-crossing
reset-crossing:
	rm -rf $(RESET_CROSSING_DIR)
	mkdir -p $(RESET_CROSSING_DIR)
	$(SIM4) $(RTL_FILES) $(SIM_MODELS) $(BENCH_TB) tests/reset_crossing_tb.sv --top ime_tb --top reset_crossing_watch \
	    +test=registers +cases=$(BENCH_CASES)/ +period_ns=0.8 > $(RESET_CROSSING_DIR)/sim.log 2>&1 \
	    || { grep -v warning $(RESET_CROSSING_DIR)/sim.log | tail -20; exit 1; }
	@grep '^reset crossings' $(RESET_CROSSING_DIR)/sim.log || { echo "reset-crossing: no crossing report"; exit 1; }
	@grep -q -E '^reset crossings: core reset changed [1-9][0-9]* times, AXI reset [1-9][0-9]* times' \
	    $(RESET_CROSSING_DIR)/sim.log || { echo "reset-crossing: a reset was not driven across the cycle"; exit 1; }
	@grep -q '^BENCH PASS' $(RESET_CROSSING_DIR)/sim.log \
	    || { grep -m 5 'off the' $(RESET_CROSSING_DIR)/sim.log; echo "reset-crossing: BENCH FAIL"; exit 1; }
	@echo "reset-crossing: each domain sees the other's reset change only at its own clock edges"

# The row start fill of the workload and long row runs, measured by a
# second top that watches the row command and the first search read
ROW_FILL_DIR ?= $(BUILD)/row_fill
ROW_FILL_RUNS = workload long_row

.PHONY: row-fill
row-fill:
	rm -rf $(ROW_FILL_DIR)
	mkdir -p $(ROW_FILL_DIR)
	@for run in $(ROW_FILL_RUNS); do \
	    $(SIM4) $(RTL_FILES) $(SIM_MODELS) $(BENCH_TB) scripts/row_fill.sv --top ime_tb --top row_fill \
	        +test=$$run +cases=$(BENCH_CASES)/ +period_ns=0.8 > $(ROW_FILL_DIR)/$$run.log 2>&1 \
	        || { grep -v warning $(ROW_FILL_DIR)/$$run.log | tail -20; exit 1; }; \
	    grep -q '^BENCH PASS' $(ROW_FILL_DIR)/$$run.log || { echo "row-fill: $$run failed"; exit 1; }; \
	    grep -q '^row 0 fill' $(ROW_FILL_DIR)/$$run.log || { echo "row-fill: $$run ended no row"; exit 1; }; \
	    echo "run $$run"; grep -E '^(row |FIGURE mb_cycles)' $(ROW_FILL_DIR)/$$run.log; \
	done

# The backpressure run with six more long sink stops from result beat 14,
# built by a top around the bench (tests/late_stop_tb.sv). It must pass
# on the RTL, and fail on each of five copies whose result store drops
# bit 50 (bit 2 of the macroblock index) when one slot is read, which
# the bench's own stops at macroblocks 0 to 3 never show.
LATE_STOP_DIR   ?= $(BUILD)/late_stop
LATE_STOP_ARGS   = +test=backpressure +cases=$(BENCH_CASES)/ +period_ns=0.8
LATE_STOP_SLOTS  = 0 1 2 3 4
LATE_STOP_FAULT  = s/(store\[slot\] & {BEAT_BITS/(store[slot] \& ~((slot == SLOT) ? (59'd1 << 50) : 59'd0) \& {BEAT_BITS/

.PHONY: late-stop
late-stop:
	rm -rf $(LATE_STOP_DIR)
	mkdir -p $(LATE_STOP_DIR)
	$(SIM4) $(RTL_FILES) $(SIM_MODELS) $(BENCH_TB) tests/late_stop_tb.sv --top late_stop_tb \
	    $(LATE_STOP_ARGS) > $(LATE_STOP_DIR)/sim.log 2>&1 \
	    || { grep -v warning $(LATE_STOP_DIR)/sim.log | tail -20; exit 1; }
	@grep '^late stop' $(LATE_STOP_DIR)/sim.log || { echo "late-stop: the sink was not stopped"; exit 1; }
	@grep -q '^BENCH PASS' $(LATE_STOP_DIR)/sim.log || { echo "late-stop: BENCH FAIL on the RTL"; exit 1; }
	@for slot in $(LATE_STOP_SLOTS); do \
	    fault=$(LATE_STOP_DIR)/slot$$slot; \
	    mkdir -p $$fault; \
	    cp $(RTL_FILES) $$fault/; \
	    sed -i -e "$(subst SLOT,$$slot,$(LATE_STOP_FAULT))" $$fault/result_queue.v; \
	    grep -q "slot == $$slot" $$fault/result_queue.v || { echo "late-stop: the fault of slot $$slot was not applied"; exit 1; }; \
	    $(SIM4) $(addprefix $$fault/,$(notdir $(RTL_FILES))) $(SIM_MODELS) $(BENCH_TB) tests/late_stop_tb.sv \
	        --top late_stop_tb $(LATE_STOP_ARGS) > $$fault/sim.log 2>&1 \
	        || { grep -v warning $$fault/sim.log | tail -20; exit 1; }; \
	    grep -q '^BENCH FAIL' $$fault/sim.log || { echo "late-stop: the fault of slot $$slot passed"; exit 1; }; \
	    echo "slot $$slot: $$(grep -m 1 'result beat .*(mb [45] ' $$fault/sim.log)"; \
	    grep -q 'result beat .*(mb [45] ' $$fault/sim.log || { echo "late-stop: no beat of macroblock 4 or 5 differed"; exit 1; }; \
	done
	@echo "late-stop: passes on the RTL and fails on the fault of each store slot"

# ----------------------------------------------------------------------
# Scan shift on the finished netlist
# ----------------------------------------------------------------------

SCAN_DIR     ?= $(BUILD)/scan_shift
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
SCAN_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt
SCAN_THREADS  = 4

# The netlist and chain file are not prerequisites, so that the check
# never starts a layout run. The kit ships RVT models only, and the LVT
# and SLVT ones are renamed copies made for each run.
.PHONY: scan-shift
scan-shift:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	    test -f $$file || { echo "scan-shift: no $$file"; exit 1; }; \
	done
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell \
	    --skip $(SIM_MODELS) --output $(SCAN_DIR)/cells.v
	python3 scripts/scan_chains.py $(SCAN_CHAINS) $(SCAN_DIR)
	$(SIM4) $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SIM_MODELS) tb/scan_shift_tb.sv \
	    --top scan_shift_tb -nospecify +incdir+$(SCAN_DIR) +chain_dir=$(SCAN_DIR) \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $(SCAN_DIR)/sim.log 2>&1 \
	    || { grep -v warning $(SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -q '^BENCH PASS' $(SCAN_DIR)/sim.log
	@grep -E '^[0-9]+ (shifts|of)' $(SCAN_DIR)/sim.log
	@echo "scan-shift: every chain shifts in order"
