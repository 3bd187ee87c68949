# Reset assertion between clock edges, on one source tree

# RESET_EDGE_TREE holds rtl/, tb/cells/ and tb/models/, and RESET_EDGE_PERIOD
# is its clk period in ns.
RESET_EDGE_TREE ?= .
RESET_EDGE_PERIOD ?= 0.8
RESET_EDGE_DIR ?= $(or $(BUILD),build)/reset_edge
RESET_EDGE_BENCH := $(dir $(lastword $(MAKEFILE_LIST)))reset_edge_tb.sv

RESET_EDGE_RTL = $(sort $(wildcard $(RESET_EDGE_TREE)/rtl/*.sv))
RESET_EDGE_CELLS = $(sort $(wildcard $(RESET_EDGE_TREE)/tb/cells/*.sv))
RESET_EDGE_MODELS = $(sort $(wildcard $(RESET_EDGE_TREE)/tb/models/*.sv))

# The bench rebuilds the ring's fetch and apply-count selects and the core's
# command pair in the form the tree writes them: registered for the RTL
# with the reset mend (the ring's selects on link_reset_ring), link-reset
# for the fault trees of resets/faults (the selects on link_reset),
# combinational for the RTL before the mend.
RESET_EDGE_SELECTS ?= registered

.PHONY: reset-edge

reset-edge:
	@test -n "$(RESET_EDGE_RTL)" || { echo "reset-edge: no RTL in $(RESET_EDGE_TREE)/rtl"; exit 1; }
	@test -n "$(RESET_EDGE_CELLS)" || { echo "reset-edge: no cell models in $(RESET_EDGE_TREE)/tb/cells"; exit 1; }
	@test -n "$(RESET_EDGE_MODELS)" || { echo "reset-edge: no memory models in $(RESET_EDGE_TREE)/tb/models"; exit 1; }
	@mkdir -p $(RESET_EDGE_DIR)
	@case "$(RESET_EDGE_SELECTS)" in \
	  registered) : > $(RESET_EDGE_DIR)/selects.sv ;; \
	  link-reset) echo '`define LINK_SELECTS_ON_LINK_RESET' > $(RESET_EDGE_DIR)/selects.sv ;; \
	  combinational) echo '`define LINK_SELECTS_COMBINATIONAL' > $(RESET_EDGE_DIR)/selects.sv ;; \
	  *) echo "reset-edge: RESET_EDGE_SELECTS is registered, link-reset or combinational, not '$(RESET_EDGE_SELECTS)'"; \
	     exit 1 ;; \
	esac
	@printf '%s\n' $(RESET_EDGE_DIR)/selects.sv $(RESET_EDGE_RTL) $(RESET_EDGE_CELLS) $(RESET_EDGE_MODELS) \
	  $(RESET_EDGE_BENCH) > $(RESET_EDGE_DIR)/bench.f
	@echo "== reset-edge on $(RESET_EDGE_TREE), clk $(RESET_EDGE_PERIOD) ns, $(RESET_EDGE_SELECTS) link selects"
	@$(call simulate,$(RESET_EDGE_DIR)/bench.f,pnc_reset_edge_tb) +period_ns=$(RESET_EDGE_PERIOD) \
	  < /dev/null > $(RESET_EDGE_DIR)/bench.log 2>&1; status=$$?; \
	  grep -E '^(reset-edge|RESET EDGE)' $(RESET_EDGE_DIR)/bench.log | tail -n 24; \
	  test $$status -eq 0 \
	    && test "$$(tail -n 1 $(RESET_EDGE_DIR)/bench.log)" = "RESET EDGE PASS" \
	    && ! grep -q '^RESET EDGE FAIL' $(RESET_EDGE_DIR)/bench.log
