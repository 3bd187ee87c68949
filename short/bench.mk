# Release 1.6: release 1.5's cases on the new RTL
#
# Release 1.6's case generator writes release 1.5's runs again, once with
# the model at 1.5's depths, which must give 1.5's cases byte for byte, and
# once at 1.6's depths. A run whose files stay 1.5's runs 1.5's own cases on
# 1.6's RTL. The others run 1.5's stimulus and operations with 1.6's
# expected values, and the generator names the fields in which they differ;
# it fails when they are not exactly the list in tests/cases/README.rst.

SHORT_COMPAT_DIR = $(SHORT_DIR)/compat
SHORT_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("short/design.json"))["clocks"][0]["period_ns"])')

ifeq ($(ECO_SUBMAKE),)

.PHONY: short-compat

# Release 1.5's plusargs, and the second stall seed of its own compatibility
# run. The bench reports a mismatch by its last line and not by its exit
# status, so both are read.
short-compat: $(SHORT_SRC)/done $(METAL_SRC)/done
	rm -rf $(SHORT_COMPAT_DIR)
	mkdir -p $(SHORT_COMPAT_DIR)
	@python3 $(SHORT_SRC)/tests/cases/gen_cases.py --compat $(SHORT_COMPAT_DIR)/released --depths 128,256 \
	  --released $(METAL_SRC)/tests/cases > $(SHORT_COMPAT_DIR)/released.log 2>&1; status=$$?; \
	  sed -n '/^release/,$$p' $(SHORT_COMPAT_DIR)/released.log; \
	  test $$status -eq 0 || { echo "short-compat: release 1.5's runs at 1.5's depths are not release 1.5's cases"; exit 1; }
	@python3 $(SHORT_SRC)/tests/cases/gen_cases.py --compat $(SHORT_COMPAT_DIR)/cases \
	  --released $(METAL_SRC)/tests/cases > $(SHORT_COMPAT_DIR)/cases.log 2>&1; status=$$?; \
	  sed -n '/^release/,$$p' $(SHORT_COMPAT_DIR)/cases.log; \
	  test $$status -eq 0 || { echo "short-compat: release 1.5's cases differ from 1.6's in fields outside the list"; exit 1; }
	printf '%s\n' $(SHORT_RTL) $(SHORT_SRC)/tb/cells/*.sv $(SHORT_SRC)/tb/models/*.sv $(SHORT_SRC)/tb/pnc_tb.sv \
	  > $(SHORT_COMPAT_DIR)/bench.f
	python3 -c 'import json; runs = json.load(open("eco/metal/design.json"))["bench"]["plusargs"]; \
	  print("\n".join(runs + [run for run in ["+test=stall +seed=2"] if run not in runs]))' \
	  > $(SHORT_COMPAT_DIR)/plusargs.txt
	@runs=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  run=$$(echo $$plusargs | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  log=$(SHORT_COMPAT_DIR)/$$name.log; \
	  if grep -qx "$$run" $(SHORT_COMPAT_DIR)/cases/differing.txt; then \
	    cases=$(SHORT_COMPAT_DIR)/cases; expected="1.6's expected values"; \
	  else \
	    cases=$(METAL_SRC)/tests/cases; expected="1.5's cases"; \
	  fi; \
	  $(call simulate,$(SHORT_COMPAT_DIR)/bench.f,pnc_tb) $$plusargs +cases=$$cases/ \
	    +period_ns=$(SHORT_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	  runs=$$((runs + 1)); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "pass $$name, $$expected"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$name, $$expected (exit $$status): $$(grep -m 1 -E '^MISMATCH|rror' $$log)"; \
	  fi; \
	done < $(SHORT_COMPAT_DIR)/plusargs.txt; \
	echo "short-compat: $$((runs - failed)) of $$runs runs of release 1.5's cases pass on release 1.6's RTL"; \
	test $$runs -gt 0 && test $$failed -eq 0

endif
