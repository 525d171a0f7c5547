# Router invocation

# Six threads, the count that run R02 was made with; results repeat exactly only at a fixed count
LAYOUT_THREADS ?= 6
ROUTER         := laypnr
ROUTER_FLAGS   := -no_splash -threads $(LAYOUT_THREADS) -exit

# Run a layout script with its log: $(call layout_run,SCRIPT,LOG)
layout_run = $(ROUTER) $(ROUTER_FLAGS) -log $(2) $(1)
