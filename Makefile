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
# Its guide capacitance table sets the global-route stage's estimate.
GUIDE_RC_TABLE := $(wildcard $(BLOCK_DIR)/guide_rc.tcl)

.PHONY: layer-rc-table records clock-insertion all kit synth floorplan scan global scan-stitch check-scan check-scan-bad place cts guides groute route eco check-eco-routes-bad final check-xcheck check-xcheck-bad views handoff-views check-views check-views-bad check-power-sources check-power-sources-bad extract rc-correlation check-rc-bad stage-margins check-margins-bad check-scan-domains check-scan-domains-bad signoff own-checks check-scan-final check-floorplan-final ci ci-model ci-signoff ci-early ci-place unit check-floorplan check-floorplan-bad check-repeat check-repeat-bad compare-builds clean-flow FORCE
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
$(eval $(call stamp,global,flow/lib/global_place.tcl $(STAGE_COMMON),threads|place_density|place_padding))
$(eval $(call stamp,scan_stitch,flow/lib/scan_stitch.tcl $(BLOCK_DIR)/scan.tcl $(STAGE_COMMON),threads))
$(eval $(call stamp,place,flow/lib/place.tcl flow/lib/mirror.tcl flow/lib/endpoint_slack.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|place_[a-z_]+|max_fanout|split_[a-z]+|ideal_clock_transition|route_adjustment))
$(eval $(call stamp,cts,flow/lib/clock_tree.tcl flow/lib/mirror.tcl flow/lib/clock_balance.tcl flow/lib/clock_report.tcl flow/lib/endpoint_slack.tcl $(LAYER_RC_TABLE) $(BLOCK_DIR)/clock.tcl $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|cts_[a-z_]+|hold_margin))
$(eval $(call stamp,guides,flow/lib/global_route_guides.tcl flow/lib/clock_report.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|groute_adjustment))
$(eval $(call stamp,groute,flow/lib/global_route.tcl flow/lib/groute_estimate.tcl flow/lib/endpoint_slack.tcl flow/lib/clock_report.tcl $(LAYER_RC_TABLE) $(GUIDE_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|route_[a-z_]+|groute_adjustment|hold_margin|antenna_[a-z_]+))
$(eval $(call stamp,droute,flow/lib/detail_route.tcl flow/lib/route_wires.tcl $(STAGE_COMMON),route_threads|antenna_[a-z_]+))
$(eval $(call stamp,eco,flow/lib/eco.tcl $(BLOCK_DIR)/eco.tcl flow/lib/unrouted.tcl flow/lib/rcx.tcl scripts/extract.tcl flow/lib/route_wires.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|route_threads|eco_[a-z_]+|antenna_[a-z_]+))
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
guides: $(FLOW_DIR)/5_2_guides.odb
$(FLOW_DIR)/5_2_guides.odb: $(FLOW_DIR)/5_1_cts.odb $(STAMPS)/guides.sha1
	$(OPENROAD) flow/lib/global_route_guides.tcl > $(FLOW_DIR)/logs/5_2_guides.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/5_2_guides.log; exit 1)
	@tail -n 1 $(FLOW_DIR)/reports/groute_clock_routes_guides.txt

groute: $(FLOW_DIR)/5_2_groute.odb
$(FLOW_DIR)/5_2_groute.odb: $(FLOW_DIR)/5_2_guides.odb $(STAMPS)/groute.sha1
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

# hand-off views from the final database: GDS, abstract, netlists with and without scan, SPEF per corner,
# Liberty per mode and corner, SDC per mode
VIEWS := $(FLOW_DIR)/views
SLOW := ss_100C_1v60
TYPICAL := tt_025C_1v80
FAST := ff_n40C_1v95
VIEW_CORNERS := $(SLOW) $(TYPICAL) $(FAST)
# The chip times both modes: its scan chains run through the block's scan ports.
VIEW_MODES := func shift
LIBERTY_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(mode)_$(corner).lib))

$(eval $(call stamp,views,flow/lib/views.tcl flow/lib/view_corners.tcl $(STAGE_COMMON) $(CONSTRAINTS),threads|top|sdc|sdc_modes))

