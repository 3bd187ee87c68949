# Release 1.6: short-reach derivative on smaller memories
#
# Release 1.5's function at 1.125 GHz with a 64-word delay line on four
# 64x64 register files and a 128-word history on a 128x64 SRAM, in an
# outline of its own. The release's RTL, model and testbench are release
# 1.5's patched copies (1.1's patches, then 1.5's) with this folder's
# patches on top, in build/short/src. It is a new implementation from RTL
# to GDS, with its own synthesis and layout stages in build/short.

SHORT_DIR := $(BUILD)/short
SHORT_SRC := $(SHORT_DIR)/src
SHORT_RTL_FILES := $(filter-out rtl/pnc_sram_1r1w_128x64.sv rtl/pnc_sram_1rw_256x64.sv,$(RTL_FILES)) \
  rtl/pnc_sram_1r1w_64x64.sv rtl/pnc_sram_1rw_128x64.sv
SHORT_RTL := $(addprefix $(SHORT_SRC)/,$(SHORT_RTL_FILES))
SHORT_SYNTH_DIR := $(SHORT_DIR)/synth
SHORT_SYNTH := $(SHORT_SYNTH_DIR)/$(DESIGN).v
SHORT_PATCHES := $(wildcard short/rtl.patch short/model.patch short/tb.patch) resets/short_rtl.patch resets/short_model.patch
SHORT_FLOW_DIR := $(SHORT_DIR)/flow
SHORT_STAMP_DIR := $(SHORT_FLOW_DIR)/inputs
SHORT_FINAL := $(SHORT_FLOW_DIR)/13_final.odb
SHORT_FUNC_SDC := short/constraints/func.sdc short/constraints/common.sdc
SHORT_SHIFT_SDC := short/constraints/shift.sdc short/constraints/common.sdc
SHORT_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

SHORT_LEVEL = ECO_SUBMAKE=1 FLOW_DIR=$(SHORT_FLOW_DIR) SYNTH_DIR=$(SHORT_SYNTH_DIR) VIEWS_DIR=$(SHORT_DIR)/views \
  CHECK_DIR=$(SHORT_DIR)/checks TB_DIR=$(SHORT_SRC)/tb HANDOFF_DIR=handoff/1.6 RTL_FILES="$(SHORT_RTL)" \
  CHECK_STAGE=13_final CHECK_START_DEF=$(SHORT_FLOW_DIR)/3_scan_swap.def REGIONS_FILE=short/regions.tcl \
  CLOCK_SKEW_BOUND=15 CHECK_SETTINGS=short/libraries.tcl \
  GDS_MACROS="fakeregfile_64x64 fakeram7_128x64" VIEW_SCRIPTS=short/views VIEW_SDC_DIR=short/constraints \
  VIEW_EXTRA_DEPS="short/libraries.tcl $(SHORT_FUNC_SDC) $(SHORT_SHIFT_SDC)"

ifeq ($(ECO_SUBMAKE),)

.PHONY: short-src short-synth short-model

# Patched copy of release 1.5's patched RTL, model, testbench and cases.
# Release 1.5's copy stays as it is; the cases are generated again by the
# patched model.
short-src: $(SHORT_SRC)/done

$(SHORT_DIR)/src.sha256: $(METAL_DIR)/src.sha256 $(SHORT_PATCHES) FORCE
	$(call write_stamp,short-src)

$(SHORT_SRC)/done: $(SHORT_DIR)/src.sha256 $(METAL_SRC)/done
	rm -rf $(SHORT_SRC)
	mkdir -p $(SHORT_SRC)/tests/cases
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(SHORT_SRC)/
	cp $(METAL_SRC)/tests/cases/gen_cases.py $(METAL_SRC)/tests/cases/README.rst $(SHORT_SRC)/tests/cases/
	for patch in $(SHORT_PATCHES); do \
	  patch -p1 -s -d $(SHORT_SRC) < $$patch || exit 1; \
	done
	python3 $(SHORT_SRC)/tests/cases/gen_cases.py > $(SHORT_DIR)/gen_cases.log 2>&1
	touch $@

