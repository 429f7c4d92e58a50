# ECO 1, revision 0x0E7A0101: accumulator writes wait for the data pass
#
# The released flow folder stays as make built it. The ECO's stages start from its final database and
# write their own folder, each rerun only when the content of its inputs changes, as in the main flow.

RELEASED_FLOW ?= build/flow
ECO1 := build/eco1
ECO1_DESIGN := $(ECO1)/design
ECO1_FLOW := $(ECO1)/flow
ECO1_STAMPS := $(ECO1_FLOW)/stamps
ECO1_VIEWS := $(ECO1_FLOW)/views
ECO1_ENV := FLOW_DIR=$(ECO1_FLOW) BLOCK_DIR=$(BLOCK_DIR)

ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch eco/eco1/unit.patch)
ECO1_COPIED := design.json rtl tb tests/cases tests/unit model
ECO1_SOURCES := $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' 2>/dev/null | sort)
# A patch that changes the file list takes effect in the stamp once the copy holds it.
ECO1_RTL_FILES := $(addprefix $(ECO1_DESIGN)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(firstword $(wildcard $(ECO1_DESIGN)/design.json) design.json)))

.PHONY: eco1 eco1-design eco1-unit eco1-synth eco1-patch eco1-eco eco1-final eco1-views

# eco1_stamp NAME, FILES[, SETTINGS]: as the flow's stamp, in the ECO's folder
define eco1_stamp
$(ECO1_STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@sha1sum $(2) > $$@.new
	@$(if $(3),tclsh flow/lib/settings.tcl $(BLOCK_DIR)/setup.tcl '$(3)' >> $$@.new,true)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: eco1 $(1) inputs changed"; fi
endef

ECO1_LIB := $(filter-out eco/lib/eco_round.tcl,$(wildcard eco/lib/*.tcl eco/lib/*.py))
$(eval $(call eco1_stamp,design,$(ECO1_PATCHES) $(ECO1_SOURCES)))
$(eval $(call eco1_stamp,kit,flow/lib/kit.tcl $(KIT_SOURCES)))
$(eval $(call eco1_stamp,synth,flow/lib/synth.tcl flow/lib/settings.tcl $(ECO1_RTL_FILES),top|abc_[a-z_]+))
$(eval $(call eco1_stamp,patch,eco/eco1/patch.tcl $(ECO1_LIB) flow/lib/route_wires.tcl $(STAGE_COMMON) \
	$(RELEASED_FLOW)/1_synth.v $(RELEASED_FLOW)/6_final.odb,threads|route_threads|antenna_[a-z_]+))
$(eval $(call eco1_stamp,eco,eco/lib/eco_round.tcl eco/lib/start_cells.tcl flow/lib/eco.tcl $(BLOCK_DIR)/eco.tcl flow/lib/unrouted.tcl flow/lib/rcx.tcl scripts/extract.tcl \
	flow/lib/route_wires.tcl $(LAYER_RC_TABLE) $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|route_threads|eco_[a-z_]+|antenna_[a-z_]+))
$(eval $(call eco1_stamp,final,flow/lib/final.tcl flow/lib/gds.py $(STAGE_COMMON) $(FLOW_SDC),threads|sdc|fill_[a-z_]+))
$(eval $(call eco1_stamp,extract,scripts/extract.tcl flow/lib/rcx.tcl))
$(eval $(call eco1_stamp,views,flow/lib/views.tcl flow/lib/view_corners.tcl $(STAGE_COMMON) $(CONSTRAINTS),threads|top|sdc|sdc_modes))

# Synthesis follows the content of the patched RTL, so a change to the benches alone leaves it.
$(ECO1_STAMPS)/synth.sha1: | $(ECO1_DESIGN)/design.json

eco1: eco1-views

# patched copy of the design and its benches
eco1-design: $(ECO1_DESIGN)/design.json
$(ECO1_DESIGN)/design.json: $(ECO1_STAMPS)/design.sha1
	rm -rf $(ECO1_DESIGN) && mkdir -p $(ECO1_DESIGN)
	tar -c --exclude=__pycache__ --exclude='*.pyc' $(ECO1_COPIED) | tar -x -C $(ECO1_DESIGN)
	for patch in $(ECO1_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO1_DESIGN) < $$patch || { echo "eco1-design: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/eco1/design_paths.py $(ECO1_DESIGN) > $(ECO1_DESIGN)/design_signoff.json
	@touch $@

# the back end's and the control unit benches on the patched copy
eco1-unit: $(ECO1_DESIGN)/design.json
	cd $(ECO1_DESIGN) && for script in arith/run.sh fft/run.sh frontend/run.sh backend/est_run.sh backend/dp_run.sh \
		control/run.sh backend/be_run.sh; do sh tests/unit/$$script || exit 1; done

# kit setup and synthesis of the patched RTL
$(ECO1_FLOW)/kit/kit.tcl: $(ECO1_STAMPS)/kit.sha1
	tclsh flow/lib/kit.tcl $(ECO1_FLOW)/kit

# The flat pass alone: the counting pass only splits the cells by unit for the synthesis report.
eco1-synth: $(ECO1_FLOW)/1_synth.v
$(ECO1_FLOW)/1_synth.v: $(ECO1_FLOW)/kit/kit.tcl $(ECO1_STAMPS)/synth.sha1 | $(ECO1_DESIGN)/design.json
	@mkdir -p $(ECO1_FLOW)/reports $(ECO1_FLOW)/logs
	$(ECO1_ENV) RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_PASS=flat TMPDIR=/tmp \
		yosys -q -l $(ECO1_FLOW)/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null

# functional patch of the released final database, routed
eco1-patch: $(ECO1_FLOW)/5_3_route.odb
$(ECO1_FLOW)/5_3_route.odb: $(ECO1_FLOW)/1_synth.v $(ECO1_STAMPS)/patch.sha1
	$(ECO1_ENV) RELEASED_FLOW=$(RELEASED_FLOW) $(OPENROAD) eco/eco1/patch.tcl > $(ECO1_FLOW)/logs/5_3_patch.log 2>&1 \
		|| (tail -n 20 $(ECO1_FLOW)/logs/5_3_patch.log; exit 1)
	@grep "^eco1 patch:" $(ECO1_FLOW)/logs/5_3_patch.log

# the flow's ECO rounds on extracted parasitics, with the start cells kept in place
eco1-eco: $(ECO1_FLOW)/5_4_eco.odb
$(ECO1_FLOW)/5_4_eco.odb: $(ECO1_FLOW)/5_3_route.odb $(ECO1_STAMPS)/eco.sha1
	$(ECO1_ENV) $(OPENROAD) eco/lib/eco_round.tcl > $(ECO1_FLOW)/logs/5_4_eco.log 2>&1 || (tail -n 20 $(ECO1_FLOW)/logs/5_4_eco.log; exit 1)
	@grep "^eco:" $(ECO1_FLOW)/logs/5_4_eco.log
	@cat $(ECO1_FLOW)/reports/eco_slack.txt $(ECO1_FLOW)/reports/eco_hold.txt

# fill, final database, extraction and GDS
eco1-final: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/6_final.spef $(ECO1_FLOW)/6_final_min.spef
$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/5_4_eco.odb $(ECO1_STAMPS)/final.sha1
	$(ECO1_ENV) $(OPENROAD) flow/lib/final.tcl > $(ECO1_FLOW)/logs/6_final.log 2>&1 || (tail -n 20 $(ECO1_FLOW)/logs/6_final.log; exit 1)

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.odb
	klayout -zz -r flow/lib/gds.py -rd kit=$(ECO1_FLOW)/kit/kit.tcl -rd design=$(ECO1_FLOW)/6_final.def -rd gds=$@ \
		-rd top=$(BLOCK) > $(ECO1_FLOW)/logs/6_gds.log 2>&1 || (tail -n 20 $(ECO1_FLOW)/logs/6_gds.log; exit 1)
	@tail -n 1 $(ECO1_FLOW)/logs/6_gds.log

$(ECO1_FLOW)/6_final.spef: $(ECO1_FLOW)/6_final.odb $(ECO1_STAMPS)/extract.sha1
	DB=$(ECO1_FLOW)/6_final.odb SPEF=$@ RC=max $(OPENROAD) scripts/extract.tcl > $(ECO1_FLOW)/logs/6_extract_max.log 2>&1 \
		|| (tail -n 20 $(ECO1_FLOW)/logs/6_extract_max.log; exit 1)

$(ECO1_FLOW)/6_final_min.spef: $(ECO1_FLOW)/6_final.odb $(ECO1_STAMPS)/extract.sha1
	DB=$(ECO1_FLOW)/6_final.odb SPEF=$@ RC=min $(OPENROAD) scripts/extract.tcl > $(ECO1_FLOW)/logs/6_extract_min.log 2>&1 \
		|| (tail -n 20 $(ECO1_FLOW)/logs/6_extract_min.log; exit 1)

# hand-off views, as the flow's views rules make them
ECO1_LIBERTY_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(BLOCK)_$(mode)_$(corner).lib))
eco1-views: $(ECO1_VIEWS)/$(BLOCK).gds $(ECO1_VIEWS)/$(BLOCK).lef $(ECO1_VIEWS)/$(BLOCK)_noscan.v \
	$(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/$(BLOCK)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(BLOCK)_$(corner).spef) $(ECO1_LIBERTY_VIEWS)

$(ECO1_VIEWS)/$(BLOCK).gds: $(ECO1_FLOW)/6_final.gds
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/$(BLOCK).lef $(ECO1_VIEWS)/$(BLOCK).v $(ECO1_VIEWS)/$(BLOCK)_pg.v &: $(ECO1_FLOW)/6_final.odb $(ECO1_STAMPS)/views.sha1
	$(ECO1_ENV) $(OPENROAD) flow/lib/views.tcl > $(ECO1_FLOW)/logs/7_views.log 2>&1 || (tail -n 20 $(ECO1_FLOW)/logs/7_views.log; exit 1)

$(ECO1_VIEWS)/$(BLOCK)_noscan.v: $(ECO1_FLOW)/1_synth.v
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/$(BLOCK)_$(SLOW).spef: $(ECO1_FLOW)/6_final.spef
	@mkdir -p $(ECO1_VIEWS)
	$(SPEF_DATE) $< > $@

$(ECO1_VIEWS)/$(BLOCK)_$(FAST).spef: $(ECO1_FLOW)/6_final_min.spef
	@mkdir -p $(ECO1_VIEWS)
	$(SPEF_DATE) $< > $@

$(ECO1_VIEWS)/$(BLOCK)_$(TYPICAL).spef: $(ECO1_FLOW)/6_final.odb $(ECO1_STAMPS)/extract.sha1
	@mkdir -p $(ECO1_VIEWS)
	DB=$(ECO1_FLOW)/6_final.odb SPEF=$@.dated RC=nom $(OPENROAD) scripts/extract.tcl > $(ECO1_FLOW)/logs/7_extract_nom.log 2>&1 \
		|| (tail -n 20 $(ECO1_FLOW)/logs/7_extract_nom.log; exit 1)
	$(SPEF_DATE) $@.dated > $@ && rm $@.dated

# eco1_liberty_view MODE, CORNER: one session for each, with that corner alone
define eco1_liberty_view
$(ECO1_VIEWS)/$(BLOCK)_$(1)_$(2).lib: $(ECO1_VIEWS)/$(BLOCK)_$(2).spef $(ECO1_STAMPS)/views.sha1
	$(ECO1_ENV) MODE=$(1) CORNER=$(2) $$(OPENROAD) flow/lib/views.tcl > $(ECO1_FLOW)/logs/7_lib_$(1)_$(2).log 2>&1 \
		|| (tail -n 20 $(ECO1_FLOW)/logs/7_lib_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco1_liberty_view,$(mode),$(corner)))))

$(ECO1_VIEWS)/$(BLOCK)_%.sdc: $(ECO1_VIEWS)/$(BLOCK)_$(SLOW).spef $(ECO1_STAMPS)/views.sha1
	$(ECO1_ENV) MODE=$* $(OPENROAD) flow/lib/views.tcl > $(ECO1_FLOW)/logs/7_sdc_$*.log 2>&1 || (tail -n 20 $(ECO1_FLOW)/logs/7_sdc_$*.log; exit 1)

# the revision's function in CI: its lock, design and bench
.PHONY: ci-eco1
ci-eco1: $(ECO1_DESIGN)/design.json
	signoff run signoff/ogallala_evm_eco1.toml --only lock,design,bench --out build/signoff_eco1_ci

# the revision's own checks on the ECO's final database, each calling its script directly
# RC correlation and stage margins are the flow's own figures, measured on the block's global route and
# extraction; the ECO has no global-route stage of its own and repairs on extracted parasitics only.
ECO1_CHECK := $(ECO1_FLOW)/views_check
ECO1_FLAT := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO1_CHECK)/flat_$(mode)_$(corner).txt))
ECO1_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(corner) $(ECO1_VIEWS)/$(BLOCK)_$(corner).spef)
ECO1_OWN := eco1-check-scan eco1-check-xcheck eco1-check-floorplan eco1-check-power-sources eco1-check-views \
	eco1-check-scan-domains
.PHONY: eco1-own-checks eco1-signoff $(ECO1_OWN)

eco1-own-checks: $(ECO1_FLOW)/6_final.odb
	@status=0; \
	for target in $(ECO1_OWN); do \
		$(MAKE) $$target > $(ECO1_FLOW)/logs/$$target.log 2>&1 && echo "own check $$target: pass" \
			|| { echo "own check $$target: FAIL (log $(ECO1_FLOW)/logs/$$target.log)"; status=1; }; \
	done; exit $$status

# scan shift through all eight chains, with the lengths traced by the patch stage
eco1-check-scan: $(ECO1_FLOW)/6_final.odb
	scripts/scan_shift.sh $(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/reports/scan_chains.txt $(ECO1_FLOW)/scan_shift_final

# four-state simulation of the patched RTL
eco1-check-xcheck: $(ECO1_DESIGN)/design.json
	RTL_ROOT=$(ECO1_DESIGN) XCHECK_OUT=$(ECO1)/xcheck scripts/xcheck.sh

eco1-check-floorplan: $(ECO1_FLOW)/6_final.odb
	CHECK_DB=$(ECO1_FLOW)/6_final.odb $(ECO1_ENV) $(OPENROAD) -log $(ECO1_FLOW)/logs/check_floorplan.log \
		scripts/check_floorplan.tcl > /dev/null || (grep -E "^(ok|MISS|note|check)" $(ECO1_FLOW)/logs/check_floorplan.log; exit 1)
	@grep -E "^(ok|MISS|note|check)" $(ECO1_FLOW)/logs/check_floorplan.log

# the revision's [power] table against the feed points of its final DEF
eco1-check-power-sources: $(ECO1_FLOW)/6_final.odb
	python3 scripts/power_sources.py $(ECO1_FLOW)/6_final.def > $(ECO1_FLOW)/reports/power_sources.toml
	sed -n '/^# power sources: written/,/^# power sources: end/p' signoff/$(BLOCK)_eco1.toml > $(ECO1_FLOW)/reports/power_sources.committed
	@diff -I '^# power sources: written' $(ECO1_FLOW)/reports/power_sources.committed $(ECO1_FLOW)/reports/power_sources.toml > /dev/null \
		|| (echo "eco1-check-power-sources: the [power] table in signoff/$(BLOCK)_eco1.toml differs from $(ECO1_FLOW)/reports/power_sources.toml"; exit 1)
	@echo "eco1-check-power-sources: the [power] table matches the ECO's final DEF"

# every view read back against the ECO's final database
define eco1_flat_ports
$(ECO1_CHECK)/flat_$(1)_$(2).txt: $(ECO1_FLOW)/6_final.odb $(ECO1_VIEWS)/$(BLOCK)_$(2).spef
	@mkdir -p $(ECO1_CHECK)
	$(ECO1_ENV) MODE=$(1) CORNER=$(2) SPEF=$(ECO1_VIEWS)/$(BLOCK)_$(2).spef TABLE=$$@ $$(OPENROAD) -log $(ECO1_CHECK)/flat_$(1)_$(2).log \
		scripts/check_liberty.tcl > /dev/null || (grep -E "^(FAIL|Error)" $(ECO1_CHECK)/flat_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco1_flat_ports,$(mode),$(corner)))))

eco1-check-views: eco1-views $(ECO1_FLAT)
	@status=0; \
	$(ECO1_ENV) DB=$(ECO1_FLOW)/6_final.odb LEF=$(ECO1_VIEWS)/$(BLOCK).lef FACTS=$(ECO1_CHECK)/database.txt \
		$(OPENROAD) -log $(ECO1_CHECK)/abstract.log scripts/check_abstract.tcl > /dev/null || status=1; \
	grep -E "^(ok|MISS|FAIL|check_abstract)" $(ECO1_CHECK)/abstract.log; \
	for table in $(ECO1_FLAT); do \
		view=$$(basename $$table .txt | sed 's/^flat_/$(BLOCK)_/'); \
		LIBERTY=$(ECO1_VIEWS)/$$view.lib TABLE=$$table sta -no_splash -exit scripts/check_liberty.tcl \
			> $(ECO1_CHECK)/$$view.log 2>&1 || status=1; \
		grep -E "^(group|MISS|FAIL|Error|check_liberty)|^[a-z_]+ +(clk|pclk) " $(ECO1_CHECK)/$$view.log; \
	done; \
	$(ECO1_ENV) NETLIST=$(ECO1_VIEWS)/$(BLOCK).v SPEFS="$(ECO1_SPEFS)" FACTS=$(ECO1_CHECK)/database.txt \
		sta -no_splash -exit scripts/check_netlist.tcl > $(ECO1_CHECK)/netlist.log 2>&1 || status=1; \
	$(ECO1_ENV) NETLIST=$(ECO1_VIEWS)/$(BLOCK)_noscan.v SCAN=0 FACTS=$(ECO1_CHECK)/database.txt \
		sta -no_splash -exit scripts/check_netlist.tcl > $(ECO1_CHECK)/netlist_noscan.log 2>&1 || status=1; \
	grep -hE "^(ok|MISS|FAIL|Error|check_netlist)" $(ECO1_CHECK)/netlist.log $(ECO1_CHECK)/netlist_noscan.log; \
	klayout -zz -r scripts/check_gds.py -rd gds=$(ECO1_VIEWS)/$(BLOCK).gds -rd facts=$(ECO1_CHECK)/database.txt \
		> $(ECO1_CHECK)/gds.log 2>&1 || status=1; \
	grep -E "^(MISS|FAIL|check_gds)|Error" $(ECO1_CHECK)/gds.log; \
	test $$status -eq 0 && echo "eco1-check-views: every view read back and matches the ECO's final database" \
		|| { echo "eco1-check-views: FAIL (logs in $(ECO1_CHECK))"; exit 1; }

eco1-check-scan-domains: $(ECO1_FLOW)/6_final.odb
	SCAN_DB=$(ECO1_FLOW)/6_final.odb $(ECO1_ENV) $(OPENROAD) -log $(ECO1_FLOW)/logs/check_scan_domains.log \
		scripts/check_scan_domains.tcl > /dev/null || (grep -E "^(chain|MISS|FAIL|check)" $(ECO1_FLOW)/logs/check_scan_domains.log; exit 1)
	@grep -E "^(chain|steps|  |check_scan_domains)" $(ECO1_FLOW)/logs/check_scan_domains.log

# sign-off of the revision: the command in every mode and corner, with the own checks beside it
ECO1_SIGNOFF_OUT ?= build/signoff/$(BLOCK)_eco1
ECO1_SIGNOFF_ARGS ?= --record
eco1-signoff: $(ECO1_FLOW)/6_final.gds
	$(MAKE) -j2 eco1-views > $(ECO1_FLOW)/logs/views.log 2>&1; views=$$?; \
		test $$views -eq 0 && echo "eco1 views: made in $(ECO1_VIEWS)" || echo "eco1 views: FAIL (log $(ECO1_FLOW)/logs/views.log)"; \
		signoff run signoff/$(BLOCK)_eco1.toml -D flow=$(ECO1_FLOW) -D released=$(RELEASED_FLOW) --out $(ECO1_SIGNOFF_OUT) \
			$(ECO1_SIGNOFF_ARGS) > $(ECO1_FLOW)/logs/signoff.log 2>&1 & \
		run=$$!; \
		$(MAKE) eco1-own-checks; own=$$?; \
		wait $$run; status=$$?; tail -n 60 $(ECO1_FLOW)/logs/signoff.log; \
		test $$status -eq 0 && test $$own -eq 0 && test $$views -eq 0

# layout pictures with the cells that the ECO added, resized or moved in red: the die and the patched region
.PHONY: eco1-image
eco1-image: $(ECO1_FLOW)/6_final.odb
	klayout -zz -r scripts/eco_image.py -rd kit=$(ECO1_FLOW)/kit/kit.tcl -rd design=$(ECO1_FLOW)/6_final.def \
		-rd released=$(RELEASED_FLOW)/6_final.def -rd png=$(ECO1_FLOW)/reports/eco1_layout.png \
		-rd zoom_png=$(ECO1_FLOW)/reports/eco1_layout_zoom.png
