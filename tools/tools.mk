# TOOLS
GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
LAYPNR = laypnr -no_init -no_splash -exit
# The name that the Makefile uses for a layout session
LAYOUT_RUN = $(LAYPNR)
# Settings of the layout tool's own, which a stage sources where it names LAYOUT_HOOKS
LAYOUT_HOOKS := tools/layout_hooks.tcl
# Steps of the layout tool's own, which a stage calls by name where it names LAYOUT_STEPS
LAYOUT_STEPS := tools/layout_steps.tcl
# Steps of the layout tool's own that only the ECO stage calls, where it names ECO_STEPS
ECO_STEPS := tools/eco_steps.tcl

# SYNTHESIS SETTINGS
# Cells come from the slow corner of each flavour named (L, R, SL). SL is
# capped at a share of the cells, and the run fails above it.
SYNTH_EFFORT := high
SYNTH_VT := L R
SYNTH_SLVT_MAX := 0.28
SYNTH_LATE_DERATE := 1.10
SYNTH_SETTINGS = $(GATESYN) $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_SLVT_MAX) $(SYNTH_LATE_DERATE)

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
CELL_LIB_NAMES := INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz \
                  OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
CELL_LIBS = $(foreach flavour,$(SYNTH_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour)VT,$(CELL_LIB_NAMES))))
CELL_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavour,$(SYNTH_VT),$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
macro_libs = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(1)))
# Layout repair may use every flavour, so the equivalence jobs read all three.
EQ_CELL_LIBS = $(foreach flavour,L R SL,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour)VT,$(CELL_LIB_NAMES))))
macro_lefs = $(addprefix $(LEF_DIR)/,$(addsuffix .lef,$(1)))

# SYNTHESIS
# $(1) top, $(2) sources, $(3) libraries after the cells, $(4) LEFs after the
# cells, $(5) constraints. The netlist and reports are removed first, so that a
# failed run leaves none behind.
SYNTH_REPORTS := results.txt estimate.txt endpoints.txt paths.txt cell_usage.txt counts.txt estimate_note.txt
define synthesize
	@rm -f $@ $(addprefix $(@D)/,$(SYNTH_REPORTS))
	@rm -rf $(@D)/stages
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_RTL="$(2)" SYNTH_SDC=$(5) \
	SYNTH_LIBS="$(CELL_LIBS) $(3)" SYNTH_LEFS="$(CELL_LEFS) $(4)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SLVT_MAX=$(SYNTH_SLVT_MAX) \
	SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log | tee $(@D)/estimate_note.txt
	@cat $(@D)/counts.txt
endef

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha256 $(PLATFORM_DIR).done
	$(call synthesize,fae_slice,$(SLICE_RTL),$(call macro_libs,$(SLICE_MACROS)),$(call macro_lefs,$(SLICE_MACROS)),$(SLICE_FUNC_SDC))

$(ENGINE_SYNTH)/synth.v: $(ENGINE_SYNTH)/inputs.sha256 $(PLATFORM_DIR).done
	$(call synthesize,fae_engine,$(ENGINE_RTL),$(call macro_libs,$(ENGINE_MACROS)) $(ENGINE_SYNTH)/fae_slice.budget.lib,$(call macro_lefs,$(ENGINE_MACROS)),$(ENGINE_FUNC_SDC))

# SLICE BUDGET VIEW
# The top is synthesized against a Liberty view of the slice that holds only
# its port budgets, until the slice's own views exist.
$(ENGINE_SYNTH)/fae_slice.budget.lib: $(ENGINE_SYNTH)/slice_view.sha256
	@mkdir -p $(@D)
	$(GATESYN) ports --top fae_slice -o $(ENGINE_SYNTH)/fae_slice.ports.json $(SLICE_RTL) \
	    2> $(ENGINE_SYNTH)/fae_slice.ports.log || { cat $(ENGINE_SYNTH)/fae_slice.ports.log; exit 1; }
	python3 tools/budget_view.py $(ENGINE_SYNTH)/fae_slice.ports.json --cell fae_slice --clock clk_core \
	    --period $(SLICE_PERIOD_PS) --input-budget $(SLICE_BUDGET_PS) --output-budget $(SLICE_BUDGET_PS) \
	    --area $(SLICE_AREA_UM2) -o $@

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so each level runs in the real build folder with its inputs in in/.
# Scan outputs are taken off both sides and scan_en is held low, so the same
# job serves a netlist with stitched chains.
EQCHECK_WALL_S := 3600
EQUIV_SETTINGS = $(EQCHECK) $(EQCHECK_WALL_S)

