# ==============================================================================
# flow.mk  --  synthesis and placement targets for both levels
# ==============================================================================

PROJECT   := $(abspath .)
BUILD     := $(PROJECT)/build
TAPS      ?= 21
NUM_CORES ?= 8
CPUS      ?= 0-7

export PROJECT BUILD TAPS NUM_CORES

TILE_RTL := $(sort $(wildcard $(PROJECT)/rtl/ddc_tile*.sv))
export TILE_RTL

# ------------------------------------------------------------------------------
# Synthesis settings
# ------------------------------------------------------------------------------

# The platform sets this list itself, so it is passed on ORFS's command line.
# DFFHQx4 and the other flip-flops here have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*
export DONT_USE_CELLS

ORFS = MAKEFLAGS= taskset -c $(CPUS) make -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
       WORK_HOME=$(BUILD)/$(1)/orfs \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

STAGE = $(PROJECT)/flow/common/stage.sh
GDS   = $(PROJECT)/flow/common/gds.sh

OPENROAD = taskset -c $(CPUS) openroad -exit -no_init -threads $(NUM_CORES)

COMMON_TCL := $(PROJECT)/flow/common/views.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage's script is the level's own where it has one, else the common one
stage_script = $(firstword $(wildcard $(PROJECT)/flow/$(1)/$(2).tcl) $(PROJECT)/flow/common/$(2).tcl)

# $(call run_stage,LEVEL,STAGE,PREVIOUS,EXTRA INPUTS)
define run_stage
LEVEL=$(1) STAGE=$(2) PREVIOUS=$(3) $(STAGE) $(1) $(2) $(3) \
    "$(OPENROAD) $(call stage_script,$(1),$(2))" -- \
    $(call stage_script,$(1),$(2)) $(COMMON_TCL) $(PROJECT)/flow/$(1)/$(1).sdc $(4)
endef

TILE_SYNTH_INPUTS = $(TILE_RTL) $(PROJECT)/rtl/ddc_clock_gate.sv \
                    $(PROJECT)/flow/ddc_tile/config.mk

TOP_RTL := $(sort $(wildcard $(PROJECT)/rtl/ddc_*.sv))
export TOP_RTL

TOP_SYNTH_INPUTS = $(TOP_RTL) $(PROJECT)/flow/ddc_top/config.mk

.PHONY: synth floorplan place tile-synth tile-floorplan tile-place top-synth top-floorplan top-place \
        tile-abstract tile-limits ci-place tile-cts tile-route tile-gds top-cts top-global-route top-route top-gds top-abstract route

synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

tile-synth:
	@$(STAGE) ddc_tile synth - \
	    "$(call ORFS,ddc_tile) clean_synth && $(call ORFS,ddc_tile) synth && \
	     cp $(call ORFS_RESULTS,ddc_tile)/1_2_yosys.v $(BUILD)/ddc_tile/synth.v && \
	     cp $(BUILD)/ddc_tile/orfs/reports/asap7/ddc_tile/base/synth_stat.txt $(BUILD)/ddc_tile/synth_stat.txt" \
	    -- $(TILE_SYNTH_INPUTS)

tile-floorplan: tile-synth
	@$(call run_stage,ddc_tile,floorplan,synth,$(PROJECT)/flow/common/pins.tcl)
	@$(call run_stage,ddc_tile,scan,floorplan)
	@$(call run_stage,ddc_tile,taps,scan)
	@$(call run_stage,ddc_tile,pdn,taps)

tile-global-place: tile-floorplan
	@$(call run_stage,ddc_tile,global_place,pdn)
	@$(call run_stage,ddc_tile,stitch,global_place)

tile-place: tile-global-place
	@$(call run_stage,ddc_tile,detail_place,stitch)
	@$(call run_stage,ddc_tile,report,detail_place)

# Hold is repaired at the fast corner beside setup at the slow one
tile-cts: tile-place
	@$(call run_stage,ddc_tile,clone,detail_place)
	@FLOW_CORNERS="slow fast" $(call run_stage,ddc_tile,cts,clone)

tile-route: tile-cts
	@FLOW_CORNERS="slow fast" $(call run_stage,ddc_tile,global_route,cts)
	@$(call run_stage,ddc_tile,detail_route,global_route)
	@$(call run_stage,ddc_tile,final,detail_route)

tile-gds: tile-route
	@LEVEL=ddc_tile $(STAGE) ddc_tile gds final "$(GDS) ddc_tile" -- $(GDS)
	@FLOW_CORNERS="slow fast" LEVEL=ddc_tile PREVIOUS=final $(STAGE) ddc_tile report_final final \
	    "$(OPENROAD) $(PROJECT)/flow/common/report.tcl" \
	    -- $(PROJECT)/flow/common/report.tcl $(COMMON_TCL) $(PROJECT)/flow/ddc_tile/ddc_tile.sdc

