views_default_goal := $(.DEFAULT_GOAL)

# signed-off databases of both levels, and the hand-off folder
VIEWS_BUILD ?= build
VIEWS_OUT ?= $(VIEWS_BUILD)/views
FLOW_HOME ?= /opt/orfs/flow
views_levels := force_tile srf_engine
views_corners := ss ff
views_logs := $(VIEWS_OUT)/logs
views_openroad := FLOW_HOME=$(FLOW_HOME) timeout 3600 openroad -exit -no_splash -threads 4
views_sta := FLOW_HOME=$(FLOW_HOME) timeout 3600 sta -no_init -no_splash -threads 1 -exit
views_corner = $(if $(filter ss,$(1)),SS,FF)

# Tolerance of the model check, in ps. Written without drivers and loads, a model's setup and hold equal the
# netlist's figures, and its clock-to-output differs only by the linear interpolation on its load axis and by the
# port's own net, which the model lumps into the driver's delay. Together they came to 1.7 ps at most.
MODEL_TOLERANCE_PS ?= 2

.PHONY: views $(addprefix views-,$(views_levels)) check-model_ports check-model_ports-bad

views: $(addprefix views-,$(views_levels))

# hand-off files of one level
define views_files
$(VIEWS_OUT)/$(1)/$(1).gds
$(VIEWS_OUT)/$(1)/$(1).lef
$(foreach corner,$(views_corners),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib $(VIEWS_OUT)/$(1)/$(1)_$(corner)_latency.sdc)
$(VIEWS_OUT)/$(1)/$(1).v
$(VIEWS_OUT)/$(1)/$(1)_lvs.v
$(VIEWS_OUT)/$(1)/$(1)_pins.csv
$(VIEWS_OUT)/$(1)/$(1).spef
$(VIEWS_OUT)/$(1)/$(1).func.sdc
$(VIEWS_OUT)/$(1)/$(1).shift.sdc
endef

views-force_tile: $(strip $(call views_files,force_tile))
views-srf_engine: $(strip $(call views_files,srf_engine))

# rules shared by both levels
define views_level
$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/$(1).spef: $(VIEWS_BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1)_lvs.v $(VIEWS_OUT)/$(1)/$(1)_pins.csv &: \
		$(VIEWS_BUILD)/$(1)/6_final.odb flow/views/netlist.tcl
	@mkdir -p $$(@D) $(views_logs)
	VIEW_DATABASE=$$< VIEW_FOLDER=$$(@D) $(views_openroad) flow/views/netlist.tcl \
		> $(views_logs)/$(1)_netlist.log 2>&1 || { tail -20 $(views_logs)/$(1)_netlist.log; exit 1; }
	grep '^netlist: ' $(views_logs)/$(1)_netlist.log
endef

$(foreach level,$(views_levels),$(eval $(call views_level,$(level))))

# The tile's abstract and models are the ones that its own flow wrote for the top, copied.
$(VIEWS_OUT)/force_tile/force_tile.lef: $(VIEWS_BUILD)/force_tile/force_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/force_tile/force_tile_%.lib: $(VIEWS_BUILD)/force_tile/force_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/force_tile/force_tile_%_latency.sdc: $(VIEWS_BUILD)/force_tile/6_final.odb $(VIEWS_BUILD)/force_tile/6_final.spef \
		constraints/force_tile.func.sdc flow/views/corner.tcl checks/libraries.tcl flow/force_tile/view_clock.tcl \
		flow/common/model_checks.tcl
	@mkdir -p $(@D) $(views_logs)
	VIEW_CORNER=$(call views_corner,$*) VIEW_DATABASE=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=constraints/force_tile.func.sdc \
		VIEW_LATENCY=$@ $(views_openroad) flow/views/corner.tcl \
		> $(views_logs)/force_tile_$*.log 2>&1 || { tail -20 $(views_logs)/force_tile_$*.log; exit 1; }
	grep -E '^(corner: |worst slack)' $(views_logs)/force_tile_$*.log

# the top's abstract and models
$(VIEWS_OUT)/srf_engine/srf_engine.lef: $(VIEWS_BUILD)/srf_engine/6_final.odb flow/views/abstract.tcl flow/common/uncovered.tcl flow/srf_engine/settings.tcl
	@mkdir -p $(@D) $(views_logs)
	VIEW_DATABASE=$< VIEW_LEF=$@ $(views_openroad) flow/views/abstract.tcl \
		> $(views_logs)/srf_engine_abstract.log 2>&1 || { tail -20 $(views_logs)/srf_engine_abstract.log; exit 1; }
	grep '^abstract: ' $(views_logs)/srf_engine_abstract.log

