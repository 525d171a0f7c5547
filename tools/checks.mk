# Project checks beside the sign-off

CHECKS_DIR      ?= build/checks
CHECKS_THREADS  ?= 4
CHECKS_SIMULATE := poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -nospecify --timescale 1ns/1ps

# The kit has Verilog models of its RVT cells only, so every LVT and SLVT cell is
# simulated as a wrapper around its RVT twin, which has the same function.
CHECKS_KIT_STDCELL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_MODELS  := $(sort $(wildcard $(CHECKS_KIT_STDCELL)/asap7sc7p5t_*_RVT_TT_*.v)) $(CHECKS_KIT_STDCELL)/empty.v
CHECKS_FLAVOURS    := $(CHECKS_DIR)/kit/flavours.v
CHECKS_MODELS      := $(CHECKS_FLAVOURS) $(CHECKS_KIT_MODELS) models/fakeregfile_128x64.v models/fakeregfile_32x46.v

$(CHECKS_FLAVOURS): tools/checks.mk
	@mkdir -p $(@D)
	@test -n "$(findstring _RVT_TT_,$(CHECKS_KIT_MODELS))" || { echo "checks: no cell models under $(CHECKS_KIT_STDCELL)"; exit 1; }
	@awk ' \
	/^module [A-Za-z0-9_]+_ASAP7_75t_R/ { \
	  header = $$0; sub(/^module /, "", header); name = header; sub(/[ (;].*/, "", name); \
	  ports = ""; if (index(header, "(")) { ports = header; sub(/^[^(]*\(/, "", ports); sub(/\).*/, "", ports) } \
	  declarations = ""; inside = 1; next } \
	inside && /^[ \t]*(input|output|inout)[ \t]/ { declarations = declarations "\t" $$0 "\n"; next } \
	inside && /^endmodule/ { \
	  base = name; sub(/_R$$/, "", base); count = split(ports, list, /[ ,]+/); connections = ""; \
	  for (i = 1; i <= count; i++) if (list[i] != "") connections = connections (connections == "" ? "" : ", ") "." list[i] "(" list[i] ")"; \
	  for (f = 1; f <= 2; f++) { flavour = (f == 1) ? "L" : "SL"; \
	    if (ports == "") { print "module " base "_" flavour ";\nendmodule\n"; continue } \
	    print "module " base "_" flavour " (" ports ");"; printf "%s", declarations; \
	    print "\t" name " twin (" connections ");\nendmodule\n" } \
	  inside = 0 }' $(CHECKS_KIT_MODELS) > $@.part
	@{ echo "// LVT and SLVT cells as their RVT twins, written by tools/checks.mk from the kit's models"; cat $@.part; } > $@
	@rm -f $@.part
	@echo "checks: $$(grep -c '^module' $@) cell wrappers in $@"

.PHONY: scan-flush netlist-reset targets checks-fail-on-bad-inputs

# Scan flush through every chain of the placed netlist
SCAN_FLUSH_LAYOUT  ?= $(LAYOUT_DIR)
SCAN_FLUSH_NETLIST ?= $(SCAN_FLUSH_LAYOUT)/4_3_dplace.v
SCAN_FLUSH_REPORT  ?= $(SCAN_FLUSH_LAYOUT)/logs/4_2_stitch.log
SCAN_FLUSH_ARGS     = --netlist $(SCAN_FLUSH_NETLIST) --report $(SCAN_FLUSH_REPORT) \
	--bench tests/scan_flush_tb.sv --models $(CHECKS_MODELS) \
	--simulate "$(CHECKS_SIMULATE) --top scan_flush_tb -f {arguments}"

scan-flush: $(CHECKS_FLAVOURS)
	@python3 scripts/scan_flush.py $(SCAN_FLUSH_ARGS) --out $(CHECKS_DIR)/scan_flush

# Control outputs known after a short reset of the synthesized netlist, from an unknown start
NETLIST_RESET_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
NETLIST_RESET_ARGS    ?=
NETLIST_RESET_RUN      = mkdir -p $(CHECKS_DIR)/netlist_reset && start=$$(date +%s) && \
	$(CHECKS_SIMULATE) --top netlist_reset_tb $(abspath tests/netlist_reset_tb.sv $(NETLIST_RESET_NETLIST) $(CHECKS_MODELS))

