# Release 1.5: release 1.1's cases on the new RTL
#
# The cases that release 1.1's model wrote (build/eco/src/tests/cases) run
# on 1.5's RTL with 1.5's testbench, which leaves the ID read and bit 4 of
# status words out of its compares under +mask_new_fields. Every other
# output, history word and ring response must be 1.1's, cycle for cycle.

METAL_COMPAT_DIR = $(METAL_DIR)/compat
METAL_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("eco/metal/design.json"))["clocks"][0]["period_ns"])')

ifeq ($(ECO_SUBMAKE),)

.PHONY: metal-compat

# One run for each of 1.1's plusargs. The bench reports a mismatch by its
# last line and not by its exit status, so both are read.
metal-compat: $(METAL_SRC)/done $(ECO_SRC)/done
	rm -rf $(METAL_COMPAT_DIR)
	mkdir -p $(METAL_COMPAT_DIR)
	printf '%s\n' $(METAL_RTL) $(METAL_SRC)/tb/cells/*.sv $(METAL_SRC)/tb/models/*.sv $(METAL_SRC)/tb/pnc_tb.sv \
	  > $(METAL_COMPAT_DIR)/bench.f
	python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	  > $(METAL_COMPAT_DIR)/plusargs.txt
	@runs=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  log=$(METAL_COMPAT_DIR)/$$name.log; \
	  $(call simulate,$(METAL_COMPAT_DIR)/bench.f,pnc_tb) $$plusargs +cases=$(ECO_SRC)/tests/cases/ +mask_new_fields \
	    +period_ns=$(METAL_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	  runs=$$((runs + 1)); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name (exit $$status): $$(grep -m 1 -E '^MISMATCH|rror' $$log)"; \
	  fi; \
	done < $(METAL_COMPAT_DIR)/plusargs.txt; \
	echo "metal-compat: $$((runs - failed)) of $$runs runs of release 1.1's cases pass on release 1.5's RTL"; \
	test $$runs -gt 0 && test $$failed -eq 0

endif
