# CI of release 1.6

# The model's tests and 1.5's cases take under a minute, so they run beside
# the steps, which are the longest stream
CI_BACKGROUND += ci-short-function ci-short-model ci-short-compat
CI_PARALLEL += ci-short
CI_PREPARE += short-synth
.PHONY: ci-short-model ci-short-compat ci-short-function ci-short ci-short-placed ci-short-floorplan \
  ci-short-equiv ci-short-early

SHORT_PLACED := $(SHORT_FLOW_DIR)/5_scan_stitch

ci-short-model: short-model

ci-short-compat: short-compat

ci-short-function: $(SHORT_SRC)/done
	@mkdir -p $(CI_DIR)
	signoff run signoff/pnc_16.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_short \
	  > $(CI_DIR)/short_function.out 2>&1; cat $(CI_DIR)/short_function.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/short_function.out)

# Constraints, memories and supplies of the stitched placement
ci-short-placed: short-synth $(SHORT_PLACED).odb
	$(MAKE) --no-print-directory check-placed $(SHORT_LEVEL) \
	  MODE_SDC="short/constraints/func.sdc short/constraints/shift.sdc"

# Global placement leaves cells in the memories' keep-outs, which legalizing
# clears, so the floorplan is checked after detailed placement
ci-short-floorplan: short-synth $(SHORT_FLOW_DIR)/6_detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-16 $(SHORT_LEVEL) CHECK_STAGE=6_detail_place

ci-short-equiv: short-synth $(SHORT_PLACED).odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SHORT_PLACED).v EQUIV_RTL="$(SHORT_RTL)" \
	  EQUIV_HINTS=$(SHORT_SYNTH_DIR)/stages EQUIV_OUT=$(BUILD)/equiv_short_placed EQUIV_MACRO_LIBS="$(SHORT_MACRO_LIBS)"

ci-short-early: short-synth $(SHORT_PLACED).odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/pnc_16.toml --early $(SHORT_PLACED).def --out $(SIGNOFF_OUT)/short_early \
	  > $(CI_DIR)/short_early.out 2>&1; cat $(CI_DIR)/short_early.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/short_early.out)

# The layout stream needs no other release's layout. Each part runs
# whatever the others give, so that one failure hides no other.
ci-short: short-synth $(SHORT_FLOW_DIR)/6_detail_place.odb
	@status=0; \
	for part in ci-short-placed ci-short-floorplan ci-short-early ci-short-equiv; do \
	  $(MAKE) --no-print-directory $$part || { status=1; echo "$$part FAILED"; }; \
	done; \
	exit $$status
