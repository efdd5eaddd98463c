# SETTINGS
BUILD := build
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7

# Some checkers refuse paths through a symbolic link, and build/ may be one.
BUILD_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
PLATFORM_DIR := $(BUILD_REAL)/platform/asap7
SLICE_SYNTH := $(BUILD_REAL)/fae_slice/synth
ENGINE_SYNTH := $(BUILD_REAL)/fae_engine/synth
SLICE_PNR := $(BUILD_REAL)/fae_slice/pnr
ENGINE_PNR := $(BUILD_REAL)/fae_engine/pnr
EQ_DIR := $(BUILD_REAL)/eqcheck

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

# The top sees the slice through its port budgets, counted outside the slice.
SLICE_PERIOD_PS := 1000
SLICE_BUDGET_PS := 450
SLICE_AREA_UM2 := 16000

.PHONY: all platform synth synth-slice synth-engine eqcheck eqcheck-slice eqcheck-engine \
        sim-slice sim-engine clean-synth FORCE
.DELETE_ON_ERROR:

all: eqcheck

include tools/tools.mk

# TARGETS
platform: $(PLATFORM_DIR).done
synth: synth-slice synth-engine
synth-slice: $(SLICE_SYNTH)/synth.v
synth-engine: $(ENGINE_SYNTH)/synth.v
eqcheck: eqcheck-slice eqcheck-engine
eqcheck-slice: $(EQ_DIR)/fae_slice/proved
eqcheck-slice-placed: $(EQ_DIR)/fae_slice_placed/proved
eqcheck-engine: $(EQ_DIR)/fae_engine/proved

clean-synth:
	rm -rf $(SLICE_SYNTH) $(ENGINE_SYNTH) $(EQ_DIR)

# CONTENT SUMS
# Each stage depends on a sum file that is rewritten only when the content of
# the stage's inputs or its settings change, so a new date alone redoes nothing.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(strip $(2))'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(PLATFORM_DIR).sha256: FORCE
	$(call content_sum,flow/prepare_platform.sh $$(find $(PLATFORM_SOURCE) -type f | sort),$(PLATFORM_SOURCE))

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call content_sum,$(SLICE_RTL) constraints/fae_slice.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS) $(SLICE_MACROS))

$(ENGINE_SYNTH)/inputs.sha256: $(ENGINE_SYNTH)/fae_slice.budget.lib FORCE
	$(call content_sum,$(ENGINE_RTL) $< constraints/fae_engine.func.sdc tools/synth.tcl,$(SYNTH_SETTINGS) $(ENGINE_MACROS))

$(ENGINE_SYNTH)/slice_view.sha256: FORCE
	$(call content_sum,$(SLICE_RTL) tools/budget_view.py,$(SLICE_PERIOD_PS) $(SLICE_BUDGET_PS) $(SLICE_AREA_UM2))

$(EQ_DIR)/fae_slice.sha256: $(SLICE_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(SLICE_RTL) tools/drop_ports.py,$(EQCHECK_SETTINGS))

$(EQ_DIR)/fae_slice_placed.sha256: $(SLICE_PNR)/2_place.v FORCE
	$(call content_sum,$< $(SLICE_RTL) tools/drop_ports.py,$(EQCHECK_SETTINGS))

$(EQ_DIR)/fae_engine.sha256: $(ENGINE_SYNTH)/synth.v FORCE
	$(call content_sum,$< $(ENGINE_RTL) $(ENGINE_SYNTH)/fae_slice.budget.lib tools/drop_ports.py,$(EQCHECK_SETTINGS))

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

$(SLICE_PNR)/1_floorplan.sha256: $(SLICE_SYNTH)/synth.v FORCE
	$(call content_sum,$< constraints/fae_slice.func.sdc flow/common/platform.tcl flow/common/scan_swap.tcl flow/fae_slice/floorplan.tcl,$(THREADS))
$(SLICE_PNR)/2_place.sha256: $(SLICE_PNR)/1_floorplan.sha256 FORCE
	$(call content_sum,$< flow/common/scan_stitch.tcl flow/common/gate_checks.tcl flow/fae_slice/place.tcl,)
$(SLICE_PNR)/3_cts.sha256: $(SLICE_PNR)/2_place.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/cts.tcl,)
$(SLICE_PNR)/5_route.sha256: $(SLICE_PNR)/3_cts.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/route.tcl,)
$(SLICE_PNR)/views.sha256: $(SLICE_PNR)/5_route.sha256 FORCE
	$(call content_sum,$< flow/fae_slice/finish.tcl,$(SLICE_CORNERS))

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_PNR)/1_floorplan.sha256 $(PLATFORM_DIR).done
	$(call layout_stage,fae_slice,floorplan)
