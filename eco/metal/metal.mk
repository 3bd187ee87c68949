# Release 1.5: loss-of-lock flag, a metal-only change of release 1.4
#
# The release's RTL, model and testbench are release 1.1's patched copies
# with this folder's patches on top, in build/metal/src. Its synthesis at
# 800 ps is the reference of the equivalence check; its layout is a scripted
# stage on release 1.4's final routed database, which stays as it is.

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH := $(METAL_SYNTH_DIR)/$(DESIGN).v
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch resets/rtl.patch resets/model.patch
METAL_STAMP_DIR := $(METAL_FLOW_DIR)/inputs
METAL_FINAL := $(METAL_FLOW_DIR)/13_final.odb
METAL_START := $(SPEED_FLOW_DIR)/13_final.odb

METAL_LEVEL = ECO_SUBMAKE=1 FLOW_DIR=$(METAL_FLOW_DIR) SYNTH_DIR=$(METAL_SYNTH_DIR) VIEWS_DIR=$(METAL_DIR)/views \
  CHECK_DIR=$(METAL_DIR)/checks TB_DIR=$(METAL_SRC)/tb HANDOFF_DIR=handoff/1.5 RTL_FILES="$(METAL_RTL)" \
  CHECK_STAGE=13_final CHECK_START_DEF=$(SPEED_FLOW_DIR)/3_scan_swap.def REGIONS_FILE=speed/regions.tcl \
  CLOCK_SKEW_BOUND=15 CHECK_SETTINGS=speed/libraries.tcl \
  CHECK_EXTRA_CELL_LIBS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  VIEW_SCRIPTS=speed/views VIEW_SDC_DIR=speed/constraints \
  VIEW_EXTRA_DEPS="speed/libraries.tcl $(SPEED_FUNC_SDC) $(SPEED_SHIFT_SDC)"

ifeq ($(ECO_SUBMAKE),)

.PHONY: metal-src metal-synth metal-model

# Patched copy of release 1.1's patched RTL, model, testbench and cases.
# Release 1.1's copy stays as it is; the cases are generated again by the
# patched model.
metal-src: $(METAL_SRC)/done

$(METAL_DIR)/src.sha256: $(ECO_DIR)/src.sha256 $(METAL_PATCHES) FORCE
	$(call write_stamp,metal-src)

$(METAL_SRC)/done: $(METAL_DIR)/src.sha256 $(ECO_SRC)/done
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(METAL_SRC)/
	mkdir -p $(METAL_SRC)/tests/cases
	cp $(ECO_SRC)/tests/cases/gen_cases.py $(ECO_SRC)/tests/cases/README.rst $(METAL_SRC)/tests/cases/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; \
	done
	python3 $(METAL_SRC)/tests/cases/gen_cases.py > $(METAL_DIR)/gen_cases.log 2>&1
	touch $@

# The patched RTL at 800 ps with release 1.4's constraints and synthesis
# script: the reference netlist of the equivalence check
metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_SRC)/done $(METAL_RTL) $(SPEED_FUNC_SDC) tools/synth_speed.tcl FORCE
	$(call write_stamp,$(SYNTHESIZE_SPEED))

$(METAL_SYNTH): $(METAL_SYNTH_DIR)/inputs.sha256
	mkdir -p $(METAL_SYNTH_DIR)
	SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_SDC=speed/constraints/func.sdc RTL_FILES="$(METAL_RTL)" \
	  $(TIMED) $(METAL_SYNTH_DIR)/synth.log $(SYNTHESIZE_SPEED) > $(METAL_SYNTH_DIR)/synth.log 2>&1

# The change, as steps on release 1.4's final database: the spare cells
# connected, the new wiring routed in a scratch copy that holds every other
# wire, the wiring spliced into the connected DEF, and the final database
# read from it. Name, script, files read, files written.
METAL_STAGE_DEPS := eco/metal/change.tcl flow/settings.tcl speed/settings.tcl speed/libraries.tcl relayout/units.tcl \
  speed/regions.tcl tools/layout_options.tcl $(RELAYOUT_HOOKS)