views: $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK)_noscan.v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef) $(LIBERTY_VIEWS)

$(VIEWS)/$(BLOCK).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_pg.v &: $(FLOW_DIR)/6_final.odb $(STAMPS)/views.sha1
	$(OPENROAD) flow/lib/views.tcl > $(FLOW_DIR)/logs/7_views.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/7_views.log; exit 1)

# The netlist without scan is the synthesized one, which has plain flops and scan_out tied low. It is the
# netlist that equivalence relates to the RTL; only the final netlist matches the layout and its SPEF.
$(VIEWS)/$(BLOCK)_noscan.v: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(VIEWS)
	cp $< $@

# The slow and fast SPEF views are the extractions that the correlation and margin checks read. Their
# *DATE line is emptied, so that two builds of the same database give the same views.
SPEF_DATE := sed 's/^\*DATE ".*"$$/*DATE ""/'
$(VIEWS)/$(BLOCK)_$(SLOW).spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(VIEWS)
	$(SPEF_DATE) $< > $@

$(VIEWS)/$(BLOCK)_$(FAST).spef: $(FLOW_DIR)/6_final_min.spef
	@mkdir -p $(VIEWS)
	$(SPEF_DATE) $< > $@

$(VIEWS)/$(BLOCK)_$(TYPICAL).spef: $(FLOW_DIR)/6_final.odb $(STAMPS)/extract.sha1
	@mkdir -p $(VIEWS)
	DB=$(FLOW_DIR)/6_final.odb SPEF=$@.dated RC=nom $(OPENROAD) scripts/extract.tcl > $(FLOW_DIR)/logs/7_extract_nom.log 2>&1 \
		|| (tail -n 20 $(FLOW_DIR)/logs/7_extract_nom.log; exit 1)
	$(SPEF_DATE) $@.dated > $@ && rm $@.dated

# liberty_view MODE, CORNER: one session for each, with that corner alone
define liberty_view
$(VIEWS)/$(BLOCK)_$(1)_$(2).lib: $(VIEWS)/$(BLOCK)_$(2).spef $(STAMPS)/views.sha1
	MODE=$(1) CORNER=$(2) $$(OPENROAD) flow/lib/views.tcl > $$(FLOW_DIR)/logs/7_lib_$(1)_$(2).log 2>&1 \
		|| (tail -n 20 $$(FLOW_DIR)/logs/7_lib_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

$(VIEWS)/$(BLOCK)_%.sdc: $(VIEWS)/$(BLOCK)_$(SLOW).spef $(STAMPS)/views.sha1
	MODE=$* $(OPENROAD) flow/lib/views.tcl > $(FLOW_DIR)/logs/7_sdc_$*.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/7_sdc_$*.log; exit 1)

# The abstract and the Liberty views are committed in views/ for the chip. Sign-off compares the
# committed files with the ones just built ([[rebuilt]]), so after a run that changes them they are
# copied again and committed.
handoff-views: $(VIEWS)/$(BLOCK).lef $(LIBERTY_VIEWS)
	cp $^ views/

# each view read back by the tool that takes it: the abstract by OpenROAD against the final database,
# each Liberty view by OpenSTA against the flat port timing of the final database at its corner, the
# netlists and the SPEF views by OpenSTA, and the GDS by KLayout against the database
VIEW_CHECK := $(FLOW_DIR)/views_check
FLAT_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/flat_$(mode)_$(corner).txt))

# flat_ports MODE, CORNER: port timing of the final database, which the Liberty view of the same mode and
# corner must reproduce
define flat_ports
$(VIEW_CHECK)/flat_$(1)_$(2).txt: $(FLOW_DIR)/6_final.odb $(VIEWS)/$(BLOCK)_$(2).spef scripts/check_liberty.tcl \
		flow/lib/view_corners.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEW_CHECK)
	MODE=$(1) CORNER=$(2) SPEF=$(VIEWS)/$(BLOCK)_$(2).spef TABLE=$$@ $$(OPENROAD) -log $(VIEW_CHECK)/flat_$(1)_$(2).log \
		scripts/check_liberty.tcl > /dev/null || (grep -E "^(FAIL|Error)" $(VIEW_CHECK)/flat_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_ports,$(mode),$(corner)))))

