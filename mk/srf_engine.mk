srf_engine_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
srf_engine_build := build/srf_engine
srf_engine_stage := flow/common/stage.sh
srf_engine_threads := 4
SRF_ENGINE_RTL ?= $(sort $(wildcard rtl/srf_*.sv))
SRF_ENGINE_TILE_LEF ?= build/force_tile/force_tile.lef
SRF_ENGINE_TILE_LIB ?= $(firstword $(wildcard build/force_tile/force_tile_ss.lib) $(srf_engine_build)/force_tile_placeholder.lib)
SRF_ENGINE_TILE_LIB_FAST ?= $(firstword $(wildcard build/force_tile/force_tile_ff.lib) $(srf_engine_build)/force_tile_placeholder.lib)
SRF_ENGINE_TILE_GDS ?= build/force_tile/6_final.gds

# DFFHQx4 has no scan twin, and the platform resets this list, so it is given here.
srf_engine_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

srf_engine_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/srf_engine/config.mk \
	WORK_HOME=$(CURDIR)/$(srf_engine_build)/orfs \
	LOG_DIR=$(CURDIR)/$(srf_engine_build)/logs \
	NUM_CORES=$(srf_engine_threads) \
	SRF_ENGINE_RTL="$(abspath $(SRF_ENGINE_RTL))" \
	SRF_ENGINE_TILE_LEF=$(abspath $(SRF_ENGINE_TILE_LEF)) \
	SRF_ENGINE_TILE_LIB=$(abspath $(SRF_ENGINE_TILE_LIB)) \
	DONT_USE_CELLS="$(srf_engine_dont_use)"
srf_engine_results := $(CURDIR)/$(srf_engine_build)/orfs/results/asap7/srf_engine/base
srf_engine_reports := $(CURDIR)/$(srf_engine_build)/orfs/reports/asap7/srf_engine/base

# openroad on a given number of threads; detailed routing gets more than the other steps
srf_engine_openroad_at = SRF_ENGINE_BUILD=$(srf_engine_build) SRF_ENGINE_TILE_LEF=$(SRF_ENGINE_TILE_LEF) \
	SRF_ENGINE_TILE_LIB=$(SRF_ENGINE_TILE_LIB) SRF_ENGINE_TILE_LIB_FAST=$(SRF_ENGINE_TILE_LIB_FAST) \
	FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_splash -threads $(1)
srf_engine_openroad = $(call srf_engine_openroad_at,$(srf_engine_threads))
srf_engine_route_threads := 12
# the top's sign-off runs alone once the layout is done; at four jobs it took over two hours
srf_engine_signoff_jobs := 8
srf_engine_gui = SRF_ENGINE_BUILD=$(srf_engine_build) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -gui
# the clock window that the tile's flow writes beside each of its views, which the tree balances against
srf_engine_tile_windows = $(wildcard $(basename $(SRF_ENGINE_TILE_LIB)).clock $(basename $(SRF_ENGINE_TILE_LIB_FAST)).clock)
srf_engine_late = flow/srf_engine/corners.tcl $(SRF_ENGINE_TILE_LIB_FAST) $(srf_engine_tile_windows)
srf_engine_common := flow/srf_engine/settings.tcl constraints/srf_engine.func.sdc $(SRF_ENGINE_TILE_LEF) $(SRF_ENGINE_TILE_LIB)

# output, script, further inputs, threads if not the usual
define srf_engine_step
	@$(srf_engine_stage) $(srf_engine_build)/$(1) $(srf_engine_common) $(2) $(3) -- \
		sh -c '$(call srf_engine_openroad_at,$(or $(4),$(srf_engine_threads))) $(2) > $(srf_engine_build)/logs/$(basename $(1)).log 2>&1 || { tail -20 $(srf_engine_build)/logs/$(basename $(1)).log; exit 1; }'
endef

