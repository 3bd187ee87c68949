# CI of release 1.4: its synthesis, floorplan, global placement, spare
# cells and chains, with the floorplan check after detailed placement
# (global placement leaves cells in the memories' keep-outs, which
# legalizing clears), and the early sign-off of its configuration on the
# stitched placement's DEF. The units' shares of their regions are judged
# on the final layout: after detailed placement the history recorder has
# 84% of its cells in its region, and 93% on the final layout (r30). Its
# registers are all inside from the start; the tree's repair removes some
# of its boundary gates and gives others to the PLL by the membership's
# vote (r34).

CI_PARALLEL += ci-speed
CI_PREPARE += speed-synth
.PHONY: ci-speed ci-speed-floorplan ci-speed-early

SPEED_PLACED := $(SPEED_FLOW_DIR)/5_scan_stitch

ci-speed-floorplan: speed-synth $(SPEED_FLOW_DIR)/6_detail_place.odb
	$(MAKE) --no-print-directory check-floorplan $(SPEED_LEVEL) CHECK_STAGE=6_detail_place

ci-speed-early: speed-synth $(SPEED_PLACED).odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/pnc_14.toml --early $(SPEED_PLACED).def --out $(SIGNOFF_OUT)/speed_early \
	  > $(CI_DIR)/speed_early.out 2>&1; cat $(CI_DIR)/speed_early.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/speed_early.out)

# Both in one stream, beside the other releases' steps
ci-speed:
	$(MAKE) --no-print-directory ci-speed-floorplan
	$(MAKE) --no-print-directory ci-speed-early
