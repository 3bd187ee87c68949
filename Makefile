# pnc: synthesis and layout

DESIGN := pnc
THREADS ?= 8
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(FLOW_DIR)/inputs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc constraints/common.sdc
SHIFT_SDC := constraints/shift.sdc constraints/common.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

export DESIGN THREADS PLATFORM_DIR FLOW_DIR SYNTH_DIR SYNTH_NETLIST RTL_FILES
export SYNTH_SDC := constraints/func.sdc

# Each stage's time goes into its log
TIMED = /usr/bin/time -f "%e s wall, %M kB" -a -o

.PHONY: all synth floorplan pdn scan_swap place stitch detail_place clock_tree tree_repair \
  global_route detail_route finish eco final gds picture clean FORCE
.DELETE_ON_ERROR:

all: gds eco-gds r12-gds r13-gds speed-gds metal-gds short-gds

include tools/tools.mk
include tools/units.mk

# Rebuilding by content
# A stage depends on a stamp that lists the hashes of its inputs and the
# command that runs it. The stamp is rewritten only when that list changes,
# so a stage is redone when its inputs' content changes, not their dates:
# a fresh checkout over a surviving build folder redoes nothing. The list
# is written under a name of the shell's own, since the CI's streams look
# at the shared stamps side by side.
define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call write_stamp,$(SYNTHESIZE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)
	$(TIMED) $(SYNTH_DIR)/synth.log $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1

# Layout stages, each from the database of the one before: name, script,
# database or netlist read, and other files the stage reads
STAGE_DEPS := flow/settings.tcl tools/layout_options.tcl $(FUNC_SDC)

define stage
$(STAMP_DIR)/$(1).sha256: $(3) flow/$(2).tcl $(4) $(STAGE_DEPS) FORCE
	$$(call write_stamp,$(LAYOUT_RUN) flow/$(2).tcl)

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
	mkdir -p $(FLOW_DIR)/logs
	rm -f $(FLOW_DIR)/logs/$(1).log
	$(TIMED) $(FLOW_DIR)/logs/$(1).log $(LAYOUT_RUN) flow/$(2).tcl >> $(FLOW_DIR)/logs/$(1).log 2>&1
endef

# Release 1.1's views and checks run these rules in a make of their own on
# the ECO's layout (eco/eco.mk), which the stages must never rebuild
ifeq ($(ECO_SUBMAKE),)
$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_scan_swap,scan_swap,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call stage,4_global_place,global_place,$(FLOW_DIR)/3_scan_swap.odb))
$(eval $(call stage,5_scan_stitch,scan_stitch,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call stage,6_detail_place,detail_place,$(FLOW_DIR)/5_scan_stitch.odb,flow/report.tcl))
$(eval $(call stage,7_clock_tree,clock_tree,$(FLOW_DIR)/6_detail_place.odb))
$(eval $(call stage,8_tree_repair,tree_repair,$(FLOW_DIR)/7_clock_tree.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call stage,9_global_route,global_route,$(FLOW_DIR)/8_tree_repair.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call stage,10_detail_route,detail_route,$(FLOW_DIR)/9_global_route.odb,flow/report.tcl))
$(eval $(call stage,11_finish,finish,$(FLOW_DIR)/10_detail_route.odb))
$(eval $(call stage,12_eco,eco,$(FLOW_DIR)/11_finish.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call stage,13_final,final,$(FLOW_DIR)/12_eco.odb))
endif

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_swap: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/4_global_place.odb
stitch: $(FLOW_DIR)/5_scan_stitch.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb
clock_tree: $(FLOW_DIR)/7_clock_tree.odb
tree_repair: $(FLOW_DIR)/8_tree_repair.odb
global_route: $(FLOW_DIR)/9_global_route.odb
detail_route: $(FLOW_DIR)/10_detail_route.odb
finish: $(FLOW_DIR)/11_finish.odb
eco: $(FLOW_DIR)/12_eco.odb
final: $(FLOW_DIR)/13_final.odb

# GDS: the final DEF merged with the kit's cell layouts
GDS := $(FLOW_DIR)/final.gds
gds: $(GDS)

# A release on other memories names them in GDS_MACROS
GDS_MACROS ?=
GDS_MACRO_OPTION = $(if $(GDS_MACROS),-rd macros="$(GDS_MACROS)")

$(STAMP_DIR)/gds.sha256: $(FLOW_DIR)/13_final.odb flow/merge_gds.py FORCE
	$(call write_stamp,klayout flow/merge_gds.py $(GDS_MACRO_OPTION))

$(GDS): $(STAMP_DIR)/gds.sha256
	rm -f $(FLOW_DIR)/logs/gds.log
	$(TIMED) $(FLOW_DIR)/logs/gds.log klayout -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(FLOW_DIR)/final.def -rd gds=$@ $(GDS_MACRO_OPTION) >> $(FLOW_DIR)/logs/gds.log 2>&1

# Pictures of the final layout: the cells and memories, the cells coloured
# by unit, and the power grid
PICTURE_TOOL ?= openroad
PICTURES := $(addprefix $(FLOW_DIR)/$(DESIGN),.png _units.png _grid.png)
picture: $(PICTURES)

$(STAMP_DIR)/picture.sha256: $(FLOW_DIR)/13_final.odb flow/picture.tcl flow/unit_map.tcl flow/picture_units.py \
  flow/picture_grid.tcl flow/picture_power.py FORCE
	$(call write_stamp,$(PICTURE_TOOL) flow/picture.tcl flow/unit_map.tcl flow/picture_grid.tcl)

