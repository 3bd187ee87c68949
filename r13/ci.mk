# CI of release 1.3: its floorplan, global placement and chains from the
# synthesized netlist with the floorplan check on the stitched placement,
# and the early sign-off of its configuration on that placement's DEF

CI_PARALLEL += ci-r13
.PHONY: ci-r13 ci-r13-floorplan ci-r13-early

R13_PLACED := $(R13_FLOW_DIR)/5_scan_stitch

ci-r13-floorplan: eco-synth $(R13_PLACED).odb
	$(MAKE) --no-print-directory check-floorplan-13 $(R13_LEVEL) CHECK_STAGE=5_scan_stitch

ci-r13-early: eco-synth $(R13_PLACED).odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/pnc_13.toml --early $(R13_PLACED).def --out $(SIGNOFF_OUT)/r13_early \
	  > $(CI_DIR)/r13_early.out 2>&1; cat $(CI_DIR)/r13_early.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/r13_early.out)

# Both in one stream, beside the other releases' steps
ci-r13:
	$(MAKE) --no-print-directory ci-r13-floorplan
	$(MAKE) --no-print-directory ci-r13-early
