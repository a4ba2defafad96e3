checks_default_goal := $(.DEFAULT_GOAL)

# the specification's targets
CHECKS_SLVT_LIMIT := 0.32
CHECKS_UTILIZATION_MIN := 0.59
CHECKS_UTILIZATION_MAX := 0.61
CHECKS_CHANNEL_LIMIT := 10
CHECKS_SKEW_LIMIT := 100

# 6_final for sign-off, or 3_place with ideal clocks and estimated parasitics
CHECKS_STAGE ?= 6_final
CHECKS_TILE_SPEF ?= build/force_tile/6_final.spef
CHECKS_TOP_SPEF ?= build/srf_engine/6_final.spef

FLOW_HOME ?= /opt/orfs/flow
checks_build := build/checks
checks_views := $(checks_build)/$(CHECKS_STAGE)
checks_openroad := FLOW_HOME=$(FLOW_HOME) timeout 1800 openroad -exit -no_splash -threads 1
checks_sta := FLOW_HOME=$(FLOW_HOME) timeout 3600 sta -no_init -no_splash -threads 1 -exit
checks_corners := SS FF
checks_modes := func shift

ifeq ($(CHECKS_STAGE),3_place)
checks_clocks := ideal
checks_tile_spef := $(checks_views)/force_tile.spef
checks_top_spef := $(checks_views)/srf_engine.spef
checks_estimate = CHECK_SPEF=$(checks_views)/$(1).spef CHECK_SDC=constraints/$(1).func.sdc
else
checks_clocks := propagated
checks_tile_spef := $(CHECKS_TILE_SPEF)
checks_top_spef := $(CHECKS_TOP_SPEF)
checks_estimate =
endif

.PHONY: checks checks-ci checks-bad
.PHONY: check-scan_shift check-scan_shift-bad check-reset_four_state check-reset_four_state-bad
.PHONY: check-slvt_share check-slvt_share-bad check-tile_utilization check-tile_utilization-bad
.PHONY: check-channel_width check-channel_width-bad check-flat_timing check-flat_timing-bad
.PHONY: check-flat_timing-shift-bad check-clock_skew check-clock_skew-bad check-floorplan-bad

checks: check-scan_shift check-slvt_share check-tile_utilization check-channel_width check-flat_timing check-clock_skew

checks-ci: check-reset_four_state check-reset_four_state-bad

checks-bad: check-scan_shift-bad check-reset_four_state-bad check-slvt_share-bad check-tile_utilization-bad \
	check-channel_width-bad check-flat_timing-bad check-flat_timing-shift-bad check-clock_skew-bad check-floorplan-bad

# netlists, and estimated parasitics for a placed stage
$(checks_views)/%.v: build/%/$(CHECKS_STAGE).odb checks/write_views.tcl checks/libraries.tcl
	@mkdir -p $(@D)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ $(call checks_estimate,$*) $(checks_openroad) checks/write_views.tcl \
		> $(checks_views)/$*.write_views.log 2>&1 || { tail -20 $(checks_views)/$*.write_views.log; exit 1; }

$(checks_views)/%.spef: $(checks_views)/%.v
	@test -f $@ || { echo "checks: no $@" >&2; exit 1; }

# scan shift through every chain
check-scan_shift: $(checks_views)/force_tile.v $(checks_views)/srf_engine.v
	python3 checks/scan_shift.py --level force_tile --netlist $(checks_views)/force_tile.v \
		--out $(checks_build)/scan/force_tile | tee $(checks_build)/scan_shift_force_tile.txt
	python3 checks/scan_shift.py --level srf_engine --netlist $(checks_views)/srf_engine.v \
		--tile-netlist $(checks_views)/force_tile.v --out $(checks_build)/scan/srf_engine \
		| tee $(checks_build)/scan_shift_srf_engine.txt

check-scan_shift-bad: build/force_tile/$(CHECKS_STAGE).odb
	@mkdir -p $(checks_build)/bad
	CHECK_SOURCE=$< CHECK_NETLIST=$(checks_build)/bad/force_tile_cut.v $(checks_openroad) \
		tests/cases/checks/scan_cut_chain.tcl > $(checks_build)/bad/scan_cut_chain.log 2>&1
	if python3 checks/scan_shift.py --level force_tile --netlist $(checks_build)/bad/force_tile_cut.v \
		--out $(checks_build)/bad/scan > $(checks_build)/bad/scan_shift.log 2>&1; then \
		cat $(checks_build)/bad/scan_shift.log; echo "checks: scan_shift passed a cut chain" >&2; exit 1; fi
	grep -E '^scan_shift: FAIL: force_tile chain 2: 0 scan loads on net .* after 99 flops' $(checks_build)/bad/scan_shift.log

