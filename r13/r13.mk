# Release 1.3: release 1.1's RTL in a smaller outline
#
# Its stages run in build/r13 from release 1.1's synthesized netlist. New
# stages have their scripts in r13/, the others are release 1.0's. The
# views, pictures and own checks run release 1.0's rules again in a make of
# their own on 1.3's folders (R13_LEVEL below), as 1.1's and 1.2's do.

R13_DIR := $(BUILD)/r13
R13_FLOW_DIR := $(R13_DIR)/flow
R13_STAMP_DIR := $(R13_FLOW_DIR)/inputs
R13_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN).v
R13_FINAL := $(R13_FLOW_DIR)/13_final.odb

R13_LEVEL = ECO_SUBMAKE=1 FLOW_DIR=$(R13_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) VIEWS_DIR=$(R13_DIR)/views \
  CHECK_DIR=$(R13_DIR)/checks TB_DIR=$(ECO_SRC)/tb HANDOFF_DIR=handoff/1.3 RTL_FILES="$(ECO_RTL)" \
  CHECK_STAGE=13_final CHECK_START_DEF=$(R13_FLOW_DIR)/3_scan_swap.def REGIONS_FILE=r13/regions.tcl \
  CLOCK_SKEW_BOUND=15

ifeq ($(ECO_SUBMAKE),)

.PHONY: r13 r13-final r13-equiv r13-reports r13-picture r13-floorplan r13-place r13-route r13-gds r13-views \
  r13-checks r13-signoff

R13_STAGE_DEPS := flow/settings.tcl r13/settings.tcl relayout/units.tcl r13/regions.tcl \
  tools/layout_options.tcl $(RELAYOUT_HOOKS) $(FUNC_SDC)

# A stage of 1.3: name, script, database or netlist read, other files read
define r13_stage
$(R13_STAMP_DIR)/$(1).sha256: $(3) $(2) $(4) $(R13_STAGE_DEPS) FORCE
	$$(call write_stamp,$(LAYOUT_RUN) $(2))

$(R13_FLOW_DIR)/$(1).odb: $(R13_STAMP_DIR)/$(1).sha256
	mkdir -p $(R13_FLOW_DIR)/logs
	rm -f $(R13_FLOW_DIR)/logs/$(1).log
	FLOW_DIR=$(R13_FLOW_DIR) SYNTH_NETLIST=$(R13_SYNTH) \
	  $(TIMED) $(R13_FLOW_DIR)/logs/$(1).log $(LAYOUT_RUN) $(2) >> $(R13_FLOW_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call r13_stage,1_floorplan,r13/floorplan.tcl,$(R13_SYNTH)))
$(eval $(call r13_stage,2_pdn,r13/pdn.tcl,$(R13_FLOW_DIR)/1_floorplan.odb))
$(eval $(call r13_stage,3_scan_swap,flow/scan_swap.tcl,$(R13_FLOW_DIR)/2_pdn.odb))
$(eval $(call r13_stage,4_global_place,r13/global_place.tcl,$(R13_FLOW_DIR)/3_scan_swap.odb))
$(eval $(call r13_stage,5_scan_stitch,flow/scan_stitch.tcl,$(R13_FLOW_DIR)/4_global_place.odb))
$(eval $(call r13_stage,6_detail_place,flow/detail_place.tcl,$(R13_FLOW_DIR)/5_scan_stitch.odb,flow/report.tcl))
$(eval $(call r13_stage,7_clock_tree,r13/clock_tree.tcl,$(R13_FLOW_DIR)/6_detail_place.odb))
$(eval $(call r13_stage,8_tree_repair,r13/tree_repair.tcl,$(R13_FLOW_DIR)/7_clock_tree.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call r13_stage,9_global_route,flow/global_route.tcl,$(R13_FLOW_DIR)/8_tree_repair.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call r13_stage,10_detail_route,flow/detail_route.tcl,$(R13_FLOW_DIR)/9_global_route.odb,flow/report.tcl))
$(eval $(call r13_stage,11_finish,flow/finish.tcl,$(R13_FLOW_DIR)/10_detail_route.odb))
$(eval $(call r13_stage,12_eco,r13/eco.tcl,$(R13_FLOW_DIR)/11_finish.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call r13_stage,13_final,r13/final.tcl,$(R13_FLOW_DIR)/12_eco.odb))

# The netlist is release 1.1's synthesis, made first
r13-floorplan: eco-synth $(R13_FLOW_DIR)/4_global_place.odb
r13-place: eco-synth $(R13_FLOW_DIR)/6_detail_place.odb
r13-route: eco-synth $(R13_FLOW_DIR)/9_global_route.odb

$(R13_FLOW_DIR)/final.def $(R13_FLOW_DIR)/final.v $(R13_FLOW_DIR)/12_eco.spef: $(R13_FINAL) ;

# GDS, views and own checks of 1.3's layout
r13-final: eco-synth $(R13_FINAL)

r13-gds: r13-final
	$(MAKE) --no-print-directory gds $(R13_LEVEL)

r13-views: r13-final
	$(MAKE) --no-print-directory views $(R13_LEVEL)

# The final netlist proved equal to release 1.1's RTL in full, guided by
# the synthesis that the layout starts from
r13-equiv: eco-synth r13-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R13_FLOW_DIR)/13_final.v EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_r13

# Hold cells by class and the clock trees, on the final layout
r13-reports: r13-final
	$(MAKE) --no-print-directory reports $(R13_LEVEL)

# Pictures: the cells and memories and the power grid as for release 1.0,
# and the cells coloured by unit with 1.3's regions drawn
R13_UNITS_PNG := $(R13_FLOW_DIR)/$(DESIGN)_units_13.png

r13-picture: r13-final $(R13_UNITS_PNG)
	$(MAKE) --no-print-directory picture $(R13_LEVEL)

$(R13_UNITS_PNG): $(R13_FINAL) r13/unit_map.tcl relayout/picture_units.py relayout/units.tcl r13/regions.tcl
	PICTURE_DEF=$(R13_FLOW_DIR)/final.def UNIT_MAP=$(R13_FLOW_DIR)/reports/unit_map_13.txt \
	  $(PICTURE_TOOL) -no_splash -exit r13/unit_map.tcl > $(R13_FLOW_DIR)/logs/unit_map_13.log 2>&1
	klayout -zz -r relayout/picture_units.py -rd unit_map=$(R13_FLOW_DIR)/reports/unit_map_13.txt \
	  -rd png=$@ >> $(R13_FLOW_DIR)/logs/unit_map_13.log 2>&1

# Everything that release 1.3's sign-off reads
r13: eco-synth r13-gds r13-views

# Release 1.0's own checks on 1.3's layout and views, with 1.3's floorplan,
# utilization and aspect in place of 1.0's, and the unit regions
R13_OWN_CHECKS = $(patsubst check-floorplan,check-floorplan-13,$(patsubst check-utilization,check-utilization-13,\
  $(patsubst check-aspect,check-aspect-13,$(OWN_CHECKS)))) check-regions

r13-checks: $(ECO_SRC)/done r13-gds r13-views
	$(MAKE) --no-print-directory checks $(R13_LEVEL) CHECK_LEVEL=pnc_13 OWN_CHECKS="$(R13_OWN_CHECKS)"

include r13/ci.mk

endif
