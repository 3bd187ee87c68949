# Release 1.4: release 1.1's RTL at 1.25 GHz in the outline of 1.0 to 1.2
#
# Its synthesis and stages run in build/speed, from release 1.1's patched
# RTL synthesized anew at 800 ps. Every stage script is the release's own,
# reading speed/settings.tcl and the constraints in speed/constraints. The
# views, pictures and own checks run release 1.0's rules again in a make of
# their own on 1.4's folders (SPEED_LEVEL below), as the other releases'
# do.

SPEED_DIR := $(BUILD)/speed
SPEED_SYNTH_DIR := $(SPEED_DIR)/synth
SPEED_SYNTH := $(SPEED_SYNTH_DIR)/$(DESIGN).v
SPEED_FLOW_DIR := $(SPEED_DIR)/flow
SPEED_STAMP_DIR := $(SPEED_FLOW_DIR)/inputs
SPEED_FINAL := $(SPEED_FLOW_DIR)/13_final.odb
SPEED_RTL := $(ECO_RTL)
SPEED_FUNC_SDC := speed/constraints/func.sdc speed/constraints/clocks_func.sdc speed/constraints/common.sdc \
  speed/constraints/ports_func.sdc speed/constraints/resets_func.sdc
SPEED_SHIFT_SDC := speed/constraints/shift.sdc speed/constraints/clocks_shift.sdc speed/constraints/common.sdc

SPEED_LEVEL = ECO_SUBMAKE=1 FLOW_DIR=$(SPEED_FLOW_DIR) SYNTH_DIR=$(SPEED_SYNTH_DIR) VIEWS_DIR=$(SPEED_DIR)/views \
  CHECK_DIR=$(SPEED_DIR)/checks TB_DIR=$(ECO_SRC)/tb HANDOFF_DIR=handoff/1.4 RTL_FILES="$(SPEED_RTL)" \
  CHECK_STAGE=13_final CHECK_START_DEF=$(SPEED_FLOW_DIR)/3_scan_swap.def REGIONS_FILE=speed/regions.tcl \
  CLOCK_SKEW_BOUND=15 CHECK_SETTINGS=speed/libraries.tcl \
  CHECK_EXTRA_CELL_LIBS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  VIEW_SCRIPTS=speed/views VIEW_SDC_DIR=speed/constraints \
  VIEW_EXTRA_DEPS="speed/libraries.tcl $(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)"

ifeq ($(ECO_SUBMAKE),)

.PHONY: speed speed-synth speed-final speed-floorplan speed-place speed-tree speed-route speed-gds

# Synthesis at 800 ps
speed-synth: $(SPEED_SYNTH)

$(SPEED_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/done $(SPEED_RTL) $(SPEED_FUNC_SDC) tools/synth_speed.tcl FORCE
	$(call write_stamp,$(SYNTHESIZE_SPEED))

$(SPEED_SYNTH): $(SPEED_SYNTH_DIR)/inputs.sha256
	mkdir -p $(SPEED_SYNTH_DIR)
	SYNTH_DIR=$(SPEED_SYNTH_DIR) SYNTH_SDC=speed/constraints/func.sdc RTL_FILES="$(SPEED_RTL)" \
	  $(TIMED) $(SPEED_SYNTH_DIR)/synth.log $(SYNTHESIZE_SPEED) > $(SPEED_SYNTH_DIR)/synth.log 2>&1

SPEED_STAGE_DEPS := flow/settings.tcl speed/settings.tcl speed/libraries.tcl relayout/units.tcl speed/regions.tcl \
  tools/layout_options.tcl $(RELAYOUT_HOOKS) $(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)

# A stage of 1.4: name, script, database or netlist read, other files read
define speed_stage
$(SPEED_STAMP_DIR)/$(1).sha256: $(3) speed/$(2).tcl $(4) $(SPEED_STAGE_DEPS) FORCE
	$$(call write_stamp,$(LAYOUT_RUN) speed/$(2).tcl)

$(SPEED_FLOW_DIR)/$(1).odb: $(SPEED_STAMP_DIR)/$(1).sha256
	mkdir -p $(SPEED_FLOW_DIR)/logs
	rm -f $(SPEED_FLOW_DIR)/logs/$(1).log
	FLOW_DIR=$(SPEED_FLOW_DIR) SYNTH_NETLIST=$(SPEED_SYNTH) EXTRACTION_HOOKS=tools/extraction_hooks.tcl \
	  $(TIMED) $(SPEED_FLOW_DIR)/logs/$(1).log $(LAYOUT_RUN) speed/$(2).tcl >> $(SPEED_FLOW_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call speed_stage,1_floorplan,floorplan,$(SPEED_SYNTH)))