# The abstract check lists the database's ports and cells for the netlist and GDS checks.
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/$(BLOCK)_$(corner).spef)
check-views: views $(FLAT_TABLES)
	@status=0; \
	DB=$(FLOW_DIR)/6_final.odb LEF=$(VIEWS)/$(BLOCK).lef FACTS=$(VIEW_CHECK)/database.txt \
		$(OPENROAD) -log $(VIEW_CHECK)/abstract.log scripts/check_abstract.tcl > /dev/null || status=1; \
	grep -E "^(ok|MISS|FAIL|check_abstract)" $(VIEW_CHECK)/abstract.log; \
	for table in $(FLAT_TABLES); do \
		view=$$(basename $$table .txt | sed 's/^flat_/$(BLOCK)_/'); \
		LIBERTY=$(VIEWS)/$$view.lib TABLE=$$table sta -no_splash -exit scripts/check_liberty.tcl \
			> $(VIEW_CHECK)/$$view.log 2>&1 || status=1; \
		grep -E "^(group|MISS|FAIL|Error|check_liberty)|^[a-z_]+ +(clk|pclk) " $(VIEW_CHECK)/$$view.log; \
	done; \
	NETLIST=$(VIEWS)/$(BLOCK).v SPEFS="$(VIEW_SPEFS)" FACTS=$(VIEW_CHECK)/database.txt \
		sta -no_splash -exit scripts/check_netlist.tcl > $(VIEW_CHECK)/netlist.log 2>&1 || status=1; \
	NETLIST=$(VIEWS)/$(BLOCK)_noscan.v SCAN=0 FACTS=$(VIEW_CHECK)/database.txt \
		sta -no_splash -exit scripts/check_netlist.tcl > $(VIEW_CHECK)/netlist_noscan.log 2>&1 || status=1; \
	grep -hE "^(ok|MISS|FAIL|Error|check_netlist)" $(VIEW_CHECK)/netlist.log $(VIEW_CHECK)/netlist_noscan.log; \
	klayout -zz -r scripts/check_gds.py -rd gds=$(VIEWS)/$(BLOCK).gds -rd facts=$(VIEW_CHECK)/database.txt \
		> $(VIEW_CHECK)/gds.log 2>&1 || status=1; \
	grep -E "^(MISS|FAIL|check_gds)|Error" $(VIEW_CHECK)/gds.log; \
	test $$status -eq 0 && echo "check-views: every view read back and matches the final database" \
		|| { echo "check-views: FAIL (logs in $(VIEW_CHECK))"; exit 1; }

