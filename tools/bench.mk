# Testbench build and runs

BENCH_DIR       ?= build/tb
BENCH_TOP       := menton_fsc_tb
BENCH_JOBS      ?= 4
BENCH_LIMIT_S   ?= 40
BENCH_FILES     := model/fsc_reference.sv tb/fsc_bench.sv tb/menton_fsc_tb.sv
BENCH_PERIOD_NS ?= 1.111

# Revision under test: base, or saturating for the RTL with eco/saturate.patch applied to a copy
BENCH_REVISION  ?= base
BENCH_REVISION_ARG := +revision=$(BENCH_REVISION)
BENCH_SATURATING_RTL := $(BENCH_DIR)/rtl_saturating
ifeq ($(BENCH_REVISION),base)
BENCH_RTL       := $(sort $(wildcard rtl/*.v))
else ifeq ($(BENCH_REVISION),saturating)
BENCH_RTL       := $(addprefix $(BENCH_SATURATING_RTL)/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))
else
$(error BENCH_REVISION must be base or saturating, not $(BENCH_REVISION))
endif
BENCH_DESIGN    ?= $(BENCH_RTL) models/fakeregfile_128x64.v models/fakeregfile_32x46.v

# Runs as test,seed; each becomes "+test=TEST +seed=SEED"
BENCH_RUNS      := workload,1 hashed,1 random,1 random,2 random,3 forward,1 pending,1 config,1 reset,1 review,1 model,1 \
                   second_review,1

# The kit ships a Verilog model of the clock gate only in its RVT flavour, and the
# LVT cell behaves the same, so the model is taken from the kit at build time and renamed.
BENCH_KIT_STDCELL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_KIT_CELLS := $(BENCH_DIR)/kit/ICGx2_ASAP7_75t_L.v

BENCH_SIMULATOR := verilator
BENCH_SIM_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY -Wno-SIDEEFFECT
BENCH_BINARY    := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_FOUR_STATE := poppy sim --threads $(BENCH_JOBS) --build-threads $(BENCH_JOBS)

$(BENCH_KIT_CELLS):
	@mkdir -p $(@D)
	@source=$$(grep -l "^module ICGx2_ASAP7_75t_R " $(BENCH_KIT_STDCELL)/*.v) || { echo "bench: no clock gate model under $(BENCH_KIT_STDCELL)"; exit 1; }; \
	{ awk '/^primitive altos_latch /,/^endprimitive/' $$source | awk '{print} /^endprimitive/{exit}'; \
	  awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' $$source; } \
	| sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' > $@
	@grep -q "module ICGx2_ASAP7_75t_L" $@ || { echo "bench: clock gate model not found in the kit"; exit 1; }
	@echo "bench: clock gate model taken from $$(grep -l '^module ICGx2_ASAP7_75t_R ' $(BENCH_KIT_STDCELL)/*.v)" >&2

# Patched copy of the RTL for the saturating revision
$(BENCH_SATURATING_RTL)/patched: eco/saturate.patch $(wildcard rtl/*.v)
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	@cp rtl/*.v $(@D)/rtl/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(@D) < eco/saturate.patch > $(@D)/patch.log 2>&1 \
		|| { cat $(@D)/patch.log; exit 1; }
	@echo "bench: eco/saturate.patch applied to a copy of rtl/ in $(@D)/rtl" >&2
	@touch $@

$(BENCH_SATURATING_RTL)/rtl/%.v: $(BENCH_SATURATING_RTL)/patched ;

# Revision of the last build, rewritten only when it changes, so that a switch rebuilds the bench
BENCH_REVISION_MARK := $(BENCH_DIR)/revision
$(BENCH_REVISION_MARK): .bench-revision
	@mkdir -p $(@D)
	@echo "$(BENCH_REVISION)" | cmp -s - $@ || echo "$(BENCH_REVISION)" > $@

.PHONY: .bench-revision

# Build the bench with the design
$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_DESIGN) $(BENCH_KIT_CELLS) $(BENCH_REVISION_MARK) tools/bench.mk
	@mkdir -p $(BENCH_DIR)/obj
	@echo "bench: building $(BENCH_TOP) with $(words $(BENCH_DESIGN)) design files, $(BENCH_REVISION) revision" >&2
	$(BENCH_SIMULATOR) $(BENCH_SIM_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		$(BENCH_FILES) $(BENCH_DESIGN) $(BENCH_KIT_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -E "%Error" $(BENCH_DIR)/build.log | head -20; exit 1; }

.PHONY: bench bench-build trace trace-reference bench-four-state bench-optimizer-check bench-runs
bench-build: $(BENCH_BINARY)

# Every run, with its time and the total against the limit
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		args="+test=$${run%%,*} +seed=$${run##*,}"; \
		log=$(BENCH_DIR)/runs/$${run%%,*}-$${run##*,}.log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) $$args $(BENCH_REVISION_ARG) +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + milliseconds )); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
			printf "bench: %-26s %6d ms  %s\n" "$$args" $$milliseconds "$$verdict"; \
		else \
			printf "bench: %-26s %6d ms  %s\n" "$$args" $$milliseconds "$${verdict:-no verdict, see $$log}"; failed=1; \
		fi; \
		grep -E "^FIGURE " $$log | sed 's/^/bench:   /'; \
	done; \
	echo "bench: all runs $$total ms, limit $(BENCH_LIMIT_S) s, $(BENCH_REVISION) revision"; \
	if [ $$total -gt $$(( $(BENCH_LIMIT_S) * 1000 )) ]; then echo "bench: runs take longer than the limit"; failed=1; fi; \
	exit $$failed

# Response trace of the workload run, one line a response: cycle, port, tag, data, status
trace: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=workload +seed=1 +trace $(BENCH_REVISION_ARG) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/trace.log 2>&1; \
	status=$$?; grep "^TRACE " $(BENCH_DIR)/trace.log | cut -d' ' -f2-; \
	grep -q "^BENCH PASS" $(BENCH_DIR)/trace.log || { echo "bench: workload run failed, see $(BENCH_DIR)/trace.log" >&2; exit 1; }; \
	exit $$status

# Reference trace for the trace match, taken from a release whose workload run passes
BENCH_TRACE_REFERENCE ?= tests/cases/workload_trace.txt
trace-reference: $(BENCH_BINARY)
	@[ "$(BENCH_REVISION)" = base ] || { echo "bench: the reference trace is made from the base revision only" >&2; exit 1; }
	@$(MAKE) -s trace > $(BENCH_DIR)/trace.txt
	@{ echo "# Response trace of the workload run (+test=workload +seed=1), written by make trace-reference"; \
	   echo "# cycle since the reset release, port, tag, data, status"; \
	   cat $(BENCH_DIR)/trace.txt; } > $(BENCH_TRACE_REFERENCE)
	@echo "bench: $$(wc -l < $(BENCH_DIR)/trace.txt) responses written to $(BENCH_TRACE_REFERENCE)"

# The simulator's life optimization (5.046) drops assignments in branches that go on to call
# a class method, so every run is repeated without it and the two outputs must agree.
BENCH_PLAIN_BINARY := $(BENCH_DIR)/obj-plain/$(BENCH_TOP)
$(BENCH_PLAIN_BINARY): $(BENCH_FILES) $(BENCH_DESIGN) $(BENCH_KIT_CELLS) $(BENCH_REVISION_MARK) tools/bench.mk
	@mkdir -p $(BENCH_DIR)/obj-plain
	$(BENCH_SIMULATOR) $(BENCH_SIM_FLAGS) -fno-life --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj-plain \
		-o $(BENCH_TOP) $(BENCH_FILES) $(BENCH_DESIGN) $(BENCH_KIT_CELLS) > $(BENCH_DIR)/build-plain.log 2>&1 \
		|| { grep -E "%Error" $(BENCH_DIR)/build-plain.log | head -20; exit 1; }

bench-optimizer-check: $(BENCH_BINARY) $(BENCH_PLAIN_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args="+test=$${run%%,*} +seed=$${run##*,}"; \
		$(BENCH_BINARY) $$args $(BENCH_REVISION_ARG) +keep_going +verilator+quiet > $(BENCH_DIR)/runs/optimized.log 2>&1; \
		$(BENCH_PLAIN_BINARY) $$args $(BENCH_REVISION_ARG) +keep_going +verilator+quiet > $(BENCH_DIR)/runs/plain.log 2>&1; \
		if cmp -s $(BENCH_DIR)/runs/optimized.log $(BENCH_DIR)/runs/plain.log; then \
			echo "bench: $$args same output with and without the life optimization"; \
		else \
			echo "bench: $$args DIFFERS without the life optimization"; failed=1; \
		fi; \
	done; exit $$failed

# Every run again in four states: no output may be unknown after reset, and each run must
# print what it prints in two states, which also guards the bench against faults of either simulator.
bench-four-state: $(BENCH_BINARY) $(BENCH_KIT_CELLS)
	@mkdir -p $(BENCH_DIR)/four-state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args="+test=$${run%%,*} +seed=$${run##*,}"; \
		name=$${run%%,*}-$${run##*,}; \
		( cd $(BENCH_DIR)/four-state && $(BENCH_FOUR_STATE) --top $(BENCH_TOP) --timescale 1ns/1ps \
			$(addprefix $(CURDIR)/,$(BENCH_FILES) $(BENCH_DESIGN)) $(abspath $(BENCH_KIT_CELLS)) \
			$$args $(BENCH_REVISION_ARG) +reference=$(CURDIR)/$(BENCH_TRACE_REFERENCE) +period_ns=$(BENCH_PERIOD_NS) \
			> $$name.log 2>&1 ); \
		$(BENCH_BINARY) $$args $(BENCH_REVISION_ARG) +reference=$(CURDIR)/$(BENCH_TRACE_REFERENCE) +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet \
			> $(BENCH_DIR)/four-state/$$name.two-state.log 2>&1; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/four-state/$$name.log | tail -1); \
		grep -v -E "^- |: warning: " $(BENCH_DIR)/four-state/$$name.log > $(BENCH_DIR)/four-state/$$name.printed; \
		if ! cmp -s $(BENCH_DIR)/four-state/$$name.printed $(BENCH_DIR)/four-state/$$name.two-state.log; then \
			echo "bench: $$args in four states: $${verdict:-no verdict}, output differs from two states"; failed=1; \
		elif [ "$$verdict" != "BENCH PASS" ]; then \
			echo "bench: $$args in four states: $${verdict:-no verdict}"; failed=1; \
		else \
			echo "bench: $$args in four states: BENCH PASS, same output as two states"; \
		fi; \
	done; exit $$failed

# Plusargs of every run, one a line
bench-runs:
	@for run in $(BENCH_RUNS); do echo "+test=$${run%%,*} +seed=$${run##*,} $(BENCH_REVISION_ARG)"; done

# Workload traces of both revisions, compared response by response. Cycle, port and tag must be
# equal in every response. Data and status may differ only from the first response with status
# bit 3 on, and since the trace holds no address, such a difference is listed, not tied to a word.
BENCH_BASE_DIR         ?= build/tb
BENCH_SATURATING_DIR   ?= build/tb_saturating
BENCH_BASE_TRACE       ?= $(BENCH_BASE_DIR)/trace-base.txt
BENCH_SATURATING_TRACE ?= $(BENCH_SATURATING_DIR)/trace-saturating.txt
BENCH_TRACE_LIST       ?= 20
.PHONY: trace-revisions trace-compare
trace-revisions:
	@mkdir -p $(BENCH_BASE_DIR) $(BENCH_SATURATING_DIR)
	@echo "trace: base revision in $(BENCH_BASE_DIR), saturating revision in $(BENCH_SATURATING_DIR)"
	@$(MAKE) -s trace BENCH_REVISION=base BENCH_DIR=$(BENCH_BASE_DIR) > $(BENCH_BASE_TRACE)
	@$(MAKE) -s trace BENCH_REVISION=saturating BENCH_DIR=$(BENCH_SATURATING_DIR) > $(BENCH_SATURATING_TRACE)
	@$(MAKE) -s trace-compare

# Compare two trace files that exist already
trace-compare:
	@echo "trace: comparing $(BENCH_SATURATING_TRACE) with $(BENCH_BASE_TRACE)"
	@for file in $(BENCH_BASE_TRACE) $(BENCH_SATURATING_TRACE); do \
		[ -s $$file ] || { echo "trace: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@awk -v list=$(BENCH_TRACE_LIST) ' \
		/^#/ || NF == 0 { next } \
		FILENAME == ARGV[1] { base[++base_count] = $$0; next } \
		{ count++; split(base[count], b, " "); \
		  overflow = index("89abcdef", tolower($$5)) > 0; \
		  if (overflow) { overflows++; if (!first) first = count } \
		  if (b[1] != $$1 || b[2] != $$2 || b[3] != $$3) timing++; \
		  else if (b[4] != $$4 || b[5] != $$5) { values++; if (!first) unexplained++ } \
		  if (base[count] != $$0 && shown < list) { shown++; \
		    printf "trace: response %d differs: base %s, saturating %s\n", count, base[count], $$0 } } \
		END { printf "trace: %d responses in the base revision, %d in the saturating revision\n", base_count, count; \
		  printf "trace: %d responses with status bit 3 in the saturating revision\n", overflows; \
		  printf "trace: %d responses differ in cycle, port or tag\n", timing + (base_count > count ? base_count - count : 0); \
		  printf "trace: %d responses differ only in data or status, %d of them before the first status bit 3\n", values, unexplained; \
		  if (base_count == count && count > 0 && timing == 0 && unexplained == 0) print "trace: PASS"; \
		  else { print "trace: FAIL"; exit 1 } }' \
		$(BENCH_BASE_TRACE) $(BENCH_SATURATING_TRACE)
