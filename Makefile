# Ogallala-EVM build: flow through placement and the floorplan check
#
# Every stage reads the database of the stage before it from $(FLOW_DIR) and writes its own. A stage
# runs again only when the content of its inputs changes: each has a stamp of their SHA-1 sums that
# is rewritten only when a sum differs, so a fresh checkout over an old build folder reruns nothing.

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
STAGE_COMMON := flow/lib/open.tcl $(BLOCK_DIR)/setup.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc

.PHONY: all kit synth floorplan scan global scan-stitch check-scan check-scan-bad place ci ci-model ci-signoff ci-early ci-place unit check-floorplan check-floorplan-bad clean-flow FORCE
.DELETE_ON_ERROR:
all: place

# stamp NAME, FILES[, SETTINGS]: the SHA-1 sums of FILES and the block settings whose names match the
# pattern SETTINGS, rewritten only when they change
define stamp
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@$(if $(3),grep -E '^set flow\(($(3))\)' $(BLOCK_DIR)/setup.tcl >> $$@.new,true)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,kit,flow/lib/kit.tcl $(KIT_SOURCES)))
$(eval $(call stamp,synth,flow/lib/synth.tcl $(RTL_FILES),top|abc_[a-z_]+))
$(eval $(call stamp,synth_report,flow/lib/synth_report.tcl))
$(eval $(call stamp,floorplan,flow/lib/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(STAGE_COMMON)))
$(eval $(call stamp,scan,flow/lib/scan.tcl $(STAGE_COMMON)))
$(eval $(call stamp,global,flow/lib/global_place.tcl $(STAGE_COMMON)))
$(eval $(call stamp,scan_stitch,flow/lib/scan_stitch.tcl $(BLOCK_DIR)/scan.tcl $(STAGE_COMMON)))
$(eval $(call stamp,place,flow/lib/place.tcl $(STAGE_COMMON) $(CONSTRAINTS)))

# kit setup
kit: $(FLOW_DIR)/kit/kit.tcl
$(FLOW_DIR)/kit/kit.tcl: $(STAMPS)/kit.sha1
	tclsh flow/lib/kit.tcl $(FLOW_DIR)/kit

# synthesis, with a second pass that keeps the units apart for counting
synth: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/reports/synth_cells.txt
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sha1 $(FLOW_DIR)/kit/kit.tcl
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	SYNTH_PASS=units yosys -q -l $(FLOW_DIR)/logs/1_synth_units.log -c flow/lib/synth.tcl > /dev/null & \
	units=$$!; \
	SYNTH_PASS=flat yosys -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null; \
	flat=$$?; wait $$units && test $$flat -eq 0

$(FLOW_DIR)/reports/synth_cells.txt: $(STAMPS)/synth_report.sha1 $(FLOW_DIR)/1_synth.v
	tclsh flow/lib/synth_report.tcl $(FLOW_DIR) $(BLOCK)
	@cat $@

# floorplan: outline, macros, pins, taps, power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha1 $(FLOW_DIR)/1_synth.v | $(FLOW_DIR)/reports/synth_cells.txt
	$(OPENROAD) flow/lib/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1)

# scan flop replacement
scan: $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/3_scan.odb: $(STAMPS)/scan.sha1 $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD) flow/lib/scan.tcl > $(FLOW_DIR)/logs/3_scan.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/3_scan.log; exit 1)

# global placement
global: $(FLOW_DIR)/4_1_global.odb
$(FLOW_DIR)/4_1_global.odb: $(STAMPS)/global.sha1 $(FLOW_DIR)/3_scan.odb
	$(OPENROAD) flow/lib/global_place.tcl > $(FLOW_DIR)/logs/4_1_global.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/4_1_global.log; exit 1)

# scan chains stitched by location on the globally placed database
scan-stitch: $(FLOW_DIR)/4_1_scan.odb
$(FLOW_DIR)/4_1_scan.odb: $(STAMPS)/scan_stitch.sha1 $(FLOW_DIR)/4_1_global.odb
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

# repair and detailed placement
place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sha1 $(FLOW_DIR)/4_1_scan.odb
	$(OPENROAD) flow/lib/place.tcl > $(FLOW_DIR)/logs/4_place.log 2>&1 || (tail -n 20 $(FLOW_DIR)/logs/4_place.log; exit 1)
	klayout -zz -r flow/lib/layout_image.py -rd kit=$(FLOW_DIR)/kit/kit.tcl -rd design=$(FLOW_DIR)/4_place.def \
		-rd png=$(FLOW_DIR)/reports/place.png
	@cat $(FLOW_DIR)/reports/place_slack.txt

# CI: the flow through global placement, then constraints, macros and supplies checked in each mode
# CI: the flow through global placement with its checks, and the floorplan check on that database
# The README's test command is `make -j3 ci`: model checks and generated cases, sign-off of the function
# (lock, design, bench and mutants), the flow through global placement and scan stitching with its
# checks, the early sign-off run on that database, and the floorplan check on a good and a bad database.
ci: ci-model ci-signoff ci-place ci-early
	$(MAKE) check-floorplan CHECK_STAGE=4_1_scan
	$(MAKE) check-floorplan-bad

# unit benches against the model (the front end's includes the seven-edge latency test and its failing
# case); the back end's ends with its cycle-budget check, which fails at 1,436 of 1,400 cycles
unit:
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
	diff -r tests/cases build/cases_check --exclude=floorplan_bad --exclude=scan_bad \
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