netlist-reset: $(CHECKS_FLAVOURS)
	@test -f $(NETLIST_RESET_NETLIST) || { echo "netlist reset: FAIL, no netlist $(NETLIST_RESET_NETLIST)"; exit 1; }
	@echo "netlist reset: $(NETLIST_RESET_NETLIST), log in $(CHECKS_DIR)/netlist_reset/simulation.log"
	@$(NETLIST_RESET_RUN) $(NETLIST_RESET_ARGS) > $(CHECKS_DIR)/netlist_reset/simulation.log 2>&1; status=$$?; \
	grep -E "^netlist reset:|^NETLIST RESET" $(CHECKS_DIR)/netlist_reset/simulation.log; \
	echo "netlist reset: simulator exit $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ "$$(grep -E '^NETLIST RESET (PASS|FAIL)' $(CHECKS_DIR)/netlist_reset/simulation.log)" = "NETLIST RESET PASS" ]

# Targets that the sign-off does not measure
TARGETS_LAYOUT  ?= $(LAYOUT_DIR)
TARGETS_NETLIST ?= $(TARGETS_LAYOUT)/final.v
TARGETS_TRACE   ?= $(CHECKS_DIR)/trace_match.log
TARGETS_ARGS     = --floorplan-log $(TARGETS_LAYOUT)/logs/1_floorplan.log --netlist $(TARGETS_NETLIST) \
	--macros $(LAYOUT_MACROS) --workload-log $(BENCH_DIR)/runs/workload-1.log \
	--sources $(BENCH_DESIGN) $(BENCH_FILES) --loop-report $(TARGETS_LAYOUT)/logs/5_loop_slack.log \
	--trace-log $(TARGETS_TRACE) --layout-input $(LAYOUT_NETLIST) $(LAYOUT_SDC) \
	--routed-summary $(TARGETS_LAYOUT)/reports/7_droute.summary.txt --layout-dir $(TARGETS_LAYOUT)

# The trace match runs first and its output is judged with the other reports
targets:
	@mkdir -p $(CHECKS_DIR)
	@echo "targets: trace match, output in $(TARGETS_TRACE)"
	@python3 scripts/trace_match.py > $(TARGETS_TRACE) 2>&1 || true
	@python3 scripts/targets.py $(TARGETS_ARGS)