$(SLICE_PNR)/2_place.odb $(SLICE_PNR)/2_place.def $(SLICE_PNR)/2_place.v &: $(SLICE_PNR)/2_place.sha256 $(SLICE_PNR)/1_floorplan.odb
	$(call layout_stage,fae_slice,place)
	$(call no_unmatched_constraints,$(SLICE_PNR)/floorplan.out $(SLICE_PNR)/place.out)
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
ENGINE_SETUP := flow/fae_engine/setup.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

.PHONY: floorplan-engine place-engine cts-engine route-engine final-engine gds-engine
floorplan-engine: $(ENGINE_PNR)/1_floorplan.odb
place-engine: $(ENGINE_PNR)/2_place.odb
cts-engine: $(ENGINE_PNR)/3_cts.odb
route-engine: $(ENGINE_PNR)/4_route.odb
final-engine: $(ENGINE_PNR)/final.odb
gds-engine: $(ENGINE_PNR)/final.gds

$(ENGINE_PNR)/1_floorplan.sha256: $(ENGINE_SYNTH)/synth.v $(SLICE_VIEWS) FORCE
	$(call content_sum,$< $(SLICE_VIEWS) constraints/fae_engine.func.sdc $(ENGINE_SETUP) flow/fae_engine/floorplan.tcl flow/fae_engine/power_grid.tcl,$(THREADS))
$(ENGINE_PNR)/2_place.sha256: $(ENGINE_PNR)/1_floorplan.sha256 FORCE
	$(call content_sum,$< flow/common/gate_checks.tcl flow/fae_engine/place.tcl,)
$(ENGINE_PNR)/3_cts.sha256: $(ENGINE_PNR)/2_place.sha256 FORCE
	$(call content_sum,$< flow/fae_engine/cts.tcl,)
$(ENGINE_PNR)/4_route.sha256: $(ENGINE_PNR)/3_cts.sha256 FORCE
	$(call content_sum,$< flow/fae_engine/route.tcl,)
$(ENGINE_PNR)/final.sha256: $(ENGINE_PNR)/4_route.sha256 FORCE
	$(call content_sum,$< flow/fae_engine/finish.tcl,)

$(ENGINE_PNR)/1_floorplan.odb: $(ENGINE_PNR)/1_floorplan.sha256 $(PLATFORM_DIR).done
	$(call layout_stage,fae_engine,floorplan,$(ENGINE_SLICE_VIEWS))
$(ENGINE_PNR)/2_place.odb $(ENGINE_PNR)/2_place.def $(ENGINE_PNR)/2_place.v &: $(ENGINE_PNR)/2_place.sha256 $(ENGINE_PNR)/1_floorplan.odb
	$(call layout_stage,fae_engine,place,$(ENGINE_SLICE_VIEWS))
	$(call no_unmatched_constraints,$(ENGINE_PNR)/floorplan.out $(ENGINE_PNR)/place.out)
$(ENGINE_PNR)/3_cts.odb: $(ENGINE_PNR)/3_cts.sha256 $(ENGINE_PNR)/2_place.odb
	$(call layout_stage,fae_engine,cts,$(ENGINE_SLICE_VIEWS))
$(ENGINE_PNR)/4_route.odb: $(ENGINE_PNR)/4_route.sha256 $(ENGINE_PNR)/3_cts.odb
	$(call layout_stage,fae_engine,route,$(ENGINE_SLICE_VIEWS))
$(ENGINE_PNR)/final.odb $(ENGINE_PNR)/final.def &: $(ENGINE_PNR)/final.sha256 $(ENGINE_PNR)/4_route.odb
	$(call layout_stage,fae_engine,finish,$(ENGINE_SLICE_VIEWS))

# GDS of the engine, with the routed slices and the cells merged in.
ENGINE_STREAM_LEFS = $(CELL_LEFS_ALL) $(call macro_lefs,$(ENGINE_MACROS)) $(SLICE_PNR)/fae_slice.lef
$(ENGINE_PNR)/final.gds: $(ENGINE_PNR)/final.def $(SLICE_PNR)/5_route.gds flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(ENGINE_STREAM_LEFS) --gds $(CELL_GDS_ALL) $(SLICE_PNR)/5_route.gds --out $@ > $(ENGINE_PNR)/stream.log 2>&1 \
	    || { tail -n 5 $(ENGINE_PNR)/stream.log; exit 1; }
	@tail -n 1 $(ENGINE_PNR)/stream.log