# the same checks shown failing on damaged copies: an abstract that leaves met3 open, a fast func Liberty
# that is the slow one renamed (as several corners in one session give), a fast SPEF with one net
# renamed, and a GDS without the res_valid label
VIEW_BAD := $(VIEW_CHECK)/bad
check-views-bad: views $(VIEW_CHECK)/flat_func_$(FAST).txt
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	tclsh tests/cases/views_bad/open_layer.tcl $(VIEWS)/$(BLOCK).lef met3 $(VIEW_BAD)/$(BLOCK).lef
	sed 's/$(BLOCK)_func_$(SLOW)/$(BLOCK)_func_$(FAST)/' $(VIEWS)/$(BLOCK)_func_$(SLOW).lib > $(VIEW_BAD)/$(BLOCK)_func_$(FAST).lib
	tclsh tests/cases/views_bad/rename_net.tcl $(VIEWS)/$(BLOCK)_$(FAST).spef $(VIEW_BAD)/$(BLOCK)_$(FAST).spef
	klayout -zz -r tests/cases/views_bad/drop_label.py -rd gds=$(VIEWS)/$(BLOCK).gds -rd label=res_valid \
		-rd out=$(VIEW_BAD)/$(BLOCK).gds > $(VIEW_BAD)/drop_label.log 2>&1 || (cat $(VIEW_BAD)/drop_label.log; exit 1)
	@if DB=$(FLOW_DIR)/6_final.odb LEF=$(VIEW_BAD)/$(BLOCK).lef FACTS=$(VIEW_BAD)/database.txt \
		$(OPENROAD) -log $(VIEW_BAD)/abstract.log scripts/check_abstract.tcl > /dev/null; then \
		echo "check-views-bad: the abstract check passed an abstract with met3 open"; exit 1; \
	fi
	@grep "^MISS  met3: " $(VIEW_BAD)/abstract.log
	@if LIBERTY=$(VIEW_BAD)/$(BLOCK)_func_$(FAST).lib TABLE=$(VIEW_CHECK)/flat_func_$(FAST).txt \
		sta -no_splash -exit scripts/check_liberty.tcl > $(VIEW_BAD)/liberty.log 2>&1; then \
		echo "check-views-bad: the Liberty check passed the slow view as the fast one"; exit 1; \
	fi
	@grep -E "^(group|check_liberty)|^[a-z_]+ +(clk|pclk) " $(VIEW_BAD)/liberty.log
	@grep -q "^MISS  res_valid output_max to clk" $(VIEW_BAD)/liberty.log
	@if NETLIST=$(VIEWS)/$(BLOCK).v SPEFS="$(FAST) $(VIEW_BAD)/$(BLOCK)_$(FAST).spef" FACTS=$(VIEW_CHECK)/database.txt \
		sta -no_splash -exit scripts/check_netlist.tcl > $(VIEW_BAD)/netlist.log 2>&1; then \
		echo "check-views-bad: the netlist check passed a SPEF with a renamed net"; exit 1; \
	fi
	@grep "^MISS  " $(VIEW_BAD)/netlist.log
	@test "$$(grep -c '^MISS  $(FAST): ' $(VIEW_BAD)/netlist.log)" -eq 2
	@if klayout -zz -r scripts/check_gds.py -rd gds=$(VIEW_BAD)/$(BLOCK).gds -rd facts=$(VIEW_CHECK)/database.txt \
		> $(VIEW_BAD)/gds.log 2>&1; then \
		echo "check-views-bad: the GDS check passed a GDS without the res_valid label"; exit 1; \
	fi
	@grep "^MISS  1 ports without a label on their shape, among them res_valid" $(VIEW_BAD)/gds.log
	@echo "check-views-bad: each check failed on its damaged view, as it must"

# sign-off's [power] table against the final DEF's met5 straps
check-power-sources: $(FLOW_DIR)/6_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def > $(FLOW_DIR)/reports/power_sources.toml
	sed -n '/^# power sources: written/,/^# power sources: end/p' signoff/$(BLOCK).toml > $(FLOW_DIR)/reports/power_sources.committed
	@diff -I '^# power sources: written' $(FLOW_DIR)/reports/power_sources.committed $(FLOW_DIR)/reports/power_sources.toml > /dev/null \
		|| (echo "check-power-sources: the [power] table in signoff/$(BLOCK).toml differs from $(FLOW_DIR)/reports/power_sources.toml"; exit 1)
	@echo "check-power-sources: the [power] table matches the final DEF"

# the same table from a DEF whose die reaches 20 um past the east ends of the met5 straps, which must fail
check-power-sources-bad: $(FLOW_DIR)/6_final.odb
	python3 tests/cases/power_sources_bad/widen_die.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/power_sources_bad.def
	@if python3 scripts/power_sources.py $(FLOW_DIR)/power_sources_bad.def > $(FLOW_DIR)/reports/power_sources_bad.toml \
		2> $(FLOW_DIR)/logs/power_sources_bad.log; then \
		echo "check-power-sources-bad: a die wider than its met5 straps passed"; exit 1; \
	fi
	@grep "no met5 strap end on the east edge" $(FLOW_DIR)/logs/power_sources_bad.log
	@echo "check-power-sources-bad: the script found no feed point on the east edge, as it must"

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
# estimate_parasitics writes one SPEF per corner, named after it. The global-route stage keeps OpenROAD's
# own estimate as the plain SPEF, on which the layer factors are fitted, and the guide features, on which
# the guide capacitance table is fitted.
GROUTE_SPEF := $(FLOW_DIR)/5_2_groute_ss_100C_1v60.spef
PLAIN_SPEF := $(FLOW_DIR)/5_2_groute_plain_ss_100C_1v60.spef
RC_INPUTS = DB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef
rc-correlation: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef
	@cp $(BLOCK_DIR)/layer_rc.tcl $(FLOW_DIR)/reports/layer_rc.tcl
	@cp $(BLOCK_DIR)/guide_rc.tcl $(FLOW_DIR)/reports/guide_rc.tcl
	@$(RC_INPUTS) GROUTE_SPEF=$(GROUTE_SPEF) PLAIN_SPEF=$(PLAIN_SPEF) LAYER_RC=$(FLOW_DIR)/reports/layer_rc.tcl \
		GUIDE_NETS=$(FLOW_DIR)/reports/groute_nets.txt GUIDE_RC=$(FLOW_DIR)/reports/guide_rc.tcl \
		$(OPENROAD) -log $(FLOW_DIR)/logs/rc_correlation.log scripts/rc_correlation.tcl > /dev/null; \
	status=$$?; grep -E "^(PASS|MISS|FAIL|rc_correlation)" $(FLOW_DIR)/logs/rc_correlation.log; exit $$status