METAL_RUN = FLOW_DIR=$(METAL_FLOW_DIR) METAL_START=$(METAL_START)

define metal_stage
$(METAL_STAMP_DIR)/$(1).sha256: $(3) $(2) $(METAL_STAGE_DEPS) FORCE
	$$(call write_stamp,$(4))

$(5) &: $(METAL_STAMP_DIR)/$(1).sha256
	mkdir -p $(METAL_FLOW_DIR)/logs $(METAL_FLOW_DIR)/reports
	rm -f $(METAL_FLOW_DIR)/logs/$(1).log
	$(METAL_RUN) $(TIMED) $(METAL_FLOW_DIR)/logs/$(1).log $(4) >> $(METAL_FLOW_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call metal_stage,1_connect,eco/metal/connect.tcl,$(METAL_START),$(LAYOUT_RUN) eco/metal/connect.tcl,\
  $(METAL_FLOW_DIR)/1_connect.odb $(METAL_FLOW_DIR)/1_connect.def $(METAL_FLOW_DIR)/reports/metal_nets.txt \
  $(METAL_FLOW_DIR)/reports/metal_spares.txt))
$(eval $(call metal_stage,2_route,eco/metal/route.tcl,$(METAL_FLOW_DIR)/1_connect.def $(METAL_FLOW_DIR)/reports/metal_nets.txt,\
  $(LAYOUT_RUN) eco/metal/route.tcl,$(METAL_FLOW_DIR)/2_route.def))
$(eval $(call metal_stage,3_splice,eco/metal/splice.py,$(METAL_FLOW_DIR)/1_connect.def $(METAL_FLOW_DIR)/2_route.def \
  $(METAL_FLOW_DIR)/reports/metal_nets.txt,python3 eco/metal/splice.py $(METAL_FLOW_DIR)/1_connect.def \
  $(METAL_FLOW_DIR)/2_route.def $(METAL_FLOW_DIR)/reports/metal_nets.txt $(METAL_FLOW_DIR)/3_splice.def,\
  $(METAL_FLOW_DIR)/3_splice.def))
$(eval $(call metal_stage,13_final,eco/metal/final.tcl,$(METAL_FLOW_DIR)/3_splice.def,$(LAYOUT_RUN) eco/metal/final.tcl,\
  $(METAL_FINAL) $(METAL_FLOW_DIR)/13_final.def $(METAL_FLOW_DIR)/13_final.v $(METAL_FLOW_DIR)/final.def \
  $(METAL_FLOW_DIR)/final.v))
$(eval $(call metal_stage,report,eco/metal/report.tcl,$(METAL_FINAL) $(METAL_FLOW_DIR)/reports/metal_spares.txt \
  speed/constraints/func.sdc speed/constraints/shift.sdc,\
  env EXTRACTION_HOOKS=tools/extraction_hooks.tcl $(LAYOUT_RUN) eco/metal/report.tcl,\
  $(METAL_FLOW_DIR)/reports/metal_timing.txt $(METAL_FLOW_DIR)/12_eco.spef))

.PHONY: metal-final metal-report metal-gds metal-views metal-equiv metal-picture metal-checks metal metal-signoff
metal-final: $(METAL_FINAL)
metal-report: $(METAL_FLOW_DIR)/reports/metal_timing.txt

metal-gds: metal-final
	$(MAKE) --no-print-directory gds $(METAL_LEVEL)

metal-views: metal-final
	$(MAKE) --no-print-directory views $(METAL_LEVEL)