$(PICTURES) &: $(STAMP_DIR)/picture.sha256
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/$(DESIGN).png PICTURE_RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/final.def UNIT_MAP=$(FLOW_DIR)/reports/unit_map.txt \
	  $(PICTURE_TOOL) -no_splash -exit flow/unit_map.tcl > $(FLOW_DIR)/logs/unit_map.log 2>&1
	klayout -zz -r flow/picture_units.py -rd unit_map=$(FLOW_DIR)/reports/unit_map.txt \
	  -rd png=$(FLOW_DIR)/$(DESIGN)_units.png >> $(FLOW_DIR)/logs/unit_map.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/final.def GRID_MAP=$(FLOW_DIR)/reports/grid_map.txt \
	  $(PICTURE_TOOL) -no_splash -exit flow/picture_grid.tcl > $(FLOW_DIR)/logs/grid_map.log 2>&1
	klayout -zz -r flow/picture_power.py -rd grid_map=$(FLOW_DIR)/reports/grid_map.txt \
	  -rd png=$(FLOW_DIR)/$(DESIGN)_grid.png >> $(FLOW_DIR)/logs/grid_map.log 2>&1

# Hold cells by class, and the clock trees' structure and insertion, on the
# final layout with its extracted parasitics
.PHONY: reports
REPORTS := $(FLOW_DIR)/reports/hold_cells.txt $(FLOW_DIR)/reports/clock_trees.txt
reports: $(REPORTS)

$(FLOW_DIR)/reports/hold_cells.txt: $(FLOW_DIR)/13_final.odb flow/hold_report.tcl
	REPORT_SETTINGS=$(CHECK_SETTINGS) REPORT_DB=$(FLOW_DIR)/13_final.odb REPORT_SPEF=$(FLOW_DIR)/12_eco.spef REPORT_OUT=$@ REPORT_LOGS=$(FLOW_DIR)/logs \
	  $(LAYOUT_RUN) flow/hold_report.tcl > $(FLOW_DIR)/logs/hold_report.log 2>&1

$(FLOW_DIR)/reports/clock_trees.txt: $(FLOW_DIR)/13_final.odb flow/clock_report.tcl
	REPORT_SETTINGS=$(CHECK_SETTINGS) REPORT_DB=$(FLOW_DIR)/13_final.odb REPORT_SPEF=$(FLOW_DIR)/12_eco.spef REPORT_OUT=$@ \
	  $(LAYOUT_RUN) flow/clock_report.tcl > $(FLOW_DIR)/logs/clock_report.log 2>&1

FORCE:

# Sign-off of the seven releases: 1.0, its ECO release 1.1, the new layout
# release 1.2, the smaller outline release 1.3, the speed grade release
# 1.4, its metal-only change release 1.5 and the short-reach derivative
# release 1.6. Every result is built from the committed files, one release
# after the other in the order of their dependencies, and each release's
# sign-off starts in the background as soon as its files are built, with
# the project's own checks after it. A level is the release's configuration
# name, its build target and its own-check target. Each level runs even if
# one before it fails, and the verdicts come last, one line a level: PASS,
# OPEN with its rows in signoff/pending, or FAIL. A sign-off takes
# SIGNOFF_CORES cores, so that the levels' runs share the machine beside
# the build.
SIGNOFF_LEVELS := pnc:base:checks pnc_eco:eco:eco-checks pnc_12:r12:r12-checks pnc_13:r13:r13-checks \
  pnc_14:speed:speed-checks pnc_15:metal:metal-checks pnc_16:short:short-checks
SIGNOFF_NAMES := $(foreach level,$(SIGNOFF_LEVELS),$(firstword $(subst :, ,$(level))))
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_CORES ?= 2

.PHONY: signoff base
base: gds views

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@for level in $(SIGNOFF_LEVELS); do \
	  name=$${level%%:*}; rest=$${level#*:}; build=$${rest%%:*}; checks=$${rest#*:}; \
	  rm -f $(SIGNOFF_DIR)/$$name.out $(SIGNOFF_DIR)/$$name.checks $(SIGNOFF_DIR)/$$name.checks.log; \
	  echo "== $$name: building ($$build) at $$(date +%T)"; \
	  $(MAKE) --no-print-directory $$build > $(SIGNOFF_DIR)/$$name.build.log 2>&1 || echo "== $$name: build failed"; \
	  echo "== $$name: sign-off started at $$(date +%T)"; \
	  { signoff run signoff/$$name.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$$name \
	      > $(SIGNOFF_DIR)/$$name.out 2>&1; \
	    $(MAKE) --no-print-directory $$checks CHECK_RESULTS=$(SIGNOFF_DIR)/$$name.checks \
	      > $(SIGNOFF_DIR)/$$name.checks.log 2>&1; \
	    echo "== $$name: sign-off and own checks ended at $$(date +%T)"; } & \
	done; \
	wait
	@for name in $(SIGNOFF_NAMES); do \
	  echo "== $$name"; cat $(SIGNOFF_DIR)/$$name.out; tail -n 40 $(SIGNOFF_DIR)/$$name.checks.log; \
	done
	@status=0; \
	$(VERDICT) --levels $(SIGNOFF_NAMES) || status=1; \
	for name in $(SIGNOFF_NAMES); do \
	  $(VERDICT) --level $$name --signoff $(SIGNOFF_DIR)/$$name.out --results $(SIGNOFF_DIR)/$$name.checks \
	    --brief || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

include signoff/checks.mk
include flow/views.mk
include eco/eco.mk
include relayout/relayout.mk
include r13/r13.mk
include speed/speed.mk
include eco/metal/metal.mk
include short/short.mk
include resets/resets.mk
