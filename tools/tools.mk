# Team tools behind the flow's steps; tools/README.rst has their versions

# Synthesis
SYNTHESIS ?= gatesyn
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl
# Release 1.4's synthesis at 1.25 GHz
SYNTHESIZE_SPEED = $(SYNTHESIS) tools/synth_speed.tcl
# Release 1.6's synthesis on its own memories
SYNTHESIZE_SHORT = $(SYNTHESIS) tools/synth_short.tcl

# Floorplan, power grid, scan, placement, clock tree and routing. The
# layout scripts take laypnr's own options from layout_options.tcl.
LAYOUT ?= laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_splash
export LAYOUT_OPTIONS := tools/layout_options.tcl

# Equivalence check, with its rules in equiv.mk
EQUIV ?= eqcheck
include tools/equiv.mk

# The team's tools come with the machine, not from a package registry
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIV) $(SIMULATOR); do \
	  command -v $$tool > /dev/null || { echo "not installed: $$tool"; exit 1; }; \
	done