# Synthesis at 888.9 ps, with release 1.0's constraints and script on the
# derivative's memories
short-synth: $(SHORT_SYNTH)

$(SHORT_SYNTH_DIR)/inputs.sha256: $(SHORT_SRC)/done $(SHORT_RTL) $(SHORT_FUNC_SDC) tools/synth_short.tcl FORCE
	$(call write_stamp,$(SYNTHESIZE_SHORT))

$(SHORT_SYNTH): $(SHORT_SYNTH_DIR)/inputs.sha256
	mkdir -p $(SHORT_SYNTH_DIR)
	SYNTH_DIR=$(SHORT_SYNTH_DIR) SYNTH_SDC=short/constraints/func.sdc RTL_FILES="$(SHORT_RTL)" \
	  $(TIMED) $(SHORT_SYNTH_DIR)/synth.log $(SYNTHESIZE_SHORT) > $(SHORT_SYNTH_DIR)/synth.log 2>&1

SHORT_STAGE_DEPS := flow/settings.tcl short/settings.tcl short/libraries.tcl relayout/units.tcl short/regions.tcl \
  tools/layout_options.tcl $(RELAYOUT_HOOKS) $(SHORT_FUNC_SDC) $(SHORT_SHIFT_SDC)

# A stage of 1.6: name, script, database or netlist read, other files read
define short_stage
$(SHORT_STAMP_DIR)/$(1).sha256: $(3) short/$(2).tcl $(4) $(SHORT_STAGE_DEPS) FORCE
	$$(call write_stamp,$(LAYOUT_RUN) short/$(2).tcl)

$(SHORT_FLOW_DIR)/$(1).odb: $(SHORT_STAMP_DIR)/$(1).sha256
	mkdir -p $(SHORT_FLOW_DIR)/logs
	rm -f $(SHORT_FLOW_DIR)/logs/$(1).log
	FLOW_DIR=$(SHORT_FLOW_DIR) SYNTH_NETLIST=$(SHORT_SYNTH) EXTRACTION_HOOKS=tools/extraction_hooks.tcl \
	  $(TIMED) $(SHORT_FLOW_DIR)/logs/$(1).log $(LAYOUT_RUN) short/$(2).tcl >> $(SHORT_FLOW_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call short_stage,1_floorplan,floorplan,$(SHORT_SYNTH)))
$(eval $(call short_stage,2_pdn,pdn,$(SHORT_FLOW_DIR)/1_floorplan.odb))
$(eval $(call short_stage,3_scan_swap,scan_swap,$(SHORT_FLOW_DIR)/2_pdn.odb))
$(eval $(call short_stage,4_global_place,global_place,$(SHORT_FLOW_DIR)/3_scan_swap.odb))
$(eval $(call short_stage,4_spare_cells,spare_cells,$(SHORT_FLOW_DIR)/4_global_place.odb,short/spare_settings.tcl))
$(eval $(call short_stage,5_scan_stitch,scan_stitch,$(SHORT_FLOW_DIR)/4_spare_cells.odb))
$(eval $(call short_stage,6_detail_place,detail_place,$(SHORT_FLOW_DIR)/5_scan_stitch.odb,flow/report.tcl))
$(eval $(call short_stage,7_clock_tree,clock_tree,$(SHORT_FLOW_DIR)/6_detail_place.odb))
$(eval $(call short_stage,8_tree_repair,tree_repair,$(SHORT_FLOW_DIR)/7_clock_tree.odb,flow/report.tcl short/spare_settings.tcl))
$(eval $(call short_stage,9_global_route,global_route,$(SHORT_FLOW_DIR)/8_tree_repair.odb,flow/report.tcl))
$(eval $(call short_stage,9_leaf_balance,leaf_balance,$(SHORT_FLOW_DIR)/9_global_route.odb,tools/extraction_hooks.tcl))
$(eval $(call short_stage,10_detail_route,detail_route,$(SHORT_FLOW_DIR)/9_leaf_balance.odb,flow/report.tcl))
$(eval $(call short_stage,11_finish,finish,$(SHORT_FLOW_DIR)/10_detail_route.odb))
$(eval $(call short_stage,12_eco,eco,$(SHORT_FLOW_DIR)/11_finish.odb,flow/report.tcl))
$(eval $(call short_stage,13_final,final,$(SHORT_FLOW_DIR)/12_eco.odb))