# four-state reset
check-reset_four_state:
	checks/reset_four_state.sh force_tile $(checks_build)/reset/force_tile
	checks/reset_four_state.sh srf_engine $(checks_build)/reset/srf_engine

check-reset_four_state-bad:
	@mkdir -p $(checks_build)
	if checks/reset_four_state.sh srf_engine $(checks_build)/reset/bad tests/cases/checks/reset_undriven_ready.patch \
		> $(checks_build)/reset_four_state_bad.log 2>&1; then \
		cat $(checks_build)/reset_four_state_bad.log; echo "checks: reset_four_state passed an undriven fabric_ready" >&2; exit 1; fi
	grep -E '^reset_four_state: fabric_ready bit 0 is [xz] at .* after the power-up' $(checks_build)/reset_four_state_bad.log \
		| head -1
	grep -x 'reset_four_state: FAIL' $(checks_build)/reset_four_state_bad.log

# SLVT share, tile utilization and channel widths
check-slvt_share: build/force_tile/$(CHECKS_STAGE).odb build/srf_engine/$(CHECKS_STAGE).odb
	@mkdir -p $(checks_build)
	for database in $^; do \
		CHECK_DATABASE=$$database CHECK_SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) $(checks_openroad) checks/slvt_share.tcl \
			> $(checks_build)/slvt_share.log 2>&1 || { tail -5 $(checks_build)/slvt_share.log; exit 1; }; \
		grep '^slvt_share: ' $(checks_build)/slvt_share.log; \
		grep -q '^slvt_share: PASS ' $(checks_build)/slvt_share.log || exit 1; \
	done

check-tile_utilization: build/force_tile/$(CHECKS_STAGE).odb
	@mkdir -p $(checks_build)
	CHECK_DATABASE=$< CHECK_UTILIZATION_MIN=$(CHECKS_UTILIZATION_MIN) CHECK_UTILIZATION_MAX=$(CHECKS_UTILIZATION_MAX) \
		$(checks_openroad) checks/tile_utilization.tcl > $(checks_build)/tile_utilization.log 2>&1 || { tail -5 $(checks_build)/tile_utilization.log; exit 1; }
	grep '^tile_utilization: ' $(checks_build)/tile_utilization.log
	grep -q '^tile_utilization: PASS ' $(checks_build)/tile_utilization.log

check-channel_width: build/srf_engine/$(CHECKS_STAGE).odb
	@mkdir -p $(checks_build)
	CHECK_DATABASE=$< CHECK_CHANNEL_LIMIT=$(CHECKS_CHANNEL_LIMIT) CHECK_TILE_MASTER=force_tile $(checks_openroad) \
		checks/channel_width.tcl > $(checks_build)/channel_width.log 2>&1 || { tail -5 $(checks_build)/channel_width.log; exit 1; }
	grep '^channel_width: ' $(checks_build)/channel_width.log
	grep -q '^channel_width: PASS ' $(checks_build)/channel_width.log

$(checks_build)/bad/%.odb: build/%/$(CHECKS_STAGE).odb tests/cases/checks/bad_floorplan.tcl
	@mkdir -p $(@D)
	CHECK_SOURCE=$< CHECK_BAD=$@ $(checks_openroad) tests/cases/checks/bad_floorplan.tcl > $(@D)/$*.bad_floorplan.log 2>&1

check-slvt_share-bad: $(checks_build)/bad/force_tile.odb $(checks_build)/bad/srf_engine.odb
	for database in $^; do \
		CHECK_DATABASE=$$database CHECK_SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) $(checks_openroad) checks/slvt_share.tcl \
			> $(checks_build)/bad/slvt_share.log 2>&1 || { tail -5 $(checks_build)/bad/slvt_share.log; exit 1; }; \
		grep -E '^slvt_share: FAIL .* SLVT share [0-9.]+%, limit 32%' $(checks_build)/bad/slvt_share.log || exit 1; \
	done