.PHONY: srf_engine-synth srf_engine-yosys srf_engine-floorplan srf_engine-place srf_engine-placed srf_engine-check \
	srf_engine-cts srf_engine-global-route srf_engine-route srf_engine-final srf_engine-signoff

# placeholder view of the tile until the tile flow writes its own Liberty
$(srf_engine_build)/force_tile_placeholder.lib: $(SRF_ENGINE_TILE_LEF) flow/srf_engine/tile_placeholder_lib.tcl
	@mkdir -p $(@D)
	tclsh flow/srf_engine/tile_placeholder_lib.tcl $< $@

srf_engine-synth: $(SRF_ENGINE_TILE_LIB)
	@test -n "$(SRF_ENGINE_RTL)" || { echo "srf_engine-synth: no RTL found" >&2; exit 1; }
	@mkdir -p $(srf_engine_build)/logs
	@$(srf_engine_stage) $(srf_engine_build)/1_synth.v $(SRF_ENGINE_RTL) flow/srf_engine/config.mk \
		constraints/srf_engine.func.sdc $(SRF_ENGINE_TILE_LEF) $(SRF_ENGINE_TILE_LIB) -- \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) srf_engine-yosys

srf_engine-yosys:
	$(srf_engine_orfs) clean_synth
	$(srf_engine_orfs) $(srf_engine_results)/1_2_yosys.v
	cp $(srf_engine_results)/1_2_yosys.v $(srf_engine_build)/1_synth.v
	cp $(srf_engine_reports)/synth_stat.txt $(srf_engine_build)/1_synth_stat.txt

srf_engine-floorplan: srf_engine-synth
	@mkdir -p $(srf_engine_build)/logs
	$(call srf_engine_step,2_1_floorplan.odb,flow/srf_engine/floorplan.tcl,$(srf_engine_build)/1_synth.v)
	$(call srf_engine_step,2_2_pins.odb,flow/srf_engine/pins.tcl,$(srf_engine_build)/2_1_floorplan.odb)
	$(call srf_engine_step,2_3_macros.odb,flow/srf_engine/macros.tcl,$(srf_engine_build)/2_2_pins.odb)
	$(call srf_engine_step,2_4_pdn.odb,flow/srf_engine/pdn.tcl,$(srf_engine_build)/2_3_macros.odb)
	$(call srf_engine_step,power_sources.toml,flow/srf_engine/power_sources.tcl,$(srf_engine_build)/2_4_pdn.odb)
	$(call srf_engine_step,2_5_scan.odb,flow/srf_engine/scan_swap.tcl,$(srf_engine_build)/2_4_pdn.odb flow/common/scan_swap.tcl)

srf_engine-place: srf_engine-floorplan
	$(call srf_engine_step,3_1_global.odb,flow/srf_engine/global_place.tcl,$(srf_engine_build)/2_5_scan.odb)
	$(call srf_engine_step,3_2_stitch.odb,flow/srf_engine/scan_stitch.tcl,$(srf_engine_build)/3_1_global.odb flow/common/scan_stitch.tcl)
	$(call srf_engine_step,3_3_repair.odb,flow/srf_engine/repair.tcl,$(srf_engine_build)/3_2_stitch.odb)
	$(call srf_engine_step,3_place.odb,flow/srf_engine/detail_place.tcl,$(srf_engine_build)/3_3_repair.odb)
	@$(srf_engine_stage) $(srf_engine_build)/3_place_layout.png $(srf_engine_build)/3_place.odb flow/srf_engine/image.tcl -- \
		sh -c '$(srf_engine_gui) flow/srf_engine/image.tcl < /dev/null > $(srf_engine_build)/logs/3_place_layout.log 2>&1'

srf_engine-check: srf_engine-place
ifeq ($(SRF_ENGINE_BAD),1)
	@mkdir -p $(srf_engine_build)/logs/bad
	$(call srf_engine_step,bad/3_place.odb,tests/cases/srf_engine_bad_place.tcl,$(srf_engine_build)/3_place.odb)
	CHECK_DATABASE=$(srf_engine_build)/bad/3_place.odb CHECK_REPORT=$(srf_engine_build)/bad/3_place_check.txt \
		$(srf_engine_openroad) flow/srf_engine/check_floorplan.tcl
