# Releases 1.5.1 and 1.6.1: reset assertion between clock edges
#
# The mend is a patch set of its own, applied on release 1.5's patched RTL,
# model and cases (resets/rtl.patch, resets/model.patch, through
# eco/metal/metal.mk) and after release 1.6's patches (resets/short_*.patch,
# through short/short.mk). Its bench runs on both patched trees, and on the
# same trees built without the mend, where it must fail.

include resets/bench.mk

RESETS_DIR := $(BUILD)/resets
RESETS_UNMENDED := $(RESETS_DIR)/unmended

ifeq ($(ECO_SUBMAKE),)

.PHONY: resets-edge resets-edge-unmended

resets-edge: $(METAL_SRC)/done $(SHORT_SRC)/done
	@status=0; \
	$(MAKE) --no-print-directory reset-edge RESET_EDGE_TREE=$(METAL_SRC) RESET_EDGE_PERIOD=$(METAL_PERIOD_NS) \
	  RESET_EDGE_DIR=$(RESETS_DIR)/edge_15 || status=1; \
	$(MAKE) --no-print-directory reset-edge RESET_EDGE_TREE=$(SHORT_SRC) RESET_EDGE_PERIOD=$(SHORT_PERIOD_NS) \
	  RESET_EDGE_DIR=$(RESETS_DIR)/edge_16 || status=1; \
	exit $$status

# Releases 1.5 and 1.6 as released, RTL and bench models only
RESETS_15_PATCHES := eco/metal/rtl.patch
RESETS_16_PATCHES := short/rtl.patch

$(RESETS_UNMENDED)/done: $(ECO_SRC)/done $(RESETS_15_PATCHES) $(RESETS_16_PATCHES)
	rm -rf $(RESETS_UNMENDED)
	mkdir -p $(RESETS_UNMENDED)/15
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(RESETS_UNMENDED)/15/
	for patch in $(RESETS_15_PATCHES); do patch -p1 -s -d $(RESETS_UNMENDED)/15 < $$patch || exit 1; done
	cp -r $(RESETS_UNMENDED)/15 $(RESETS_UNMENDED)/16
	for patch in $(RESETS_16_PATCHES); do patch -p1 -s -d $(RESETS_UNMENDED)/16 < $$patch || exit 1; done
	touch $@

# Each scenario must fail on both releases as released
resets-edge-unmended: $(RESETS_UNMENDED)/done
	@status=0; \
	for release in 15:$(METAL_PERIOD_NS) 16:$(SHORT_PERIOD_NS); do \
	  name=$${release%%:*}; \
	  if $(MAKE) --no-print-directory reset-edge RESET_EDGE_TREE=$(RESETS_UNMENDED)/$$name \
	    RESET_EDGE_PERIOD=$${release#*:} RESET_EDGE_DIR=$(RESETS_DIR)/unmended_$$name \
	    RESET_EDGE_SELECTS=combinational > $(RESETS_DIR)/unmended_$$name.out 2>&1; then \
	    echo "release $$name as released: the bench passed"; status=1; continue; \
	  fi; \
	  for scenario in A B C; do \
	    if ! grep -q "^RESET EDGE FAIL: scenario $$scenario," $(RESETS_DIR)/unmended_$$name/bench.log; then \
	      echo "release $$name as released: scenario $$scenario did not fail"; status=1; \
	    fi; \
	  done; \
	  echo "release $$name as released: $$(grep -c '^RESET EDGE FAIL: [ABC],' $(RESETS_DIR)/unmended_$$name/bench.log) failing cases"; \
	done; \
	exit $$status

CI_BACKGROUND += ci-resets-edge
.PHONY: ci-resets-edge

ci-resets-edge: resets-edge resets-edge-unmended

endif
