# Evaluator tile flow

include flow/tile/rtl.mk

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
TILE_BUILD ?= build/tile
TILE_VT ?= LVT RVT

# floorplan
TILE_UTILIZATION ?= 0.52
TILE_CORE_MARGIN ?= 1.08
TILE_M5_PITCH ?= 5.4
TILE_M6_PITCH ?= 5.4

# placement and repair
TILE_PLACE_DENSITY ?= 0.62
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 5

# routing
TILE_ROUTE_MAX_WNS ?= -30
TILE_ROUTE_ITERATIONS ?= 64

TILE_PYTHON = $(or $(PYTHON_EXE),python3)
TILE_RUN = flow/common/run_stage.sh -d $(TILE_BUILD)
TILE_OPENROAD = openroad -exit -no_init -threads $(THREADS)
TILE_COMMON = flow/common/setup.tcl flow/common/scan.tcl
TILE_SDC = flow/tile/sle_tile.sdc
TILE_VT_TAGS = $(patsubst %VT,%,$(TILE_VT))
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(TILE_VT_TAGS),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_GDS = $(foreach tag,$(TILE_VT_TAGS),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TILE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

TILE_TARGETS = tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-views-sdc tile-early-views
$(TILE_TARGETS): export ASAP7_USE_VT = $(TILE_VT)
$(TILE_TARGETS): export TILE_BUILD_DIR = $(abspath $(TILE_BUILD))
export TILE_UTILIZATION TILE_CORE_MARGIN TILE_M5_PITCH TILE_M6_PITCH TILE_PLACE_DENSITY TILE_SETUP_MARGIN TILE_HOLD_MARGIN
export TILE_ROUTE_MAX_WNS TILE_ROUTE_ITERATIONS

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/tile/config.mk) PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(abspath $(TILE_BUILD))/orfs RESULTS_DIR=$(abspath $(TILE_BUILD)) \
	LOG_DIR=$(abspath $(TILE_BUILD))/logs/orfs REPORTS_DIR=$(abspath $(TILE_BUILD))/reports/orfs \
	OBJECTS_DIR=$(abspath $(TILE_BUILD))/orfs/objects \
	DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" NUM_CORES=$(THREADS)

.PHONY: $(TILE_TARGETS)

tile: tile-views

tile-synth:
	@$(TILE_RUN) -n synth -i "flow/tile/config.mk flow/tile/rtl.mk $(TILE_SDC) $(TILE_RTL_FILES)" \
		-s "$(TILE_VT) $(TILE_SYNTH_DONT_USE)" -o "$(TILE_BUILD)/1_synth.odb $(TILE_BUILD)/1_2_yosys.v" \
		-- sh -c '$(TILE_ORFS) clean_synth && $(TILE_ORFS) synth'

tile-floorplan: tile-synth
	@$(TILE_RUN) -n floorplan \
		-i "$(TILE_BUILD)/1_synth.odb flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT) $(TILE_UTILIZATION) $(TILE_CORE_MARGIN) $(TILE_M5_PITCH) $(TILE_M6_PITCH)" -o "$(TILE_BUILD)/2_floorplan.odb" \
		-- $(TILE_OPENROAD) flow/tile/floorplan.tcl

tile-place: tile-floorplan
	@$(TILE_RUN) -n place \
		-i "$(TILE_BUILD)/2_floorplan.odb flow/tile/place.tcl $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT) $(TILE_PLACE_DENSITY) $(TILE_SETUP_MARGIN)" -o "$(TILE_BUILD)/3_place.odb" \
		-- $(TILE_OPENROAD) flow/tile/place.tcl

tile-cts: tile-place
	@$(TILE_RUN) -n cts \
		-i "$(TILE_BUILD)/3_place.odb flow/tile/cts.tcl $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)" -o "$(TILE_BUILD)/4_cts.odb" \
		-- $(TILE_OPENROAD) flow/tile/cts.tcl

tile-route: tile-cts
	@$(TILE_RUN) -n route \
		-i "$(TILE_BUILD)/4_cts.odb flow/tile/route.tcl $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_ROUTE_MAX_WNS) $(TILE_ROUTE_ITERATIONS)" \
		-o "$(TILE_BUILD)/5_route.odb" \
		-- $(TILE_OPENROAD) flow/tile/route.tcl

tile-final: tile-route
	@$(TILE_RUN) -n final \
		-i "$(TILE_BUILD)/5_route.odb flow/tile/final.tcl flow/common/stream_gds.sh flow/common/layout_image.py $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT)" -o "$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/6_final.png" \
		-- sh -c '$(TILE_OPENROAD) flow/tile/final.tcl && flow/common/stream_gds.sh sle_tile \
			$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds "$(TILE_LEFS)" "$(TILE_GDS)" && \
			$(TILE_PYTHON) flow/common/layout_image.py $(TILE_BUILD)/6_final.gds \
			$(TILE_PLATFORM)/KLayout/asap7.lyp $(TILE_BUILD)/6_final.png 480'

tile-views: tile-final
	@$(TILE_RUN) -n views \
		-i "$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/6_final.gds flow/tile/views.tcl $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT)" \
		-o "$(addprefix $(TILE_BUILD)/views/sle_tile,.lef _SS.lib _TT.lib _FF.lib .v .spef .gds)" \
		-- sh -c 'for corner in SS TT FF; do VIEW_CORNER=$$corner $(TILE_OPENROAD) flow/tile/views.tcl || exit 1; done'

# Constraint views of both modes, one session a mode
tile-views-sdc: tile-final
	@$(TILE_RUN) -n views_sdc \
		-i "$(TILE_BUILD)/6_final.odb flow/tile/views_sdc.tcl flow/tile/sle_tile.sdc flow/tile/sle_tile_shift.sdc $(TILE_COMMON)" \
		-s "$(TILE_VT)" -o "$(addprefix $(TILE_BUILD)/views/sle_tile_,func.sdc shift.sdc)" \
		-- sh -c 'for mode in func shift; do VIEW_MODE=$$mode $(TILE_OPENROAD) flow/tile/views_sdc.tcl || exit 1; done'

# Views from the placed tile, so that the engine can be synthesized and checked early
tile-early-views: tile-place
	@$(TILE_RUN) -n early_views \
		-i "$(TILE_BUILD)/3_place.odb flow/tile/early_views.tcl $(TILE_SDC) $(TILE_COMMON)" \
		-s "$(TILE_VT)" \
		-o "$(addprefix $(TILE_BUILD)/early_views/sle_tile,.lef _SS.lib _TT.lib _FF.lib)" \
		-- sh -c 'for corner in SS TT FF; do VIEW_CORNER=$$corner $(TILE_OPENROAD) flow/tile/early_views.tcl || exit 1; done'
