# Releases 1.5.1 and 1.6.1: reset assertion between clock edges
#
# The mend is a patch set of its own, applied on release 1.5's patched RTL,
# model and cases (resets/rtl.patch, resets/model.patch, through
# eco/metal/metal.mk) and after release 1.6's patches (resets/short_*.patch,
# through short/short.mk). Its bench runs on both patched trees, on the
# same trees built without the mend, where it must fail, and on the trees
# with the faults of resets/faults, where it must fail in scenarios E to G.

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

# Releases 1.5.1 and 1.6.1 with the faults of resets/faults: the core's
# link reset is the ring side's registered one (link_hold, with the ring
# reset in 1.5.1), and 1.5.1 has no rst_seen. Scenarios E to G must fail
# exactly where the faults let them: E on both releases, F on 1.6.1 alone
# (1.5.1's link reset still takes the ring reset at once), G on 1.5.1
# alone (1.6.1's rst_late holds the write off).
RESETS_FAULTS := $(RESETS_DIR)/faults
RESETS_FAULT_PATCHES := resets/faults/rtl.patch resets/faults/short_rtl.patch

$(RESETS_FAULTS)/done: $(METAL_SRC)/done $(SHORT_SRC)/done $(RESETS_FAULT_PATCHES)
	rm -rf $(RESETS_FAULTS)
	mkdir -p $(RESETS_FAULTS)/15 $(RESETS_FAULTS)/16
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(RESETS_FAULTS)/15/
	patch -p1 -s -d $(RESETS_FAULTS)/15 < resets/faults/rtl.patch
	cp -r $(SHORT_SRC)/rtl $(SHORT_SRC)/tb $(RESETS_FAULTS)/16/
	patch -p1 -s -d $(RESETS_FAULTS)/16 < resets/faults/short_rtl.patch
	touch $@

.PHONY: resets-edge-faults

resets-edge-faults: $(RESETS_FAULTS)/done
	@mkdir -p $(RESETS_DIR)
	@status=0; \
	for release in 1.5.1:15:$(METAL_PERIOD_NS):EG 1.6.1:16:$(SHORT_PERIOD_NS):EF; do \
	  set -- $$(echo $$release | tr ':' ' '); title=$$1; name=$$2; period=$$3; expected=$$4; \
	  log=$(RESETS_DIR)/faults_$$name/bench.log; \
	  $(MAKE) --no-print-directory reset-edge RESET_EDGE_TREE=$(RESETS_FAULTS)/$$name RESET_EDGE_PERIOD=$$period \
	    RESET_EDGE_DIR=$(RESETS_DIR)/faults_$$name RESET_EDGE_SELECTS=link-reset > $(RESETS_DIR)/faults_$$name.out 2>&1; \
	  if ! grep -qx 'RESET EDGE FAIL' $$log; then \
	    echo "release $$title with the faults: the bench gave no RESET EDGE FAIL"; status=1; continue; \
	  fi; \
	  failing=""; \
	  for scenario in A B C D E F G; do \
	    summary=$$(grep "^reset-edge $$scenario, " $$log); \
	    if [ -z "$$summary" ]; then \
	      echo "release $$title with the faults: no summary of scenario $$scenario"; status=1; \
	    elif ! echo "$$summary" | grep -q ', 0 missed their condition,'; then \
	      echo "release $$title with the faults: a case of scenario $$scenario missed its condition"; status=1; \
	    fi; \
	    if grep -q "^RESET EDGE FAIL: scenario $$scenario," $$log; then failing="$$failing$$scenario"; fi; \
	  done; \
	  listed=$$(echo "$$failing" | sed 's/./& /g; s/ $$//'); \
	  if [ "$$failing" = "$$expected" ]; then \
	    echo "release $$title with the faults: scenarios $$listed fail, as expected"; \
	  else \
	    echo "release $$title with the faults: scenarios '$$listed' fail, not $$(echo $$expected | sed 's/./& /g; s/ $$//')"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

CI_BACKGROUND += ci-resets-edge ci-resets-edge-faults
.PHONY: ci-resets-edge ci-resets-edge-faults

ci-resets-edge: resets-edge resets-edge-unmended

ci-resets-edge-faults: resets-edge-faults

endif
