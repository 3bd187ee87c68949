# Hand-off views and their own checks

# Hand-off views of the final layout, each written in a session of its own
# and rebuilt by content like the layout stages

VIEWS_DIR := $(BUILD)/views
VIEW_STAMPS := $(VIEWS_DIR)/inputs
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
FINAL_DB := $(FLOW_DIR)/13_final.odb
# A release with views of its own names its scripts' folder, its
# constraints' folder and the files that these read besides
VIEW_SCRIPTS ?= flow/views
VIEW_SDC_DIR ?= constraints
VIEW_EXTRA_DEPS ?=
VIEW_DEPS := $(VIEW_SCRIPTS)/common.tcl flow/settings.tcl tools/layout_options.tcl $(VIEW_EXTRA_DEPS)
export VIEWS_DIR

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

# The constraints' port budgets call the sign-off command's helper, whose
# choice of reference register the hand-off constraints write out
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: views
views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBERTY)

# A view: stamp name, script, files written, other files read, and the
# script's settings
define view
$(VIEW_STAMPS)/$(1).sha256: $(FINAL_DB) $(VIEW_SCRIPTS)/$(2).tcl $(4) $(VIEW_DEPS) FORCE
	$$(call write_stamp,$(strip $(5) $(LAYOUT_RUN) $(VIEW_SCRIPTS)/$(2).tcl))

$(3) &: $(VIEW_STAMPS)/$(1).sha256
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(VIEWS_DIR)/logs/$(1).log
	$(5) $(TIMED) $(VIEWS_DIR)/logs/$(1).log $(LAYOUT_RUN) $(VIEW_SCRIPTS)/$(2).tcl >> $(VIEWS_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call view,lef,lef,$(VIEW_LEF)))
$(eval $(call view,netlist,netlist,$(VIEW_NETLIST)))
$(eval $(call view,parasitics,parasitics,$(VIEW_SPEF)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view,constraints_$(mode),constraints,\
  $(VIEWS_DIR)/$(DESIGN)_$(mode).sdc $(VIEWS_DIR)/model/$(mode).sdc,\
  $(VIEW_SDC_DIR)/$(mode).sdc $(VIEW_SDC_DIR)/common.sdc $(SDC_HELPER) $(VIEW_SPEF),VIEW_MODE=$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,timing_model_$(mode)_$(corner),timing_model,\
  $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib,\
  $(VIEWS_DIR)/model/$(mode).sdc $(VIEWS_DIR)/$(DESIGN)_$(corner).spef,VIEW_MODE=$(mode) VIEW_CORNER=$(corner)))))

# Own checks of the committed views
HANDOFF_DIR ?= handoff

.PHONY: check-lef check-liberty

# The abstract against the GDS, the final DEF and the floorplan
check-lef: $(HANDOFF_DIR)/$(DESIGN).lef $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
	@mkdir -p $(CHECK_DIR)
	@echo "== lef"
	@klayout -zz -r signoff/checks/lef.py -rd platform=$(PLATFORM_DIR) -rd lef=$< \
	  -rd gds=$(FLOW_DIR)/final.gds -rd def_file=$(FLOW_DIR)/final.def > $(CHECK_DIR)/lef.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/lef.log; test $$status -eq 0 && grep -q '^CHECK lef: PASS' $(CHECK_DIR)/lef.log

# Each timing model against flat timing of the final netlist, at its mode
# and corner: one session for the flat figures, one for the model's
LIBERTY_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),check-liberty-$(mode)-$(corner)))
.PHONY: $(LIBERTY_CHECKS)

define liberty_check
check-liberty-$(1)-$(2): $(VIEW_NETLIST) $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(VIEWS_DIR)/model/$(1).sdc \
  $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib
	@mkdir -p $(CHECK_DIR)/liberty
	@echo "== liberty $(1) $(2)"
	@export CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_CORNER=$(2) CHECK_WORK=$(CHECK_DIR)/liberty/$(1)_$(2) CHECK_SDC=$(VIEWS_DIR)/model/$(1).sdc \
	  CHECK_NETLIST=$(VIEW_NETLIST) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef \
	  CHECK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef CHECK_LIBERTY=$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib; \
	  log=$(CHECK_DIR)/liberty/$(1)_$(2).log; \
	  CHECK_STEP=flat $(LAYOUT_RUN) signoff/checks/liberty.tcl > $$$$log 2>&1 && \
	  CHECK_STEP=model $(LAYOUT_RUN) signoff/checks/liberty.tcl >> $$$$log 2>&1; status=$$$$?; \
	  grep -E '^(  [^ ]|CHECK |Error|ERROR)' $$$$log; \
	  test $$$$status -eq 0 && grep -q '^CHECK liberty: PASS' $$$$log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_check,$(mode),$(corner)))))

# Every mode and corner runs, whatever the others give
check-liberty:
	@failed=0; \
	for check in $(LIBERTY_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

OWN_CHECKS += check-lef check-liberty

# Eight copies of the abstract placed as the hub places them, with a few
# hub nets routed to their pins. A placement file given in
# EIGHT_COPIES_PLACEMENT moves single copies, for the negative cases.
EIGHT_COPIES_DIR := $(CHECK_DIR)/eight_copies
EIGHT_COPIES_PLACEMENT ?=

.PHONY: check-eight-copies

check-eight-copies: $(HANDOFF_DIR)/$(DESIGN).lef tests/eight_copies/eight_copies.tcl signoff/checks/common.tcl
	@mkdir -p $(EIGHT_COPIES_DIR)
	@echo "== eight_copies"
	@EIGHT_COPIES_LEF=$< EIGHT_COPIES_DIR=$(EIGHT_COPIES_DIR) EIGHT_COPIES_PLACEMENT=$(EIGHT_COPIES_PLACEMENT) \
	  timeout 300 $(LAYOUT_RUN) tests/eight_copies/eight_copies.tcl > $(EIGHT_COPIES_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^([A-Z][a-z]+$$|  fault: |  [a-z].{33} |CHECK |Placement file|Error|\[ERROR)' $(EIGHT_COPIES_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^CHECK eight_copies: PASS' $(EIGHT_COPIES_DIR)/run.log

OWN_CHECKS += check-eight-copies
