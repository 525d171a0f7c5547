# Router invocation

LAYOUT_THREADS ?= 8
ROUTER         := laypnr
ROUTER_FLAGS   := -no_splash -threads $(LAYOUT_THREADS) -exit

# Run a layout script with its log: $(call layout_run,SCRIPT,LOG)
layout_run = $(ROUTER) $(ROUTER_FLAGS) -log $(2) $(1)
