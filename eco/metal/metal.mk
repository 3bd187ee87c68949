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
METAL_PATCHES := $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch)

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

# The patched model's own tests
metal-model: $(METAL_SRC)/done
	python3 -m pytest -q $(METAL_SRC)/model/

endif