layer-rc-table: $(FLOW_DIR)/reports/layer_rc.tcl $(FLOW_DIR)/reports/guide_rc.tcl
	cp $(FLOW_DIR)/reports/layer_rc.tcl $(BLOCK_DIR)/layer_rc.tcl
	cp $(FLOW_DIR)/reports/guide_rc.tcl $(BLOCK_DIR)/guide_rc.tcl

check-rc-bad: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef
	@rm -rf $(FLOW_DIR)/rc_bad && mkdir -p $(FLOW_DIR)/rc_bad
	tclsh tests/cases/rc_bad/scale_caps.tcl $(GROUTE_SPEF) $(FLOW_DIR)/rc_bad/groute.spef
	@if $(RC_INPUTS) GROUTE_SPEF=$(FLOW_DIR)/rc_bad/groute.spef LAYER_RC=$(FLOW_DIR)/rc_bad/layer_rc.tcl \
		$(OPENROAD) -log $(FLOW_DIR)/logs/rc_bad.log scripts/rc_correlation.tcl > /dev/null; then \
		echo "check-rc-bad: the correlation passed a global-route SPEF with 30% more capacitance"; exit 1; \
	fi
	@grep -E "^MISS  met[1-4]:" $(FLOW_DIR)/logs/rc_bad.log
	@echo "check-rc-bad: the correlation failed on the scaled capacitance, as it must"

# every stage's endpoint slacks against extracted, failing on an endpoint that met the route margin at
# global route and fails extracted, and the same check shown failing on an extraction with ten times the
# wire RC
MARGIN_INPUTS = DB=$(FLOW_DIR)/6_final.odb SPEF_MIN=$(FLOW_DIR)/6_final_min.spef \
	PLACE_ENDPOINTS=$(FLOW_DIR)/reports/place_endpoints.txt CTS_ENDPOINTS=$(FLOW_DIR)/reports/cts_endpoints.txt \
	GROUTE_ENDPOINTS=$(FLOW_DIR)/reports/groute_endpoints.txt
stage-margins: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_min.spef
	@rm -f $(FLOW_DIR)/reports/stage_margins.txt
	@$(MARGIN_INPUTS) SPEF=$(FLOW_DIR)/6_final.spef REPORT=$(FLOW_DIR)/reports/stage_margins.txt \
		CHANGES=$(FLOW_DIR)/reports/stage_changes.txt \
		$(OPENROAD) -log $(FLOW_DIR)/logs/stage_margins.log scripts/stage_margins.tcl > /dev/null; \
	status=$$?; grep -E "^(MISS|FAIL|stage_margins)" $(FLOW_DIR)/logs/stage_margins.log; \
	test ! -f $(FLOW_DIR)/reports/stage_margins.txt || cat $(FLOW_DIR)/reports/stage_margins.txt; exit $$status

