# Menton-FSC

SHELL := /bin/bash

include $(wildcard tools/*.mk)
-include model/model.mk
include flow/settings.mk

LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
FLOW_COMMON := flow/setup.tcl flow/settings.mk
PICTURE_VIEWER ?= openroad

.PHONY: floorplan place ci-flow layout-check-tests layout-clean

floorplan: $(LAYOUT_DIR)/3_scan.odb

place: $(LAYOUT_DIR)/4_3_dplace.odb $(LAYOUT_REPORTS)/place.done

ci-flow: $(LAYOUT_REPORTS)/ci.done

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Floorplan, macros and pins
$(LAYOUT_DIR)/1_3_pins.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_COMMON)
	mkdir -p $(LAYOUT_LOGS)
	$(call layout_run,flow/floorplan.tcl,$(LAYOUT_LOGS)/1_floorplan.log)

# Taps and power grid
$(LAYOUT_DIR)/2_2_grid.odb: $(LAYOUT_DIR)/1_3_pins.odb flow/power.tcl $(FLOW_COMMON)
	$(call layout_run,flow/power.tcl,$(LAYOUT_LOGS)/2_power.log)

# Scan flip-flops
$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/2_2_grid.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout_run,flow/scan_swap.tcl,$(LAYOUT_LOGS)/3_scan.log)

# Global placement
$(LAYOUT_DIR)/4_1_gplace.odb: $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_SDC) flow/global_place.tcl $(FLOW_COMMON)
	$(call layout_run,flow/global_place.tcl,$(LAYOUT_LOGS)/4_1_gplace.log)

# Scan chains and scan enable tree
$(LAYOUT_DIR)/4_2_stitch.odb: $(LAYOUT_DIR)/4_1_gplace.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout_run,flow/scan_stitch.tcl,$(LAYOUT_LOGS)/4_2_stitch.log)

# Detailed placement
$(LAYOUT_DIR)/4_3_dplace.odb: $(LAYOUT_DIR)/4_2_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call layout_run,flow/detail_place.tcl,$(LAYOUT_LOGS)/4_3_dplace.log)

# Reports, checks and pictures of the placed design
$(LAYOUT_REPORTS)/place.done: $(LAYOUT_DIR)/4_3_dplace.odb $(LAYOUT_SDC) flow/report.tcl flow/checks.tcl \
		flow/pictures.tcl scripts/check_floorplan.tcl scripts/loop_slack.tcl
	mkdir -p $(LAYOUT_REPORTS)
	LAYOUT_STAGE=4_3_dplace $(call layout_run,flow/report.tcl,$(LAYOUT_LOGS)/5_report.log)
	LAYOUT_STAGE=4_3_dplace $(call layout_run,flow/checks.tcl,$(LAYOUT_LOGS)/5_checks.log)
	LAYOUT_STAGE=4_3_dplace $(call layout_run,scripts/check_floorplan.tcl,$(LAYOUT_LOGS)/5_check_floorplan.log)
	LAYOUT_STAGE=4_3_dplace $(call layout_run,scripts/loop_slack.tcl,$(LAYOUT_LOGS)/5_loop_slack.log)
	LAYOUT_STAGE=4_3_dplace QT_QPA_PLATFORM=offscreen $(PICTURE_VIEWER) -no_splash -exit flow/pictures.tcl \
		> $(LAYOUT_LOGS)/5_pictures.log 2>&1
	touch $@

# Checks that CI runs once the chains are stitched on the global placement
$(LAYOUT_REPORTS)/ci.done: $(LAYOUT_DIR)/4_2_stitch.odb $(LAYOUT_SDC) flow/checks.tcl scripts/check_floorplan.tcl \
		scripts/loop_slack.tcl
	mkdir -p $(LAYOUT_REPORTS)
	LAYOUT_STAGE=4_2_stitch $(call layout_run,flow/checks.tcl,$(LAYOUT_LOGS)/ci_checks.log)
	LAYOUT_STAGE=4_2_stitch $(call layout_run,scripts/check_floorplan.tcl,$(LAYOUT_LOGS)/ci_check_floorplan.log)
	LAYOUT_STAGE=4_2_stitch $(call layout_run,scripts/loop_slack.tcl,$(LAYOUT_LOGS)/ci_loop_slack.log)
	touch $@

# Bad inputs on which each layout check must fail
CHECK_STAGE ?= 4_3_dplace
layout-check-tests: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	LAYOUT_STAGE=$(CHECK_STAGE) $(call layout_run,tests/cases/floorplan_bad.tcl,$(LAYOUT_LOGS)/test_floorplan_bad.log)
	LAYOUT_STAGE=$(CHECK_STAGE) $(call layout_run,tests/cases/flow_checks_bad.tcl,$(LAYOUT_LOGS)/test_flow_checks_bad.log)
	LAYOUT_STAGE=$(CHECK_STAGE) $(call layout_run,tests/cases/loop_slack_bad.tcl,$(LAYOUT_LOGS)/test_loop_slack_bad.log)

# Checks of one landing, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Committed pictures of a run, reduced from the layout reports: make run-pictures RUN=p01 STAGE=4_3_dplace
RUN ?= p01
STAGE ?= 4_3_dplace
.PHONY: run-pictures
run-pictures:
	mkdir -p runs/pictures
	convert $(LAYOUT_REPORTS)/$(STAGE).layout.png -resize 800x -colors 64 runs/pictures/$(RUN)_placement.png
	convert $(LAYOUT_REPORTS)/$(STAGE).density.png -resize 800x runs/pictures/$(RUN)_density.png

# Clock tree, routing and the final views
.PHONY: cts route gds final clock-report-test

PYTHON_EXE ?= python3

cts: $(LAYOUT_DIR)/5_2_cts.odb

route: $(LAYOUT_DIR)/7_droute.odb

gds: $(LAYOUT_DIR)/final.gds

final: $(LAYOUT_DIR)/final.gds $(LAYOUT_REPORTS)/final.layout.png

# Clock tree, with the SRAM clocks hung ahead of their registers, and repair at both corners
$(LAYOUT_DIR)/5_2_cts.odb: $(LAYOUT_DIR)/4_3_dplace.odb $(LAYOUT_SDC) flow/cts.tcl scripts/clock_report.tcl \
		scripts/loop_slack.tcl $(FLOW_COMMON)
	mkdir -p $(LAYOUT_REPORTS)
	$(call layout_run,flow/cts.tcl,$(LAYOUT_LOGS)/5_cts.log)
	LAYOUT_STAGE=5_2_cts $(call layout_run,scripts/loop_slack.tcl,$(LAYOUT_LOGS)/5_2_loop_slack.log)

# Global route, which stops the flow on overflow or a setup miss beyond ROUTE_WNS_LIMIT
$(LAYOUT_DIR)/6_groute.odb: $(LAYOUT_DIR)/5_2_cts.odb $(LAYOUT_SDC) flow/global_route.tcl scripts/clock_report.tcl \
		scripts/loop_slack.tcl flow/congestion.tcl $(FLOW_COMMON)
	$(call layout_run,flow/global_route.tcl,$(LAYOUT_LOGS)/6_groute.log)
	LAYOUT_STAGE=6_groute $(call layout_run,scripts/loop_slack.tcl,$(LAYOUT_LOGS)/6_loop_slack.log)
	LAYOUT_STAGE=6_groute QT_QPA_PLATFORM=offscreen $(PICTURE_VIEWER) -no_splash -exit flow/congestion.tcl \
		> $(LAYOUT_LOGS)/6_congestion.log 2>&1

# Detailed route, timed on extracted wires
$(LAYOUT_DIR)/7_droute.odb: $(LAYOUT_DIR)/6_groute.odb $(LAYOUT_SDC) flow/detail_route.tcl scripts/clock_report.tcl $(FLOW_COMMON)
	$(call layout_run,flow/detail_route.tcl,$(LAYOUT_LOGS)/7_droute.log)

# Fill, final database, DEF and netlist
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/7_droute.odb flow/finish.tcl $(FLOW_COMMON)
	$(call layout_run,flow/finish.tcl,$(LAYOUT_LOGS)/8_finish.log)

# GDS from the final DEF and the cells' layouts
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --tech $(GDS_TECH) --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LAYOUT_LOGS)/9_gds.log 2>&1

# Hand-off views of both revisions: abstract, a timing view, SPEF and the
# constraints of both modes for each corner, netlist and GDS. Each corner is
# written in a session of its own.
HANDOFF_LOGS ?= $(LAYOUT_LOGS)
.PHONY: handoff handoff-base handoff-saturating
handoff: handoff-base handoff-saturating

handoff-base: $(LAYOUT_DIR)/handoff/menton_fsc_fast.lib

$(LAYOUT_DIR)/handoff/menton_fsc_slow.lib: $(LAYOUT_DIR)/final.gds constraints/func.sdc constraints/shift.sdc \
		flow/handoff.tcl scripts/check_abstract.py $(FLOW_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=slow $(call layout_run,flow/handoff.tcl,$(HANDOFF_LOGS)/10_handoff_slow.log)
	$(PYTHON_EXE) scripts/check_abstract.py $(LAYOUT_DIR)/handoff/menton_fsc.lef > $(HANDOFF_LOGS)/10_check_abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/10_check_abstract.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/handoff/menton_fsc_fast.lib: $(LAYOUT_DIR)/handoff/menton_fsc_slow.lib
	HANDOFF_CORNER=fast $(call layout_run,flow/handoff.tcl,$(HANDOFF_LOGS)/10_handoff_fast.log)

# Pins of a hand-off abstract clear of its obstructions, and the check on an
# abstract whose supply strap lies under one, where it must fail
ABSTRACT_LEF ?= $(LAYOUT_DIR)/handoff/menton_fsc.lef
.PHONY: check-abstract check-abstract-test
check-abstract:
	$(PYTHON_EXE) scripts/check_abstract.py $(ABSTRACT_LEF)

check-abstract-test:
	@if $(PYTHON_EXE) scripts/check_abstract.py tests/cases/abstract_blocked.lef; then \
		echo "check abstract: passed an abstract with a blocked strap"; exit 1; \
	else \
		echo "check abstract: fails on tests/cases/abstract_blocked.lef, as it must"; \
	fi

# Picture of the final layout
$(LAYOUT_REPORTS)/final.layout.png: $(LAYOUT_DIR)/final.def flow/pictures.tcl
	LAYOUT_STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE_VIEWER) -no_splash -exit flow/pictures.tcl \
		> $(LAYOUT_LOGS)/9_pictures.log 2>&1

# The clock report must fail on a tree that reaches no register
clock-report-test: $(LAYOUT_DIR)/5_2_cts.odb
	LAYOUT_STAGE=5_2_cts $(call layout_run,tests/cases/clock_report_bad.tcl,$(LAYOUT_LOGS)/test_clock_report_bad.log)

# Cells, area and workload power that the base spends on the saturating
# revision's kept cones, spares and ties, from a sign-off run of the base
PROVISION_RUN ?= RL1
.PHONY: provision-cost
provision-cost:
	python3 scripts/provision_cost.py --run $(PROVISION_RUN) --layout $(LAYOUT_DIR) --signoff build/signoff/menton_fsc

# Registers' clock arrival by clock-gate branch on a routed stage, a report
# of where the spread lies: make clock-branches BRANCH_STAGE=7_droute
BRANCH_STAGE ?= 7_droute
.PHONY: clock-branches
clock-branches:
	LAYOUT_STAGE=$(BRANCH_STAGE) $(call layout_run,scripts/clock_branches.tcl,$(LAYOUT_LOGS)/clock_branches_$(BRANCH_STAGE).log)

# Whole sign-off of both revisions from the sources: the bench of each, the
# base's layout to GDS with its placement reports, the saturating revision by
# ECO on that routed database, the sign-off command on each, one at a time,
# then the project's own checks on each. Every step runs even if an earlier
# one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from the run; --release applies the release
# bars and compares the figures with that record, so it runs on its own
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-base signoff-saturating bench-saturating
bench-saturating:
	$(MAKE) --no-print-directory bench BENCH_REVISION=saturating BENCH_DIR=$(ECO_BENCH_DIR)

signoff:
	@status=0; base=0; revision=0; started=$$(date +%s); \
	step() { echo "signoff: $$1 at $$(( ($$(date +%s) - started) / 60 )) min"; }; \
	step "base: bench, layout to GDS"; \
	$(MAKE) --no-print-directory bench place final || { status=1; base=1; }; \
	step "saturating revision: bench, ECO to GDS"; \
	$(MAKE) --no-print-directory bench-saturating || status=1; \
	if [ $$base -eq 0 ]; then $(MAKE) --no-print-directory eco eco-gds || { status=1; revision=1; }; else revision=1; fi; \
	step "base: sign-off"; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	step "saturating revision: sign-off"; \
	if [ $$revision -eq 0 ]; then $(MAKE) --no-print-directory signoff-saturating || status=1; \
	else echo "signoff: the saturating revision was not built, so it is not signed off"; fi; \
	step "base: own checks"; \
	$(MAKE) --no-print-directory scan-flush netlist-reset targets || status=1; \
	step "saturating revision: own checks"; \
	$(MAKE) --no-print-directory checks-saturating || status=1; \
	step "done, exit $$status"; \
	exit $$status

signoff-base:
	signoff run signoff/menton_fsc.toml -D layout=$(LAYOUT_DIR) -D synthesis=$(SYNTH_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/menton_fsc

signoff-saturating:
	signoff run signoff/menton_fsc_eco.toml -D layout=$(ECO_BASE_DIR) -D eco=$(ECO_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out build/signoff/menton_fsc_eco

# Saturating revision as an ECO on the base's routed database
# The patch is applied to a copy of the RTL, which is synthesized with the
# base's choices, matched against the base's routed netlist and edited into
# the base's final database.
ECO_BASE_DIR ?= $(LAYOUT_DIR)
ECO_BASE_SYNTH ?= $(SYNTH_DIR)
ECO_BASE_STAGE ?= final
ECO_RTL ?= rtl
ECO_PATCH ?= eco/saturate.patch
ECO_DIR ?= build/eco
ECO_SPARES ?= eco_spare_*
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/rtl/,$(notdir $(sort $(wildcard $(ECO_RTL)/*.v))))
ECO_EDITS := $(ECO_DIR)/edits.txt
ECO_LIBERTY = $(foreach vt,$(SYNTH_VT),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: eco eco-synth eco-diff eco-gds

eco-synth: $(ECO_DIR)/synth.done

eco-diff: $(ECO_EDITS)

eco: $(ECO_DIR)/synth.done $(ECO_DIR)/layout/final.odb

eco-gds: $(ECO_DIR)/layout/final.gds

# Patched copy of the RTL
$(ECO_DIR)/rtl/patched: $(ECO_PATCH) $(wildcard $(ECO_RTL)/*.v)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(ECO_RTL)/*.v $(ECO_DIR)/rtl/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

# Revision's netlist, built with a copy of the base's choices and no saturation margin
$(ECO_DIR)/synth.done: $(ECO_DIR)/rtl/patched $(ECO_BASE_SYNTH)/choices.txt
	cp $(ECO_BASE_SYNTH)/choices.txt $(ECO_DIR)/base_choices.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL_FILES)" \
		SYNTH_LIKE=$(ECO_DIR)/base_choices.txt SYNTH_SATURATION_MARGIN=0
	touch $@

# Edit list that turns the base's routed netlist into the revision's: the
# flag and the refill choice from new cells on the nets that the base keeps,
# the ORs, AO22s and buffers from the base's spares
$(ECO_EDITS): $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).v scripts/eco_saturate.py
	mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) scripts/eco_saturate.py --base $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).v \
		--edits $@ --report $(ECO_DIR)/edits.rpt

# The general match of run E02: the revision's netlist against the base's
# routed one, by structure and simulated values, with each changed cone copied
# or righted in place
.PHONY: eco-match
eco-match: $(ECO_DIR)/synth.done $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).v scripts/eco_diff.py
	@echo "eco: matching $(ECO_SYNTH_DIR)/menton_fsc.v against $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).v, log in $(ECO_DIR)/diff.log"
	$(PYTHON_EXE) scripts/eco_diff.py --patched $(ECO_SYNTH_DIR)/menton_fsc.v --base $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).v \
		--base-def $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).def --liberty $(ECO_LIBERTY) $(SRAM_LIBS) \
		--spares '$(ECO_SPARES)' --edits $(ECO_DIR)/match_edits.txt --report $(ECO_DIR)/diff.rpt > $(ECO_DIR)/diff.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/diff.log; exit 1; }
	@cat $(ECO_DIR)/diff.rpt

# Edits into the base's database, placed, repaired, routed, filled and reported
$(ECO_DIR)/layout/final.odb: $(ECO_EDITS) $(ECO_BASE_DIR)/$(ECO_BASE_STAGE).odb flow/eco.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_DIR)/layout/logs
	LAYOUT_DIR=$(ECO_DIR)/layout ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_BASE_STAGE=$(ECO_BASE_STAGE) ECO_EDITS=$(ECO_EDITS) \
		$(call layout_run,flow/eco.tcl,$(ECO_DIR)/layout/logs/eco.log)

# Picture of the revision with the cells that the ECO added or used marked
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/layout/reports/eco.cells.png

$(ECO_DIR)/layout/reports/eco.cells.png: $(ECO_DIR)/layout/final.odb flow/eco_picture.tcl
	LAYOUT_DIR=$(ECO_DIR)/layout QT_QPA_PLATFORM=offscreen $(PICTURE_VIEWER) -no_splash -exit flow/eco_picture.tcl \
		> $(ECO_DIR)/layout/logs/eco_picture.log 2>&1

# Hand-off views of the revision, one session a corner
handoff-saturating: $(ECO_DIR)/layout/handoff/menton_fsc_fast.lib

$(ECO_DIR)/layout/handoff/menton_fsc_slow.lib: $(ECO_DIR)/layout/final.gds constraints/func.sdc constraints/shift.sdc \
		flow/handoff.tcl scripts/check_abstract.py $(FLOW_COMMON)
	LAYOUT_DIR=$(ECO_DIR)/layout HANDOFF_CORNER=slow \
		$(call layout_run,flow/handoff.tcl,$(ECO_DIR)/layout/logs/10_handoff_slow.log)
	$(PYTHON_EXE) scripts/check_abstract.py $(ECO_DIR)/layout/handoff/menton_fsc.lef \
		> $(ECO_DIR)/layout/logs/10_check_abstract.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/layout/logs/10_check_abstract.log; rm -f $@; exit 1; }

$(ECO_DIR)/layout/handoff/menton_fsc_fast.lib: $(ECO_DIR)/layout/handoff/menton_fsc_slow.lib
	LAYOUT_DIR=$(ECO_DIR)/layout HANDOFF_CORNER=fast \
		$(call layout_run,flow/handoff.tcl,$(ECO_DIR)/layout/logs/10_handoff_fast.log)

# GDS of the revision from its final DEF
$(ECO_DIR)/layout/final.gds: $(ECO_DIR)/layout/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DIR)/layout/final.def --tech $(GDS_TECH) --lef $(GDS_LEFS) \
		--gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_DIR)/layout/logs/gds.log 2>&1