$(eval $(call speed_stage,2_pdn,pdn,$(SPEED_FLOW_DIR)/1_floorplan.odb))
$(eval $(call speed_stage,3_scan_swap,scan_swap,$(SPEED_FLOW_DIR)/2_pdn.odb))
$(eval $(call speed_stage,4_global_place,global_place,$(SPEED_FLOW_DIR)/3_scan_swap.odb))
$(eval $(call speed_stage,4_spare_cells,spare_cells,$(SPEED_FLOW_DIR)/4_global_place.odb,speed/spare_settings.tcl))
$(eval $(call speed_stage,5_scan_stitch,scan_stitch,$(SPEED_FLOW_DIR)/4_spare_cells.odb))
$(eval $(call speed_stage,6_detail_place,detail_place,$(SPEED_FLOW_DIR)/5_scan_stitch.odb,flow/report.tcl))
$(eval $(call speed_stage,7_clock_tree,clock_tree,$(SPEED_FLOW_DIR)/6_detail_place.odb))
$(eval $(call speed_stage,8_tree_repair,tree_repair,$(SPEED_FLOW_DIR)/7_clock_tree.odb,flow/report.tcl speed/spare_settings.tcl))
$(eval $(call speed_stage,9_global_route,global_route,$(SPEED_FLOW_DIR)/8_tree_repair.odb,flow/report.tcl))
$(eval $(call speed_stage,9_leaf_balance,leaf_balance,$(SPEED_FLOW_DIR)/9_global_route.odb,tools/extraction_hooks.tcl))
$(eval $(call speed_stage,10_detail_route,detail_route,$(SPEED_FLOW_DIR)/9_leaf_balance.odb,flow/report.tcl))
$(eval $(call speed_stage,11_finish,finish,$(SPEED_FLOW_DIR)/10_detail_route.odb))
$(eval $(call speed_stage,12_eco,eco,$(SPEED_FLOW_DIR)/11_finish.odb,flow/report.tcl))
$(eval $(call speed_stage,13_final,final,$(SPEED_FLOW_DIR)/12_eco.odb))

speed-floorplan: $(SPEED_FLOW_DIR)/5_scan_stitch.odb
speed-place: $(SPEED_FLOW_DIR)/6_detail_place.odb
speed-tree: $(SPEED_FLOW_DIR)/8_tree_repair.odb
speed-route: $(SPEED_FLOW_DIR)/9_global_route.odb
speed-final: $(SPEED_FINAL)

$(SPEED_FLOW_DIR)/final.def $(SPEED_FLOW_DIR)/final.v $(SPEED_FLOW_DIR)/12_eco.spef: $(SPEED_FINAL) ;

speed-gds: speed-final
	$(MAKE) --no-print-directory gds $(SPEED_LEVEL)

speed-views: speed-final
	$(MAKE) --no-print-directory views $(SPEED_LEVEL)