# The same checks on the saturating revision: its ECO netlist and summary, the
# bench's revision run, and its workload trace against the base's reference
ECO_CHECKS_DIR    ?= build/checks_saturating
ECO_BENCH_DIR     ?= build/tb_saturating
TARGETS_ECO_TRACE ?= $(ECO_CHECKS_DIR)/trace_match.log
TARGETS_ECO_ARGS   = --floorplan-log $(ECO_BASE_DIR)/logs/1_floorplan.log --netlist $(ECO_FINAL_DIR)/final.v \
	--macros $(LAYOUT_MACROS) --workload-log $(ECO_BENCH_DIR)/runs/workload-1.log \
	--sources eco/saturate.patch $(sort $(wildcard rtl/*.v)) $(BENCH_FILES) --trace-log $(TARGETS_ECO_TRACE) \
	--eco-summary $(ECO_FINAL_DIR)/reports/eco.summary.txt --layout-dir $(ECO_FINAL_DIR)

.PHONY: targets-saturating scan-flush-saturating netlist-reset-saturating checks-saturating
targets-saturating:
	@mkdir -p $(ECO_CHECKS_DIR)
	@echo "targets: trace match of the saturating revision, output in $(TARGETS_ECO_TRACE)"
	@python3 scripts/trace_match.py --command "$(MAKE) -s trace BENCH_REVISION=saturating BENCH_DIR=$(ECO_BENCH_DIR)" \
		> $(TARGETS_ECO_TRACE) 2>&1 || true
	@python3 scripts/targets.py $(TARGETS_ECO_ARGS)

# Scan flush through the revision's routed netlist, with the base's chains
scan-flush-saturating:
	@$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_NETLIST=$(ECO_FINAL_DIR)/final.v \
		SCAN_FLUSH_REPORT=$(ECO_BASE_DIR)/logs/4_2_stitch.log CHECKS_DIR=$(ECO_CHECKS_DIR)

# Four-state reset of the revision's synthesized netlist
netlist-reset-saturating:
	@$(MAKE) --no-print-directory netlist-reset NETLIST_RESET_NETLIST=$(ECO_SYNTH_DIR)/$(SYNTH_TOP).v CHECKS_DIR=$(ECO_CHECKS_DIR)

checks-saturating:
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory scan-flush-saturating || status=1; \
	$(MAKE) --no-print-directory netlist-reset-saturating || status=1; \
	$(MAKE) --no-print-directory targets-saturating || status=1; \
	$(MAKE) --no-print-directory mask-diff || status=1; \
	exit $$status

# Each check on its bad input, where it must fail
CHECKS_BAD_DIR  := $(CHECKS_DIR)/bad
TARGETS_BAD_ARGS = --floorplan-log tests/cases/targets_bad_floorplan.log --netlist tests/cases/targets_bad_netlist.v \
	--macros $(LAYOUT_MACROS) --workload-log tests/cases/targets_bad_workload.log \
	--loop-report tests/cases/targets_bad_loop_slack.log --trace-log tests/cases/targets_bad_trace.log \
	--routed-summary tests/cases/targets_bad_routed_summary.txt
TARGETS_ECO_BAD_ARGS = --floorplan-log tests/cases/targets_bad_floorplan.log --netlist tests/cases/targets_bad_netlist.v \
	--macros $(LAYOUT_MACROS) --workload-log tests/cases/targets_bad_workload.log \
	--trace-log tests/cases/targets_bad_trace.log --eco-summary tests/cases/targets_bad_eco_summary.txt
TARGETS_MISSING_ARGS = --floorplan-log $(CHECKS_BAD_DIR)/missing/1_floorplan.log --netlist $(CHECKS_BAD_DIR)/missing/4_3_dplace.v \
	--workload-log $(CHECKS_BAD_DIR)/missing/workload-1.log --loop-report $(CHECKS_BAD_DIR)/missing/5_loop_slack.log \
	--trace-log $(CHECKS_BAD_DIR)/missing/trace_match.log --routed-summary $(CHECKS_BAD_DIR)/missing/7_droute.summary.txt

checks-fail-on-bad-inputs: $(CHECKS_FLAVOURS)
	@rm -rf $(CHECKS_BAD_DIR) && mkdir -p $(CHECKS_BAD_DIR)
	@failed=0; \
	for swap in "5:100 5:1500" "3:1000 11:1000"; do \
		name=scan-flush-swap-$$(echo $$swap | tr ' :' '-_'); \
		echo "checks: $$name, scan inputs of flip-flops $$swap (chain:position) swapped"; \
		python3 scripts/scan_flush.py $(SCAN_FLUSH_ARGS) --out $(CHECKS_BAD_DIR)/$$name --swap $$swap \
			> $(CHECKS_BAD_DIR)/$$name.log 2>&1; status=$$?; \
		grep -E "FAIL" $(CHECKS_BAD_DIR)/$$name.log | sed 's/^/checks:   /'; \
		if [ $$status -ne 0 ] && grep -q "^scan flush: simulation: FAIL" $(CHECKS_BAD_DIR)/$$name.log; then \
			echo "checks: $$name fails in simulation, as it must"; \
		else \
			echo "checks: $$name did not fail in simulation (exit $$status), see $(CHECKS_BAD_DIR)/$$name.log"; failed=1; \
		fi; \
	done; \
	for case in bad missing eco-bad; do \
		if [ $$case = bad ]; then args="$(TARGETS_BAD_ARGS)"; count=9; \
		elif [ $$case = missing ]; then args="$(TARGETS_MISSING_ARGS)"; count=9; \
		else args="$(TARGETS_ECO_BAD_ARGS)"; count=8; fi; \
		echo "checks: targets-$$case"; \
		python3 scripts/targets.py $$args > $(CHECKS_BAD_DIR)/targets-$$case.log 2>&1; status=$$?; \
		grep -E "FAIL|^targets: [0-9]" $(CHECKS_BAD_DIR)/targets-$$case.log | sed 's/^/checks:   /'; \
		if [ $$status -ne 0 ] && grep -q "^targets: 0 of $$count pass" $(CHECKS_BAD_DIR)/targets-$$case.log; then \
			echo "checks: targets-$$case fails on every target, as it must"; \
		else \
			echo "checks: targets-$$case did not fail on every target (exit $$status)"; failed=1; \
		fi; \
	done; \
	echo "checks: netlist-reset-no-reset, rst_n never low"; \
	if $(MAKE) -s netlist-reset CHECKS_DIR=$(CHECKS_BAD_DIR) NETLIST_RESET_ARGS=+reset_cycles=0 \
		> $(CHECKS_BAD_DIR)/netlist-reset-no-reset.log 2>&1; then \
		echo "checks: netlist-reset-no-reset passed, see $(CHECKS_BAD_DIR)/netlist-reset-no-reset.log"; failed=1; \
	elif grep -q "^NETLIST RESET FAIL" $(CHECKS_BAD_DIR)/netlist-reset-no-reset.log; then \
		grep -E "control outputs at the end" $(CHECKS_BAD_DIR)/netlist-reset-no-reset.log | sed 's/^/checks:   /'; \
		echo "checks: netlist-reset-no-reset fails, as it must"; \
	else \
		echo "checks: netlist-reset-no-reset gave no verdict, see $(CHECKS_BAD_DIR)/netlist-reset-no-reset.log"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "checks: every check failed on its bad input"; else echo "checks: FAIL"; fi; \
	exit $$failed