check-margins-bad: $(FLOW_DIR)/5_2_groute.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_min.spef
	@rm -rf $(FLOW_DIR)/margins_bad && mkdir -p $(FLOW_DIR)/margins_bad
	tclsh tests/cases/margins_bad/slow_wires.tcl $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/margins_bad/slow.spef
	@if $(MARGIN_INPUTS) SPEF=$(FLOW_DIR)/margins_bad/slow.spef REPORT=$(FLOW_DIR)/margins_bad/stage_margins.txt \
		CHANGES=$(FLOW_DIR)/margins_bad/stage_changes.txt \
		$(OPENROAD) -log $(FLOW_DIR)/logs/margins_bad.log scripts/stage_margins.tcl > /dev/null; then \
		echo "check-margins-bad: the check passed an extraction with ten times the wire RC"; exit 1; \
	fi
	@grep -q "^MISS  " $(FLOW_DIR)/logs/margins_bad.log
	@echo "check-margins-bad: $$(grep -c '^MISS  ' $(FLOW_DIR)/logs/margins_bad.log) endpoints fail on the slowed wires, as they must"

# flow library records from a built folder, committed with the layer RC table; RUN_NAME names the run,
# for example make records RUN_NAME="run 11 at commit 537b6d8"
records:
	@test -n "$(RUN_NAME)" || (echo "records: say which run built $(FLOW_DIR), with RUN_NAME"; exit 1)
	tclsh flow/lib/records.tcl $(FLOW_DIR) $(BLOCK_DIR) flow/records "$(RUN_NAME)"

# clock insertion delay of the final database for the integration notes, one corner per session
clock-insertion: $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_min.spef
	DB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef CORNER=$(SLOW) REPORT=$(FLOW_DIR)/reports/clock_insertion_$(SLOW).txt \
		$(OPENROAD) -log $(FLOW_DIR)/logs/clock_insertion_$(SLOW).log scripts/clock_insertion.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(FLOW_DIR)/logs/clock_insertion_$(SLOW).log; exit 1)
	DB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final_min.spef CORNER=$(FAST) REPORT=$(FLOW_DIR)/reports/clock_insertion_$(FAST).txt \
		$(OPENROAD) -log $(FLOW_DIR)/logs/clock_insertion_$(FAST).log scripts/clock_insertion.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(FLOW_DIR)/logs/clock_insertion_$(FAST).log; exit 1)
	@cat $(FLOW_DIR)/reports/clock_insertion_$(SLOW).txt $(FLOW_DIR)/reports/clock_insertion_$(FAST).txt

# clock domains along the scan chains (on the final database by default), and the same check shown
# failing on a copy of the stitched database whose chain 3 has a clk flop ahead of its pclk flops
SCAN_STAGE ?= 6_final
check-scan-domains: $(FLOW_DIR)/$(SCAN_STAGE).odb
	SCAN_DB=$(FLOW_DIR)/$(SCAN_STAGE).odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_scan_domains.log \
		scripts/check_scan_domains.tcl > /dev/null || (grep -E "^(chain|MISS|FAIL|check)" $(FLOW_DIR)/logs/check_scan_domains.log; exit 1)
	@grep -E "^(chain|steps|  |check_scan_domains)" $(FLOW_DIR)/logs/check_scan_domains.log

check-scan-domains-bad: $(FLOW_DIR)/4_1_scan.odb
	$(OPENROAD) tests/cases/scan_domain_bad/clk_to_pclk.tcl > $(FLOW_DIR)/logs/scan_domain_bad.log 2>&1 \
		|| (tail -n 20 $(FLOW_DIR)/logs/scan_domain_bad.log; exit 1)
	@if SCAN_DB=$(FLOW_DIR)/scan_domain_bad.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_scan_domains_bad.log \
		scripts/check_scan_domains.tcl > /dev/null; then \
		echo "check-scan-domains-bad: the check passed a chain that shifts from clk into pclk"; exit 1; \
	fi
	@test "$$(grep -c '^MISS' $(FLOW_DIR)/logs/check_scan_domains_bad.log)" -eq 1
	@grep -E "^MISS  chain 3: .* \(clk\) shifts into .* \(pclk\)$$" $(FLOW_DIR)/logs/check_scan_domains_bad.log
	@echo "check-scan-domains-bad: the check failed on the clk flop ahead of pclk, as it must"