ABSTRACT_TCL = $(PROJECT)/flow/common/abstract.tcl

# The top reads the routed tile's views. TILE_VIEW=detail_place gives views
# of the placed tile, so the top can be placed before the tile is routed.
TILE_VIEW ?= final

tile-abstract: $(if $(filter final,$(TILE_VIEW)),tile-route,tile-place)
	@LEVEL=ddc_tile PREVIOUS=$(TILE_VIEW) $(STAGE) ddc_tile abstract $(TILE_VIEW) \
	    "FLOW_CORNERS=slow $(OPENROAD) $(ABSTRACT_TCL) && \
	     FLOW_CORNERS=typical $(OPENROAD) $(ABSTRACT_TCL) && \
	     FLOW_CORNERS=fast $(OPENROAD) $(ABSTRACT_TCL)" \
	    -- $(ABSTRACT_TCL) $(COMMON_TCL) $(PROJECT)/flow/ddc_tile/ddc_tile.sdc

# The tile's views as sign-off and the top's sign-off read them, with the
# input transition limit that the timing model leaves out (scripts/tile_limits.py).
# They are copies of the stage's views, made again each time, so the top's
# stage keys follow the timing model alone.
tile-limits: tile-abstract
	@for corner in slow typical fast; do \
	    python3 $(PROJECT)/scripts/tile_limits.py $(BUILD)/ddc_tile/ddc_tile_$$corner.lib \
	        $(BUILD)/ddc_tile/ddc_tile_$${corner}_limited.lib || exit 1; \
	done

# The LEF is written with every used layer obstructed, then opened over the
# monitor keep-out (flow/ddc_top/keepout_lef.py); the first is kept as
# ddc_top_bloated.lef for the check's bad case
KEEPOUT_LEF = $(PROJECT)/flow/ddc_top/keepout_lef.py

top-abstract: top-gds
	@LEVEL=ddc_top PREVIOUS=final $(STAGE) ddc_top abstract final \
	    "FLOW_CORNERS=slow $(OPENROAD) $(ABSTRACT_TCL) && \
	     FLOW_CORNERS=typical $(OPENROAD) $(ABSTRACT_TCL) && \
	     FLOW_CORNERS=fast $(OPENROAD) $(ABSTRACT_TCL) && \
	     cp $(BUILD)/ddc_top/ddc_top.lef $(BUILD)/ddc_top/ddc_top_bloated.lef && \
	     taskset -c $(CPUS) openroad -python -exit $(KEEPOUT_LEF) $(BUILD)/ddc_top/final.odb $(BUILD)/ddc_top/ddc_top.lef" \
	    -- $(ABSTRACT_TCL) $(COMMON_TCL) $(PROJECT)/flow/ddc_top/ddc_top.sdc $(BUILD)/ddc_tile/abstract.key $(KEEPOUT_LEF)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels
VIEWS := $(BUILD)/views

.PHONY: views
views: tile-gds tile-abstract tile-limits top-abstract
	@for level in ddc_tile ddc_top; do \
	    mkdir -p $(VIEWS)/$$level && \
	    cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/$$level.lef \
	       $(BUILD)/$$level/final.v $(VIEWS)/$$level/ || exit 1; \
	    for corner in slow typical fast; do \
	        python3 $(PROJECT)/scripts/tile_limits.py $(BUILD)/$$level/$${level}_$$corner.lib \
	            $(VIEWS)/$$level/$${level}_$$corner.lib || exit 1; \
	    done; \
	    for corner in SS TT FF; do \
	        cp $(BUILD)/$$level/final.spef $(VIEWS)/$$level/$${level}_$$corner.spef || exit 1; \
	    done; \
	    for mode in func shift; do \
	        LEVEL=$$level PREVIOUS=final SDC_MODE=$$mode VIEW_SDC=$(VIEWS)/$$level/$${level}_$$mode.sdc \
	            $(OPENROAD) $(PROJECT)/flow/common/mode_sdc.tcl > $(VIEWS)/$$level/$${level}_$$mode.sdc.log 2>&1 || exit 1; \
	    done; \
	done
	@printf '%s\n' "The kit has one set of extraction rules, so each level's SS, TT and FF" \
	    "SPEF are the same extraction of its final database under three names." > $(VIEWS)/README
	@echo "Views in $(VIEWS)"

