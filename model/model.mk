# Model checking of the memory link and the bank pipeline

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Runs that must find no error: the model file and the sed edits of its constants
MODEL_RUNS := link link_drain bank bank_drain bank_wait bank_wait_drain \
              bank_turn bank_turn_drain bank_depth3_drain

model_source_link := model/link.m
model_edit_link :=
model_source_link_drain := model/link.m
model_edit_link_drain := -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/'
model_source_bank := model/bank.m
model_edit_bank :=
model_source_bank_drain := model/bank.m
model_edit_bank_drain := -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/'
model_source_bank_wait := model/bank.m
model_edit_bank_wait := -e 's/^  ENTRY_COUNT: .*/  ENTRY_COUNT: 3;/'
model_source_bank_wait_drain := model/bank.m
model_edit_bank_wait_drain := -e 's/^  ENTRY_COUNT: .*/  ENTRY_COUNT: 3;/' -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/'
model_source_bank_turn := model/bank.m
model_edit_bank_turn := -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 2;/'
model_source_bank_turn_drain := model/bank.m
model_edit_bank_turn_drain := -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 2;/' -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/'
model_source_bank_depth3_drain := model/bank.m
model_edit_bank_depth3_drain := -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 3;/' -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/'

# Broken copies that must fail, each with its own message
MODEL_MUTANTS := link_reset_short link_fault2 link_fault3 link_fault4 \
                 bank_fault1 bank_fault2 bank_fault3 bank_fault4 bank_fault5 bank_fault6 \
                 bank_fault7 bank_fault8

model_source_link_reset_short := model/link.m
model_edit_link_reset_short := -e 's/^  RESET_CYCLES: .*/  RESET_CYCLES: 1;/'
model_expect_link_reset_short := a fill the controller holds belongs to the entry of its ID
model_source_link_fault2 := model/link.m
model_edit_link_fault2 := -e 's/^  FAULT: .*/  FAULT: 2;/'
model_expect_link_fault2 := fill for an ID with no fill outstanding
model_source_link_fault3 := model/link.m
model_edit_link_fault3 := -e 's/^  FAULT: .*/  FAULT: 3;/'
model_expect_link_fault3 := request beat where the second writeback beat was due
model_source_link_fault4 := model/link.m
model_edit_link_fault4 := -e 's/^  FAULT: .*/  FAULT: 4;/'
model_expect_link_fault4 := fill returns stale data

model_source_bank_fault1 := model/bank.m
model_edit_bank_fault1 := -e 's/^  FAULT: .*/  FAULT: 1;/'
model_expect_bank_fault1 := update queue overflow
model_source_bank_fault2 := model/bank.m
model_edit_bank_fault2 := -e 's/^  FAULT: .*/  FAULT: 2;/'
model_expect_bank_fault2 := fill write meets a hit write
model_source_bank_fault3 := model/bank.m
model_edit_bank_fault3 := -e 's/^  FAULT: .*/  FAULT: 3;/'
model_expect_bank_fault3 := update queue overflow
model_source_bank_fault4 := model/bank.m
model_edit_bank_fault4 := -e 's/^  FAULT: .*/  FAULT: 4;/'
model_expect_bank_fault4 := hit on a stale tag
model_source_bank_fault5 := model/bank.m
model_edit_bank_fault5 := -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 2;/' -e 's/^  FAULT: .*/  FAULT: 5;/'
model_expect_bank_fault5 := response out of order or with a wrong value
model_source_bank_fault6 := model/bank.m
model_edit_bank_fault6 := -e 's/^  FAULT: .*/  FAULT: 6;/'
model_expect_bank_fault6 := response out of order or with a wrong value
model_source_bank_fault7 := model/bank.m
model_edit_bank_fault7 := -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 3;/' -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/' -e 's/^  FAULT: .*/  FAULT: 7;/'
model_expect_bank_fault7 := a filled entry waits for at most a full turn of every other entry

# Without a pass the turn's cover points are never reached, and the checker
# proves liveness only when every cover point was reached, so they are cut
model_source_bank_fault8 := model/bank.m
model_edit_bank_fault8 := -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 2;/' -e 's/^  VALUE_COUNT: .*/  VALUE_COUNT: 1;/' -e 's/^  FAULT: .*/  FAULT: 8;/' \
                          -e '/^-- Reached only when a queue outlasts a turn/,/suspended\[replay_entry\]/d'
model_expect_bank_fault8 := liveness property "the bank drains when commands stop" violated

.PHONY: model

model: $(MODEL_MUTANTS:%=$(MODEL_DIR)/%.log) $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)
	@echo "model: summary"
	@for run in $(MODEL_RUNS); do \
	  printf '  %-18s %s\n' "$$run" "$$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done
	@echo "model: PASS"

# Apply the edits to a copy, and stop if an edit matched nothing
define model_source
$(MODEL_DIR)/$(1).m: $(model_source_$(1)) model/model.mk
	@mkdir -p $(MODEL_DIR)
	$(if $(strip $(model_edit_$(1))),sed $(model_edit_$(1)),cat) $(model_source_$(1)) > $$@
	@if [ -n "$(strip $(model_edit_$(1)))" ] && cmp -s $(model_source_$(1)) $$@; then \
	  echo "model: the edits for $(1) changed nothing"; rm -f $$@; exit 1; fi
endef

# Generate the checker and compile it, after the previous run has finished.
# Unpacked states take more memory (under 0.5 GB for bank_wait) and save
# about a sixth of the run time.
define model_checker
$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m | $(3)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --threads $(2) --deadlock-detection off --pack-state off --output $$@.c $$<
	cc -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

# Run a checker that must find no error
define model_run
$(MODEL_DIR)/$(1).log: $(MODEL_DIR)/$(1)
	@echo "model: checking $(1), time-out $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $$< > $$@.part 2>&1; status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$@.part; then \
	  grep -E -A4 'error trace for|not hit|error\(s\) found' $$@.part | head -20; \
	  echo "model: $(1) FAILED, see $$@.part"; exit 1; fi
	@grep -E 'states, .* rules fired' $$@.part
	@mv $$@.part $$@
endef

# Run a broken copy, which must fail with its message
define model_mutant
$(MODEL_DIR)/$(1).log: $(MODEL_DIR)/$(1)
	@echo "model: checking mutant $(1), which must fail"
	@timeout $(MODEL_TIMEOUT) $$< > $$@.part 2>&1; status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -qF '$(model_expect_$(1))' $$@.part; then \
	  echo "model: mutant $(1) was not caught as expected ($(model_expect_$(1))), see $$@.part"; exit 1; fi
	@echo "model: mutant $(1) fails with: $(model_expect_$(1))"
	@mv $$@.part $$@
endef

# Chain the runs one after another, so that a parallel make still uses at
# most MODEL_THREADS threads
model_chain :=
model_previous = $(if $(model_chain),$(MODEL_DIR)/$(lastword $(model_chain)).log)

$(foreach run,$(MODEL_RUNS) $(MODEL_MUTANTS),$(eval $(call model_source,$(run))))
$(foreach run,$(MODEL_MUTANTS),$(eval $(call model_checker,$(run),1,$(model_previous)))$(eval $(call model_mutant,$(run)))$(eval model_chain += $(run)))
$(foreach run,$(MODEL_RUNS),$(eval $(call model_checker,$(run),$(MODEL_THREADS),$(model_previous)))$(eval $(call model_run,$(run)))$(eval model_chain += $(run)))
