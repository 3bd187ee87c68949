# Release 1.2: a new layout of release 1.1's RTL
#
# Its stages run in build/r12 from release 1.1's synthesized netlist. New
# stages have their scripts in relayout/, the others are release 1.0's. The
# views, pictures and own checks run release 1.0's rules again in a make of
# their own on 1.2's folders (R12_LEVEL below), as release 1.1's do.

R12_DIR := $(BUILD)/r12
R12_FLOW_DIR := $(R12_DIR)/flow
R12_STAMP_DIR := $(R12_FLOW_DIR)/inputs
R12_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN).v
R12_FINAL := $(R12_FLOW_DIR)/13_final.odb
export RELAYOUT_HOOKS := tools/relayout_hooks.tcl

R12_LEVEL = ECO_SUBMAKE=1 FLOW_DIR=$(R12_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) VIEWS_DIR=$(R12_DIR)/views \
  CHECK_DIR=$(R12_DIR)/checks TB_DIR=$(ECO_SRC)/tb HANDOFF_DIR=handoff/1.2 RTL_FILES="$(ECO_RTL)" \
  CHECK_STAGE=13_final CHECK_START_DEF=$(R12_FLOW_DIR)/3_scan_swap.def \
  CLOCK_SKEW_BOUND=15

ifeq ($(ECO_SUBMAKE),)

.PHONY: r12 r12-final r12-equiv r12-reports r12-picture r12-place r12-route r12-gds r12-views r12-picture r12-checks r12-signoff

R12_STAGE_DEPS := flow/settings.tcl relayout/settings.tcl relayout/units.tcl relayout/regions.tcl \
  tools/layout_options.tcl $(RELAYOUT_HOOKS) $(FUNC_SDC)

# A stage of 1.2: name, script, database or netlist read, other files read
define r12_stage
$(R12_STAMP_DIR)/$(1).sha256: $(3) $(2) $(4) $(R12_STAGE_DEPS) FORCE
	$$(call write_stamp,$(LAYOUT_RUN) $(2))

$(R12_FLOW_DIR)/$(1).odb: $(R12_STAMP_DIR)/$(1).sha256
	mkdir -p $(R12_FLOW_DIR)/logs
	rm -f $(R12_FLOW_DIR)/logs/$(1).log
	FLOW_DIR=$(R12_FLOW_DIR) SYNTH_NETLIST=$(R12_SYNTH) \
	  $(TIMED) $(R12_FLOW_DIR)/logs/$(1).log $(LAYOUT_RUN) $(2) >> $(R12_FLOW_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call r12_stage,1_floorplan,relayout/floorplan.tcl,$(R12_SYNTH)))
$(eval $(call r12_stage,2_pdn,flow/pdn.tcl,$(R12_FLOW_DIR)/1_floorplan.odb))
$(eval $(call r12_stage,3_scan_swap,flow/scan_swap.tcl,$(R12_FLOW_DIR)/2_pdn.odb))
$(eval $(call r12_stage,4_global_place,relayout/global_place.tcl,$(R12_FLOW_DIR)/3_scan_swap.odb))
$(eval $(call r12_stage,5_scan_stitch,flow/scan_stitch.tcl,$(R12_FLOW_DIR)/4_global_place.odb))
$(eval $(call r12_stage,6_detail_place,flow/detail_place.tcl,$(R12_FLOW_DIR)/5_scan_stitch.odb,flow/report.tcl))
$(eval $(call r12_stage,7_clock_tree,relayout/clock_tree.tcl,$(R12_FLOW_DIR)/6_detail_place.odb))
$(eval $(call r12_stage,8_tree_repair,relayout/tree_repair.tcl,$(R12_FLOW_DIR)/7_clock_tree.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call r12_stage,9_global_route,flow/global_route.tcl,$(R12_FLOW_DIR)/8_tree_repair.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call r12_stage,10_detail_route,flow/detail_route.tcl,$(R12_FLOW_DIR)/9_global_route.odb,flow/report.tcl))
$(eval $(call r12_stage,11_finish,flow/finish.tcl,$(R12_FLOW_DIR)/10_detail_route.odb))
$(eval $(call r12_stage,12_eco,relayout/eco.tcl,$(R12_FLOW_DIR)/11_finish.odb,flow/report.tcl $(SHIFT_SDC)))
$(eval $(call r12_stage,13_final,relayout/final.tcl,$(R12_FLOW_DIR)/12_eco.odb))

