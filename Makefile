# SETTINGS
BUILD := build
THREADS := 4
# The top is the largest run, so its layout stages take twice the threads.
THREADS_fae_engine := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7

# Some checkers refuse paths through a symbolic link, and build/ may be one.
BUILD_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
PLATFORM_DIR := $(BUILD_REAL)/platform/asap7
SLICE_SYNTH := $(BUILD_REAL)/fae_slice/synth
ENGINE_SYNTH := $(BUILD_REAL)/fae_engine/synth
SLICE_PNR := $(BUILD_REAL)/fae_slice/pnr
ENGINE_PNR := $(BUILD_REAL)/fae_engine/pnr
EQ_DIR := $(BUILD_REAL)/equiv

# SOURCES
RTL_DIR := rtl
SLICE_ONLY_RTL := $(sort $(wildcard $(RTL_DIR)/fae_slice*.v)) $(RTL_DIR)/fae_bin_ram.v $(RTL_DIR)/fae_epoch_ram.v
SLICE_RTL := $(SLICE_ONLY_RTL) $(RTL_DIR)/fae_clock_gate.v
ENGINE_RTL := $(filter-out $(SLICE_ONLY_RTL),$(sort $(wildcard $(RTL_DIR)/fae_*.v)))
SLICE_MACROS := fakeram_256x64 fakeram7_256x32
ENGINE_MACROS := fakeram_256x64 fakeregfile_64x64
MACRO_MODELS := $(sort $(wildcard macros/*.v))
SIM_RTL_slice = $(SLICE_RTL)
SIM_RTL_engine = $(SLICE_RTL) $(ENGINE_RTL)

# The functional constraints of a grade are constraints/LEVEL$(SDC_TAG).func.sdc;
# release 1.3 has no tag. Shift mode is the same in every grade.
SDC_TAG :=
SLICE_FUNC_SDC = constraints/fae_slice$(SDC_TAG).func.sdc
ENGINE_FUNC_SDC = constraints/fae_engine$(SDC_TAG).func.sdc

# The top sees the slice through its port budgets, counted outside the slice.
SLICE_PERIOD_PS := 1000
SLICE_BUDGET_PS := 450
SLICE_AREA_UM2 := 16000

.PHONY: all platform synth synth-slice synth-engine equiv equiv-slice equiv-slice-placed equiv-engine \
        sim-slice sim-engine clean-synth FORCE
.DELETE_ON_ERROR:

all: equiv

include tools/tools.mk
include tools/long_bench.mk

# TARGETS
platform: $(PLATFORM_DIR).done
synth: synth-slice synth-engine
synth-slice: $(SLICE_SYNTH)/synth.v
synth-engine: $(ENGINE_SYNTH)/synth.v
equiv: equiv-slice equiv-engine
equiv-slice: $(EQ_DIR)/fae_slice/proved
equiv-slice-placed: $(EQ_DIR)/fae_slice_placed/proved
equiv-engine: $(EQ_DIR)/fae_engine/proved

clean-synth:
	rm -rf $(SLICE_SYNTH) $(ENGINE_SYNTH) $(EQ_DIR)

# CONTENT SUMS
# Each stage depends on a sum file that is rewritten only when the content of
# the stage's inputs or its settings change, so a new date alone redoes nothing. The
# new sum goes to a file of the writing shell's own, so that two runs of make side by
# side (make signoff runs the grade's layouts beside release 1.3's) never share one.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.new.$$$$ || { rm -f $@.new.$$$$; exit 1; }; \
	if cmp -s $@ $@.new.$$$$; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

$(PLATFORM_DIR).sha256: FORCE
	$(call content_sum,flow/prepare_platform.sh $$(find $(PLATFORM_SOURCE) -type f | sort),$(PLATFORM_SOURCE))

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call content_sum,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl,$(SYNTH_SETTINGS) $(SLICE_MACROS))

$(ENGINE_SYNTH)/inputs.sha256: $(ENGINE_SYNTH)/fae_slice.budget.lib FORCE
	$(call content_sum,$(ENGINE_RTL) $< $(ENGINE_FUNC_SDC) tools/synth.tcl,$(SYNTH_SETTINGS) $(ENGINE_MACROS))

$(ENGINE_SYNTH)/slice_view.sha256: FORCE
	$(call content_sum,$(SLICE_RTL) tools/budget_view.py,$(SLICE_PERIOD_PS) $(SLICE_BUDGET_PS) $(SLICE_AREA_UM2))

$(EQ_DIR)/fae_slice.sha256: $(SLICE_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(SLICE_RTL) tools/drop_ports.py,$(EQUIV_SETTINGS))

$(EQ_DIR)/fae_slice_placed.sha256: $(SLICE_PNR)/2_place.v FORCE
	$(call content_sum,$< $(SLICE_RTL) tools/drop_ports.py,$(EQUIV_SETTINGS))

$(EQ_DIR)/fae_engine.sha256: $(ENGINE_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(ENGINE_RTL) $(ENGINE_SYNTH)/fae_slice.budget.lib tools/drop_ports.py,$(EQUIV_SETTINGS))

# PLATFORM
# The flow's run-time copy of the kit's platform, without the withdrawn SRAM.
$(PLATFORM_DIR).done: $(PLATFORM_DIR).sha256
	PLATFORM_SOURCE=$(PLATFORM_SOURCE) sh flow/prepare_platform.sh $(PLATFORM_DIR)
	@touch $@

# KIT VIEWS FOR STREAMING
PYTHON_EXE ?= /opt/eda/bin/python
LAYOUT_VT := R L SL
CELL_LEFS_ALL = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavour,$(LAYOUT_VT),$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS_ALL = $(foreach flavour,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# SLICE LAYOUT
# Each stage's sum takes the sum of the stage before it, so a change anywhere
# upstream redoes every later stage, and nothing else does.
SLICE_STAGES := 1_floorplan 2_place 3_cts 5_route
SLICE_CORNERS := SS TT FF
SLICE_VIEWS := $(SLICE_PNR)/fae_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_PNR)/fae_slice_$(corner).lib)

.PHONY: floorplan-slice place-slice cts-slice route-slice views-slice gds-slice
floorplan-slice: $(SLICE_PNR)/1_floorplan.odb
place-slice: $(SLICE_PNR)/2_place.odb
cts-slice: $(SLICE_PNR)/3_cts.odb
route-slice: $(SLICE_PNR)/5_route.odb
views-slice: $(SLICE_VIEWS)
gds-slice: $(SLICE_PNR)/5_route.gds

# The flow reads only the functional SDC, so the placed netlist is read again with both
# modes' SDC, for the constraint gate: $(call read_both_modes,TOP,NETLIST,LIBS,FUNC,SHIFT,LOG)
define read_both_modes
	@MODES_TOP=$(1) MODES_NETLIST="$(2)" MODES_LIBS="$(3)" MODES_FUNC_SDC=$(4) MODES_SHIFT_SDC=$(5) \
	    sta -no_splash -threads 1 -exit checks/constraint_modes.tcl > $(6) 2>&1 \
	    && grep -q '^constraint_modes: $(1) read with' $(6) || { grep -E 'FAIL|Error' $(6) | tail -n 5; exit 1; }
endef

$(SLICE_PNR)/1_floorplan.sha256: $(SLICE_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(SLICE_FUNC_SDC) flow/common/platform.tcl flow/common/scan_swap.tcl flow/fae_slice/floorplan.tcl,$(THREADS) $(SLICE_FLOORPLAN_SETTINGS))
$(SLICE_PNR)/2_place.sha256: $(SLICE_PNR)/1_floorplan.sha256 FORCE
	$(call content_sum,$< flow/common/scan_stitch.tcl flow/common/gate_checks.tcl flow/common/macro_gates.tcl flow/fae_slice/place.tcl $(LAYOUT_STEPS),)
$(SLICE_PNR)/3_cts.sha256: $(SLICE_PNR)/2_place.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/cts.tcl $(LAYOUT_STEPS),)
$(SLICE_PNR)/5_route.sha256: $(SLICE_PNR)/3_cts.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/route.tcl,)
$(SLICE_PNR)/views.sha256: $(SLICE_PNR)/5_route.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/finish.tcl flow/common/extract.tcl $(LAYOUT_HOOKS),$(SLICE_CORNERS))

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_PNR)/1_floorplan.sha256 $(PLATFORM_DIR).done
	$(call layout_stage,fae_slice,floorplan,$(SLICE_FLOORPLAN_SETTINGS))
$(SLICE_PNR)/2_place.odb $(SLICE_PNR)/2_place.def $(SLICE_PNR)/2_place.v &: $(SLICE_PNR)/2_place.sha256 $(SLICE_PNR)/1_floorplan.odb
	$(call layout_stage,fae_slice,place)
	$(call read_both_modes,fae_slice,$(SLICE_PNR)/2_place.v,$(call own_libs,SS),$(SLICE_FUNC_SDC),constraints/fae_slice.shift.sdc,$(SLICE_PNR)/constraint_modes.log)
	$(call no_unmatched_constraints,$(SLICE_PNR)/floorplan.out $(SLICE_PNR)/place.out $(SLICE_PNR)/constraint_modes.log)
$(SLICE_PNR)/3_cts.odb: $(SLICE_PNR)/3_cts.sha256 $(SLICE_PNR)/2_place.odb
	$(call layout_stage,fae_slice,cts)
$(SLICE_PNR)/5_route.odb $(SLICE_PNR)/5_route.def $(SLICE_PNR)/fae_slice.lef &: $(SLICE_PNR)/5_route.sha256 $(SLICE_PNR)/3_cts.odb
	$(call layout_stage,fae_slice,route)

# GDS of the routed slice, with the cells' drawn layout merged in. The SRAMs
# have no drawn layout in the kit and stay abstract.
SLICE_STREAM_LEFS = $(CELL_LEFS_ALL) $(call macro_lefs,$(SLICE_MACROS))
$(SLICE_PNR)/5_route.gds: $(SLICE_PNR)/5_route.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(SLICE_STREAM_LEFS) --gds $(CELL_GDS_ALL) --out $@ > $(SLICE_PNR)/stream.log 2>&1 \
	    || { tail -n 5 $(SLICE_PNR)/stream.log; exit 1; }
	@tail -n 1 $(SLICE_PNR)/stream.log

# One timing view a corner, each in a session of its own.
$(SLICE_PNR)/fae_slice_%.lib: $(SLICE_PNR)/views.sha256 $(SLICE_PNR)/5_route.odb
	$(call layout_stage,fae_slice,finish,CORNERS=$*,finish_$*)

export THREADS PLATFORM_DIR

# ENGINE LAYOUT
# The top reads the slice's abstract and its timing view of each corner.
ENGINE_SLICE_VIEWS = SLICE_LEF=$(SLICE_PNR)/fae_slice.lef SLICE_LIB_SS=$(SLICE_PNR)/fae_slice_SS.lib \
    SLICE_LIB_TT=$(SLICE_PNR)/fae_slice_TT.lib SLICE_LIB_FF=$(SLICE_PNR)/fae_slice_FF.lib
# Settings of the top's routing stage that a grade states, as NAME=VALUE
ENGINE_ROUTE_SETTINGS :=
# The outline's settings of a release that states its own, as NAME=VALUE
SLICE_FLOORPLAN_SETTINGS :=
ENGINE_FLOORPLAN_SETTINGS :=
ENGINE_SETUP := flow/fae_engine/setup.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

.PHONY: floorplan-engine place-engine cts-engine route-engine final-engine gds-engine
floorplan-engine: $(ENGINE_PNR)/1_floorplan.odb
place-engine: $(ENGINE_PNR)/2_place.odb
cts-engine: $(ENGINE_PNR)/3_cts.odb
route-engine: $(ENGINE_PNR)/4_route.odb
final-engine: $(ENGINE_PNR)/final.odb
gds-engine: $(ENGINE_PNR)/final.gds

$(ENGINE_PNR)/1_floorplan.sha256: $(ENGINE_SYNTH)/synth.v $(SLICE_VIEWS) FORCE
	$(call content_sum,$< $(SLICE_VIEWS) $(ENGINE_FUNC_SDC) constraints/fae_engine.shift.sdc $(ENGINE_SETUP) flow/fae_engine/floorplan.tcl flow/fae_engine/power_grid.tcl,$(THREADS_fae_engine) $(ENGINE_FLOORPLAN_SETTINGS))
$(ENGINE_PNR)/2_place.sha256: $(ENGINE_PNR)/1_floorplan.sha256 FORCE
	$(call content_sum,$< flow/common/gate_checks.tcl flow/common/fanout_tree.tcl flow/common/macro_gates.tcl flow/fae_engine/place.tcl,)
$(ENGINE_PNR)/3_cts.sha256: $(ENGINE_PNR)/2_place.sha256 FORCE
	$(call content_sum,$< flow/fae_engine/cts.tcl,)
$(ENGINE_PNR)/4_route.sha256: $(ENGINE_PNR)/3_cts.sha256 FORCE
	$(call content_sum,$< flow/fae_engine/route.tcl $(LAYOUT_STEPS),$(ENGINE_ROUTE_SETTINGS))
$(ENGINE_PNR)/final.sha256: $(ENGINE_PNR)/4_route.sha256 FORCE
	$(call content_sum,$< flow/fae_engine/finish.tcl,)

$(ENGINE_PNR)/1_floorplan.odb: $(ENGINE_PNR)/1_floorplan.sha256 $(PLATFORM_DIR).done
	$(call layout_stage,fae_engine,floorplan,$(ENGINE_SLICE_VIEWS) $(ENGINE_FLOORPLAN_SETTINGS))
$(ENGINE_PNR)/2_place.odb $(ENGINE_PNR)/2_place.def $(ENGINE_PNR)/2_place.v &: $(ENGINE_PNR)/2_place.sha256 $(ENGINE_PNR)/1_floorplan.odb
	$(call layout_stage,fae_engine,place,$(ENGINE_SLICE_VIEWS))
	$(call read_both_modes,fae_engine,$(ENGINE_PNR)/2_place.v,$(call own_libs,SS) $(SLICE_PNR)/fae_slice_SS.lib,$(ENGINE_FUNC_SDC),constraints/fae_engine.shift.sdc,$(ENGINE_PNR)/constraint_modes.log)
	$(call no_unmatched_constraints,$(ENGINE_PNR)/floorplan.out $(ENGINE_PNR)/place.out $(ENGINE_PNR)/constraint_modes.log)
$(ENGINE_PNR)/3_cts.odb: $(ENGINE_PNR)/3_cts.sha256 $(ENGINE_PNR)/2_place.odb
	$(call layout_stage,fae_engine,cts,$(ENGINE_SLICE_VIEWS))
$(ENGINE_PNR)/4_route.odb: $(ENGINE_PNR)/4_route.sha256 $(ENGINE_PNR)/3_cts.odb
	$(call layout_stage,fae_engine,route,$(ENGINE_SLICE_VIEWS) $(ENGINE_ROUTE_SETTINGS))
$(ENGINE_PNR)/final.odb $(ENGINE_PNR)/final.def &: $(ENGINE_PNR)/final.sha256 $(ENGINE_PNR)/4_route.odb
	$(call layout_stage,fae_engine,finish,$(ENGINE_SLICE_VIEWS))

# GDS of the engine, with the routed slices and the cells merged in.
ENGINE_STREAM_LEFS = $(CELL_LEFS_ALL) $(call macro_lefs,$(ENGINE_MACROS)) $(SLICE_PNR)/fae_slice.lef
$(ENGINE_PNR)/final.gds: $(ENGINE_PNR)/final.def $(SLICE_PNR)/5_route.gds flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(ENGINE_STREAM_LEFS) --gds $(CELL_GDS_ALL) $(SLICE_PNR)/5_route.gds --out $@ > $(ENGINE_PNR)/stream.log 2>&1 \
	    || { tail -n 5 $(ENGINE_PNR)/stream.log; exit 1; }
	@tail -n 1 $(ENGINE_PNR)/stream.log

# PATH CLASSES
# The worst setup slack of each named class of paths, on the placed and the clocked
# databases, to judge a layout before it is routed.
.PHONY: path-classes path-classes-slice path-classes-engine
path-classes: path-classes-slice path-classes-engine
path-classes-slice: $(SLICE_PNR)/2_place_classes.txt $(SLICE_PNR)/3_cts_classes.txt
path-classes-engine: $(ENGINE_PNR)/2_place_classes.txt $(ENGINE_PNR)/3_cts_classes.txt
$(SLICE_PNR)/%_classes.txt: $(SLICE_PNR)/%.odb flow/fae_slice/path_classes.tcl flow/common/path_classes.tcl
	$(call layout_stage,fae_slice,path_classes,PATH_STAGE=$*,path_classes_$*)
	@cat $@
$(ENGINE_PNR)/%_classes.txt: $(ENGINE_PNR)/%.odb flow/fae_engine/path_classes.tcl flow/common/path_classes.tcl
	$(call layout_stage,fae_engine,path_classes,PATH_STAGE=$* $(ENGINE_SLICE_VIEWS),path_classes_$*)
	@cat $@

# The pass-through bus's slew at SS on the clocked database's global routes, to judge the
# repeater plan before routing.
.PHONY: bus-estimate-engine
bus-estimate-engine: $(ENGINE_PNR)/3_cts_bus.txt
$(ENGINE_PNR)/3_cts_bus.txt: $(ENGINE_PNR)/3_cts.odb flow/fae_engine/bus_estimate.tcl
	$(call layout_stage,fae_engine,bus_estimate,$(ENGINE_SLICE_VIEWS))
	@cat $@

# OWN CHECKS
# Each check prints one PASS or FAIL line and exits non-zero on a failure or when it
# cannot run. Sign-off folders are build/signoff/NAME.
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_DIR := $(BUILD)/checks
export PYTHONDONTWRITEBYTECODE = 1
OWN_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef))
# One release's netlists, layouts, views and sign-off runs. The ECO's checks set these
# to its own files (check-own-eco).
SLICE_LAYOUT := $(BUILD)/fae_slice/pnr/5_route.def
ENGINE_LAYOUT := $(BUILD)/fae_engine/pnr/final.def
OWN_SLICE_SYNTH := $(SLICE_SYNTH)/synth.v
OWN_SLICE_VIEW_DIR := $(BUILD)/fae_slice/pnr
OWN_SLICE_GDS := $(SLICE_PNR)/5_route.gds
OWN_ENGINE_GDS := $(ENGINE_PNR)/final.gds
OWN_SLICE_RUN := $(SIGNOFF_DIR)/fae_slice
OWN_ENGINE_RUN := $(SIGNOFF_DIR)/fae_engine
OWN_MODES := func shift
OWN_CORNERS := SS TT FF
own_libs = $(wildcard $(foreach group,INVBUF AO OA SIMPLE SEQ,$(LIB_DIR)/asap7sc7p5t_$(group)_*VT_$(1)_nldm_*.lib*)) \
           $(addprefix $(LIB_DIR)/,fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_64x64.lib)
export CLOCK_SLEW_LIBS_SS = $(call own_libs,SS)
export CLOCK_SLEW_LIBS_TT = $(call own_libs,TT)
export CLOCK_SLEW_LIBS_FF = $(call own_libs,FF)
# The kit's clock gates pass a rising clock only under a when condition that the timer
# takes as false once scan_en is held high, so that in shift mode no gated register
# would be clocked. The timing checks read copies without it, as sign-off does.
GATE_LIB_DIR := $(CHECK_DIR)/lib
gate_libs = $(patsubst $(LIB_DIR)/%,$(GATE_LIB_DIR)/%,$(filter %.lib,$(filter $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(call own_libs,$(1)))))
flat_libs = $(filter-out $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(call own_libs,$(1))) $(call gate_libs,$(1))
export FLAT_LIBS_SS = $(call flat_libs,SS)
export FLAT_LIBS_FF = $(call flat_libs,FF)

.PHONY: check-own check-floorplan-placed check-withdrawn check-slvt check-floorplan check-ir-sum check-clock-slew \
        check-flat-timing check-xcheck check-scan-shift check-own-selftest compare-slice-views

check-own: check-withdrawn check-slvt check-floorplan check-ir-sum check-clock-slew check-flat-timing \
           check-xcheck check-scan-shift compare-slice-views

check-withdrawn: $(PLATFORM_DIR).done
	python3 checks/withdrawn_master.py $(OWN_SLICE_SYNTH) $(ENGINE_SYNTH)/synth.v $(SLICE_LAYOUT) $(ENGINE_LAYOUT) \
	    $(OWN_SLICE_RUN)/layout/final.odb $(OWN_ENGINE_RUN)/layout/final.odb \
	    $(OWN_SLICE_RUN)/layout/final.v $(OWN_ENGINE_RUN)/layout/final.v \
	    $(OWN_SLICE_VIEW_DIR)/fae_slice.lef $(OWN_SLICE_GDS) $(OWN_ENGINE_GDS) \
	    $(filter-out %_tech_1x_201209.lef,$(OWN_LEFS))

check-slvt:
	python3 checks/slvt_share.py $(OWN_SLICE_RUN)/layout/final.v $(OWN_ENGINE_RUN)/layout/final.v

# A release with its own outline states its targets and settings as FLOORPLAN_TARGET and
# the floorplan settings, which the check reads as the flow does.
FLOORPLAN_TARGET := 4bin
check-floorplan: $(PLATFORM_DIR).done
	env $(SLICE_FLOORPLAN_SETTINGS) python3 checks/floorplan_targets.py slice $(SLICE_LAYOUT) --lef $(OWN_LEFS) \
	    --release $(FLOORPLAN_TARGET) --settings flow/fae_slice/floorplan.tcl flow/fae_slice/route.tcl
	env $(ENGINE_FLOORPLAN_SETTINGS) python3 checks/floorplan_targets.py engine $(ENGINE_LAYOUT) --lef $(OWN_LEFS) \
	    $(OWN_SLICE_VIEW_DIR)/fae_slice.lef --release $(FLOORPLAN_TARGET) --pending signoff/pending \
	    --settings flow/fae_engine/floorplan.tcl flow/fae_engine/route.tcl

# The placed slice against the starting utilization and every other target.
check-floorplan-placed: $(PLATFORM_DIR).done $(SLICE_PNR)/2_place.def
	env $(SLICE_FLOORPLAN_SETTINGS) python3 checks/floorplan_targets.py slice $(SLICE_PNR)/2_place.def --start \
	    --lef $(OWN_LEFS) --release $(FLOORPLAN_TARGET) --settings flow/fae_slice/floorplan.tcl flow/fae_slice/place.tcl

check-ir-sum:
	python3 checks/ir_sum.py --slice $(OWN_SLICE_RUN)/report.json --top $(OWN_ENGINE_RUN)/report.json

# The timer reads the final netlists and the sign-off parasitics, one mode a run.
check-clock-slew:
	@mkdir -p $(CHECK_DIR)
	@for level in fae_slice fae_engine; do run=$(OWN_SLICE_RUN); [ $$level = fae_engine ] && run=$(OWN_ENGINE_RUN); \
	    for mode in $(OWN_MODES); do \
	    CLOCK_SLEW_MODE=$$level.$$mode CLOCK_SLEW_SDC=constraints/$$level$$( [ $$mode = func ] && echo '$(SDC_TAG)').$$mode.sdc CLOCK_SLEW_CORNERS="$(OWN_CORNERS)" \
	    CLOCK_SLEW_TOP=$$level CLOCK_SLEW_NETLIST="$$( [ $$level = fae_engine ] && echo $(OWN_SLICE_RUN)/layout/final.v) $$run/layout/final.v" \
	    CLOCK_SLEW_SPEF_SS=$$run/parasitics/SS.spef CLOCK_SLEW_SPEF_TT=$$run/parasitics/TT.spef \
	    CLOCK_SLEW_SPEF_FF=$$run/parasitics/FF.spef \
	    sta -no_splash -threads $(THREADS) -exit checks/clock_slew.tcl > $(CHECK_DIR)/clock_slew.$$level.$$mode.log 2>&1; \
	    status=$$?; grep "clock_slew" $(CHECK_DIR)/clock_slew.$$level.$$mode.log | tail -n 1; \
	    [ $$status -eq 0 ] || exit 1; done; done

$(GATE_LIB_DIR)/%.lib: $(PLATFORM_DIR).done checks/clock_gate_libs.py
	@python3 checks/clock_gate_libs.py $(LIB_DIR)/$*.lib $@ > /dev/null

# Every mode runs, so that a failure in one still shows the others.
check-flat-timing: $(call gate_libs,SS) $(call gate_libs,FF)
	@mkdir -p $(CHECK_DIR)
	@failed=0; for mode in $(OWN_MODES); do \
	    FLAT_MODE=$$mode FLAT_SDC=constraints/fae_engine$$( [ $$mode = func ] && echo '$(SDC_TAG)').$$mode.sdc FLAT_TOP_RUN=$(OWN_ENGINE_RUN) FLAT_PART_RUN=$(OWN_SLICE_RUN) \
	    sta -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl > $(CHECK_DIR)/flat_timing.$$mode.log 2>&1; \
	    status=$$?; grep "flat_timing $$mode" $(CHECK_DIR)/flat_timing.$$mode.log | tail -n 1; \
	    [ $$status -eq 0 ] && grep -q "^PASS flat_timing $$mode" $(CHECK_DIR)/flat_timing.$$mode.log || failed=1; done; \
	    exit $$failed

check-scan-shift: $(PLATFORM_DIR).done
	@for level in fae_slice fae_engine; do run=$(OWN_SLICE_RUN); [ $$level = fae_engine ] && run=$(OWN_ENGINE_RUN); \
	    python3 checks/scan_shift.py --netlist $$run/layout/final.v $(MACRO_MODELS) \
	        $$( [ $$level = fae_engine ] && echo --part $(OWN_SLICE_RUN)/layout/final.v) \
	        --top $$level --lef $(OWN_LEFS) --out $(CHECK_DIR)/scan_shift/$$level || exit 1; \
	    $(call simulate_bench,scan_shift_tb,-nospecify -f $(CHECK_DIR)/scan_shift/$$level/scan_shift.f,$(CHECK_DIR)/scan_shift/$$level/run.log) \
	    || exit 1; done

# The slice's timing views against its routed netlist and sign-off parasitics, arc by
# arc at the ports. A session that fails leaves no table, and the comparison then fails.
# $(1) folder, $(2) settings of the view session, $(3) settings of the flat session
VIEW_LIMIT_PS := 5
view_sessions = rm -rf $(1) && mkdir -p $(1) && \
    { env VIEW_SIDE=view VIEW_OUT=$(1)/view.tsv $(2) sta -no_splash -threads $(THREADS) -exit checks/view_compare.tcl \
        > $(1)/view.log 2>&1; \
      env VIEW_SIDE=flat VIEW_OUT=$(1)/flat.tsv $(3) sta -no_splash -threads $(THREADS) -exit checks/view_compare.tcl \
        > $(1)/flat.log 2>&1; \
      grep -h "view_compare" $(1)/view.log $(1)/flat.log; true; }

compare-slice-views: $(call gate_libs,SS) $(call gate_libs,FF)
	@$(call view_sessions,$(CHECK_DIR)/view_compare,VIEW_PERIOD=$(SLICE_PERIOD_PS) VIEW_NETLIST=$(OWN_SLICE_RUN)/layout/final.v \
	    VIEW_LIB_SS=$(OWN_SLICE_VIEW_DIR)/fae_slice_SS.lib VIEW_LIB_FF=$(OWN_SLICE_VIEW_DIR)/fae_slice_FF.lib, \
	    VIEW_PERIOD=$(SLICE_PERIOD_PS) VIEW_NETLIST=$(OWN_SLICE_RUN)/layout/final.v VIEW_LIBS_SS="$(FLAT_LIBS_SS)" VIEW_LIBS_FF="$(FLAT_LIBS_FF)" \
	    VIEW_SPEF_SS=$(OWN_SLICE_RUN)/parasitics/SS.spef VIEW_SPEF_FF=$(OWN_SLICE_RUN)/parasitics/FF.spef)
	@python3 checks/view_compare.py --view $(CHECK_DIR)/view_compare/view.tsv --flat $(CHECK_DIR)/view_compare/flat.tsv \
	    --limit $(VIEW_LIMIT_PS)

check-xcheck:
	@$(call simulate_bench,fae_engine_xcheck_tb,$(MACRO_MODELS) $(SIM_RTL_engine) tb/fae_engine_xcheck_tb.sv,$(CHECK_DIR)/xcheck.log)

# SELF-TESTS
# Every check runs on its bad input in tests/cases and must fail with its own verdict.
CASES := tests/cases
EXPECT_FAIL := sh checks/expect_fail.sh
# $(1) verdict pattern, $(2) bench top, $(3) sources, $(4) log
expect_bench_fail = if ( $(call simulate_bench,$(2),$(3),$(4)) ) > /dev/null; then \
    echo "FAIL selftest: $(2) passed on its bad input"; exit 1; \
    elif grep -q -e '$(1)' $(4); then echo "PASS selftest: $$(grep -e '$(1)' $(4) | tail -n 1)"; \
    else tail -n 5 $(4); echo "FAIL selftest: $(2) ended without '$(1)'"; exit 1; fi
CASE_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_*.lib* $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_*.lib*)

check-own-selftest: $(PLATFORM_DIR).done
	@mkdir -p $(CHECK_DIR)
	@$(EXPECT_FAIL) '^FAIL withdrawn_master: fakeram_256x128 in' \
	    python3 checks/withdrawn_master.py $(CASES)/withdrawn_master_bad.def $(CASES)/withdrawn_master_bad.v
	@$(EXPECT_FAIL) '^FAIL withdrawn_master: cannot run' python3 checks/withdrawn_master.py $(CHECK_DIR)/missing.def
	@mkdir -p $(CHECK_DIR)/selftest
	@python3 $(CASES)/withdrawn_master_bad_gds.py $(CHECK_DIR)/selftest/withdrawn_master_bad.gds
	@$(EXPECT_FAIL) '^FAIL withdrawn_master: fakeram_256x128 in 1 of 1 inputs: .*cell references' \
	    python3 checks/withdrawn_master.py $(CHECK_DIR)/selftest/withdrawn_master_bad.gds
	@$(EXPECT_FAIL) '^FAIL slvt_share: worst' python3 checks/slvt_share.py $(CASES)/slvt_share_bad.v
	@$(EXPECT_FAIL) 'gate: 9 faults, the stage stops' env GATE_RESULT_DIR=$(CHECK_DIR)/selftest \
	    GATE_LEFS="$(addprefix $(LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x32.lef)" \
	    GATE_LIBS="$(call CASE_LIBS,SS)" $(LAYOUT_RUN) -log $(CHECK_DIR)/selftest/gate_checks.log $(CASES)/gate_checks_bad.tcl
	@$(EXPECT_FAIL) '^FAIL constraints: objects named in' $(UNMATCHED_CHECK) $(CHECK_DIR)/selftest/gate_checks.log
	@$(EXPECT_FAIL) "STA-0351\] clock 'clk_cor' not found" $(UNMATCHED_CHECK) $(CHECK_DIR)/selftest/gate_checks.log
	@$(EXPECT_FAIL) "STA-0349\] instance 'no_such_instance' not found" $(UNMATCHED_CHECK) $(CHECK_DIR)/selftest/gate_checks.log
	@$(EXPECT_FAIL) '^FAIL constraints: cannot run' $(UNMATCHED_CHECK) $(CHECK_DIR)/missing.out
	$(call read_both_modes,scan_shift_stuck_enable,$(CASES)/scan_shift_stuck_enable.v,$(call own_libs,SS),$(CASES)/constraint_modes_func.sdc,$(CASES)/constraint_modes_shift_bad.sdc,$(CHECK_DIR)/selftest/constraint_modes.log)
	@$(EXPECT_FAIL) "constraint_modes_shift_bad.sdc line 3, clock 'clk_cor' not found" $(UNMATCHED_CHECK) $(CHECK_DIR)/selftest/constraint_modes.log
	@$(EXPECT_FAIL) "constraint_modes_shift_bad.sdc line 4, instance 'no_such_instance' not found" $(UNMATCHED_CHECK) $(CHECK_DIR)/selftest/constraint_modes.log
	@$(EXPECT_FAIL) '^FAIL floorplan_targets slice: .*halos, pins, macros/pairs, macros/epoch, layers/nets, layers/pins, scan/count, scan/domain, scan/ends' \
	    python3 checks/floorplan_targets.py slice $(CASES)/floorplan_targets_slice_bad.def --lef $(OWN_LEFS)
	@$(EXPECT_FAIL) '^FAIL floorplan_targets slice: .*utilization 19.6%, failed die, utilization, halos' \
	    python3 checks/floorplan_targets.py slice $(CASES)/floorplan_targets_slice_bad.def --start --lef $(OWN_LEFS)
	@sed 's/( 182000 90000 )/( 300000 90000 )/' $(CASES)/floorplan_targets_slice_bad.def > $(CHECK_DIR)/selftest/floorplan_targets_wide.def
	@$(EXPECT_FAIL) '^  FAIL aspect: 3.33:1' \
	    python3 checks/floorplan_targets.py engine $(CHECK_DIR)/selftest/floorplan_targets_wide.def --lef $(OWN_LEFS)
	@$(EXPECT_FAIL) '^FAIL floorplan_targets: cannot run, .*missing_pending is missing' python3 checks/floorplan_targets.py engine \
	    $(CHECK_DIR)/selftest/floorplan_targets_wide.def --lef $(OWN_LEFS) --pending $(CHECK_DIR)/missing_pending
	@$(EXPECT_FAIL) 'FAIL settings/die: floorplan.tcl die 187 x 81 um (planned 143.848 x 84)' env SLICE_DIE=187,81 \
	    python3 checks/floorplan_targets.py slice $(CASES)/floorplan_targets_slice_bad.def --release 3bin --lef $(OWN_LEFS) \
	    --settings flow/fae_slice/floorplan.tcl
	@$(EXPECT_FAIL) '^FAIL ir_sum: worst VDD' \
	    python3 checks/ir_sum.py --slice $(CASES)/ir_sum_slice.json --top $(CASES)/ir_sum_top_bad.json
	@$(EXPECT_FAIL) '^FAIL ir_sum: cannot run.*ir check' \
	    python3 checks/ir_sum.py --slice $(CASES)/ir_sum_slice.json --top $(CASES)/ir_sum_top_no_figure.json
	@$(EXPECT_FAIL) '^FAIL clock_slew tight: [0-9]* of [0-9]* clock pin slews over' env CLOCK_SLEW_MODE=tight \
	    CLOCK_SLEW_SDC=$(CASES)/clock_slew_tight.sdc CLOCK_SLEW_CORNERS="SS FF" CLOCK_SLEW_DEF=$(CASES)/clock_slew_tiny.def \
	    CLOCK_SLEW_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef" \
	    CLOCK_SLEW_LIBS_SS="$(call CASE_LIBS,SS)" CLOCK_SLEW_LIBS_FF="$(call CASE_LIBS,FF)" \
	    openroad -no_splash -threads 1 -exit checks/clock_slew.tcl
	@$(EXPECT_FAIL) '^FAIL flat_timing tight: negative slack in setup SS' env FLAT_MODE=tight \
	    FLAT_SDC=$(CASES)/flat_timing_tight.sdc FLAT_TOP=flat_timing_top FLAT_TOP_RUN=$(CASES)/flat_timing_top_run \
	    FLAT_PART_RUN=$(CASES)/flat_timing_part_run FLAT_PART_INSTANCES="u_slice0 u_slice1" \
	    FLAT_LIBS_SS="$(call CASE_LIBS,SS)" FLAT_LIBS_FF="$(call CASE_LIBS,FF)" \
	    sta -no_splash -threads 1 -exit checks/flat_timing.tcl
	@$(EXPECT_FAIL) '^FAIL flat_timing unrouted: cannot run, at FF 2 loaded drivers have no parasitics' env FLAT_MODE=unrouted \
	    FLAT_SDC=$(CASES)/flat_timing_relaxed.sdc FLAT_TOP=flat_timing_top FLAT_TOP_RUN=$(CASES)/flat_timing_top_run \
	    FLAT_PART_RUN=$(CASES)/flat_timing_unrouted_part_run FLAT_PART_INSTANCES="u_slice0 u_slice1" \
	    FLAT_LIBS_SS="$(call CASE_LIBS,SS)" FLAT_LIBS_FF="$(call CASE_LIBS,FF)" \
	    sta -no_splash -threads 1 -exit checks/flat_timing.tcl
	@$(EXPECT_FAIL) '^FAIL flat_timing func: cannot run, .* is missing' env FLAT_TOP_RUN=$(CHECK_DIR)/missing \
	    FLAT_SDC=$(ENGINE_FUNC_SDC) sta -no_splash -threads 1 -exit checks/flat_timing.tcl
	@$(EXPECT_FAIL) '^FAIL clock_gate_libs: no clock gate arc with a condition' \
	    python3 checks/clock_gate_libs.py $(LIB_DIR)/fakeram_256x64.lib $(CHECK_DIR)/selftest/ungated.lib
	@$(call view_sessions,$(CHECK_DIR)/selftest/view_compare,VIEW_TOP=flat_timing_part VIEW_CLOCK=clk VIEW_CASE=none \
	    VIEW_NETLIST=$(CASES)/flat_timing_part_run/layout/final.v \
	    VIEW_LIB_SS=$(CASES)/view_compare_part_SS.lib VIEW_LIB_FF=$(CASES)/view_compare_part_FF.lib, \
	    VIEW_TOP=flat_timing_part VIEW_CLOCK=clk VIEW_CASE=none VIEW_NETLIST=$(CASES)/flat_timing_part_run/layout/final.v \
	    VIEW_LIBS_SS="$(call CASE_LIBS,SS)" VIEW_LIBS_FF="$(call CASE_LIBS,FF)" \
	    VIEW_SPEF_SS=$(CASES)/flat_timing_part_run/parasitics/SS.spef VIEW_SPEF_FF=$(CASES)/flat_timing_part_run/parasitics/FF.spef) \
	    > /dev/null
	@$(EXPECT_FAIL) '^FAIL view_compare: 1 of 8 arc groups differ by over 5 ps, 0 arcs on one side only; largest SS hold' \
	    python3 checks/view_compare.py --view $(CHECK_DIR)/selftest/view_compare/view.tsv \
	    --flat $(CHECK_DIR)/selftest/view_compare/flat.tsv
	@$(EXPECT_FAIL) '^FAIL view_compare: cannot run, .* is missing' \
	    python3 checks/view_compare.py --view $(CHECK_DIR)/missing.tsv --flat $(CHECK_DIR)/selftest/view_compare/flat.tsv
	@python3 checks/scan_shift.py --netlist $(CASES)/scan_shift_stuck_enable.v --top scan_shift_stuck_enable \
	    --lef $(OWN_LEFS) --out $(CHECK_DIR)/selftest/scan_shift > /dev/null
	@$(call expect_bench_fail,^SCAN FAIL,scan_shift_tb,-nospecify -f $(CHECK_DIR)/selftest/scan_shift/scan_shift.f,$(CHECK_DIR)/selftest/scan_shift.log)
	@$(call expect_bench_fail,^XCHECK FAIL,fae_engine_xcheck_tb,$(MACRO_MODELS) \
	    $(filter-out $(RTL_DIR)/fae_reset_sync.v,$(SIM_RTL_engine)) $(CASES)/xcheck_fae_reset_sync.v tb/fae_engine_xcheck_tb.sv,$(CHECK_DIR)/selftest/xcheck.log)

# HAND-OFF VIEWS
# GDS, LEF, Liberty of each corner, netlists, parasitics and constraints of each
# level go to build/handoff/LEVEL, with a list of their sums and the commit.
HANDOFF := $(BUILD_REAL)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBERTY = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
ENGINE_VIEW_DIR := $(BUILD_REAL)/fae_engine/views
ENGINE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_VIEW_DIR)/fae_engine_$(corner).lib)
handoff_manifest = { echo "commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; cd $(1) && sha256sum $$(ls | grep -vx MANIFEST); } \
    > $(1)/MANIFEST

.PHONY: handoff handoff-slice handoff-engine views-engine
handoff: handoff-slice handoff-engine
views-engine: $(ENGINE_LIBS)

handoff-slice: $(SLICE_VIEWS) $(SLICE_PNR)/5_route.gds $(SLICE_PNR)/5_route.odb $(SLICE_PNR)/3_cts.odb
	rm -rf $(HANDOFF)/fae_slice
	@mkdir -p $(HANDOFF)/fae_slice
	cp $(SLICE_VIEWS) $(HANDOFF)/fae_slice/
	cp $(SLICE_PNR)/5_route.gds $(HANDOFF)/fae_slice/fae_slice.gds
	cp $(SLICE_PNR)/3_cts.sdc $(HANDOFF)/fae_slice/fae_slice.layout.sdc
	cp $(SLICE_FUNC_SDC) constraints/fae_slice.shift.sdc $(HANDOFF)/fae_slice/
	PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(SLICE_PNR)/5_route.odb HANDOFF_DIR=$(HANDOFF)/fae_slice TOP=fae_slice \
	    DEF_FILE=$(SLICE_PNR)/5_route.def HANDOFF_LEFS="$(SLICE_STREAM_LEFS)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY)" \
	    $(LAYOUT_RUN) flow/common/handoff.tcl > $(HANDOFF)/fae_slice.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/fae_slice.log; exit 1; }
	python3 checks/withdrawn_master.py $(addprefix $(HANDOFF)/fae_slice/fae_slice,.lef .v .pg.v .gds)
	@$(call handoff_manifest,$(HANDOFF)/fae_slice)

# The engine's timing views, one corner a session, from its routed database and the
# slice's views of the same corner.
$(ENGINE_VIEW_DIR)/fae_engine_%.lib: $(ENGINE_PNR)/final.odb $(SLICE_VIEWS) flow/fae_engine/views.tcl \
        flow/fae_engine/setup.tcl flow/common/extract.tcl $(LAYOUT_HOOKS) $(ENGINE_FUNC_SDC)
	@mkdir -p $(@D)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ENGINE_PNR) VIEW_DIR=$(@D) CORNERS=$* \
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    SDC_FILE=$(ENGINE_FUNC_SDC) $(ENGINE_SLICE_VIEWS) \
	    $(LAYOUT_RUN) flow/fae_engine/views.tcl > $(@D)/views_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/views_$*.log; exit 1; }

handoff-engine: $(ENGINE_PNR)/final.gds $(ENGINE_PNR)/final.odb $(ENGINE_LIBS)
	rm -rf $(HANDOFF)/fae_engine
	@mkdir -p $(HANDOFF)/fae_engine
	cp $(ENGINE_PNR)/final.gds $(HANDOFF)/fae_engine/fae_engine.gds
	cp $(ENGINE_LIBS) $(HANDOFF)/fae_engine/
	cp $(ENGINE_PNR)/final.sdc $(HANDOFF)/fae_engine/fae_engine.layout.sdc
	cp $(ENGINE_FUNC_SDC) constraints/fae_engine.shift.sdc $(HANDOFF)/fae_engine/
	PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(ENGINE_PNR)/final.odb HANDOFF_DIR=$(HANDOFF)/fae_engine TOP=fae_engine \
	    DEF_FILE=$(ENGINE_PNR)/final.def HANDOFF_LEFS="$(ENGINE_STREAM_LEFS)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY)" \
	    ABSTRACT_LEF=$(HANDOFF)/fae_engine/fae_engine.lef \
	    $(LAYOUT_RUN) flow/common/handoff.tcl > $(HANDOFF)/fae_engine.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/fae_engine.log; exit 1; }
	python3 checks/withdrawn_master.py $(addprefix $(HANDOFF)/fae_engine/fae_engine,.lef .v .pg.v .gds)
	@$(call handoff_manifest,$(HANDOFF)/fae_engine)

# PICTURES
# The floorplan pictures under runs/ are drawn from the routed DEFs in an offscreen
# session. With -exit a failing script ends the session instead of leaving it open.
PICTURE_RUN := QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_WIDTH=900
PICTURE_TOOL := openroad -no_init -no_splash -exit -gui flow/common/picture.tcl

# A grade's or release's pictures carry its tag: runs/slice_1100_layout.png for the
# 1,100 MHz grade.
PICTURE_TAG = $(SDC_TAG)
.PHONY: pictures
pictures: runs/slice$(PICTURE_TAG)_layout.png runs/engine$(PICTURE_TAG)_layout.png
runs/slice$(PICTURE_TAG)_layout.png: $(SLICE_PNR)/5_route.def flow/common/picture.tcl
	$(PICTURE_RUN) DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE_TOOL) > $(BUILD)/picture_slice.log 2>&1
runs/engine$(PICTURE_TAG)_layout.png: $(ENGINE_PNR)/final.def $(SLICE_PNR)/fae_slice.lef flow/common/picture.tcl
	$(PICTURE_RUN) DEF_FILE=$< IMAGE_FILE=$@ EXTRA_LEFS=$(SLICE_PNR)/fae_slice.lef $(PICTURE_TOOL) \
	    > $(BUILD)/picture_engine.log 2>&1

# ECO
# A functional change of the signed-off slice: the patches under eco/ are applied to a
# copy of the sources, the patched slice is synthesized as released, and its changed
# cones are brought into the release's routed database. The release's own files are
# read as they stand and never rebuilt from here, so the ECO stage takes their content
# into its sum instead of naming them as prerequisites.
ECO := $(BUILD_REAL)/eco
ECO_TREE := $(ECO)/tree
ECO_SYNTH := $(ECO)/fae_slice/synth
ECO_PNR := $(ECO)/fae_slice/pnr
ECO_EQ := $(ECO)/equiv
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FOLDERS := rtl tb model
ECO_SLICE_RTL := $(addprefix $(ECO_TREE)/,$(SLICE_RTL))
ECO_START := $(SLICE_PNR)/5_route
ECO_CORNERS := SS TT FF
ECO_VIEWS := $(ECO_PNR)/fae_slice.lef $(foreach corner,$(ECO_CORNERS),$(ECO_PNR)/fae_slice_$(corner).lib)

.PHONY: eco-tree eco-synth eco-layout eco-views eco-gds eco-equiv eco-equiv-synth eco-equiv-layout eco
eco-tree: $(ECO_TREE)/applied
eco-synth: $(ECO_SYNTH)/synth.v
eco-layout: $(ECO_PNR)/eco.odb
eco-views: $(ECO_VIEWS)
eco-gds: $(ECO_PNR)/eco.gds
eco-equiv: eco-equiv-synth eco-equiv-layout
eco-equiv-synth: $(ECO_EQ)/synth/proved
eco-equiv-layout: $(ECO_EQ)/layout/proved
eco: eco-views eco-gds eco-equiv eco-except

$(ECO)/tree.sha256: FORCE
	$(call content_sum,$(ECO_PATCHES) $$(find $(ECO_FOLDERS) -type f | sort),$(ECO_FOLDERS))

$(ECO_TREE)/applied: $(ECO)/tree.sha256
	rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	cp -r $(ECO_FOLDERS) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do echo "patch $$patch"; \
	    patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; done
	@touch $@

# SYNTHESIS OF THE PATCHED SLICE
$(ECO_SYNTH)/inputs.sha256: $(ECO_TREE)/applied FORCE
	$(call content_sum,$(ECO_SLICE_RTL) constraints/fae_slice.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS) $(SLICE_MACROS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256 $(PLATFORM_DIR).done
	$(call synthesize,fae_slice,$(ECO_SLICE_RTL),$(call macro_libs,$(SLICE_MACROS)),$(call macro_lefs,$(SLICE_MACROS)),constraints/fae_slice.func.sdc)

# ECO LAYOUT
# The changed cones are found against the routed netlist and written as edits, which
# the ECO stage applies to the routed database. The routed netlist is then compared
# with the new synthesis in the same way, and must show no changed endpoint left.
ECO_LAYOUT_INPUTS = $(ECO_START).odb $(ECO_START).v constraints/fae_slice.func.sdc flow/common/platform.tcl \
    flow/common/eco_cones.py flow/fae_slice/eco.tcl $(ECO_STEPS)
define eco_stage
	@mkdir -p $(ECO_PNR)
	@echo "layout stage $(1) of the ECO"
	@THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_PNR) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_STEPS=$(LAYOUT_STEPS) ECO_STEPS=$(ECO_STEPS) SDC_FILE=constraints/fae_slice.func.sdc $(2) \
	$(LAYOUT_RUN) -log $(ECO_PNR)/$(or $(3),$(1)).log flow/fae_slice/$(1).tcl > $(ECO_PNR)/$(or $(3),$(1)).out 2>&1 \
	    || { tail -n 30 $(ECO_PNR)/$(or $(3),$(1)).out; exit 1; }
endef

$(ECO_PNR)/eco.sha256: $(ECO_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(ECO_LAYOUT_INPUTS),$(THREADS))
$(ECO_PNR)/views.sha256: $(ECO_PNR)/eco.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/eco_finish.tcl flow/common/extract.tcl $(LAYOUT_HOOKS),$(ECO_CORNERS))

$(ECO_PNR)/eco.odb $(ECO_PNR)/eco.def $(ECO_PNR)/eco.v $(ECO_PNR)/fae_slice.lef &: $(ECO_PNR)/eco.sha256
	python3 flow/common/eco_cones.py --old $(ECO_START).v --new $(ECO_SYNTH)/synth.v --liberty $(EQ_CELL_LIBS) \
	    --macro-lef $(call macro_lefs,$(SLICE_MACROS)) --edits $(ECO_PNR)/eco_edits.tcl --report $(ECO_PNR)/eco_cones.txt
	$(call eco_stage,eco,START_DB=$(ECO_START).odb ECO_EDITS=$(ECO_PNR)/eco_edits.tcl)
	@grep -E '^eco: (cells|nets|worst|violations)' $(ECO_PNR)/eco.out
	python3 flow/common/eco_cones.py --check --old $(ECO_PNR)/eco.v --new $(ECO_SYNTH)/synth.v \
	    --liberty $(EQ_CELL_LIBS) --macro-lef $(call macro_lefs,$(SLICE_MACROS))

$(ECO_PNR)/eco.gds: $(ECO_PNR)/eco.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(SLICE_STREAM_LEFS) --gds $(CELL_GDS_ALL) --out $@ > $(ECO_PNR)/stream.log 2>&1 \
	    || { tail -n 5 $(ECO_PNR)/stream.log; exit 1; }
	@tail -n 1 $(ECO_PNR)/stream.log

$(ECO_PNR)/fae_slice_%.lib: $(ECO_PNR)/views.sha256 $(ECO_PNR)/eco.odb
	$(call eco_stage,eco_finish,CORNERS=$*,finish_$*)

# FROZEN EXCEPTIONS
# The start cells that the ECO removes and the registers that it adds, as the frozen
# check names them. The list is committed beside the ECO's configuration, and a layout
# that changes it fails here until the new list is read and committed.
ECO_EXCEPT := signoff/fae_slice_eco.except.toml
.PHONY: eco-except
eco-except: $(ECO_PNR)/frozen_except.toml
	@cmp -s $< $(ECO_EXCEPT) && echo "PASS eco_except: $(ECO_EXCEPT) names the ECO's removed and added cells" \
	    || { diff $(ECO_EXCEPT) $< | head -n 20; echo "FAIL eco_except: $(ECO_EXCEPT) differs from the ECO's layout"; exit 1; }

$(ECO_PNR)/frozen_except.toml $(ECO_PNR)/added_cells.txt &: $(ECO_PNR)/eco.def flow/common/eco_except.py
	python3 flow/common/eco_except.py --start $(ECO_START).def --final $< --out $(ECO_PNR)/frozen_except.toml \
	    --added $(ECO_PNR)/added_cells.txt

# The routed slice after the ECO, with the cells that it added in yellow.
.PHONY: pictures-eco
pictures-eco: runs/slice_eco_layout.png
runs/slice_eco_layout.png: $(ECO_PNR)/eco.def $(ECO_PNR)/added_cells.txt flow/common/picture.tcl
	$(PICTURE_RUN) DEF_FILE=$< IMAGE_FILE=$@ HIGHLIGHT_FILE=$(ECO_PNR)/added_cells.txt $(PICTURE_TOOL) \
	    > $(BUILD)/picture_slice_eco.log 2>&1

# ECO EQUIVALENCE
# The new synthesis and the ECO's routed netlist, each against the patched RTL.
$(ECO_EQ)/synth.sha256: $(ECO_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(ECO_SLICE_RTL) tools/drop_ports.py,$(EQUIV_SETTINGS))
$(ECO_EQ)/layout.sha256: $(ECO_PNR)/eco.v FORCE
	$(call content_sum,$< $(ECO_SLICE_RTL) tools/drop_ports.py,$(EQUIV_SETTINGS))

$(ECO_EQ)/synth/proved: $(ECO_EQ)/synth.sha256
	$(call check_equivalence,fae_slice,$(ECO_SLICE_RTL),$(call macro_libs,$(SLICE_MACROS)),['clk_core'],,$(ECO_SYNTH)/synth.v)
$(ECO_EQ)/layout/proved: $(ECO_EQ)/layout.sha256
	$(call check_equivalence,fae_slice,$(ECO_SLICE_RTL),$(call macro_libs,$(SLICE_MACROS)),['clk_core'],,$(ECO_PNR)/eco.v,$(ECO_SYNTH)/stages)

# ECO CHECKS
# The floorplan and scan targets and the scan shift bench, on the ECO's layout.
.PHONY: eco-checks eco-floorplan eco-scan-shift
eco-checks: eco-floorplan eco-scan-shift

eco-floorplan: $(ECO_PNR)/eco.def
	python3 checks/floorplan_targets.py slice $< --lef $(OWN_LEFS) \
	    --settings flow/fae_slice/floorplan.tcl flow/fae_slice/route.tcl

eco-scan-shift: $(ECO_PNR)/eco.v
	python3 checks/scan_shift.py --netlist $< $(MACRO_MODELS) --top fae_slice --lef $(OWN_LEFS) \
	    --out $(ECO)/checks/scan_shift
	@$(call simulate_bench,scan_shift_tb,-nospecify -f $(ECO)/checks/scan_shift/scan_shift.f,$(ECO)/checks/scan_shift/run.log)

# ECO OF THE TOP
# The top's routed database is release 1.3's own. Its GDS is merged again with the ECO's
# slice, and its timing views are written again from the ECO's slice views. As for the
# slice, the release's files are read as they stand and enter the sums by content.
ECO_ENGINE := $(ECO)/fae_engine
ECO_SLICE_VIEWS = SLICE_LEF=$(ECO_PNR)/fae_slice.lef SLICE_LIB_SS=$(ECO_PNR)/fae_slice_SS.lib \
    SLICE_LIB_TT=$(ECO_PNR)/fae_slice_TT.lib SLICE_LIB_FF=$(ECO_PNR)/fae_slice_FF.lib
ECO_ENGINE_STREAM_LEFS = $(CELL_LEFS_ALL) $(call macro_lefs,$(ENGINE_MACROS)) $(ECO_PNR)/fae_slice.lef
ECO_ENGINE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_ENGINE)/views/fae_engine_$(corner).lib)

.PHONY: eco-engine eco-engine-gds eco-engine-views
eco-engine: eco-engine-gds
eco-engine-gds: $(ECO_ENGINE)/final.gds
eco-engine-views: $(ECO_ENGINE_LIBS)

$(ECO_ENGINE)/gds.sha256: $(ECO_PNR)/eco.gds FORCE
	$(call content_sum,$(ENGINE_PNR)/final.def $< $(ECO_PNR)/fae_slice.lef flow/common/stream_gds.py,)
$(ECO_ENGINE)/views.sha256: $(ECO_VIEWS) FORCE
	$(call content_sum,$(ENGINE_PNR)/final.odb $(ENGINE_PNR)/final.def $(ECO_VIEWS) flow/fae_engine/views.tcl \
	    flow/fae_engine/setup.tcl flow/common/extract.tcl $(LAYOUT_HOOKS) constraints/fae_engine.func.sdc,)

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/gds.sha256
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(ENGINE_PNR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(ECO_ENGINE_STREAM_LEFS) --gds $(CELL_GDS_ALL) $(ECO_PNR)/eco.gds --out $@ > $(ECO_ENGINE)/stream.log 2>&1 \
	    || { tail -n 5 $(ECO_ENGINE)/stream.log; exit 1; }
	@tail -n 1 $(ECO_ENGINE)/stream.log

$(ECO_ENGINE)/views/fae_engine_%.lib: $(ECO_ENGINE)/views.sha256
	@mkdir -p $(@D)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ENGINE_PNR) VIEW_DIR=$(@D) CORNERS=$* \
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    SDC_FILE=constraints/fae_engine.func.sdc $(ECO_SLICE_VIEWS) \
	    $(LAYOUT_RUN) flow/fae_engine/views.tcl > $(@D)/views_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/views_$*.log; exit 1; }

# OWN CHECKS OF THE ECO
# The same checks as for release 1.3, on the ECO's netlists, layouts and sign-off runs.
.PHONY: check-own-eco
check-own-eco: $(ECO_TREE)/applied
	$(MAKE) -k check-own RTL_DIR=$(ECO_TREE)/rtl CHECK_DIR=$(BUILD)/checks/eco \
	    SLICE_LAYOUT=$(ECO_PNR)/eco.def OWN_SLICE_SYNTH=$(ECO_SYNTH)/synth.v OWN_SLICE_VIEW_DIR=$(ECO_PNR) \
	    OWN_SLICE_GDS=$(ECO_PNR)/eco.gds OWN_ENGINE_GDS=$(ECO_ENGINE)/final.gds \
	    OWN_SLICE_RUN=$(SIGNOFF_DIR)/fae_slice_eco OWN_ENGINE_RUN=$(SIGNOFF_DIR)/fae_engine_eco

# HAND-OFF VIEWS OF THE ECO
.PHONY: handoff-eco handoff-eco-slice handoff-eco-engine
handoff-eco: handoff-eco-slice handoff-eco-engine

handoff-eco-slice: $(ECO_VIEWS) $(ECO_PNR)/eco.gds $(ECO_PNR)/eco.odb
	rm -rf $(HANDOFF)/eco/fae_slice
	@mkdir -p $(HANDOFF)/eco/fae_slice
	cp $(ECO_VIEWS) $(HANDOFF)/eco/fae_slice/
	cp $(ECO_PNR)/eco.gds $(HANDOFF)/eco/fae_slice/fae_slice.gds
	cp constraints/fae_slice.func.sdc constraints/fae_slice.shift.sdc $(HANDOFF)/eco/fae_slice/
	PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(ECO_PNR)/eco.odb HANDOFF_DIR=$(HANDOFF)/eco/fae_slice TOP=fae_slice \
	    DEF_FILE=$(ECO_PNR)/eco.def HANDOFF_LEFS="$(SLICE_STREAM_LEFS)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY)" \
	    $(LAYOUT_RUN) flow/common/handoff.tcl > $(HANDOFF)/eco/fae_slice.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/eco/fae_slice.log; exit 1; }
	python3 checks/withdrawn_master.py $(addprefix $(HANDOFF)/eco/fae_slice/fae_slice,.lef .v .pg.v .gds)
	@$(call handoff_manifest,$(HANDOFF)/eco/fae_slice)

handoff-eco-engine: $(ECO_ENGINE)/final.gds $(ECO_ENGINE_LIBS)
	rm -rf $(HANDOFF)/eco/fae_engine
	@mkdir -p $(HANDOFF)/eco/fae_engine
	cp $(ECO_ENGINE)/final.gds $(HANDOFF)/eco/fae_engine/fae_engine.gds
	cp $(ECO_ENGINE_LIBS) $(HANDOFF)/eco/fae_engine/
	cp $(ENGINE_PNR)/final.sdc $(HANDOFF)/eco/fae_engine/fae_engine.layout.sdc
	cp constraints/fae_engine.func.sdc constraints/fae_engine.shift.sdc $(HANDOFF)/eco/fae_engine/
	PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(ENGINE_PNR)/final.odb HANDOFF_DIR=$(HANDOFF)/eco/fae_engine TOP=fae_engine \
	    DEF_FILE=$(ENGINE_PNR)/final.def HANDOFF_LEFS="$(ECO_ENGINE_STREAM_LEFS)" HANDOFF_LIBERTY="$(HANDOFF_LIBERTY)" \
	    ABSTRACT_LEF=$(HANDOFF)/eco/fae_engine/fae_engine.lef \
	    $(LAYOUT_RUN) flow/common/handoff.tcl > $(HANDOFF)/eco/fae_engine.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/eco/fae_engine.log; exit 1; }
	python3 checks/withdrawn_master.py $(addprefix $(HANDOFF)/eco/fae_engine/fae_engine,.lef .v .pg.v .gds)
	@$(call handoff_manifest,$(HANDOFF)/eco/fae_engine)

# SPEED GRADE AT 1,100 MHZ
# Release 1.4's function (the sources with the ECO's patches, as make eco-tree builds
# them) laid out afresh with clk_core at 909 ps. Every target of release 1.3 above runs
# for the grade as grade-TARGET, in build/g1100, with the grade's functional constraints,
# the slice boundary split at 360 ps outside, SLVT offered to synthesis, and four edits in
# the top's routing stage after its repair: delay cells in the scan enable's tree made
# buffers again (ENABLE_TREE_BUFFERS), registers over 50 um from their clock leaf given a
# leaf of their own (LEAF_SPAN), tree buffers above late pass-through bank registers
# upsized until the banks are within 35 ps of the mean clock arrival (PORT_SKEW), and a
# repair on the detailed routes (ROUTED_REPAIR). Scripts and settings are otherwise
# release 1.3's.
GRADE_BUILD := $(BUILD)/g1100
GRADE_SETTINGS = BUILD=$(GRADE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) RTL_DIR=$(ECO_TREE)/rtl SDC_TAG=_1100 \
    SLICE_PERIOD_PS=909 SLICE_BUDGET_PS=360 SYNTH_VT="L R SL" \
    OWN_SLICE_RUN=$(SIGNOFF_DIR)/fae_slice_1100 OWN_ENGINE_RUN=$(SIGNOFF_DIR)/fae_engine_1100 \
    ENGINE_ROUTE_SETTINGS="ENABLE_TREE_BUFFERS=BUFx12f_ASAP7_75t_R LEAF_SPAN=50 PORT_SKEW=35 ROUTED_REPAIR=1"
grade-%: $(ECO_TREE)/applied $(PLATFORM_DIR).done
	+$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)

# POWER RECOVERY AT 1.0 GHZ (RELEASE 1.6)
# Release 1.4's function with the patches under lp/ applied after the ECO's, laid out
# afresh at 1.0 GHz with release 1.3's constraints, floorplan and slice boundary. Every
# release 1.3 target above runs for it as lp-TARGET, in build/lp. An operation enables
# only the macros that it uses, and every macro clock pin is gated by its enable. The
# scripts and settings are release 1.3's but for one edit in the top's routing stage after
# its repair, as in the 1,100 MHz grade: delay cells in the scan enable's tree made buffers
# again (ENABLE_TREE_BUFFERS).
LP := $(BUILD_REAL)/lp
LP_TREE := $(LP)/tree
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_BUILD := $(BUILD)/lp
LP_SETTINGS = BUILD=$(LP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) RTL_DIR=$(LP_TREE)/rtl \
    OWN_SLICE_RUN=$(SIGNOFF_DIR)/fae_slice_lp OWN_ENGINE_RUN=$(SIGNOFF_DIR)/fae_engine_lp PICTURE_TAG=_lp \
    ENGINE_ROUTE_SETTINGS="ENABLE_TREE_BUFFERS=BUFx12f_ASAP7_75t_R"

.PHONY: lp-tree
lp-tree: $(LP_TREE)/applied

$(LP)/tree.sha256: FORCE
	$(call content_sum,$(ECO_PATCHES) $(LP_PATCHES) $$(find $(ECO_FOLDERS) -type f | sort),$(ECO_FOLDERS))

$(LP_TREE)/applied: $(LP)/tree.sha256
	rm -rf $(LP_TREE)
	@mkdir -p $(LP_TREE)
	cp -r $(ECO_FOLDERS) $(LP_TREE)/
	@for patch in $(ECO_PATCHES) $(LP_PATCHES); do echo "patch $$patch"; \
	    patch -d $(LP_TREE) -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; done
	@touch $@

lp-%: $(LP_TREE)/applied $(PLATFORM_DIR).done
	+$(MAKE) --no-print-directory $* $(LP_SETTINGS)

# MACRO ENABLES (RELEASE 1.6)
# Every macro enable and every rising edge at a macro clock pin, cycle by cycle, against the
# Interface specification's tables, on the locked benches of release 1.6's tree. Each run
# writes its share table and the kinds of operation that it saw to ENABLES_DIR, and the runs
# of a level must together see every kind, or the level cannot run. Under lp-check-enables
# the trees stay this make's, not build/lp's own. ENABLES_BINS is the BINS of the trees,
# which each run compares at time zero with the bench's, the model's and the design's.
ENABLES_LP_TREE ?= $(LP_TREE)
ENABLES_ECO_TREE ?= $(ECO_TREE)
export ENABLES_LP_TREE ENABLES_ECO_TREE
ENABLES_BINS := 4
ENABLES_DIR := $(CHECK_DIR)/enables
ENABLES_JOBS := 4
ENABLES_SEED := 1
ENABLES_SLICE_TESTS := scan_full mgmt random walk_hazard
ENABLES_ENGINE_TESTS := workload record_read back_pressure registers
ENABLES_SLICE_KINDS := update record_read record_read_beyond forced_visit update_write update_write_stale \
    update_write_same_word visit_write_clear visit_write_no_clear scan dormancy_read sweep dormant_clear
ENABLES_ENGINE_KINDS := merge_key_read key_command_read key_command_write key_command_waiting export_write \
    export_read export_read_ready_low export_hold_ready_high
ENABLES_RUNS := $(addprefix enables-slice-,$(ENABLES_SLICE_TESTS)) $(addprefix enables-engine-,$(ENABLES_ENGINE_TESTS))
# $(1) tree: the sources of each level's check, read from the tree when the run starts
enables_slice_sources = $(1)/model/fae_model_pkg.sv $(MACRO_MODELS) $(sort $(wildcard $(1)/rtl/fae_slice*.v)) \
    $(1)/rtl/fae_bin_ram.v $(1)/rtl/fae_epoch_ram.v $(1)/rtl/fae_clock_gate.v $(1)/tb/fae_slice_tb.sv \
    checks/macro_enables_slice.sv
enables_engine_sources = $(1)/model/fae_model_pkg.sv $(MACRO_MODELS) $(sort $(wildcard $(1)/rtl/*.v)) \
    $(1)/tb/fae_engine_tb.sv checks/macro_enables_slice.sv checks/macro_enables_engine.sv

ENABLES_SUMMARY := python3 checks/enables_summary.py

.PHONY: check-enables check-enables-selftest $(ENABLES_RUNS)
check-enables: $(ENABLES_LP_TREE)/applied
	@mkdir -p $(ENABLES_DIR)
	@rm -f $(ENABLES_DIR)/slice_*.log $(ENABLES_DIR)/engine_*.log
	@$(MAKE) --no-print-directory -k -j$(ENABLES_JOBS) $(ENABLES_RUNS) || true
	@status=0; \
	    $(ENABLES_SUMMARY) slice --logs $(ENABLES_DIR) --tests $(ENABLES_SLICE_TESTS) --kinds $(ENABLES_SLICE_KINDS) || status=1; \
	    $(ENABLES_SUMMARY) engine --logs $(ENABLES_DIR) --tests $(ENABLES_ENGINE_TESTS) --kinds $(ENABLES_ENGINE_KINDS) || status=1; \
	    exit $$status

$(addprefix enables-slice-,$(ENABLES_SLICE_TESTS)): enables-slice-%: $(ENABLES_LP_TREE)/applied
	@$(call simulate_enables,macro_enables_slice,$(call enables_slice_sources,$(ENABLES_LP_TREE)) +test=$* +seed=$(ENABLES_SEED),$(ENABLES_DIR)/slice_$*.log,slice,BINS=$(ENABLES_BINS))

$(addprefix enables-engine-,$(ENABLES_ENGINE_TESTS)): enables-engine-%: $(ENABLES_LP_TREE)/applied
	@$(call simulate_enables,macro_enables_engine,$(call enables_engine_sources,$(ENABLES_LP_TREE)) +test=$* +seed=$(ENABLES_SEED),$(ENABLES_DIR)/engine_$*.log,engine,BINS=$(ENABLES_BINS))

# Release 1.4's slice, where every read slot that issues enables every bin macro and no
# macro clock is gated, must fail the check with mismatches of both kinds. A run whose BINS
# is not its tree's must stop at time zero, and the summary must fail on a failing run, an
# unseen kind, a missing log and a cut-off kinds line.
ENABLES_SELFTEST_VERDICT := ^ENABLES FAIL slice: at .* [1-9][0-9]* enable and [1-9][0-9]* clock pin mismatches
ENABLES_WRONG_BINS := $(if $(filter 3,$(ENABLES_BINS)),4,3)
ENABLES_SUMMARY_CASE := $(CASES)/enables_summary_bad
# $(1) verdict pattern, $(2) check top, $(3) sources, $(4) log, $(5) level, $(6) BINS
expect_enables_fail = if ( $(call simulate_enables,$(2),$(3),$(4),$(5),BINS=$(6)) ) > /dev/null; then \
    echo "FAIL selftest: the enables check passed on its bad input"; exit 1; \
    elif grep -q -e '$(1)' $(4); then echo "PASS selftest: $$(grep -e '$(1)' $(4) | tail -n 1)"; \
    else tail -n 5 $(4); echo "FAIL selftest: the enables check ended without '$(1)'"; exit 1; fi

check-enables-selftest: $(ENABLES_ECO_TREE)/applied $(ENABLES_LP_TREE)/applied
	@$(call expect_enables_fail,$(ENABLES_SELFTEST_VERDICT),macro_enables_slice,$(call enables_slice_sources,$(ENABLES_ECO_TREE)) +test=scan_full +seed=$(ENABLES_SEED),$(ENABLES_DIR)/selftest/slice_eco_scan_full.log,slice,$(ENABLES_BINS))
	@$(call expect_enables_fail,^ENABLES FAIL slice: cannot run$(comma) BINS is $(ENABLES_WRONG_BINS) in the build,macro_enables_slice,$(call enables_slice_sources,$(ENABLES_LP_TREE)) +test=scan_full +seed=$(ENABLES_SEED),$(ENABLES_DIR)/selftest/slice_wrong_bins.log,slice,$(ENABLES_WRONG_BINS))
	@$(call expect_enables_fail,^ENABLES FAIL engine: cannot run$(comma) BINS is $(ENABLES_WRONG_BINS) in the build,macro_enables_engine,$(call enables_engine_sources,$(ENABLES_LP_TREE)) +test=workload +seed=$(ENABLES_SEED),$(ENABLES_DIR)/selftest/engine_wrong_bins.log,engine,$(ENABLES_WRONG_BINS))
	@$(EXPECT_FAIL) '^ENABLES FAIL slice: failing runs eco_scan_full; first: at 2.0 ns' $(ENABLES_SUMMARY) slice \
	    --logs $(ENABLES_SUMMARY_CASE) --tests scan_full eco_scan_full --kinds $(ENABLES_SLICE_KINDS)
	@$(EXPECT_FAIL) '^ENABLES FAIL slice: cannot run, never seen in runs scan_full mgmt: forced_visit update_write_stale' \
	    $(ENABLES_SUMMARY) slice --logs $(ENABLES_SUMMARY_CASE) --tests scan_full mgmt --kinds $(ENABLES_SLICE_KINDS)
	@$(EXPECT_FAIL) '^ENABLES FAIL slice: cannot run, no log of runs random' $(ENABLES_SUMMARY) slice \
	    --logs $(ENABLES_SUMMARY_CASE) --tests scan_full random --kinds $(ENABLES_SLICE_KINDS)
	@$(EXPECT_FAIL) "^ENABLES FAIL engine: cannot run, unparsed count 'export_hold_ready_hi'" $(ENABLES_SUMMARY) engine \
	    --logs $(ENABLES_SUMMARY_CASE) --tests workload --kinds $(ENABLES_ENGINE_KINDS)

# THREE-BIN DERIVATIVE (RELEASE 1.7)
# Release 1.6's function with BINS = 3 as the default of fae_engine and fae_slice, laid out
# afresh at 1.0 GHz in a smaller outline with release 1.6's constraints and slice boundary.
# Its tree is release 1.6's with the patches under 3bin/ applied after the ECO's and release
# 1.6's: bench.patch writes two numbers of the locked benches that stand for BINS = 4 as
# expressions in BINS, bins.patch sets BINS = 3 in the model and the slice benches, and
# rtl.patch sets the two defaults. Every release 1.3 target above runs for it as
# 3bin-TARGET, in build/3bin. The scripts are release 1.6's; the settings that differ are
# the outline's (SLICE_FLOORPLAN_SETTINGS, ENGINE_FLOORPLAN_SETTINGS, derived in the Design
# plan, Three-bin derivative), the floorplan targets judged (FLOORPLAN_TARGET), and the
# enable check's BINS.
BIN3 := $(BUILD_REAL)/3bin
BIN3_TREE := $(BIN3)/tree
BIN3_BENCH_TREE := $(BIN3)/bench4
BIN3_BUILD := $(BUILD)/3bin
BIN3_BENCH_PATCH := 3bin/bench.patch
BIN3_PATCHES := $(BIN3_BENCH_PATCH) 3bin/bins.patch 3bin/rtl.patch
BIN3_SLICE_OUTLINE := SLICE_DIE=143.848,84
BIN3_ENGINE_OUTLINE := ENGINE_DIE=353.696,184 ENGINE_CORE=1.944,1.89,351.702,181.98 ENGINE_SLICE_EAST_X=207.848 \
    ENGINE_SLICE_NORTH_Y=97.968 SPINE_LEFT=148.848 KEY_ROWS=106.50,63.50
BIN3_SETTINGS = BUILD=$(BIN3_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) RTL_DIR=$(BIN3_TREE)/rtl \
    OWN_SLICE_RUN=$(SIGNOFF_DIR)/fae_slice_3bin OWN_ENGINE_RUN=$(SIGNOFF_DIR)/fae_engine_3bin PICTURE_TAG=_3bin \
    ENGINE_ROUTE_SETTINGS="ENABLE_TREE_BUFFERS=BUFx12f_ASAP7_75t_R" \
    SLICE_FLOORPLAN_SETTINGS="$(BIN3_SLICE_OUTLINE)" ENGINE_FLOORPLAN_SETTINGS="$(BIN3_ENGINE_OUTLINE)" \
    FLOORPLAN_TARGET=3bin ENABLES_BINS=3 ENABLES_LP_TREE=$(BIN3_TREE)

.PHONY: 3bin-tree 3bin-bench-tree
3bin-tree: $(BIN3_TREE)/applied
3bin-bench-tree: $(BIN3_BENCH_TREE)/applied

$(BIN3)/tree.sha256: FORCE
	$(call content_sum,$(ECO_PATCHES) $(LP_PATCHES) $(BIN3_PATCHES) $$(find $(ECO_FOLDERS) -type f | sort),$(ECO_FOLDERS))

# $(1) tree, $(2) patches after the ECO's and release 1.6's
define patched_tree
	rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(ECO_FOLDERS) $(1)/
	@for patch in $(ECO_PATCHES) $(LP_PATCHES) $(2); do echo "patch $$patch"; \
	    patch -d $(1) -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; done
	@touch $(1)/applied
endef

$(BIN3_TREE)/applied: $(BIN3)/tree.sha256
	$(call patched_tree,$(BIN3_TREE),$(BIN3_PATCHES))

# Release 1.6's tree with the bench patch alone, so at BINS = 4.
$(BIN3_BENCH_TREE)/applied: $(BIN3)/tree.sha256
	$(call patched_tree,$(BIN3_BENCH_TREE),$(BIN3_BENCH_PATCH))

3bin-%: $(BIN3_TREE)/applied $(PLATFORM_DIR).done
	+$(MAKE) --no-print-directory $* $(BIN3_SETTINGS)

# BENCH PATCH AT FOUR BINS
# The bench patch may only write a number that stands for BINS = 4 as the expression in
# BINS that equals it at 4. Every bench run of release 1.6's sign-off designs runs on
# release 1.6's tree and on the same tree with the bench patch alone, and each pair must
# draw the same stimulus (a digest of the DUT's inputs at every rising clock edge) and print
# the same figures and verdict. The runs are read from the designs when the check starts.
BENCH_PATCH_DIR := $(CHECK_DIR)/bench_patch
BENCH_PATCH_DESIGNS := designs/fae_slice_lp.json designs/fae_engine_lp.json
BENCH_PATCH_JOBS := 4
BENCH_PATCH_TIMEOUT_S := 300
BENCH_PATCH_BAD := $(CASES)/bench_patch_bad.patch
BENCH_COMPARE := python3 checks/bench_compare.py
BENCH_TREE_lp = $(LP_TREE)
BENCH_TREE_bench4 = $(BIN3_BENCH_TREE)
BENCH_TREE_bad = $(BENCH_PATCH_DIR)/bad_tree
BENCH_PATCH_OUT = $(BENCH_PATCH_DIR)/runs

# $(1) tree, $(2) level
bench_patch_sources = $(1)/model/fae_model_pkg.sv $(MACRO_MODELS) \
    $(if $(filter slice,$(2)),$(sort $(wildcard $(1)/rtl/fae_slice*.v)) $(1)/rtl/fae_bin_ram.v \
        $(1)/rtl/fae_epoch_ram.v $(1)/rtl/fae_clock_gate.v,$(sort $(wildcard $(1)/rtl/*.v))) \
    $(1)/tb/fae_$(2)_tb.sv checks/bench_stimulus.sv

# One run on one tree, as bench-patch-run-TREE.RUN, such as bench-patch-run-lp.engine-2. The
# run's .sim file keeps the simulator's exit status for the comparison.
bench_tree = $(firstword $(subst ., ,$*))
bench_run = $(lastword $(subst ., ,$*))
bench_level = $(firstword $(subst -, ,$(bench_run)))

bench-patch-run-%: SIM_ENABLES_TIMEOUT_S = $(BENCH_PATCH_TIMEOUT_S)
bench-patch-run-%:
	@args=$$($(BENCH_COMPARE) args $(BENCH_PATCH_DESIGNS) --run $(bench_run)) || { echo "$$args"; exit 1; }; \
	    $(call simulate_timed,bench_stimulus_$(bench_level),$(call bench_patch_sources,$(BENCH_TREE_$(bench_tree)),$(bench_level)) \
	        $$args,$(BENCH_PATCH_OUT)/$(bench_tree)/$(bench_run).log,$(BENCH_PATCH_OUT)/$(bench_tree)/$(bench_run).sim)

# $(1) the two trees, $(2) folder of the logs, $(3) options of the run list
define run_bench_pairs
	@rm -rf $(2)
	@runs=$$($(BENCH_COMPARE) runs $(BENCH_PATCH_DESIGNS) $(3)) || { echo "$$runs"; exit 1; }; \
	    echo "bench runs on $(1): $$runs"; \
	    $(MAKE) --no-print-directory -k -j$(BENCH_PATCH_JOBS) BENCH_PATCH_OUT=$(2) \
	        $$(for run in $$runs; do for tree in $(1); do echo bench-patch-run-$$tree.$$run; done; done) || true
endef

.PHONY: check-bench-patch check-bench-patch-selftest
check-bench-patch: $(LP_TREE)/applied $(BIN3_BENCH_TREE)/applied
	$(call run_bench_pairs,lp bench4,$(BENCH_PATCH_DIR)/runs)
	@$(BENCH_COMPARE) compare $(BENCH_PATCH_DESIGNS) --dir $(BENCH_PATCH_DIR)/runs --trees lp bench4

# A copy of the bench patch with BINS - 2 in place of BINS - 1 changes what epoch_close draws.
$(BENCH_TREE_bad)/applied: $(BIN3)/tree.sha256 $(BENCH_PATCH_BAD)
	$(call patched_tree,$(BENCH_TREE_bad),$(BENCH_PATCH_BAD))

check-bench-patch-selftest: $(LP_TREE)/applied $(BENCH_TREE_bad)/applied
	$(call run_bench_pairs,lp bad,$(BENCH_PATCH_DIR)/selftest,--test epoch_close)
	@$(EXPECT_FAIL) '^FAIL bench_patch: .*epoch_close.* stimulus differs' $(BENCH_COMPARE) compare \
	    $(BENCH_PATCH_DESIGNS) --test epoch_close --dir $(BENCH_PATCH_DIR)/selftest --trees lp bad

# MACRO ENABLES AT THREE BINS
# Release 1.4's function at BINS = 3, the bad input of the enable check's self-test at
# three bins: the ECO's patches and those under 3bin/, without release 1.6's.
BIN3_ECO_TREE := $(BIN3)/eco_tree

.PHONY: 3bin-eco-tree 3bin-check-enables-selftest
3bin-eco-tree: $(BIN3_ECO_TREE)/applied

$(BIN3)/eco_tree.sha256: FORCE
	$(call content_sum,$(ECO_PATCHES) $(BIN3_PATCHES) $$(find $(ECO_FOLDERS) -type f | sort),$(ECO_FOLDERS))

$(BIN3_ECO_TREE)/applied: $(BIN3)/eco_tree.sha256
	rm -rf $(BIN3_ECO_TREE)
	@mkdir -p $(BIN3_ECO_TREE)
	cp -r $(ECO_FOLDERS) $(BIN3_ECO_TREE)/
	@for patch in $(ECO_PATCHES) $(BIN3_PATCHES); do echo "patch $$patch"; \
	    patch -d $(BIN3_ECO_TREE) -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; done
	@touch $@

3bin-check-enables-selftest: $(BIN3_TREE)/applied $(BIN3_ECO_TREE)/applied
	+$(MAKE) --no-print-directory check-enables-selftest $(BIN3_SETTINGS) ENABLES_ECO_TREE=$(BIN3_ECO_TREE)

# CONTINUOUS INTEGRATION AND SIGN-OFF
.PHONY: ci signoff
ci:
	bash tests/ci.sh

signoff:
	bash tests/signoff.sh