# Continuous integration stops at global placement of the tile, and fails on
# an unconstrained endpoint, an SDC name that matches nothing, a loose macro
# or an unconnected supply pin
ci-place: tile-global-place
	@REPORT_STRICT=1 LEVEL=ddc_tile PREVIOUS=stitch $(STAGE) ddc_tile report_global stitch \
	    "$(OPENROAD) $(PROJECT)/flow/common/report.tcl && \
	     ! grep -E 'WARNING STA-[0-9]+.* not found' $(BUILD)/ddc_tile/logs/report_global.log" \
	    -- $(PROJECT)/flow/common/report.tcl $(COMMON_TCL) $(PROJECT)/flow/ddc_tile/ddc_tile.sdc

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The black-boxed tile keeps the elaborated parameters of its RTL, which no
# netlist reader takes, so they are stripped from the tile instances
top-synth:
	@$(STAGE) ddc_top synth - \
	    "$(call ORFS,ddc_top) clean_synth && $(call ORFS,ddc_top) $(call ORFS_RESULTS,ddc_top)/1_2_yosys.v && \
	     perl -0pe 's/\bddc_tile #\(.*?\n  \) /ddc_tile /gs' $(call ORFS_RESULTS,ddc_top)/1_2_yosys.v > $(BUILD)/ddc_top/synth.v && \
	     cp $(BUILD)/ddc_top/orfs/reports/asap7/ddc_top/base/synth_stat.txt $(BUILD)/ddc_top/synth_stat.txt" \
	    -- $(TOP_SYNTH_INPUTS)

top-floorplan: top-synth tile-abstract tile-limits
	@$(call run_stage,ddc_top,floorplan,synth,$(BUILD)/ddc_tile/abstract.key)
	@$(call run_stage,ddc_top,scan,floorplan)
	@$(call run_stage,ddc_top,taps,scan)
	@$(call run_stage,ddc_top,pdn,taps)
	@$(call run_stage,ddc_top,pins,pdn,$(PROJECT)/flow/common/pins.tcl)

top-place: top-floorplan
	@$(call run_stage,ddc_top,global_place,pins,$(PROJECT)/flow/ddc_top/strips.tcl)
	@$(call run_stage,ddc_top,stitch,global_place)
	@$(call run_stage,ddc_top,detail_place,stitch)
	@$(call run_stage,ddc_top,report,detail_place)

ECO_TCL    = $(PROJECT)/flow/common/eco.tcl
ECO_INPUTS = $(ECO_TCL) $(COMMON_TCL) $(PROJECT)/flow/ddc_top/ddc_top.sdc $(PROJECT)/flow/ddc_top/hold.tcl \
             $(PROJECT)/flow/ddc_top/long_nets.tcl

top-cts: top-place
	@$(call run_stage,ddc_top,clone,detail_place)
	@FLOW_CORNERS="slow fast" $(call run_stage,ddc_top,cts,clone,$(PROJECT)/flow/ddc_top/hold.tcl $(PROJECT)/flow/ddc_top/strips.tcl)

ECO_ROUTE = $(OPENROAD) $(ECO_TCL)

# The last timing fixes are one ECO on the routed top, in the flow's own mode:
# func clocks with scan_enable free, so that its hold repair also covers the
# shift paths. It loads all three corners, since sign-off judges hold at
# each and clock slew at TT, repairs hold and setup and moves the drivers
# of clock nets over the clock slew target, routes the edited nets in a
# session of its own and keeps every other wire. TOP_ECO=0 makes the final
# database from the routed one instead.
TOP_ECO ?= 1
TOP_ROUTED = $(if $(filter 1,$(TOP_ECO)),eco,detail_route)

# Global routing alone, so that a run can be judged before detailed routing
top-global-route: top-cts
	@FLOW_CORNERS="slow fast" $(call run_stage,ddc_top,global_route,cts,$(PROJECT)/flow/ddc_top/hold.tcl $(PROJECT)/flow/ddc_top/strips.tcl $(PROJECT)/flow/ddc_top/long_nets.tcl)

top-route: top-global-route
	@$(call run_stage,ddc_top,detail_route,global_route)
	@if [ "$(TOP_ECO)" = 1 ]; then \
	    ECO_MODE=flow FLOW_CORNERS="slow typical fast" LEVEL=ddc_top STAGE=eco PREVIOUS=detail_route \
	    $(STAGE) ddc_top eco detail_route "$(ECO_ROUTE)" -- $(ECO_INPUTS); fi
	@$(call run_stage,ddc_top,final,$(TOP_ROUTED))

top-gds: top-route tile-gds
	@LEVEL=ddc_top $(STAGE) ddc_top gds final "$(GDS) ddc_top" -- $(GDS) $(BUILD)/ddc_tile/gds.key
	@FLOW_CORNERS="slow fast" LEVEL=ddc_top PREVIOUS=final $(STAGE) ddc_top report_final final \
	    "$(OPENROAD) $(PROJECT)/flow/common/report.tcl" \
	    -- $(PROJECT)/flow/common/report.tcl $(COMMON_TCL) $(PROJECT)/flow/ddc_top/ddc_top.sdc

route: tile-gds tile-limits top-gds
