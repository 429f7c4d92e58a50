# Ogallala-EVM build: flow through placement and the floorplan check
#
# Every stage reads the database of the stage before it from $(FLOW_DIR) and writes its own. A stage
# runs again only when the content of its inputs changes: each has a stamp of their SHA-1 sums that
# is rewritten only when a sum differs, so a fresh checkout over an old build folder reruns nothing.
# A stage names its stamp after the database it reads, so the stamp is taken when the stage is reached.

FLOW_DIR ?= build/flow
BLOCK ?= ogallala_evm
BLOCK_DIR := flow/$(BLOCK)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)
# Line-buffered output keeps each stage's log current while it runs.
OPENROAD := stdbuf -oL openroad -no_init -no_splash -exit -threads 6
STAMPS := $(FLOW_DIR)/stamps

export FLOW_DIR BLOCK_DIR RTL_FILES

KIT_SOURCES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef) \
	$(FLOW_HOME)/platforms/sky130hd/config.mk $(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	$(FLOW_HOME)/platforms/sky130hd/tapcell.tcl $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl \
	$(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/config.tcl \
	$(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
	$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
STAGE_COMMON := flow/lib/open.tcl flow/lib/settings.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
# The layout stages read only the functional SDC (flow(sdc)); the views and the checks read every mode's.
FLOW_SDC := constraints/func.sdc
# The block's layer RC table scales the kit's per-layer R and C in every stage that estimates parasitics.
LAYER_RC_TABLE := $(wildcard $(BLOCK_DIR)/layer_rc.tcl)

.PHONY: layer-rc-table all kit synth floorplan scan global scan-stitch check-scan check-scan-bad place cts groute route eco check-eco-routes-bad final check-xcheck check-xcheck-bad views check-power-sources extract rc-correlation check-rc-bad stage-margins check-margins-bad signoff own-checks check-scan-final check-floorplan-final ci ci-model ci-signoff ci-early ci-place unit check-floorplan check-floorplan-bad clean-flow FORCE
.DELETE_ON_ERROR:
all: place

# stamp NAME, FILES[, SETTINGS]: the SHA-1 sums of FILES and the values of the block settings whose
# names match the pattern SETTINGS, rewritten only when they change
define stamp
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@$(if $(3),tclsh flow/lib/settings.tcl $(BLOCK_DIR)/setup.tcl '$(3)' >> $$@.new,true)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,kit,flow/lib/kit.tcl $(KIT_SOURCES)))
$(eval $(call stamp,synth,flow/lib/synth.tcl flow/lib/settings.tcl $(RTL_FILES),top|abc_[a-z_]+))
$(eval $(call stamp,synth_report,flow/lib/synth_report.tcl))
$(eval $(call stamp,floorplan,flow/lib/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(STAGE_COMMON),top|threads|macros|utilization|aspect|core_margin|die_size))
$(eval $(call stamp,scan,flow/lib/scan.tcl $(STAGE_COMMON),threads))
$(eval $(call stamp,global,flow/lib/global_place.tcl $(STAGE_COMMON),threads|place_density))
$(eval $(call stamp,scan_stitch,flow/lib/scan_stitch.tcl $(BLOCK_DIR)/scan.tcl $(STAGE_COMMON),threads))
$(eval $(call stamp,place,flow/lib/place.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|place_[a-z_]+|max_fanout|split_[a-z]+|ideal_clock_transition|route_adjustment))
$(eval $(call stamp,cts,flow/lib/clock_tree.tcl flow/lib/clock_balance.tcl flow/lib/clock_report.tcl $(LAYER_RC_TABLE) $(BLOCK_DIR)/clock.tcl $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|cts_[a-z_]+|hold_margin))
$(eval $(call stamp,groute,flow/lib/global_route.tcl flow/lib/endpoint_slack.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|route_[a-z_]+|groute_adjustment|hold_margin|antenna_[a-z_]+))
$(eval $(call stamp,droute,flow/lib/detail_route.tcl flow/lib/route_wires.tcl $(STAGE_COMMON),route_threads|antenna_[a-z_]+))
$(eval $(call stamp,eco,flow/lib/eco.tcl flow/lib/unrouted.tcl flow/lib/rcx.tcl scripts/extract.tcl flow/lib/route_wires.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|route_threads|eco_[a-z_]+|antenna_[a-z_]+))
$(eval $(call stamp,final,flow/lib/final.tcl flow/lib/gds.py $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|fill_[a-z_]+))

# kit setup
kit: $(FLOW_DIR)/kit/kit.tcl
$(FLOW_DIR)/kit/kit.tcl: $(STAMPS)/kit.sha1
	tclsh flow/lib/kit.tcl $(FLOW_DIR)/kit

# synthesis, with a second pass that keeps the units apart for counting
synth: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/reports/synth_cells.txt
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/kit/kit.tcl $(STAMPS)/synth.sha1
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	SYNTH_PASS=units yosys -q -l $(FLOW_DIR)/logs/1_synth_units.log -c flow/lib/synth.tcl > /dev/null & \
	units=$$!; \
	SYNTH_PASS=flat yosys -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null; \
	flat=$$?; wait $$units && test $$flat -eq 0

$(FLOW_DIR)/reports/synth_cells.txt: $(FLOW_DIR)/1_synth.v $(STAMPS)/synth_report.sha1
	tclsh flow/lib/synth_report.tcl $(FLOW_DIR) $(BLOCK)
	@cat $@

# floorplan: outline, macros, pins, taps, power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMPS)/floorplan.sha1 | $(FLOW_DIR)/reports/synth_cells.txt
	$(OPENROAD) flow/lib/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1)