$(checks_build)/bad/force_tile_sparse.odb: build/force_tile/$(CHECKS_STAGE).odb tests/cases/checks/sparse_tile.tcl
	@mkdir -p $(@D)
	CHECK_SOURCE=$< CHECK_BAD=$@ $(checks_openroad) tests/cases/checks/sparse_tile.tcl > $(@D)/sparse_tile.log 2>&1

check-tile_utilization-bad: $(checks_build)/bad/force_tile.odb $(checks_build)/bad/force_tile_sparse.odb
	for case in force_tile:65 force_tile_sparse:55; do \
		CHECK_DATABASE=$(checks_build)/bad/$${case%:*}.odb CHECK_UTILIZATION_MIN=$(CHECKS_UTILIZATION_MIN) \
			CHECK_UTILIZATION_MAX=$(CHECKS_UTILIZATION_MAX) $(checks_openroad) checks/tile_utilization.tcl \
			> $(checks_build)/bad/tile_utilization.log 2>&1 || { tail -5 $(checks_build)/bad/tile_utilization.log; exit 1; }; \
		grep -E "^tile_utilization: FAIL .* utilization $${case#*:}\.[0-9]%, band 59\.0% to 61\.0%" \
			$(checks_build)/bad/tile_utilization.log || exit 1; \
	done

check-channel_width-bad: $(checks_build)/bad/srf_engine.odb
	CHECK_DATABASE=$< CHECK_CHANNEL_LIMIT=$(CHECKS_CHANNEL_LIMIT) CHECK_TILE_MASTER=force_tile $(checks_openroad) \
		checks/channel_width.tcl > $(checks_build)/bad/channel_width.log 2>&1 || { tail -5 $(checks_build)/bad/channel_width.log; exit 1; }
	grep -E '^channel_width: north row, channel 11.984 um .* FAIL' $(checks_build)/bad/channel_width.log
	grep -E '^channel_width: FAIL ' $(checks_build)/bad/channel_width.log

# the top's floorplan check on a placed copy with the die 200 um wider, a cell in the keep-out, an upright north
# tile, a particle SRAM turned away from its logic and a pin off the west edge
check-floorplan-bad:
	@mkdir -p $(checks_build)/bad
	if $(MAKE) --no-print-directory srf_engine-check SRF_ENGINE_BAD=1 > $(checks_build)/bad/floorplan.log 2>&1; then \
		cat $(checks_build)/bad/floorplan.log; echo "checks: the top's floorplan check passed a bad database" >&2; exit 1; fi
	grep -E "^FAIL die area: [0-9.]+ x [0-9.]+ um" $(checks_build)/bad/floorplan.log
	grep -E "^FAIL die aspect: " $(checks_build)/bad/floorplan.log
	grep -E "^FAIL SRAM orientation: .*u_particle_sram_0/u_macro R0" $(checks_build)/bad/floorplan.log

# flat timing and skew, one corner and mode a session
checks_timing_reports := $(foreach corner,$(checks_corners),$(foreach mode,$(checks_modes),$(checks_views)/timing_$(corner)_$(mode).txt))

$(checks_views)/timing_%.txt: $(checks_views)/force_tile.v $(checks_views)/srf_engine.v $(checks_tile_spef) $(checks_top_spef) \
		checks/hierarchy_timing.tcl
	CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_CLOCKS=$(checks_clocks) \
		CHECK_TOP_NETLIST=$(checks_views)/srf_engine.v CHECK_TILE_NETLIST=$(checks_views)/force_tile.v \
		CHECK_TOP_SPEF=$(checks_top_spef) CHECK_TILE_SPEF=$(checks_tile_spef) CHECK_REPORT=$@ \
		$(checks_sta) checks/hierarchy_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

check-flat_timing: $(checks_timing_reports)
	python3 checks/judge_timing.py --judge timing $^

check-clock_skew: $(filter %_func.txt,$(checks_timing_reports))
	python3 checks/judge_timing.py --judge skew --limit $(CHECKS_SKEW_LIMIT) $^

# one tile's clock branch late, by twenty buffers in a copy of the top and by a latency for ideal clocks
$(checks_build)/bad/srf_engine_offset.odb: build/srf_engine/$(CHECKS_STAGE).odb tests/cases/checks/clock_offset.tcl
	@mkdir -p $(@D)
	CHECK_SOURCE=$< CHECK_BAD=$@ $(checks_openroad) tests/cases/checks/clock_offset.tcl > $(@D)/clock_offset.log 2>&1

