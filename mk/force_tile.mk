force_tile_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
force_tile_build := build/force_tile
force_tile_stage := flow/common/stage.sh
force_tile_config := flow/force_tile/config.mk
FORCE_TILE_RTL ?= $(wildcard rtl/force_tile.sv) $(sort $(wildcard rtl/tile_*.sv rtl/fp24_*.sv)) $(wildcard rtl/srf_clock_gate.sv)

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform resets this list, so it is given here.
force_tile_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

force_tile_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(force_tile_config) \
	WORK_HOME=$(CURDIR)/$(force_tile_build)/orfs \
	LOG_DIR=$(CURDIR)/$(force_tile_build)/logs \
	NUM_CORES=6 \
	FORCE_TILE_RTL="$(abspath $(FORCE_TILE_RTL))" \
	DONT_USE_CELLS="$(force_tile_dont_use)"

force_tile_results := $(CURDIR)/$(force_tile_build)/orfs/results/asap7/force_tile/base
force_tile_reports := $(CURDIR)/$(force_tile_build)/orfs/reports/asap7/force_tile/base
force_tile_common := flow/common/open_stage.tcl $(force_tile_config) flow/force_tile/physical.mk constraints/force_tile.func.sdc

# output, script, further inputs
define force_tile_openroad
	@$(force_tile_stage) $(force_tile_build)/$(1) $(force_tile_common) $(2) $(3) -- \
		timeout 3600 $(force_tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(subst /,_,$(basename $(1)))
endef

.PHONY: force_tile-synth force_tile-yosys force_tile-floorplan force_tile-global force_tile-place force_tile-placed
.PHONY: force_tile-abstract force_tile-check force_tile-report force_tile-ci

force_tile-synth:
	@test -n "$(FORCE_TILE_RTL)" || { echo "force_tile-synth: no RTL found" >&2; exit 1; }
	@$(force_tile_stage) $(force_tile_build)/1_synth.v $(FORCE_TILE_RTL) $(force_tile_config) \
		constraints/force_tile.func.sdc -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) force_tile-yosys

force_tile-yosys:
	$(force_tile_orfs) clean_synth
	$(force_tile_orfs) $(force_tile_results)/1_2_yosys.v
	cp $(force_tile_results)/1_2_yosys.v $(force_tile_build)/1_synth.v
	cp $(force_tile_reports)/synth_stat.txt $(force_tile_build)/1_synth_stat.txt

force_tile-floorplan: force_tile-synth
	$(call force_tile_openroad,2_1_floorplan.odb,flow/force_tile/floorplan.tcl,$(force_tile_build)/1_synth.v)
	$(call force_tile_openroad,2_2_pins.odb,flow/force_tile/pins.tcl,$(force_tile_build)/2_1_floorplan.odb)
	$(call force_tile_openroad,2_3_pdn.odb,flow/force_tile/pdn.tcl,$(force_tile_build)/2_2_pins.odb)
	$(call force_tile_openroad,2_4_scan.odb,flow/force_tile/scan_swap.tcl,$(force_tile_build)/2_3_pdn.odb flow/common/scan_swap.tcl)

force_tile-global: force_tile-floorplan
	$(call force_tile_openroad,3_1_global.odb,flow/force_tile/global_place.tcl,$(force_tile_build)/2_4_scan.odb)
	$(call force_tile_openroad,3_2_stitch.odb,flow/force_tile/scan_stitch.tcl,$(force_tile_build)/3_1_global.odb flow/common/scan_stitch.tcl)

force_tile-place: force_tile-global
	$(call force_tile_openroad,3_3_repair.odb,flow/force_tile/repair.tcl,$(force_tile_build)/3_2_stitch.odb)
	$(call force_tile_openroad,3_4_threshold.odb,flow/force_tile/threshold_swap.tcl,$(force_tile_build)/3_3_repair.odb flow/common/threshold_share.tcl)
	$(call force_tile_openroad,3_place.odb,flow/force_tile/detail_place.tcl,$(force_tile_build)/3_4_threshold.odb)