# scan flop replacement
scan: $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/scan.sha1
	$(OPENROAD) flow/lib/scan.tcl > $(FLOW_DIR)/logs/3_scan.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/3_scan.log; exit 1)

# global placement
global: $(FLOW_DIR)/4_1_global.odb
$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_scan.odb $(STAMPS)/global.sha1
	$(OPENROAD) flow/lib/global_place.tcl > $(FLOW_DIR)/logs/4_1_global.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/4_1_global.log; exit 1)

# scan chains stitched by location on the globally placed database
scan-stitch: $(FLOW_DIR)/4_1_scan.odb
$(FLOW_DIR)/4_1_scan.odb: $(FLOW_DIR)/4_1_global.odb $(STAMPS)/scan_stitch.sha1
	$(OPENROAD) flow/lib/scan_stitch.tcl > $(FLOW_DIR)/logs/4_1_scan.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/4_1_scan.log; exit 1)
	@cat $(FLOW_DIR)/reports/scan_chains.txt

# scan shift simulation through every chain, and the same simulation shown failing on a chain one flop short
check-scan: $(FLOW_DIR)/4_1_scan.odb
	scripts/scan_shift.sh $(FLOW_DIR)/4_1_scan.odb $(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/scan_shift

check-scan-bad: $(FLOW_DIR)/4_1_scan.odb
	$(OPENROAD) tests/cases/scan_bad/skip_flop.tcl > $(FLOW_DIR)/logs/scan_bad.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/scan_bad.log; exit 1)
	@if scripts/scan_shift.sh $(FLOW_DIR)/scan_bad.odb $(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/scan_shift_bad; then \
		echo "check-scan-bad: the simulation passed a chain one flop short"; exit 1; \
	fi
	@test "$$(grep -c '^MISS' $(FLOW_DIR)/scan_shift_bad/scan_shift.log)" -eq 1
	@grep -q "^MISS  chain 3:" $(FLOW_DIR)/scan_shift_bad/scan_shift.log
	@echo "check-scan-bad: the simulation failed on the shortened chain, as it must"

# four-state check that no control output is unknown after reset, and the same check shown failing on a
# copy of the RTL whose res_valid register has lost its reset
check-xcheck:
	scripts/xcheck.sh

check-xcheck-bad:
	rm -rf build/xcheck_bad && mkdir -p build/xcheck_bad
	cp -r design.json rtl tb build/xcheck_bad/
	sed -i "/^      res_valid <= 1'b0;$$/d" build/xcheck_bad/rtl/evm_results.v
	! grep -q "res_valid <= 1'b0" build/xcheck_bad/rtl/evm_results.v
	@if RTL_ROOT=build/xcheck_bad XCHECK_OUT=build/xcheck_bad/out scripts/xcheck.sh; then \
		echo "check-xcheck-bad: the check passed a res_valid without reset"; exit 1; \
	fi
	@grep -q "res_valid" build/xcheck_bad/out/xcheck.log
	@echo "check-xcheck-bad: the check failed on res_valid, as it must"

# repair and detailed placement
place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_1_scan.odb $(STAMPS)/place.sha1
	$(OPENROAD) flow/lib/place.tcl > $(FLOW_DIR)/logs/4_place.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/4_place.log; exit 1)
	klayout -zz -r flow/lib/layout_image.py -rd kit=$(FLOW_DIR)/kit/kit.tcl -rd design=$(FLOW_DIR)/4_place.def \
		-rd png=$(FLOW_DIR)/reports/place.png
	@cat $(FLOW_DIR)/reports/place_slack.txt