else
	$(call srf_engine_step,3_place_check.txt,flow/srf_engine/check_floorplan.tcl,$(srf_engine_build)/3_place.odb)
endif

srf_engine-placed: srf_engine-place srf_engine-check

srf_engine-cts: srf_engine-placed
	$(call srf_engine_step,4_1_tree.odb,flow/srf_engine/clock_tree.tcl,$(srf_engine_build)/3_place.odb flow/srf_engine/clock_latency.tcl flow/srf_engine/clock_edit.tcl $(srf_engine_late))
	$(call srf_engine_step,4_cts.odb,flow/srf_engine/clock_repair.tcl,$(srf_engine_build)/4_1_tree.odb flow/srf_engine/clock_latency.tcl $(srf_engine_late))

srf_engine-global-route: srf_engine-cts
	$(call srf_engine_step,5_1_global_route.odb,flow/srf_engine/global_route.tcl,$(srf_engine_build)/4_cts.odb flow/srf_engine/clock_latency.tcl \
		flow/srf_engine/clock_edit.tcl flow/srf_engine/clock_balance.tcl $(srf_engine_late))

srf_engine-route: srf_engine-global-route
	$(call srf_engine_step,5_route.odb,flow/srf_engine/detail_route.tcl,$(srf_engine_build)/5_1_global_route.odb $(srf_engine_late),$(srf_engine_route_threads))
	$(call srf_engine_step,5_route_rc.spef,flow/srf_engine/extract.tcl,$(srf_engine_build)/5_route.odb $(srf_engine_late),$(srf_engine_route_threads))
	$(call srf_engine_step,5_2_eco.odb,flow/srf_engine/eco.tcl,$(srf_engine_build)/5_route.odb $(srf_engine_build)/5_route_rc.spef flow/common/flop_swap.tcl \
		flow/srf_engine/clock_latency.tcl flow/srf_engine/clock_level.tcl constraints/srf_engine.shift.sdc $(srf_engine_late),$(srf_engine_route_threads))

srf_engine-final: srf_engine-route
	$(call srf_engine_step,6_final.spef,flow/srf_engine/final.tcl,$(srf_engine_build)/5_2_eco.odb flow/srf_engine/clock_latency.tcl \
		constraints/srf_engine.shift.sdc $(srf_engine_late))
	@$(srf_engine_stage) $(srf_engine_build)/6_final_layout.png $(srf_engine_build)/6_final.odb flow/srf_engine/image.tcl -- \
		sh -c 'IMAGE_STAGE=6_final $(srf_engine_gui) flow/srf_engine/image.tcl < /dev/null > $(srf_engine_build)/logs/6_final_layout.log 2>&1'
	$(call srf_engine_step,power_check.txt,flow/srf_engine/power_check.tcl,$(srf_engine_build)/power_sources.toml signoff/srf_engine.toml)
	@$(srf_engine_stage) $(srf_engine_build)/6_final.gds $(srf_engine_build)/6_final.def $(SRF_ENGINE_TILE_GDS) $(SRF_ENGINE_TILE_LEF) \
		flow/srf_engine/gds.sh flow/common/def_wire_ends.py -- \
		sh -c 'flow/srf_engine/gds.sh $(srf_engine_build) $(SRF_ENGINE_TILE_LEF) $(SRF_ENGINE_TILE_GDS) > $(srf_engine_build)/logs/6_final_gds.log 2>&1 || { tail -20 $(srf_engine_build)/logs/6_final_gds.log; exit 1; }'

srf_engine-signoff: srf_engine-final
	$(SIGNOFF) run signoff/srf_engine.toml -j $(srf_engine_signoff_jobs) $(SIGNOFF_RECORD)

.DEFAULT_GOAL := $(srf_engine_default_goal)