# The final netlist proved equal to release 1.1's RTL in full, guided by
# the release's own synthesis
speed-equiv: speed-synth speed-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SPEED_FLOW_DIR)/13_final.v EQUIV_RTL="$(SPEED_RTL)" \
	  EQUIV_HINTS=$(SPEED_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_speed \
	  EQUIV_EXTRA_LIBS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# Hold cells by class and the clock trees, on the final layout
speed-reports: speed-final
	$(MAKE) --no-print-directory reports $(SPEED_LEVEL)

# Worst setup by class with the endpoints near the period, after the
# tree's repair and on the final layout's extraction
SPEED_CLASSES := $(SPEED_FLOW_DIR)/reports/classes_8_tree_repair.txt $(SPEED_FLOW_DIR)/reports/classes_13_final.txt
speed-classes: $(SPEED_CLASSES)

$(SPEED_FLOW_DIR)/reports/classes_8_tree_repair.txt: $(SPEED_FLOW_DIR)/8_tree_repair.odb speed/timing_classes.tcl
	FLOW_DIR=$(SPEED_FLOW_DIR) CLASS_STAGE=8_tree_repair CLASS_OUT=$@ \
	  $(LAYOUT_RUN) speed/timing_classes.tcl > $(SPEED_FLOW_DIR)/logs/classes_8.log 2>&1

$(SPEED_FLOW_DIR)/reports/classes_13_final.txt: $(SPEED_FINAL) speed/timing_classes.tcl
	FLOW_DIR=$(SPEED_FLOW_DIR) CLASS_STAGE=13_final CLASS_SPEF=$(SPEED_FLOW_DIR)/12_eco.spef CLASS_OUT=$@ \
	  $(LAYOUT_RUN) speed/timing_classes.tcl > $(SPEED_FLOW_DIR)/logs/classes_13.log 2>&1

# Units' cell areas and the regions' fill, on the layout after the tree's
# repair, from which the regions are sized
speed-unit-areas: $(SPEED_FLOW_DIR)/reports/unit_areas.txt

$(SPEED_FLOW_DIR)/reports/unit_areas.txt: $(SPEED_FLOW_DIR)/8_tree_repair.odb speed/unit_areas.tcl speed/regions.tcl
	FLOW_DIR=$(SPEED_FLOW_DIR) AREA_DEF=$(SPEED_FLOW_DIR)/8_tree_repair.def AREA_OUT=$@ \
	  $(LAYOUT_RUN) speed/unit_areas.tcl > $(SPEED_FLOW_DIR)/logs/unit_areas.log 2>&1

# Pictures: the cells and memories and the power grid as for release 1.0,
# and the cells coloured by unit with the regions drawn and the spares
# marked
SPEED_UNITS_PNG := $(SPEED_FLOW_DIR)/$(DESIGN)_units_14.png

speed-picture: speed-final $(SPEED_UNITS_PNG)
	$(MAKE) --no-print-directory picture $(SPEED_LEVEL)

$(SPEED_UNITS_PNG): $(SPEED_FINAL) speed/unit_map.tcl speed/picture_units.py relayout/units.tcl speed/regions.tcl
	PICTURE_DEF=$(SPEED_FLOW_DIR)/final.def UNIT_MAP=$(SPEED_FLOW_DIR)/reports/unit_map_14.txt \
	  $(PICTURE_TOOL) -no_splash -exit speed/unit_map.tcl > $(SPEED_FLOW_DIR)/logs/unit_map_14.log 2>&1
	klayout -zz -r speed/picture_units.py -rd unit_map=$(SPEED_FLOW_DIR)/reports/unit_map_14.txt \
	  -rd png=$@ >> $(SPEED_FLOW_DIR)/logs/unit_map_14.log 2>&1

# Everything that release 1.4's sign-off reads
speed: speed-synth speed-gds speed-views

# Release 1.0's own checks on 1.4's layout and views, with the unit regions
# and the release's skew bound. The hand-off check against release 1.1's
# Liberty views is left out: the hub rebalances its tree for the new grade
# and times the block by 1.4's own views.
SPEED_OWN_CHECKS = $(OWN_CHECKS) check-regions

speed-checks: $(ECO_SRC)/done speed-gds speed-views
	$(MAKE) --no-print-directory checks $(SPEED_LEVEL) CHECK_LEVEL=pnc_14 OWN_CHECKS="$(SPEED_OWN_CHECKS)"

include speed/ci.mk

endif