# clock tree, then setup and hold repair to the stage's margin
cts: $(FLOW_DIR)/5_1_cts.odb
$(FLOW_DIR)/5_1_cts.odb: $(FLOW_DIR)/4_place.odb $(STAMPS)/cts.sha1
	$(OPENROAD) flow/lib/clock_tree.tcl > $(FLOW_DIR)/logs/5_1_cts.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/5_1_cts.log; exit 1)
	@cat $(FLOW_DIR)/reports/cts_slack.txt $(FLOW_DIR)/reports/cts_clocks.txt

# global route, repair on its parasitics, antenna repair
groute: $(FLOW_DIR)/5_2_groute.odb
$(FLOW_DIR)/5_2_groute.odb: $(FLOW_DIR)/5_1_cts.odb $(STAMPS)/groute.sha1
	$(OPENROAD) flow/lib/global_route.tcl > $(FLOW_DIR)/logs/5_2_groute.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/5_2_groute.log; exit 1)
	@cat $(FLOW_DIR)/reports/groute_slack.txt

# detailed route
route: $(FLOW_DIR)/5_3_route.odb
$(FLOW_DIR)/5_3_route.odb: $(FLOW_DIR)/5_2_groute.odb $(STAMPS)/droute.sha1
	$(OPENROAD) flow/lib/detail_route.tcl > $(FLOW_DIR)/logs/5_3_route.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/5_3_route.log; exit 1)

# ECO on extracted parasitics
eco: $(FLOW_DIR)/5_4_eco.odb
$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_route.odb $(STAMPS)/eco.sha1
	$(OPENROAD) flow/lib/eco.tcl > $(FLOW_DIR)/logs/5_4_eco.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/5_4_eco.log; exit 1)
	@cat $(FLOW_DIR)/reports/eco_slack.txt $(FLOW_DIR)/reports/eco_hold.txt

# The ECO stage stops when a round leaves a changed net without wires. Its check is shown failing on the
# routed database with one buffer put into a routed net outside the incremental route.
check-eco-routes-bad: $(FLOW_DIR)/5_3_route.odb
	@if DB=$(FLOW_DIR)/5_3_route.odb $(OPENROAD) -log $(FLOW_DIR)/logs/eco_routes_bad.log \
		tests/cases/eco_routes_bad/new_buffer.tcl > /dev/null; then \
		echo "check-eco-routes-bad: the check passed a buffer net without wires"; exit 1; \
	fi
	@grep "^FAIL  eco:" $(FLOW_DIR)/logs/eco_routes_bad.log
	@echo "check-eco-routes-bad: the check found the new buffer's net without wires, as it must"

# fill, final database and GDS
final: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_4_eco.odb $(STAMPS)/final.sha1
	$(OPENROAD) flow/lib/final.tcl > $(FLOW_DIR)/logs/6_final.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/6_final.log; exit 1)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	klayout -zz -r flow/lib/gds.py -rd kit=$(FLOW_DIR)/kit/kit.tcl -rd design=$(FLOW_DIR)/6_final.def -rd gds=$@ \
		-rd top=$(BLOCK) > $(FLOW_DIR)/logs/6_gds.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/6_gds.log; exit 1)
	klayout -zz -r flow/lib/layout_image.py -rd kit=$(FLOW_DIR)/kit/kit.tcl -rd design=$(FLOW_DIR)/6_final.def \
		-rd png=$(FLOW_DIR)/reports/final.png

# hand-off views from the final database: abstract, netlists, SPEF and Liberty per corner, SDC per mode
VIEWS := $(FLOW_DIR)/views
SLOW := ss_100C_1v60
FAST := ff_n40C_1v95

$(eval $(call stamp,views,flow/lib/views.tcl $(STAGE_COMMON) $(CONSTRAINTS),threads|top|sdc|sdc_modes))