# $(1) top, $(2) sources, $(3) libraries after the cells, $(4) clocks (a YAML
# list), $(5) extra job lines, $(6) netlist, $(7) synthesis stages for hints
# (default: beside the netlist)
define check_equivalence
	@rm -f $@
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log
	@mkdir -p $(@D)/in
	@echo "equivalence of $(1)"
	@$(GATESYN) ref --top $(1) --lib "$(EQ_CELL_LIBS) $(3)" --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(2) 2> $(@D)/ref.log \
	    || { tail -n 20 $(@D)/ref.log; exit 1; }
	@python3 tools/drop_ports.py --top $(1) --port scan_out $(6) $(@D)/in/synth.v
	@cp -r $(or $(7),$(dir $(6))stages) $(@D)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/synth.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_CELL_LIBS) $(3)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: $(4)" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQCHECK_WALL_S)" \
	    "report_json: 'report.json'" \
	    $(5) > $(@D)/job.yaml
	@cd $(@D) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -n 30 eqcheck.log; echo "equivalence of $(1) not proved"; exit 1; }
	@tail -n 3 $(@D)/eqcheck.log
	@touch $@
endef

comma := ,
space := $(subst ,, )

$(EQ_DIR)/fae_slice/proved: $(EQ_DIR)/fae_slice.sha256
	$(call check_equivalence,fae_slice,$(SLICE_RTL),$(call macro_libs,$(SLICE_MACROS)),['clk_core'],,$(SLICE_SYNTH)/synth.v)

# The placed slice, with its scan flops, chains and buffers, against the RTL.
$(EQ_DIR)/fae_slice_placed/proved: $(EQ_DIR)/fae_slice_placed.sha256
	$(call check_equivalence,fae_slice,$(SLICE_RTL),$(call macro_libs,$(SLICE_MACROS)),['clk_core'],,$(SLICE_PNR)/2_place.v,$(SLICE_SYNTH)/stages)

# The two clocks are asynchronous, so the checker's rule on pulses at crossings
# is turned off and the crossings are left to the sign-off check.
$(EQ_DIR)/fae_engine/proved: $(EQ_DIR)/fae_engine.sha256
	$(call check_equivalence,fae_engine,$(ENGINE_RTL),$(call macro_libs,$(ENGINE_MACROS)) $(ENGINE_SYNTH)/fae_slice.budget.lib,['clk_core'$(comma) 'clk_fab'],"control_rule: off",$(ENGINE_SYNTH)/synth.v)

# SIMULATION
# make sim-slice SIM_TEST=NAME [SIM_SEED=N] runs the bench on the RTL. The
# clock gate wrapper needs the kit's model of its cell. The last line of the
# bench's output decides, and the simulator's warnings go to a file of their own.
SIM_SEED := 1
SIM_DIR = $(BUILD)/sim
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim-slice sim-engine: sim-%: $(PLATFORM_DIR).done
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim --threads $(THREADS) --seed $(SIM_SEED) --top fae_$*_tb model/fae_model_pkg.sv \
	    $(MACRO_MODELS) $(SIM_RTL_$*) -v $(SIM_CELL_MODELS) tb/fae_$*_tb.sv +test=$(SIM_TEST) +seed=$(SIM_SEED) \
	    > $(SIM_DIR)/$*_$(SIM_TEST).log 2> $(SIM_DIR)/$*_$(SIM_TEST).warnings \
	    && tail -n 1 $(SIM_DIR)/$*_$(SIM_TEST).log | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $(SIM_DIR)/$*_$(SIM_TEST).log; exit 1; }