# sign-off: the command in every mode and corner on the final database and GDS, then the project's own
# scripts on the same database
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
# The whole run records its figures in runs/signoff.csv; --only runs leave it.
SIGNOFF_ARGS ?= --record
# The views are made first, since the command compares the committed ones with them. It then runs in the
# background while the own checks read the same final database and views, which it only reads.
signoff: $(FLOW_DIR)/6_final.gds
	$(MAKE) -j2 views > $(FLOW_DIR)/logs/views.log 2>&1; views=$$?; \
		test $$views -eq 0 && echo "views: made in $(VIEWS)" || echo "views: FAIL (log $(FLOW_DIR)/logs/views.log)"; \
		signoff run signoff/$(BLOCK).toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(FLOW_DIR)/logs/signoff.log 2>&1 & \
		run=$$!; \
		$(MAKE) own-checks; own=$$?; \
		wait $$run; status=$$?; tail -n 60 $(FLOW_DIR)/logs/signoff.log; \
		test $$status -eq 0 && test $$own -eq 0 && test $$views -eq 0

own-checks: $(FLOW_DIR)/6_final.odb
	@status=0; \
	for target in check-scan-final check-scan-bad check-xcheck check-xcheck-bad check-floorplan-final check-floorplan-bad \
		check-power-sources check-power-sources-bad rc-correlation check-rc-bad stage-margins check-margins-bad check-eco-routes-bad check-views check-views-bad \
		check-scan-domains check-scan-domains-bad; do \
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
	$(MAKE) check-scan-domains SCAN_STAGE=4_1_scan
	$(MAKE) check-scan-domains-bad
	$(MAKE) check-repeat
	$(MAKE) check-repeat-bad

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
	diff -r tests/cases build/cases_check --exclude=floorplan_bad --exclude=scan_bad --exclude=rc_bad --exclude=margins_bad --exclude=views_bad --exclude=scan_domain_bad --exclude=eco_routes_bad --exclude=power_sources_bad --exclude=repeat_bad \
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

# A stage run again from the same input must write the same database. CI repeats global placement, the
# first threaded stage; the check is shown failing on an input with one SRAM moved by a site.
REPEAT_WORK := build/repeat
REPEAT_SCRIPT ?= flow/lib/global_place.tcl
REPEAT_INPUT ?= 3_scan.odb
REPEAT_OUTPUT ?= 4_1_global.odb
check-repeat: $(FLOW_DIR)/$(REPEAT_OUTPUT)
	scripts/check_repeat.sh $(REPEAT_SCRIPT) $(REPEAT_INPUT) $(REPEAT_OUTPUT) $(REPEAT_WORK)/$(basename $(REPEAT_OUTPUT))

check-repeat-bad: $(FLOW_DIR)/4_1_global.odb
	@mkdir -p $(REPEAT_WORK)
	DB=$(FLOW_DIR)/3_scan.odb OUT=$(REPEAT_WORK)/3_scan_moved.odb $(OPENROAD) tests/cases/repeat_bad/move_macro.tcl \
		> $(REPEAT_WORK)/move_macro.log 2>&1 || (tail -n 20 $(REPEAT_WORK)/move_macro.log; exit 1)
	@grep "^moved " $(REPEAT_WORK)/move_macro.log
	@if scripts/check_repeat.sh flow/lib/global_place.tcl 3_scan.odb 4_1_global.odb $(REPEAT_WORK)/global_bad \
		$(REPEAT_WORK)/3_scan_moved.odb > $(REPEAT_WORK)/global_bad.txt; then \
		echo "check-repeat-bad: the check passed a database placed from a different input"; exit 1; \
	fi
	@cat $(REPEAT_WORK)/global_bad.txt
	@grep -q "^check-repeat: FAIL, 4_1_global.odb written again .* differs" $(REPEAT_WORK)/global_bad.txt
	@echo "check-repeat-bad: the check failed on the moved SRAM, as it must"

# every stage's database and the views of this build against another build folder (OTHER=...)
compare-builds:
	scripts/compare_builds.sh $(FLOW_DIR) $(OTHER)/flow build/compare

clean-flow:
	rm -rf $(FLOW_DIR)