views: $(FLOW_DIR)/6_final.gds $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_func.sdc $(VIEWS)/$(BLOCK)_shift.sdc \
	$(foreach corner,$(SLOW) $(FAST),$(VIEWS)/$(BLOCK)_$(corner).spef $(VIEWS)/$(BLOCK)_$(corner).lib)

$(VIEWS)/$(BLOCK).lef: $(FLOW_DIR)/6_final.odb $(STAMPS)/views.sha1
	$(OPENROAD) flow/lib/views.tcl > $(FLOW_DIR)/logs/7_views.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/7_views.log; exit 1)

# The SPEF views are the extractions that the correlation and margin checks read.
$(VIEWS)/$(BLOCK)_$(SLOW).spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(BLOCK)_$(FAST).spef: $(FLOW_DIR)/6_final_min.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(BLOCK)_%.lib: $(VIEWS)/$(BLOCK)_%.spef $(STAMPS)/views.sha1
	CORNER=$* $(OPENROAD) flow/lib/views.tcl > $(FLOW_DIR)/logs/7_lib_$*.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/7_lib_$*.log; exit 1)

$(VIEWS)/$(BLOCK)_%.sdc: $(VIEWS)/$(BLOCK)_$(SLOW).spef $(STAMPS)/views.sha1
	MODE=$* $(OPENROAD) flow/lib/views.tcl > $(FLOW_DIR)/logs/7_sdc_$*.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/7_sdc_$*.log; exit 1)

# sign-off's [power] table against the final DEF's met5 straps
check-power-sources: $(FLOW_DIR)/6_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def > $(FLOW_DIR)/reports/power_sources.toml
	sed -n '/^# power sources: written/,/^# power sources: end/p' signoff/$(BLOCK).toml > $(FLOW_DIR)/reports/power_sources.committed
	@diff -I '^# power sources: written' $(FLOW_DIR)/reports/power_sources.committed $(FLOW_DIR)/reports/power_sources.toml > /dev/null \
		|| (echo "check-power-sources: the [power] table in signoff/$(BLOCK).toml differs from $(FLOW_DIR)/reports/power_sources.toml"; exit 1)
	@echo "check-power-sources: the [power] table matches the final DEF"

# extraction of the final database, max RC for the slow corner and min RC for the fast one
$(eval $(call stamp,extract,scripts/extract.tcl flow/lib/rcx.tcl))
$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb $(STAMPS)/extract.sha1
	DB=$(FLOW_DIR)/6_final.odb SPEF=$@ RC=max $(OPENROAD) scripts/extract.tcl > $(FLOW_DIR)/logs/6_extract_max.log 2>&1 \
		|| (tail -n 20 $(FLOW_DIR)/logs/6_extract_max.log; exit 1)

$(FLOW_DIR)/6_final_min.spef: $(FLOW_DIR)/6_final.odb $(STAMPS)/extract.sha1
	DB=$(FLOW_DIR)/6_final.odb SPEF=$@ RC=min $(OPENROAD) scripts/extract.tcl > $(FLOW_DIR)/logs/6_extract_min.log 2>&1 \
		|| (tail -n 20 $(FLOW_DIR)/logs/6_extract_min.log; exit 1)

# RC correlation of the global-route estimate with extraction, which writes the corrected layer RC table
# into the reports, and the same check shown failing on a global-route SPEF with 30% more capacitance.
# make layer-rc-table then takes the corrected table into the block's settings; every stage from
# placement on runs again after that. (Written in place, the table made the own checks that follow
# rebuild the flow from placement in run 10.)
# estimate_parasitics writes one SPEF per corner, named after it.
GROUTE_SPEF := $(FLOW_DIR)/5_2_groute_ss_100C_1v60.spef
RC_INPUTS = DB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef
rc-correlation: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef
	@cp $(BLOCK_DIR)/layer_rc.tcl $(FLOW_DIR)/reports/layer_rc.tcl
	@$(RC_INPUTS) GROUTE_SPEF=$(GROUTE_SPEF) LAYER_RC=$(FLOW_DIR)/reports/layer_rc.tcl \
		$(OPENROAD) -log $(FLOW_DIR)/logs/rc_correlation.log scripts/rc_correlation.tcl > /dev/null; \
	status=$$?; grep -E "^(PASS|MISS|FAIL|rc_correlation)" $(FLOW_DIR)/logs/rc_correlation.log; exit $$status