# The netlist is release 1.1's synthesis, made first
r12-place: eco-synth $(R12_FLOW_DIR)/6_detail_place.odb
r12-route: eco-synth $(R12_FLOW_DIR)/9_global_route.odb

$(R12_FLOW_DIR)/final.def $(R12_FLOW_DIR)/final.v $(R12_FLOW_DIR)/12_eco.spef: $(R12_FINAL) ;

# GDS, views and own checks of 1.2's layout
r12-final: eco-synth $(R12_FINAL)

r12-gds: r12-final
	$(MAKE) --no-print-directory gds $(R12_LEVEL)

r12-views: r12-final
	$(MAKE) --no-print-directory views $(R12_LEVEL)

# The final netlist proved equal to release 1.1's RTL in full, guided by
# the synthesis that the layout starts from
r12-equiv: eco-synth r12-final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R12_FLOW_DIR)/13_final.v EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_r12

# Hold cells by class and the clock trees, on the final layout
r12-reports: r12-final
	$(MAKE) --no-print-directory reports $(R12_LEVEL)

# Pictures: the cells and memories and the power grid as for release 1.0,
# and the cells coloured by release 1.2's units with the regions drawn
R12_UNITS_PNG := $(R12_FLOW_DIR)/$(DESIGN)_units_12.png

r12-picture: r12-final $(R12_UNITS_PNG)
	$(MAKE) --no-print-directory picture $(R12_LEVEL)

$(R12_UNITS_PNG): $(R12_FINAL) relayout/unit_map.tcl relayout/picture_units.py relayout/units.tcl relayout/regions.tcl
	PICTURE_DEF=$(R12_FLOW_DIR)/final.def UNIT_MAP=$(R12_FLOW_DIR)/reports/unit_map_12.txt \
	  $(PICTURE_TOOL) -no_splash -exit relayout/unit_map.tcl > $(R12_FLOW_DIR)/logs/unit_map_12.log 2>&1
	klayout -zz -r relayout/picture_units.py -rd unit_map=$(R12_FLOW_DIR)/reports/unit_map_12.txt \
	  -rd png=$@ >> $(R12_FLOW_DIR)/logs/unit_map_12.log 2>&1

# Release 1.0's own checks on 1.2's layout and views, with the unit
# regions and the hand-off against release 1.1's Liberty views
r12-checks: $(ECO_SRC)/done r12-gds r12-views
	$(MAKE) --no-print-directory checks $(R12_LEVEL) CHECK_LEVEL=pnc_12 \
	  OWN_CHECKS="$(OWN_CHECKS) check-regions check-handoff-liberty"

# Everything that release 1.2's sign-off reads
r12: eco-synth r12-gds r12-views

r12-signoff: r12
	status=0; \
	signoff run signoff/pnc_12.toml --out $(BUILD)/signoff/pnc_12 || status=1; \
	$(MAKE) --no-print-directory r12-checks || status=1; \
	exit $$status

# CI of release 1.2: the early sign-off of its configuration on the
# synthesized netlist, which is release 1.1's
CI_STEPS += ci-r12-early
.PHONY: ci-r12-early

ci-r12-early: eco-synth
	signoff run signoff/pnc_12.toml --early $(R12_SYNTH) --out $(SIGNOFF_OUT)/r12_early \
	  > $(CI_DIR)/r12_early.out 2>&1; cat $(CI_DIR)/r12_early.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/r12_early.out)

endif