force_tile-abstract: force_tile-place
	$(call force_tile_openroad,views_place/force_tile.lef,flow/force_tile/abstract.tcl,$(force_tile_build)/3_place.odb flow/common/uncovered.tcl) \
		VIEW_DATABASE=3_place.odb VIEW_LEF=views_place/force_tile.lef
	$(force_tile_install)

# the views and checks of the placed tile run one after the other, to keep to six threads under make -j
force_tile-check: force_tile-abstract
ifeq ($(FORCE_TILE_BAD),1)
	$(call force_tile_openroad,bad/3_place.odb,tests/cases/force_tile_bad_place.tcl,$(force_tile_build)/3_place.odb)
	@timeout 3600 $(force_tile_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/check_floorplan.tcl RUN_LOG_NAME_STEM=bad_3_place_check \
		CHECK_DATABASE=$(CURDIR)/$(force_tile_build)/bad/3_place.odb CHECK_REPORT=$(CURDIR)/$(force_tile_build)/bad/3_place_check.txt
else
	$(call force_tile_openroad,3_place_check.txt,flow/common/check_floorplan.tcl,$(force_tile_build)/3_place.odb flow/common/threshold_share.tcl)
endif

force_tile-report: force_tile-check
	$(call force_tile_openroad,3_place_report.txt,flow/force_tile/report_place.tcl,$(force_tile_build)/3_place.odb flow/common/threshold_share.tcl)

force_tile-placed: force_tile-report

force_tile-ci: force_tile-global
	$(call force_tile_openroad,3_2_stitch_ci_func.txt,flow/force_tile/ci.tcl,$(force_tile_build)/3_2_stitch.odb) CHECK_MODE=func
	$(call force_tile_openroad,3_2_stitch_ci_shift.txt,flow/force_tile/ci.tcl,$(force_tile_build)/3_2_stitch.odb constraints/force_tile.shift.sdc) CHECK_MODE=shift


# clock tree, routing and views
force_tile_backend := flow/force_tile/open_corners.tcl flow/force_tile/settings.tcl flow/force_tile/reports.tcl
force_tile_views := force_tile.lef force_tile_ss.lib force_tile_ff.lib force_tile_tt.lib force_tile_ss.clock force_tile_ff.clock force_tile_tt.clock

# output, script, further inputs; detailed routing runs past the hour that the placement stages get, on 8 threads
define force_tile_routing
	@$(force_tile_stage) $(force_tile_build)/$(1) $(force_tile_common) $(2) $(3) -- \
		timeout 10800 $(force_tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(subst /,_,$(basename $(1))) NUM_CORES=8
endef

# views of one database into one folder: folder, database, SPEF or nothing
define force_tile_write_views
	$(call force_tile_openroad,$(1)/force_tile.lef,flow/force_tile/abstract.tcl,$(force_tile_build)/$(2) flow/common/uncovered.tcl) \
		VIEW_DATABASE=$(2) VIEW_LEF=$(1)/force_tile.lef
	$(call force_tile_openroad,$(1)/force_tile_ss.lib,flow/force_tile/timing_model.tcl,$(force_tile_build)/$(2) $(3) $(force_tile_backend) flow/force_tile/view_clock.tcl flow/common/model_checks.tcl) \
		VIEW_DATABASE=$(2) VIEW_CORNER=WC VIEW_SPEF=$(notdir $(3)) VIEW_LIB=$(1)/force_tile_ss.lib
	$(call force_tile_openroad,$(1)/force_tile_ff.lib,flow/force_tile/timing_model.tcl,$(force_tile_build)/$(2) $(3) $(force_tile_backend) flow/force_tile/view_clock.tcl flow/common/model_checks.tcl) \
		VIEW_DATABASE=$(2) VIEW_CORNER=BC VIEW_SPEF=$(notdir $(3)) VIEW_LIB=$(1)/force_tile_ff.lib
	$(call force_tile_openroad,$(1)/force_tile_tt.lib,flow/force_tile/timing_model.tcl,$(force_tile_build)/$(2) $(3) $(force_tile_backend) flow/force_tile/view_clock.tcl flow/common/model_checks.tcl) \
		VIEW_DATABASE=$(2) VIEW_CORNER=TC VIEW_SPEF=$(notdir $(3)) VIEW_LIB=$(1)/force_tile_tt.lib
endef

# The top reads the views under build/force_tile/ itself. Each is copied there from the most advanced stage
# that has written it, so that the top can start from the placed or the clock tree views and moves to the routed
# ones once they exist.
define force_tile_install
	@for view in $(force_tile_views); do \
	  for folder in views_final views_cts views_place; do \
	    if [ -f $(force_tile_build)/$$folder/$$view ]; then \
	      cmp -s $(force_tile_build)/$$folder/$$view $(force_tile_build)/$$view || \
	        { cp $(force_tile_build)/$$folder/$$view $(force_tile_build)/$$view && echo "installed $$folder/$$view"; }; \
	      break; \
	    fi; \
	  done; \
	done
endef

.PHONY: force_tile-cts force_tile-route force_tile-final force_tile-signoff

force_tile-cts: force_tile-placed
	$(call force_tile_openroad,4_1_cts.odb,flow/force_tile/cts.tcl,$(force_tile_build)/3_place.odb $(force_tile_backend))
	$(call force_tile_write_views,views_cts,4_1_cts.odb,)
	$(force_tile_install)

force_tile-route: force_tile-cts
	$(call force_tile_openroad,5_1_global_route.odb,flow/force_tile/global_route.tcl,$(force_tile_build)/4_1_cts.odb $(force_tile_backend))
	$(call force_tile_routing,5_2_route.odb,flow/force_tile/detail_route.tcl,$(force_tile_build)/5_1_global_route.odb flow/force_tile/settings.tcl)
	$(call force_tile_openroad,5_2_route.spef,flow/force_tile/extract.tcl,$(force_tile_build)/5_2_route.odb) \
		EXTRACT_STAGE=5_2_route RUN_LOG_NAME_STEM=5_2_route_spef
	$(call force_tile_openroad,5_3_hold_swap.odb,flow/force_tile/hold_swap.tcl,$(force_tile_build)/5_2_route.odb $(force_tile_build)/5_2_route.spef flow/common/flop_swap.tcl $(force_tile_backend))
	$(call force_tile_openroad,6_final.odb,flow/force_tile/fill.tcl,$(force_tile_build)/5_3_hold_swap.odb) \
		RUN_LOG_NAME_STEM=6_final_fill

force_tile-final: force_tile-route
	$(call force_tile_openroad,6_final.gds,flow/force_tile/gds.tcl,$(force_tile_build)/6_final.odb flow/force_tile/gds_vias.py \
		flow/common/def_wire_ends.py) \
		RUN_LOG_NAME_STEM=6_final_gds
	$(call force_tile_openroad,6_final.spef,flow/force_tile/extract.tcl,$(force_tile_build)/6_final.odb) \
		EXTRACT_STAGE=6_final RUN_LOG_NAME_STEM=6_final_spef
	$(call force_tile_write_views,views_final,6_final.odb,$(force_tile_build)/6_final.spef)
	$(force_tile_install)
	$(call force_tile_openroad,6_final_report.txt,flow/force_tile/report_final.tcl,$(force_tile_build)/6_final.odb $(force_tile_build)/6_final.spef flow/common/threshold_share.tcl $(force_tile_backend))

force_tile-signoff: force_tile-final
	$(SIGNOFF) run signoff/force_tile.toml -j 6 $(SIGNOFF_RECORD)

.DEFAULT_GOAL := $(force_tile_default_goal)