layer-rc-table: $(FLOW_DIR)/reports/layer_rc.tcl
	cp $< $(BLOCK_DIR)/layer_rc.tcl

check-rc-bad: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef
	@rm -rf $(FLOW_DIR)/rc_bad && mkdir -p $(FLOW_DIR)/rc_bad
	tclsh tests/cases/rc_bad/scale_caps.tcl $(GROUTE_SPEF) $(FLOW_DIR)/rc_bad/groute.spef
	@if $(RC_INPUTS) GROUTE_SPEF=$(FLOW_DIR)/rc_bad/groute.spef LAYER_RC=$(FLOW_DIR)/rc_bad/layer_rc.tcl \
		$(OPENROAD) -log $(FLOW_DIR)/logs/rc_bad.log scripts/rc_correlation.tcl > /dev/null; then \
		echo "check-rc-bad: the correlation passed a global-route SPEF with 30% more capacitance"; exit 1; \
	fi
	@grep -E "^MISS  met[1-4]:" $(FLOW_DIR)/logs/rc_bad.log
	@echo "check-rc-bad: the correlation failed on the scaled capacitance, as it must"

# endpoints that met the route margin at global route and fail extracted, with the stage margins table,
# and the same check shown failing on an extraction with ten times the wire RC
MARGIN_INPUTS = DB=$(FLOW_DIR)/6_final.odb SPEF_MIN=$(FLOW_DIR)/6_final_min.spef \
	ENDPOINTS=$(FLOW_DIR)/reports/groute_endpoints.txt
stage-margins: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_min.spef
	@rm -f $(FLOW_DIR)/reports/stage_margins.txt
	@$(MARGIN_INPUTS) SPEF=$(FLOW_DIR)/6_final.spef REPORT=$(FLOW_DIR)/reports/stage_margins.txt \
		$(OPENROAD) -log $(FLOW_DIR)/logs/stage_margins.log scripts/stage_margins.tcl > /dev/null; \
	status=$$?; grep -E "^(MISS|FAIL|stage_margins)" $(FLOW_DIR)/logs/stage_margins.log; \
	test ! -f $(FLOW_DIR)/reports/stage_margins.txt || cat $(FLOW_DIR)/reports/stage_margins.txt; exit $$status

check-margins-bad: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_min.spef
	@rm -rf $(FLOW_DIR)/margins_bad && mkdir -p $(FLOW_DIR)/margins_bad
	tclsh tests/cases/margins_bad/slow_wires.tcl $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/margins_bad/slow.spef
	@if $(MARGIN_INPUTS) SPEF=$(FLOW_DIR)/margins_bad/slow.spef REPORT=$(FLOW_DIR)/margins_bad/stage_margins.txt \
		$(OPENROAD) -log $(FLOW_DIR)/logs/margins_bad.log scripts/stage_margins.tcl > /dev/null; then \
		echo "check-margins-bad: the check passed an extraction with ten times the wire RC"; exit 1; \
	fi
	@grep -q "^MISS  " $(FLOW_DIR)/logs/margins_bad.log
	@echo "check-margins-bad: $$(grep -c '^MISS  ' $(FLOW_DIR)/logs/margins_bad.log) endpoints fail on the slowed wires, as they must"

# sign-off: the command in every mode and corner on the final database and GDS, then the project's own
# scripts on the same database
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
# The whole run records its figures in runs/signoff.csv; --only runs leave it.
SIGNOFF_ARGS ?= --record
# The command runs in the background while the own checks and then the views are made from the same
# final database, which it only reads.
signoff: $(FLOW_DIR)/6_final.gds
	signoff run signoff/$(BLOCK).toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(FLOW_DIR)/logs/signoff.log 2>&1 & \
		run=$$!; \
		$(MAKE) own-checks; own=$$?; \
		$(MAKE) views > $(FLOW_DIR)/logs/views.log 2>&1; views=$$?; \
		test $$views -eq 0 && echo "views: made in $(VIEWS)" || echo "views: FAIL (log $(FLOW_DIR)/logs/views.log)"; \
		wait $$run; status=$$?; tail -n 60 $(FLOW_DIR)/logs/signoff.log; \
		test $$status -eq 0 && test $$own -eq 0 && test $$views -eq 0