$(checks_build)/bad/srf_engine_offset.v: $(checks_build)/bad/srf_engine_offset.odb checks/write_views.tcl
	CHECK_DATABASE=$< CHECK_NETLIST=$@ CHECK_SPEF=$(checks_build)/bad/srf_engine_offset.spef \
		CHECK_SDC=constraints/srf_engine.func.sdc $(checks_openroad) checks/write_views.tcl > $(@D)/offset_views.log 2>&1

$(checks_build)/bad/timing_SS_func.txt: $(checks_views)/force_tile.v $(checks_build)/bad/srf_engine_offset.v \
		$(checks_tile_spef) checks/hierarchy_timing.tcl tests/cases/checks/clock_offset.sdc
	CHECK_CORNER=SS CHECK_MODE=func CHECK_CLOCKS=ideal CHECK_EXTRA_SDC=tests/cases/checks/clock_offset.sdc \
		CHECK_TOP_NETLIST=$(checks_build)/bad/srf_engine_offset.v CHECK_TILE_NETLIST=$(checks_views)/force_tile.v \
		CHECK_TOP_SPEF=$(checks_build)/bad/srf_engine_offset.spef CHECK_TILE_SPEF=$(checks_tile_spef) CHECK_REPORT=$@ \
		$(checks_sta) checks/hierarchy_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

check-flat_timing-bad: $(checks_build)/bad/timing_SS_func.txt
	if python3 checks/judge_timing.py --judge timing --sessions 1 $< > $(checks_build)/bad/flat_timing.log 2>&1; then \
		cat $(checks_build)/bad/flat_timing.log; echo "checks: flat_timing passed a late clock branch" >&2; exit 1; fi
	grep -E '^flat_timing: hop (setup|hold) SS func .*g_column\[3\]\.u_tile_north.* FAIL' $(checks_build)/bad/flat_timing.log

# scan_en held at the port in shift, which stops the clock at every gate
$(checks_build)/bad/timing_FF_shift.txt: $(checks_views)/force_tile.v $(checks_views)/srf_engine.v $(checks_tile_spef) \
		$(checks_top_spef) checks/hierarchy_timing.tcl tests/cases/checks/scan_enable_port.sdc
	@mkdir -p $(@D)
	CHECK_CORNER=FF CHECK_MODE=shift CHECK_CLOCKS=$(checks_clocks) CHECK_EXTRA_SDC=tests/cases/checks/scan_enable_port.sdc \
		CHECK_TOP_NETLIST=$(checks_views)/srf_engine.v CHECK_TILE_NETLIST=$(checks_views)/force_tile.v \
		CHECK_TOP_SPEF=$(checks_top_spef) CHECK_TILE_SPEF=$(checks_tile_spef) CHECK_REPORT=$@ \
		$(checks_sta) checks/hierarchy_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

check-flat_timing-shift-bad: $(checks_build)/bad/timing_FF_shift.txt
	if python3 checks/judge_timing.py --judge timing --sessions 1 $< > $(checks_build)/bad/flat_timing_shift.log 2>&1; then \
		cat $(checks_build)/bad/flat_timing_shift.log; echo "checks: flat_timing passed a shift with the gates closed" >&2; exit 1; fi
	grep -E '^flat_timing: FF shift .* [1-9][0-9]* registers unclocked .* FAIL' $(checks_build)/bad/flat_timing_shift.log

check-clock_skew-bad: $(checks_build)/bad/timing_SS_func.txt
	if python3 checks/judge_timing.py --judge skew --limit $(CHECKS_SKEW_LIMIT) --sessions 1 $< \
		> $(checks_build)/bad/clock_skew.log 2>&1; then \
		cat $(checks_build)/bad/clock_skew.log; echo "checks: clock_skew passed a late clock branch" >&2; exit 1; fi
	grep -x 'clock_skew: FAIL' $(checks_build)/bad/clock_skew.log
	awk '$$1 == "arrival" && $$2 == "g_column[3].u_tile_north" { late = $$6 } \
		$$1 == "arrival" && $$2 == "g_column[3].u_tile_south" { twin = $$6 } \
		END { printf "clock_skew: g_column[3].u_tile_north arrives %.1f ps after its column twin\n", late - twin; \
		exit !(late - twin >= 200) }' $<

.DEFAULT_GOAL := $(checks_default_goal)
