# Release 1.1: output squelch, an ECO on release 1.0's routed database
#
# Release 1.1's views, pictures and own checks run release 1.0's rules again
# in a make of their own, on the ECO's folders (ECO_LEVEL below). That make
# must not see this file's rules, whose targets it shares.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW_DIR)/13_final.odb
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

# Release 1.0's layout, which the ECO starts from
BASE_FLOW_DIR := $(BUILD)/flow

ECO_LEVEL = ECO_SUBMAKE=1 FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) VIEWS_DIR=$(ECO_DIR)/views \
  CHECK_DIR=$(ECO_DIR)/checks TB_DIR=$(ECO_SRC)/tb HANDOFF_DIR=handoff/1.1 RTL_FILES="$(ECO_RTL)" \
  CHECK_STAGE=13_final CHECK_START_DEF=$(BASE_FLOW_DIR)/3_scan_swap.def

ifeq ($(ECO_SUBMAKE),)

.PHONY: eco eco-src eco-synth eco-equiv eco-stage eco-gds eco-views eco-picture eco-checks eco-signoff

# Patched copy of the RTL, model, testbench and cases
# Release 1.0's files stay as they are; the patches apply to a copy, and the
# cases are regenerated there by the patched model.
eco-src: $(ECO_SRC)/done

$(ECO_DIR)/src.sha256: $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v) $(wildcard model/*.py) \
  tests/cases/gen_cases.py tests/cases/README.rst $(ECO_PATCHES) FORCE
	$(call write_stamp,eco-src)

$(ECO_SRC)/done: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/cases/gen_cases.py tests/cases/README.rst $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/tests/cases/gen_cases.py > $(ECO_DIR)/gen_cases.log 2>&1
	touch $@

# The patched RTL, synthesized only to prove the ECO's netlist equal to it
eco-synth: $(ECO_SRC)/done
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# The ECO's final netlist against the patched RTL, guided by the patched
# RTL's own synthesis. Release 1.0's stages, from which most of the layout
# comes, start from 1.0's RTL and guide nothing; with them alone 32 compare
# points were still undecided after 33 minutes.
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FLOW_DIR)/13_final.v EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_eco

# The ECO stage on release 1.0's final database. Its outputs also take the
# names of a final stage, so that views, pictures and checks run on it
# unchanged.
ECO_STAGE_DEPS := $(BASE_FLOW_DIR)/13_final.odb eco/squelch.tcl flow/settings.tcl tools/layout_options.tcl \
  $(FUNC_SDC) $(SHIFT_SDC)

eco-stage: $(ECO_FINAL)

$(ECO_DIR)/stage.sha256: $(ECO_STAGE_DEPS) FORCE
	$(call write_stamp,$(LAYOUT_RUN) eco/squelch.tcl)

$(ECO_FINAL): $(ECO_DIR)/stage.sha256
	mkdir -p $(ECO_FLOW_DIR)/logs
	rm -f $(ECO_FLOW_DIR)/logs/eco.log $(ECO_FLOW_DIR)/13_final.* $(ECO_FLOW_DIR)/12_eco.spef
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(BASE_FLOW_DIR)/13_final.odb \
	  $(TIMED) $(ECO_FLOW_DIR)/logs/eco.log $(LAYOUT_RUN) eco/squelch.tcl >> $(ECO_FLOW_DIR)/logs/eco.log 2>&1
	cp $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/13_final.def
	cp $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/13_final.v
	cp $(ECO_FLOW_DIR)/eco.spef $(ECO_FLOW_DIR)/12_eco.spef
	cp $(ECO_FLOW_DIR)/eco.odb $@

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/eco.spef: $(ECO_FINAL) ;

# GDS, views, pictures and own checks of the ECO's layout
ECO_GDS := $(ECO_FLOW_DIR)/final.gds

eco-gds: $(ECO_FINAL)
	$(MAKE) --no-print-directory gds $(ECO_LEVEL)

eco-views: $(ECO_FINAL)
	$(MAKE) --no-print-directory views $(ECO_LEVEL)

# The ECO's layout with its new cells marked
eco-picture: $(ECO_FLOW_DIR)/pnc_eco.png

$(ECO_FLOW_DIR)/pnc_eco.png: $(ECO_FINAL) eco/picture.py
	klayout -zz -r eco/picture.py -rd def_file=$(ECO_FLOW_DIR)/final.def \
	  -rd lef_dir=$(PLATFORM_DIR)/lef -rd png=$@ > $(ECO_FLOW_DIR)/logs/picture.log 2>&1

eco-checks: $(ECO_SRC)/done eco-gds $(BASE_FLOW_DIR)/3_scan_swap.def
	$(MAKE) --no-print-directory checks $(ECO_LEVEL) CHECK_LEVEL=pnc_eco

# Everything that release 1.1's sign-off reads
eco: eco-synth eco-gds eco-views

# Release 1.1 alone, while working on it
eco-signoff: eco
	status=0; \
	signoff run signoff/pnc_eco.toml --out $(BUILD)/signoff/pnc_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# CI of release 1.1: the patched model's tests, the functional sign-off
# checks of the ECO's configuration beside 1.0's, and the early sign-off on
# its synthesized netlist
CI_STEPS += ci-eco-model ci-eco-early
CI_BACKGROUND += ci-eco-function
CI_PREPARE += eco-synth
.PHONY: ci-eco-model ci-eco-function ci-eco-early

ci-eco-model: $(ECO_SRC)/done
	python3 -m pytest -q $(ECO_SRC)/model/

ci-eco-function: $(ECO_SRC)/done
	signoff run signoff/pnc_eco.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_eco \
	  > $(CI_DIR)/eco_function.out 2>&1; cat $(CI_DIR)/eco_function.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/eco_function.out)

ci-eco-early: eco-synth
	signoff run signoff/pnc_eco.toml --early $(ECO_SYNTH_DIR)/pnc.v --out $(SIGNOFF_OUT)/eco_early \
	  > $(CI_DIR)/eco_early.out 2>&1; cat $(CI_DIR)/eco_early.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/eco_early.out)

endif
