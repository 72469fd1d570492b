# Engine top flow

ENGINE_BUILD ?= build/engine
ENGINE_VT ?= LVT RVT
ENGINE_TILE_VIEWS ?= build/tile/views
ENGINE_SDC = flow/engine/sle_engine.sdc flow/engine/sle_engine_shift.sdc

# placement and repair
ENGINE_PLACE_DENSITY ?= 0.35
ENGINE_SETUP_MARGIN ?= 10
ENGINE_HOLD_MARGIN ?= 10
ENGINE_HOLD_SETUP_MARGIN ?= 50
# How far the tile clock pins are aimed ahead of the spine registers less the
# tile's flat insertion delay, in ps at SS on the placement's wires. Routing
# moved the copies a further 8 ps ahead, and the ECO rounds can only delay a
# copy (by threshold swaps in its branch), so the aim is early; at FF the
# copies came 25 ps later against the spine than at SS.
ENGINE_TILE_LEAD ?= 10
# ECO on extracted wires: slew margin in percent of each limit, and the clock
# pin slew at SS above which a clock net is split (sign-off's limit, 60 ps at
# the typical corner, reads about 63 ps at SS on this tree)
ENGINE_SLEW_MARGIN ?= 10
ENGINE_CLOCK_SLEW ?= 55
# Hold at FF, in ps on the flow's extraction, under which the swap stage swaps
# a path's LVT data cells to RVT. Sign-off read the closing round's layout of
# commit 643cfe2 2.7 ps worse than the flow (-4.4 ps against -1.7 ps).
ENGINE_SWAP_HOLD_MARGIN ?= 5

# routing
ENGINE_ROUTE_MAX_WNS ?= -30
ENGINE_ROUTE_ITERATIONS ?= 20