$(VIEWS_OUT)/srf_engine/srf_engine_%.lib $(VIEWS_OUT)/srf_engine/srf_engine_%_latency.sdc: $(VIEWS_BUILD)/srf_engine/6_final.odb \
		$(VIEWS_BUILD)/srf_engine/6_final.spef $(VIEWS_OUT)/force_tile/force_tile_%.lib constraints/srf_engine.func.sdc \
		flow/views/corner.tcl checks/libraries.tcl flow/common/model_checks.tcl
	@mkdir -p $(@D) $(views_logs)
	VIEW_CORNER=$(call views_corner,$*) VIEW_DATABASE=$< VIEW_SPEF=$(word 2,$^) VIEW_SDC=constraints/srf_engine.func.sdc \
		VIEW_BLOCK_LIBS=$(word 3,$^) VIEW_LATENCY=$(VIEWS_OUT)/srf_engine/srf_engine_$*_latency.sdc \
		VIEW_LIB=$(VIEWS_OUT)/srf_engine/srf_engine_$*.lib VIEW_PLAIN_LIB=$(views_checks)/bad/srf_engine_$*_plain.lib \
		$(views_openroad) flow/views/corner.tcl \
		> $(views_logs)/srf_engine_$*.log 2>&1 || { tail -20 $(views_logs)/srf_engine_$*.log; exit 1; }
	grep -E '^(corner: |worst slack)' $(views_logs)/srf_engine_$*.log

# model check: each level's models against its own netlist and parasitics, one corner a session
views_checks := $(VIEWS_OUT)/checks
views_block_libs = $(if $(filter srf_engine,$(1)),$(VIEWS_OUT)/force_tile/force_tile_$(2).lib)

# level, corner, model, report
define views_model_check
	CHECK_CORNER=$(call views_corner,$(2)) CHECK_MODEL=$(3) CHECK_NETLIST=$(VIEWS_OUT)/$(1)/$(1).v \
		CHECK_SPEF=$(VIEWS_OUT)/$(1)/$(1).spef CHECK_SDC=constraints/$(1).func.sdc \
		CHECK_BLOCK_LIBS="$(call views_block_libs,$(1),$(2))" CHECK_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
		CHECK_REPORT=$(4) $(views_sta) checks/model_ports.tcl
endef

check-model_ports: views checks/model_ports.tcl flow/common/model_checks.tcl
	@mkdir -p $(views_checks)
	status=0; \
	for level in $(views_levels); do \
	  for corner in $(views_corners); do \
	    $(MAKE) --no-print-directory check-model_ports-$$level-$$corner || status=1; \
	  done; \
	done; \
	exit $$status

check-model_ports-%: checks/model_ports.tcl flow/common/model_checks.tcl
	@mkdir -p $(views_checks)
	$(call views_model_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(VIEWS_OUT)/$(word 1,$(subst -, ,$*))/$(subst -,_,$*).lib,$(views_checks)/model_ports_$(subst -,_,$*).txt) \
		> $(views_checks)/model_ports_$(subst -,_,$*).log 2>&1 || { grep '^model_ports: ' $(views_checks)/model_ports_$(subst -,_,$*).log | tail -20; exit 1; }
	grep -E '^model_ports: (PASS|worst|[A-Z]{2} [a-z_]+, )' $(views_checks)/model_ports_$(subst -,_,$*).log

# the top's slow model with the setup of fabric_valid shifted by 50 ps
$(views_checks)/bad/srf_engine_ss.lib: $(VIEWS_OUT)/srf_engine/srf_engine_ss.lib tests/cases/views/shift_arc.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/views/shift_arc.py --pin fabric_valid --timing-type setup_rising --shift 50 $< $@

check-model_ports-bad: $(views_checks)/bad/srf_engine_ss.lib views checks/model_ports.tcl
	if $(call views_model_check,srf_engine,ss,$<,$(views_checks)/bad/model_ports.txt) > $(views_checks)/bad/model_ports.log 2>&1; then \
		cat $(views_checks)/bad/model_ports.log; echo "checks: model_ports passed a shifted setup arc" >&2; exit 1; fi
	grep -E '^model_ports: SS fabric_valid setup fab_clk rise (rise|fall): model .* difference \+(49\.[0-9]|5[01]\.[0-9]) ps FAIL' \
		$(views_checks)/bad/model_ports.log
	grep -x 'model_ports: FAIL SS srf_engine, 2 failures' $(views_checks)/bad/model_ports.log
	if $(call views_model_check,srf_engine,ss,$(views_checks)/bad/srf_engine_ss_plain.lib,$(views_checks)/bad/model_ports_plain.txt) \
		> $(views_checks)/bad/model_ports_plain.log 2>&1; then \
		cat $(views_checks)/bad/model_ports_plain.log; echo "checks: model_ports passed a model without derates" >&2; exit 1; fi
	grep -E '^model_ports: SS fabric_valid setup fab_clk rise rise: model .* difference -[0-9.]+ ps FAIL' \
		$(views_checks)/bad/model_ports_plain.log
	grep -E '^model_ports: FAIL SS srf_engine, [0-9]+ failures' $(views_checks)/bad/model_ports_plain.log

.DEFAULT_GOAL := $(views_default_goal)