# LAYOUT
# A stage is run as $(call layout_stage,LEVEL,STAGE[,SETTINGS[,LOG]]): the router
# runs flow/LEVEL/STAGE.tcl with the settings below, and any given, in its
# environment. The stage's log is kept beside its database.
define layout_stage
	@mkdir -p $(BUILD_REAL)/$(1)/pnr
	@echo "layout stage $(2) of $(1)"
	@THREADS=$(or $(THREADS_$(1)),$(THREADS)) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD_REAL)/$(1)/pnr \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_STEPS=$(LAYOUT_STEPS) \
	NETLIST=$(BUILD_REAL)/$(1)/synth/synth.v SDC_FILE=constraints/$(1)$(SDC_TAG).func.sdc $(3) \
	$(LAYPNR) -log $(BUILD_REAL)/$(1)/pnr/$(or $(4),$(2)).log flow/$(1)/$(2).tcl \
	    > $(BUILD_REAL)/$(1)/pnr/$(or $(4),$(2)).out 2>&1 \
	    || { tail -n 30 $(BUILD_REAL)/$(1)/pnr/$(or $(4),$(2)).out; exit 1; }
endef

# A constraint that matches nothing shows in a stage's log as the timer's
# warning that a port, pin, cell, net or clock was not found.
UNMATCHED_CHECK := sh tools/unmatched_constraints.sh
define no_unmatched_constraints
	@$(UNMATCHED_CHECK) $(1)
endef
# FOUR-STATE BENCHES OF THE OWN CHECKS
# $(1) bench top, $(2) sources and options, $(3) log. The clock gate's cell model is
# read as a library from the kit in place. Passes on exit 0 with BENCH PASS last.
ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simulate_bench = mkdir -p $(dir $(3)) && { $(POPPY) sim --threads $(THREADS) --seed 1 --top $(1) -v $(ICG_MODEL) $(2) \
    > $(3) 2>&1; status=$$?; grep -E '^(XCHECK|SCAN) (PASS|FAIL)' $(3) | tail -n 1; \
    [ $$status -eq 0 ] && tail -n 1 $(3) | grep -qx 'BENCH PASS'; }

# A run stops at once where a tool of this layer is missing.
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(GATESYN)) $(firstword $(EQCHECK)) $(firstword $(POPPY)) $(firstword $(LAYPNR)); do \
	    command -v $$tool > /dev/null || { echo "tool $$tool is not installed"; exit 1; }; done
	@echo "tools: synthesis, equivalence, simulation and layout tools found"

# MACRO ENABLE CHECKS
# $(1) check top, $(2) sources and options, $(3) log, $(4) level, $(5) parameters of the
# check top as NAME=VALUE. Each run takes one thread, since the simulator otherwise builds
# on a thread of its own beside the simulating one.
# Passes on exit 0 with BENCH PASS and the check's ENABLES PASS last. A run with no verdict,
# a crash or a time-out prints a FAIL line of its own.
SIM_ENABLES_THREADS := 1
SIM_ENABLES_BUILD_THREADS := 0
SIM_ENABLES_TIMEOUT_S := 900
simulate_enables = mkdir -p $(dir $(3)) && { timeout $(SIM_ENABLES_TIMEOUT_S) $(POPPY) sim --threads $(SIM_ENABLES_THREADS) \
    --build-threads $(SIM_ENABLES_BUILD_THREADS) --seed 1 --top $(1) $(addprefix -G ,$(5)) -v $(ICG_MODEL) $(2) \
    > $(3) 2>&1; status=$$?; \
    line=$$(grep -E '^ENABLES (PASS|FAIL) $(4): ' $(3) | tail -n 1); \
    if [ -n "$$line" ]; then echo "$$line"; \
    else tail -n 5 $(3); echo "ENABLES FAIL $(4): cannot run, no verdict in $(3) (exit $$status$$( [ $$status -eq 124 ] && echo ', timed out'))"; fi; \
    [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(3) && tail -n 1 $(3) | grep -q '^ENABLES PASS $(4): '; }

# A bench run whose log a checker judges afterwards, with one thread and the time-out above.
# $(1) top, $(2) sources and options, $(3) log, $(4) file that gets the simulator's exit
# status as one line ending "(exit N)", or "(exit 124, timed out)".
simulate_timed = mkdir -p $(dir $(3)) && { timeout $(SIM_ENABLES_TIMEOUT_S) $(POPPY) sim --threads $(SIM_ENABLES_THREADS) \
    --build-threads $(SIM_ENABLES_BUILD_THREADS) --seed 1 --top $(1) -v $(ICG_MODEL) $(2) > $(3) 2>&1; status=$$?; \
    echo "simulation ended (exit $$status$$( [ $$status -eq 124 ] && echo ', timed out'))" > $(4); }