# Pin access trial: slice 0's delay memory and its part of the strip,
# routed alone on the placed layout. TRIAL_NAME names a fallback's run.
TRIAL_NAME ?= pin_trial
.PHONY: short-pin-trial
short-pin-trial: $(SHORT_FLOW_DIR)/6_detail_place.odb short/pin_trial.tcl
	FLOW_DIR=$(SHORT_FLOW_DIR) TRIAL_NAME=$(TRIAL_NAME) \
	  $(TIMED) $(SHORT_FLOW_DIR)/logs/$(TRIAL_NAME).log $(LAYOUT_RUN) short/pin_trial.tcl \
	  > $(SHORT_FLOW_DIR)/logs/$(TRIAL_NAME).log 2>&1
	grep -E '^(Trial|Unrouted)' $(SHORT_FLOW_DIR)/logs/$(TRIAL_NAME).log

.PHONY: short short-floorplan short-place short-tree short-route short-final short-gds short-views short-equiv \
  short-reports short-classes short-unit-areas short-picture short-checks short-signoff

short-floorplan: $(SHORT_FLOW_DIR)/5_scan_stitch.odb
short-place: $(SHORT_FLOW_DIR)/6_detail_place.odb
short-tree: $(SHORT_FLOW_DIR)/8_tree_repair.odb
short-route: $(SHORT_FLOW_DIR)/9_global_route.odb
short-final: $(SHORT_FINAL)

$(SHORT_FLOW_DIR)/final.def $(SHORT_FLOW_DIR)/final.v $(SHORT_FLOW_DIR)/12_eco.spef: $(SHORT_FINAL) ;

short-gds: short-final
	$(MAKE) --no-print-directory gds $(SHORT_LEVEL)

short-views: short-final
	$(MAKE) --no-print-directory views $(SHORT_LEVEL)

