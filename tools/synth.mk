# Synthesis and equivalence

SYNTH_TOP ?= menton_fsc
SYNTH_DIR ?= build/synth
# Six threads, as for run R02
SYNTH_THREADS ?= 6
SYNTH_RTL ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC ?= constraints/func.sdc
SYNTH_VT ?= LVT RVT SLVT
SYNTH_PARAMETERS ?=
SYNTH_SATURATION_MARGIN ?= 100
SYNTH_KEEP ?=
SYNTH_LIKE ?=

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_32x46.lib
CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# Synthesized netlist
.PHONY: synth
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(SYNTH_TOP) into $(SYNTH_DIR), log in $(SYNTH_DIR)/synth.log"
	TMPDIR=/tmp SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" SYNTH_SATURATION_MARGIN=$(SYNTH_SATURATION_MARGIN) \
	$(if $(SYNTH_PARAMETERS),SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)") $(if $(SYNTH_KEEP),SYNTH_KEEP="$(SYNTH_KEEP)") \
	$(if $(SYNTH_LIKE),SYNTH_LIKE=$(SYNTH_LIKE)) \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_classes.txt

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real build folder with its inputs in in/.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v

# Guide the search by the stages of the synthesis that the netlist came from
# A placed netlist stayed undecided without them. The checker believes nothing
# in them, so stale stages can only leave the proof open.
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_DIR ?= $(SYNTH_DIR)/eqcheck
EQCHECK_BUDGET_S ?= 3600

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST)
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference of $(SYNTH_TOP) from $(words $(SYNTH_RTL)) RTL files"
	gatesyn ref --top $(SYNTH_TOP) $(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
		$(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
		-o $(EQCHECK_DIR)/in/ref.v $(SYNTH_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@grep -vE "^(module|file|wire|memory|box) " $(EQCHECK_DIR)/in/ref.findings | sed 's/^/eqcheck: reference finding: /' || true
	python3 tools/eqcheck/prepare.py --top $(SYNTH_TOP) --netlist $(EQCHECK_NETLIST) \
		--stages $(EQCHECK_HINTS) \
		--remove-port scan_out --clock clk --constant scan_en=0 \
		$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
		--threads $(SYNTH_THREADS) --budget $(EQCHECK_BUDGET_S) --job $(EQCHECK_DIR)
	@echo "eqcheck: proving $(EQCHECK_NETLIST) equal to the RTL"
	cd $$(realpath $(EQCHECK_DIR)) && /usr/bin/time -f "eqcheck: %e s, %M kB" eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "eqcheck: exit $$status"; exit $$status

# The revision's routed netlist against the patched RTL, guided by the stages
# of the revision's synthesis; the Makefile sets the ECO folders after this
# file is read, so they stand in the recipe alone
.PHONY: eco-equivalence
eco-equivalence:
	$(MAKE) --no-print-directory $(ECO_DIR)/synth.done $(ECO_FINAL_DIR)/final.odb
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(ECO_FINAL_DIR)/final.v SYNTH_RTL="$(ECO_RTL_FILES)" \
		SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages EQCHECK_DIR=$(ECO_DIR)/eqcheck