# The final netlist proved equal to 1.5's RTL in full, guided by 1.5's
# own synthesis. The flag's spare flop takes its RTL register's name in the
# proof's copy of the netlist (eco/metal/rename.py): under its spare name
# the search took the RTL's flag for a constant, since its short runs never
# reach a loss of lock, found no partner for the flop and ended undecided.
# Release 1.5.1's spare flops for link_up and rst_seen are named the same way.
METAL_EQUIV_NAMES := spare_north_1_flop0=u_history.lost$$_SDFFE_PP0P_ spare_north_0_flop0=u_ctrl.link_up$$_SDFF_PP0_ \
  spare_north_2_flop0=u_history.rst_seen$$_DFF_P_

metal-equiv: metal-synth metal-final
	mkdir -p $(METAL_DIR)/equiv_input
	python3 eco/metal/rename.py $(METAL_FLOW_DIR)/final.v $(METAL_DIR)/equiv_input/$(DESIGN).v $(foreach name,$(METAL_EQUIV_NAMES),'$(name)')
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_DIR)/equiv_input/$(DESIGN).v EQUIV_RTL="$(METAL_RTL)" \
	  EQUIV_HINTS=$(METAL_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_metal \
	  EQUIV_EXTRA_LIBS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# The change over release 1.4's layout: the spare cells, those used and the
# new wiring, whole and around the change
METAL_PICTURES := $(METAL_FLOW_DIR)/$(DESIGN)_metal.png $(METAL_FLOW_DIR)/$(DESIGN)_metal_zoom.png
metal-picture: $(METAL_PICTURES)

$(METAL_PICTURES) &: $(METAL_FINAL) $(METAL_FLOW_DIR)/2_route.def eco/metal/picture.py
	klayout -zz -r eco/metal/picture.py -rd def_file=$(METAL_FLOW_DIR)/final.def \
	  -rd route_def=$(METAL_FLOW_DIR)/2_route.def -rd nets=$(METAL_FLOW_DIR)/reports/metal_nets.txt \
	  -rd spares=$(METAL_FLOW_DIR)/reports/metal_spares.txt -rd lef_dir=$(PLATFORM_DIR)/lef \
	  -rd png=$(METAL_FLOW_DIR)/$(DESIGN)_metal.png -rd zoom_png=$(METAL_FLOW_DIR)/$(DESIGN)_metal_zoom.png \
	  > $(METAL_FLOW_DIR)/logs/picture.log 2>&1

# The spare flop that holds rst_seen
METAL_RESET_SAMPLER := spare_north_2_flop0

# Release 1.0's own checks on 1.5's layout and views, with 1.4's regions
# and skew bound, and the reset order of rst_seen
metal-checks: $(METAL_SRC)/done metal-gds metal-views
	$(MAKE) --no-print-directory checks $(METAL_LEVEL) CHECK_LEVEL=pnc_15 OWN_CHECKS="$(SPEED_OWN_CHECKS) check-reset-order" \
	  RESET_SAMPLER=$(METAL_RESET_SAMPLER)

# Everything that release 1.5's sign-off reads
metal: metal-synth metal-gds metal-views metal-report

# Release 1.5 alone, while working on it
metal-signoff: metal
	status=0; \
	signoff run signoff/pnc_15.toml --out $(BUILD)/signoff/pnc_15 || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	exit $$status

# The patched model's own tests
metal-model: $(METAL_SRC)/done
	python3 -m pytest -q $(METAL_SRC)/model/

# CI of release 1.5: the patched model's tests, 1.1's cases on 1.5's RTL,
# and the functional sign-off checks of its configuration beside the rest.
# The change itself needs release 1.4's routed database, which CI does not
# build.
CI_STEPS += ci-metal-model ci-metal-compat
CI_BACKGROUND += ci-metal-function
CI_PREPARE += metal-src
.PHONY: ci-metal-model ci-metal-compat ci-metal-function

ci-metal-model: metal-model

ci-metal-compat: metal-compat

ci-metal-function: $(METAL_SRC)/done
	signoff run signoff/pnc_15.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_metal \
	  > $(CI_DIR)/metal_function.out 2>&1; cat $(CI_DIR)/metal_function.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/metal_function.out)

endif

include eco/metal/bench.mk