own-checks: $(FLOW_DIR)/6_final.odb
	@status=0; \
	for target in check-scan-final check-scan-bad check-xcheck check-xcheck-bad check-floorplan-final check-floorplan-bad \
		check-power-sources rc-correlation check-rc-bad stage-margins check-margins-bad check-eco-routes-bad; do \
		$(MAKE) $$target > $(FLOW_DIR)/logs/$$target.log 2>&1 && echo "own check $$target: pass" \
			|| { echo "own check $$target: FAIL (log $(FLOW_DIR)/logs/$$target.log)"; status=1; }; \
	done; exit $$status

check-scan-final: $(FLOW_DIR)/6_final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/scan_shift_final

check-floorplan-final: $(FLOW_DIR)/6_final.odb
	$(MAKE) check-floorplan CHECK_STAGE=6_final

# CI: the flow through global placement, then constraints, macros and supplies checked in each mode
# CI: the flow through global placement with its checks, and the floorplan check on that database
# The README's test command is `make -j3 ci`: model checks and generated cases, sign-off of the function
# (lock, design, bench and mutants), the flow through global placement and scan stitching with its
# checks, the early sign-off run on that database, and the floorplan check on a good and a bad database.
ci: ci-model ci-signoff ci-place ci-early
	$(MAKE) check-floorplan CHECK_STAGE=4_1_scan
	$(MAKE) check-floorplan-bad

# unit benches against the model (the front end's includes the seven-edge latency test and its failing
# case); the back end's ends with its cycle-budget check of 1,400 cycles
unit:
	sh tests/unit/arith/run.sh
	sh tests/unit/fft/run.sh
	sh tests/unit/frontend/run.sh
	sh tests/unit/backend/est_run.sh
	sh tests/unit/backend/dp_run.sh
	sh tests/unit/control/run.sh
	sh tests/unit/backend/be_run.sh

ci-model:
	python3 -m model.check_model
	rm -rf build/cases_check
	python3 -m model.gen_cases --out build/cases_check > /dev/null
	diff -r tests/cases build/cases_check --exclude=floorplan_bad --exclude=scan_bad --exclude=rc_bad --exclude=margins_bad --exclude=eco_routes_bad \
		|| (echo "ci-model: committed cases differ from model/gen_cases.py"; exit 1)

ci-signoff:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants --out build/signoff_ci

ci-early: $(FLOW_DIR)/4_1_scan.odb
	signoff run signoff/$(BLOCK).toml --early $(FLOW_DIR)/4_1_scan.odb

# OpenSTA only warns when an SDC name matches nothing, so those warnings are read from the logs.
UNMATCHED := 'STA-(0363|0364|0365|0366|0367|0368|0471)|not found'
ci-place: $(FLOW_DIR)/4_1_scan.odb
	@for mode in func shift; do \
		MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/logs/ci_$$mode.log flow/lib/ci_checks.tcl > /dev/null || exit 1; \
		if grep -E $(UNMATCHED) $(FLOW_DIR)/logs/ci_$$mode.log; then \
			echo "ci-place $$mode: FAIL, a constraint matches nothing"; exit 1; \
		fi; \
		grep "^ci-place" $(FLOW_DIR)/logs/ci_$$mode.log; \
	done

# floorplan and scan targets on a placed database (global placement by default, as in CI), and the same
# check shown failing on a copy with bank a0 of buffer A flipped
CHECK_STAGE ?= 4_1_global
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	CHECK_DB=$(FLOW_DIR)/$(CHECK_STAGE).odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log \
		scripts/check_floorplan.tcl > /dev/null || (grep -E "^(ok|MISS|note|check)" $(FLOW_DIR)/logs/check_floorplan.log; exit 1)
	@grep -E "^(ok|MISS|note|check)" $(FLOW_DIR)/logs/check_floorplan.log

check-floorplan-bad: $(FLOW_DIR)/4_1_global.odb
	$(OPENROAD) tests/cases/floorplan_bad/flip_macro.tcl > $(FLOW_DIR)/logs/floorplan_bad.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/floorplan_bad.log; exit 1)
	@if CHECK_DB=$(FLOW_DIR)/floorplan_bad.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_bad.log \
		scripts/check_floorplan.tcl > /dev/null; then \
		echo "check-floorplan-bad: the check passed a database with a flipped macro"; exit 1; \
	fi
	@grep -E "^MISS" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@grep -q "^MISS  buffer_a orientations" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the flipped bank, as it must"

clean-flow:
	rm -rf $(FLOW_DIR)