# The final netlist proved equal to 1.6's RTL in full, guided by the
# release's own synthesis
short-equiv: short-synth short-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SHORT_FLOW_DIR)/13_final.v EQUIV_RTL="$(SHORT_RTL)" \
	  EQUIV_HINTS=$(SHORT_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_short EQUIV_MACRO_LIBS="$(SHORT_MACRO_LIBS)"

# Hold cells by class and the clock trees, on the final layout
short-reports: short-final
	$(MAKE) --no-print-directory reports $(SHORT_LEVEL)

# Worst setup by class with the endpoints near the period, after the
# tree's repair and on the final layout's extraction
SHORT_CLASSES := $(SHORT_FLOW_DIR)/reports/classes_8_tree_repair.txt $(SHORT_FLOW_DIR)/reports/classes_13_final.txt
short-classes: $(SHORT_CLASSES)

$(SHORT_FLOW_DIR)/reports/classes_8_tree_repair.txt: $(SHORT_FLOW_DIR)/8_tree_repair.odb short/timing_classes.tcl
	FLOW_DIR=$(SHORT_FLOW_DIR) CLASS_STAGE=8_tree_repair CLASS_OUT=$@ \
	  $(LAYOUT_RUN) short/timing_classes.tcl > $(SHORT_FLOW_DIR)/logs/classes_8.log 2>&1

$(SHORT_FLOW_DIR)/reports/classes_13_final.txt: $(SHORT_FINAL) short/timing_classes.tcl
	FLOW_DIR=$(SHORT_FLOW_DIR) CLASS_STAGE=13_final CLASS_SPEF=$(SHORT_FLOW_DIR)/12_eco.spef CLASS_OUT=$@ \
	  $(LAYOUT_RUN) short/timing_classes.tcl > $(SHORT_FLOW_DIR)/logs/classes_13.log 2>&1

# Units' cell areas and the regions' fill, on a stage's layout, from which
# the regions are sized
SHORT_AREA_STAGE ?= 8_tree_repair
short-unit-areas: $(SHORT_FLOW_DIR)/reports/unit_areas_$(SHORT_AREA_STAGE).txt

$(SHORT_FLOW_DIR)/reports/unit_areas_%.txt: $(SHORT_FLOW_DIR)/%.odb short/unit_areas.tcl short/regions.tcl
	FLOW_DIR=$(SHORT_FLOW_DIR) AREA_DEF=$(SHORT_FLOW_DIR)/$*.def AREA_OUT=$@ \
	  $(LAYOUT_RUN) short/unit_areas.tcl > $(SHORT_FLOW_DIR)/logs/unit_areas_$*.log 2>&1

# Picture: the cells coloured by unit with the regions drawn and the
# spares marked. Release 1.0's pictures read 1.0's memories.
SHORT_UNITS_PNG := $(SHORT_FLOW_DIR)/$(DESIGN)_units_16.png

short-picture: short-final $(SHORT_UNITS_PNG)

$(SHORT_UNITS_PNG): $(SHORT_FINAL) short/unit_map.tcl short/picture_units.py relayout/units.tcl short/regions.tcl
	PICTURE_DEF=$(SHORT_FLOW_DIR)/final.def UNIT_MAP=$(SHORT_FLOW_DIR)/reports/unit_map_16.txt \
	  $(PICTURE_TOOL) -no_splash -exit short/unit_map.tcl > $(SHORT_FLOW_DIR)/logs/unit_map_16.log 2>&1
	klayout -zz -r short/picture_units.py -rd unit_map=$(SHORT_FLOW_DIR)/reports/unit_map_16.txt \
	  -rd png=$@ >> $(SHORT_FLOW_DIR)/logs/unit_map_16.log 2>&1

# Release 1.5's final DEF without its memories, for the frozen check of
# the ports and the pin order: with them it can't be read on 1.6's LEFs
SHORT_START_DEF := $(SHORT_DIR)/start.def

$(SHORT_START_DEF): $(METAL_FLOW_DIR)/final.def short/start_def.py
	python3 short/start_def.py $< $@ fakeregfile_128x64 fakeram_256x64

# Everything that release 1.6's sign-off reads
short: short-synth short-gds short-views $(SHORT_START_DEF)

# Release 1.0's own checks on 1.6's layout and views, with 1.6's floorplan,
# utilization and aspect in place of 1.0's, the unit regions and the skew
# bound. The views are 1.6's own, so no hand-off comparison is made.
SHORT_OWN_CHECKS = $(patsubst check-floorplan,check-floorplan-16,$(patsubst check-utilization,check-utilization-16,\
  $(patsubst check-aspect,check-aspect-16,$(OWN_CHECKS)))) check-regions

short-checks: $(SHORT_SRC)/done short-gds short-views
	$(MAKE) --no-print-directory checks $(SHORT_LEVEL) CHECK_LEVEL=pnc_16 OWN_CHECKS="$(SHORT_OWN_CHECKS)"

# Release 1.6 alone, while working on it
short-signoff: short
	status=0; \
	signoff run signoff/pnc_16.toml --out $(BUILD)/signoff/pnc_16 || status=1; \
	$(MAKE) --no-print-directory short-checks || status=1; \
	exit $$status

# The patched model's own tests
short-model: $(SHORT_SRC)/done
	python3 -m pytest -q $(SHORT_SRC)/model/

endif

include short/bench.mk

ifeq ($(ECO_SUBMAKE),)
include short/ci.mk
endif