# RTL as the design file lists it, or every file under rtl/ until it exists.
# The tile's own files stay out, because slang turns its generate constants into
# parameters that the tile's Liberty cell lacks.
ENGINE_DESIGN = designs/sle_engine.json
ENGINE_ALL_RTL = $(if $(wildcard $(ENGINE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ENGINE_DESIGN)"))["files"]))'),rtl/sle_pkg.sv $(filter-out rtl/sle_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ENGINE_RTL_FILES ?= $(filter-out $(filter-out rtl/sle_pkg.sv rtl/sle_clock_gate.sv,$(TILE_RTL_FILES)),$(ENGINE_ALL_RTL))

ENGINE_RUN = flow/common/run_stage.sh -d $(ENGINE_BUILD)
# The layout stages run on 12 of the 15 cores, pinned so that they repeat exactly;
# the tile's sign-off and the own checks share the other three
ENGINE_THREADS ?= 12
ENGINE_OPENROAD = env ASAP7_USE_VT="$(ENGINE_VT)" openroad -exit -no_init -threads $(ENGINE_THREADS)
ENGINE_COMMON = flow/common/setup.tcl flow/common/scan.tcl flow/engine/setup.tcl $(ENGINE_SDC)
ENGINE_TILE_FILES = $(ENGINE_TILE_VIEWS)/sle_tile.lef $(ENGINE_TILE_VIEWS)/sle_tile_SS.lib $(ENGINE_TILE_VIEWS)/sle_tile_FF.lib
ENGINE_PLATFORM = $(FLOW_HOME)/platforms/asap7
ENGINE_VT_TAGS = $(patsubst %VT,%,$(ENGINE_VT))
ENGINE_LEFS = $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(ENGINE_VT_TAGS),$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(ENGINE_PLATFORM)/lef/fakeram7_128x64.lef $(abspath $(ENGINE_TILE_VIEWS))/sle_tile.lef
ENGINE_GDS = $(foreach tag,$(ENGINE_VT_TAGS),$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	$(wildcard $(dir $(abspath $(ENGINE_TILE_VIEWS)))6_final.gds)
ENGINE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

export ENGINE_BUILD_DIR = $(abspath $(ENGINE_BUILD))
export ENGINE_TILE_LEF = $(abspath $(ENGINE_TILE_VIEWS))/sle_tile.lef
export ENGINE_TILE_LIB_SS = $(abspath $(ENGINE_TILE_VIEWS))/sle_tile_SS.lib
export ENGINE_TILE_LIB_FF = $(abspath $(ENGINE_TILE_VIEWS))/sle_tile_FF.lib
export ENGINE_TILE_GDS = $(abspath $(dir $(ENGINE_TILE_VIEWS)))/6_final.gds
export ENGINE_PLACE_DENSITY ENGINE_SETUP_MARGIN ENGINE_HOLD_MARGIN ENGINE_HOLD_SETUP_MARGIN ENGINE_TILE_LEAD ENGINE_ROUTE_MAX_WNS ENGINE_ROUTE_ITERATIONS
export ENGINE_SLEW_MARGIN ENGINE_CLOCK_SLEW ENGINE_SWAP_HOLD_MARGIN

ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/engine/config.mk) \
	WORK_HOME=$(abspath $(ENGINE_BUILD))/orfs RESULTS_DIR=$(abspath $(ENGINE_BUILD))/orfs/results \
	LOG_DIR=$(abspath $(ENGINE_BUILD))/logs/orfs REPORTS_DIR=$(abspath $(ENGINE_BUILD))/reports/orfs \
	OBJECTS_DIR=$(abspath $(ENGINE_BUILD))/orfs/objects \
	TILE_VIEWS=$(abspath $(ENGINE_TILE_VIEWS)) ASAP7_USE_VT="$(ENGINE_VT)" \
	ENGINE_RTL_FILES="$(abspath $(ENGINE_RTL_FILES))" \
	DONT_USE_CELLS="$(ENGINE_SYNTH_DONT_USE)" NUM_CORES=$(THREADS)

.PHONY: engine engine-synth engine-floorplan engine-place engine-insertion engine-cts engine-route engine-eco engine-eco2 engine-eco3 engine-swap engine-final engine-views engine-early engine-sources engine-image engine-module-sizes

engine: engine-final

# The engine reads the tile's views, so the tile's stages come first. CI
# gives the placed tile's early views instead, and builds them itself.
ifeq ($(ENGINE_TILE_VIEWS),$(TILE_BUILD)/views)
engine-synth engine-insertion: tile-views
endif

engine-synth:
	@$(ENGINE_RUN) -n synth \
		-i "flow/engine/config.mk flow/engine/synth_keep.tcl flow/engine/sle_engine.sdc $(ENGINE_RTL_FILES) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_SYNTH_DONT_USE)" -o "$(ENGINE_BUILD)/1_synth.v" \
		-- sh -c '$(ENGINE_ORFS) clean_synth && $(ENGINE_ORFS) $(abspath $(ENGINE_BUILD))/orfs/results/1_2_yosys.v && cp $(ENGINE_BUILD)/orfs/results/1_2_yosys.v $(ENGINE_BUILD)/1_synth.v'

engine-floorplan: engine-synth
	@$(ENGINE_RUN) -n floorplan \
		-i "$(ENGINE_BUILD)/1_synth.v flow/engine/floorplan.tcl flow/engine/pins.tcl flow/engine/pdn.tcl flow/engine/grid_clear.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT)" -o "$(ENGINE_BUILD)/2_floorplan.odb $(ENGINE_BUILD)/2_bumps.csv" \
		-- $(ENGINE_OPENROAD) flow/engine/floorplan.tcl

engine-place: engine-floorplan
	@$(ENGINE_RUN) -n place \
		-i "$(ENGINE_BUILD)/2_floorplan.odb flow/engine/place.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_PLACE_DENSITY) $(ENGINE_SETUP_MARGIN)" -o "$(ENGINE_BUILD)/3_place.odb" \
		-- $(ENGINE_OPENROAD) flow/engine/place.tcl

# The tile's clock insertion delay at SS and FF, measured flat on its final
# netlist and extracted wires, one sta session a corner
engine-insertion:
	@$(ENGINE_RUN) -n insertion \
		-i "flow/engine/tile_insertion.tcl $(ENGINE_TILE_VIEWS)/sle_tile.v $(ENGINE_TILE_VIEWS)/sle_tile.spef" \
		-o "$(ENGINE_BUILD)/tile_insertion.txt" \
		-- sh -c 'rm -f $(ENGINE_BUILD)/tile_insertion.txt && for corner in SS FF; do \
			INSERTION_CORNER=$$corner INSERTION_NETLIST=$(ENGINE_TILE_VIEWS)/sle_tile.v INSERTION_SPEF=$(ENGINE_TILE_VIEWS)/sle_tile.spef \
			INSERTION_OUT=$(ENGINE_BUILD)/tile_insertion.txt sta -no_init -no_splash -exit -threads 2 flow/engine/tile_insertion.tcl || exit 1; done'

engine-cts: engine-place engine-insertion
	@$(ENGINE_RUN) -n cts \
		-i "$(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/tile_insertion.txt flow/engine/cts.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_TILE_LEAD)" -o "$(ENGINE_BUILD)/4_cts.odb" \
		-- $(ENGINE_OPENROAD) flow/engine/cts.tcl

engine-route: engine-cts
	@$(ENGINE_RUN) -n route \
		-i "$(ENGINE_BUILD)/4_cts.odb flow/engine/route.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_ROUTE_MAX_WNS) $(ENGINE_ROUTE_ITERATIONS) $(ENGINE_SLEW_MARGIN)" \
		-o "$(ENGINE_BUILD)/5_route.odb" \
		-- $(ENGINE_OPENROAD) flow/engine/route.tcl

# Timing ECO rounds on a routed database, on its extracted wires: the first on
# the route, a second on the first one's layout, for what its own new cells,
# clock splits and routing changed. $(call engine_eco,NAME,IN,OUT)
define engine_eco
	@$(ENGINE_RUN) -n $(1) \
		-i "$(ENGINE_BUILD)/$(2).odb $(ENGINE_BUILD)/tile_insertion.txt flow/engine/eco.sh flow/engine/extract.tcl flow/engine/eco_common.tcl flow/engine/eco.tcl flow/engine/branch_balance.tcl flow/engine/eco_route.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_HOLD_SETUP_MARGIN) $(ENGINE_ROUTE_ITERATIONS) $(ENGINE_SLEW_MARGIN) $(ENGINE_CLOCK_SLEW)" \
		-o "$(ENGINE_BUILD)/$(3).odb" \
		-- env ASAP7_USE_VT="$(ENGINE_VT)" flow/engine/eco.sh $(ENGINE_BUILD) $(ENGINE_THREADS) $(2) $(3)
endef

engine-eco: engine-route
	$(call engine_eco,eco,5_route,5_eco)

engine-eco2: engine-eco
	$(call engine_eco,eco2,5_eco,5_eco2)

# Closing round: timing and slew repair of data cells, and late port registers
# moved to an earlier leaf of the register tree
engine-eco3: engine-eco2
	@$(ENGINE_RUN) -n eco3 \
		-i "$(ENGINE_BUILD)/5_eco2.odb flow/engine/eco.sh flow/engine/extract.tcl flow/engine/eco_common.tcl flow/engine/eco_hold.tcl flow/engine/eco_route.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN) $(ENGINE_HOLD_SETUP_MARGIN) $(ENGINE_ROUTE_ITERATIONS) $(ENGINE_SLEW_MARGIN)" \
		-o "$(ENGINE_BUILD)/5_eco3.odb" \
		-- env ASAP7_USE_VT="$(ENGINE_VT)" flow/engine/eco.sh $(ENGINE_BUILD) $(ENGINE_THREADS) 5_eco2 5_eco3 flow/engine/eco_hold.tcl

# Hold left by the closing round's reroute, mended by threshold swaps on its
# layout without routing
engine-swap: engine-eco3
	@$(ENGINE_RUN) -n swap \
		-i "$(ENGINE_BUILD)/5_eco3.odb flow/engine/eco.sh flow/engine/extract.tcl flow/engine/eco_swap.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT) $(ENGINE_SETUP_MARGIN) $(ENGINE_SWAP_HOLD_MARGIN)" \
		-o "$(ENGINE_BUILD)/5_swap.odb" \
		-- env ASAP7_USE_VT="$(ENGINE_VT)" flow/engine/eco.sh $(ENGINE_BUILD) $(ENGINE_THREADS) 5_eco3 5_swap flow/engine/eco_swap.tcl

engine-final: engine-swap
	@$(ENGINE_RUN) -n final \
		-i "$(ENGINE_BUILD)/5_swap.odb flow/engine/final.tcl flow/engine/stream_gds.sh $(ENGINE_COMMON) $(ENGINE_TILE_FILES)" \
		-s "$(ENGINE_VT)" -o "$(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.gds $(ENGINE_BUILD)/6_final.spef" \
		-- sh -c '$(ENGINE_OPENROAD) flow/engine/final.tcl && flow/engine/stream_gds.sh $(ENGINE_BUILD) "$(ENGINE_LEFS)" "$(ENGINE_GDS)"'

# Hand-off views, one OpenROAD session a corner, a mode or the abstract.
# $(call engine_view,PART,OUTPUTS,EXTRA_INPUTS)
ENGINE_VIEWS = $(ENGINE_BUILD)/views
ENGINE_BUMP_CHECK ?= fail
export ENGINE_TILE_LIB_TT = $(abspath $(ENGINE_TILE_VIEWS))/sle_tile_TT.lib
define engine_view
	@$(ENGINE_RUN) -n views_$(1) \
		-i "$(ENGINE_BUILD)/6_final.odb flow/engine/views.tcl $(ENGINE_COMMON) $(ENGINE_TILE_FILES) $(3)" \
		-s "$(ENGINE_VT) $(ENGINE_BUMP_CHECK)" -o "$(2)" \
		-- env VIEW_PART=$(1) VIEW_BUMP_CHECK=$(ENGINE_BUMP_CHECK) $(ENGINE_OPENROAD) flow/engine/views.tcl
endef

ENGINE_VIEW_PARTS = SS TT FF func evoff shift abstract
.PHONY: $(addprefix engine-views-,$(ENGINE_VIEW_PARTS))

engine-views: $(addprefix engine-views-,$(ENGINE_VIEW_PARTS))

engine-views-SS engine-views-FF: engine-views-%: engine-final
	$(call engine_view,$*,$(ENGINE_VIEWS)/sle_engine_$*.lib,$(ENGINE_BUILD)/6_final.spef)

engine-views-TT: engine-final
	$(call engine_view,TT,$(ENGINE_VIEWS)/sle_engine_TT.lib,$(ENGINE_BUILD)/6_final.spef $(ENGINE_TILE_LIB_TT))

engine-views-func engine-views-evoff engine-views-shift: engine-views-%: engine-final
	$(call engine_view,$*,$(ENGINE_VIEWS)/sle_engine_$*.sdc,$(ENGINE_BUILD)/6_final.spef)

engine-views-abstract: engine-final
	$(call engine_view,abstract,$(addprefix $(ENGINE_VIEWS)/sle_engine,.lef .v .spef .gds _bumps.rpt),$(ENGINE_BUILD)/6_final.spef $(ENGINE_BUILD)/6_final.gds $(ENGINE_BUILD)/2_bumps.csv)

# Picture of the final layout
engine-image: engine-final
	$${PYTHON_EXE:-python3} flow/engine/layout_image.py $(ENGINE_BUILD)/6_final.gds runs/engine/sle_engine.png 900

# Rewrite the IR source points and the bump table of the integration notes
# from the floorplan's bump table and M9 straps
# Size of the top by module: a synthesis of the same RTL that keeps every module
# the top instantiates, counted against the layout flow's flat netlist. Its
# netlist is for counting only and feeds no other stage.
ENGINE_MODULE_BUILD = $(ENGINE_BUILD)/module_sizes
engine-module-sizes: engine-synth
	rm -rf $(ENGINE_MODULE_BUILD)
	$(subst $(abspath $(ENGINE_BUILD)),$(abspath $(ENGINE_MODULE_BUILD)),$(ENGINE_ORFS)) \
		SYNTH_CANONICALIZE_TCL=$(abspath flow/engine/module_keep.tcl) \
		$(abspath $(ENGINE_MODULE_BUILD))/orfs/results/1_2_yosys.v
	python3 scripts/module_sizes.py $(ENGINE_MODULE_BUILD)/reports/orfs/synth_stat.txt \
		$(ENGINE_BUILD)/reports/orfs/synth_stat.txt

engine-sources: engine-floorplan
	ENGINE_ODB=$(ENGINE_BUILD)/2_floorplan.odb ENGINE_BUMPS=$(ENGINE_BUILD)/2_bumps.csv \
		$(ENGINE_OPENROAD) flow/engine/write_sources.tcl
	tclsh scripts/bump_table.tcl $(ENGINE_BUILD)/2_bumps.csv

engine-early: engine-place
	signoff run signoff/sle_engine.toml --early $(ENGINE_BUILD)/3_place.odb
