# Own checks of the layout and the netlists, and the CI run

include tools/sim.mk

CHECK_DIR := $(BUILD)/checks

# The layout under check: the final one once it exists, else the placed and
# stitched stage. The final layout's parasitics are those extracted after
# the ECO. The starting utilization is read on the floorplan after the scan
# swap, whose netlist sized the core.
CHECK_STAGE ?= $(if $(wildcard $(FLOW_DIR)/13_final.odb),13_final,6_detail_place)
CHECK_START_STAGE ?= 3_scan_swap
CHECK_DEF = $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST = $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_SPEF = $(firstword $(wildcard $(FLOW_DIR)/$(CHECK_STAGE).spef \
  $(if $(filter 13_final,$(CHECK_STAGE)),$(FLOW_DIR)/12_eco.spef)))
CHECK_START_DEF = $(FLOW_DIR)/$(CHECK_START_STAGE).def

# Every stage writes its DEF and netlist beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb ;

# A check script in the layout tool: figures and verdict go to the console,
# the whole log into the build folder
define layout_check
	@mkdir -p $(CHECK_DIR)
	@echo "== $(1)"
	@CHECK_SETTINGS=$(CHECK_SETTINGS) $(2) $(LAYOUT_RUN) signoff/checks/$(1).tcl > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -vE '^(\[|read |wrote |generated-by)' $(CHECK_DIR)/$(1).log; exit $$status
endef

.PHONY: checks check-floorplan check-utilization check-slvt check-loop-delay \
  check-clock-tree check-aspect check-four-state check-scan-shift check-placed

OWN_CHECKS := check-floorplan check-utilization check-slvt check-loop-delay check-clock-tree \
  check-aspect check-four-state check-ring8 check-scan-shift

# Each check runs, whatever the others give, and its result goes to
# CHECK_RESULTS under the check's own name. The verdict weighs the failures
# against the level's rows in signoff/pending (LEVEL.CHECK): a listed
# failure is open, and an unlisted failure or a row with no failure under
# it fails.
CHECK_LEVEL ?= pnc

# A release with views and constraints of its own names the settings that
# its checks read over the shared ones
CHECK_SETTINGS ?=
CHECK_RESULTS ?= $(CHECK_DIR)/results.txt
PENDING ?= signoff/pending
VERDICT = python3 signoff/checks/verdict.py --pending $(PENDING)

checks:
	@mkdir -p $(dir $(CHECK_RESULTS))
	@rm -f $(CHECK_RESULTS)
	@for check in $(OWN_CHECKS); do \
	  name=$$(echo $${check#check-} | tr - _); \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=fail; fi; \
	  echo "$$name $$result" >> $(CHECK_RESULTS); \
	done
	@$(VERDICT) --level $(CHECK_LEVEL) --results $(CHECK_RESULTS)

# Floorplan, pins, memories, chains and layers
check-floorplan: $(CHECK_DEF) $(CHECK_START_DEF)
	$(call layout_check,floorplan,CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF))

check-utilization: $(CHECK_DEF) $(CHECK_START_DEF)
	$(call layout_check,utilization,CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF))

check-slvt: $(CHECK_DEF)
	$(call layout_check,slvt,CHECK_DEF=$(CHECK_DEF))

check-loop-delay: $(CHECK_DEF)
	$(call layout_check,loop_delay,CHECK_DEF=$(CHECK_DEF))

check-clock-tree: $(CHECK_DEF)
	$(call layout_check,clock_tree,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  CLOCK_SKEW_BOUND=$(CLOCK_SKEW_BOUND))

check-aspect: $(CHECK_DEF)
	$(call layout_check,aspect,CHECK_DEF=$(CHECK_DEF))

# Release 1.5.1's hold-off of the history write after a core reset's first
# edge: RESET_SAMPLER names the register that takes rst at every edge
check-reset-order: $(CHECK_DEF)
	$(call layout_check,reset_order,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) RESET_SAMPLER='$(RESET_SAMPLER)')

# Release 1.2's own checks, which the lists of 1.0 and 1.1 leave out: each
# unit's cells inside its region, and the hand-off's clock and interface
# timing against a base release's Liberty views. The views are read as they
# stand and not made first, because a views folder given on the command line
# would pair this make's view rules with another release's layout.
HANDOFF_BASE ?= handoff/1.1

.PHONY: check-regions check-handoff-liberty

# The regions file is release 1.2's unless the release's make gives its own
REGIONS_FILE ?= relayout/regions.tcl

check-regions: $(CHECK_DEF) relayout/units.tcl $(REGIONS_FILE)
	$(call layout_check,regions,CHECK_DEF=$(CHECK_DEF) REGIONS_FILE=$(REGIONS_FILE))

check-handoff-liberty: signoff/checks/handoff_liberty.py
	@mkdir -p $(CHECK_DIR)
	@echo "== handoff_liberty"
	@python3 $< $(VIEWS_DIR) --base $(HANDOFF_BASE) --design $(DESIGN) > $(CHECK_DIR)/handoff_liberty.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/handoff_liberty.log; \
	  test $$status -eq 0 && grep -q '^CHECK handoff_liberty: PASS' $(CHECK_DIR)/handoff_liberty.log

# Release 1.3's floorplan, utilization and aspect, in place of release
# 1.0's: the fixed outline, the two memory columns, the pins and the
# regions, against release 1.3's settings and regions (run in 1.3's make,
# whose FLOW_DIR is its layout)
R13_CHECK_FILES := r13/settings.tcl r13/regions.tcl relayout/units.tcl signoff/checks/floorplan_13_targets.tcl

.PHONY: check-floorplan-13 check-utilization-13 check-aspect-13

check-floorplan-13: $(CHECK_DEF) $(CHECK_START_DEF) $(R13_CHECK_FILES) signoff/checks/floorplan_shared.tcl
	$(call layout_check,floorplan_13,CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF))

check-utilization-13: $(CHECK_DEF) $(CHECK_START_DEF) $(R13_CHECK_FILES)
	$(call layout_check,utilization_13,CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF))

check-aspect-13: $(CHECK_DEF) $(R13_CHECK_FILES)
	$(call layout_check,aspect_13,CHECK_DEF=$(CHECK_DEF))

# Release 1.6's floorplan, utilization and aspect: the fixed outline under
# the die area limit, one column of delay memories, the pins and the
# regions, against release 1.6's settings and regions (run in 1.6's make,
# whose FLOW_DIR is its layout and whose CHECK_SETTINGS name its memories)
R16_CHECK_FILES := short/settings.tcl short/libraries.tcl short/regions.tcl relayout/units.tcl \
  signoff/pnc_16.limits.toml signoff/checks/floorplan_16_targets.tcl

.PHONY: check-floorplan-16 check-utilization-16 check-aspect-16

check-floorplan-16: $(CHECK_DEF) $(CHECK_START_DEF) $(R16_CHECK_FILES) signoff/checks/floorplan_shared.tcl
	$(call layout_check,floorplan_16,CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF))

check-utilization-16: $(CHECK_DEF) $(CHECK_START_DEF) $(R16_CHECK_FILES)
	$(call layout_check,utilization_16,CHECK_DEF=$(CHECK_DEF) CHECK_START_DEF=$(CHECK_START_DEF))

check-aspect-16: $(CHECK_DEF) $(R16_CHECK_FILES)
	$(call layout_check,aspect_16,CHECK_DEF=$(CHECK_DEF))

# Constraints, memories and supplies of a placed database. The stage is
# the one after the chains are stitched, because the equivalence check
# refuses a netlist with open scan inputs.
PLACED_STAGE ?= 5_scan_stitch

MODE_SDC := constraints/func.sdc constraints/shift.sdc

check-placed: $(FLOW_DIR)/$(PLACED_STAGE).odb
	$(call layout_check,placed,CHECK_DB=$(FLOW_DIR)/$(PLACED_STAGE).odb CHECK_SDC="$(MODE_SDC)")

# Four-state run of the RTL, with own models of the kit cells it instantiates
# (TB_DIR: release 1.1 runs its checks on the patched copy of tb/)
TB_DIR ?= tb
KIT_CELL_MODELS := $(sort $(wildcard $(TB_DIR)/cells/*.sv))

check-four-state: $(RTL_FILES) $(KIT_CELL_MODELS) $(TB_DIR)/pnc_xcheck_tb.sv
	@mkdir -p $(CHECK_DIR)
	@echo "== four_state"
	@printf '%s\n' $(RTL_FILES) $(KIT_CELL_MODELS) $(TB_DIR)/models/*.sv $(TB_DIR)/pnc_xcheck_tb.sv > $(CHECK_DIR)/four_state.f
	@$(call simulate,$(CHECK_DIR)/four_state.f,pnc_xcheck_tb) > $(CHECK_DIR)/four_state.log 2>&1; status=$$?; \
	  grep -vE 'warning' $(CHECK_DIR)/four_state.log | tail -n 12; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECK_DIR)/four_state.log

# Ring of eight nodes: addressing, pass-through in order, isolation of each
# node's configuration and resets of the whole chain
.PHONY: check-ring8

check-ring8: $(RTL_FILES) $(KIT_CELL_MODELS) $(TB_DIR)/pnc_ring8_tb.sv
	@mkdir -p $(CHECK_DIR)
	@echo "== ring8"
	@printf '%s\n' $(RTL_FILES) $(KIT_CELL_MODELS) $(TB_DIR)/models/*.sv $(TB_DIR)/pnc_ring8_tb.sv > $(CHECK_DIR)/ring8.f
	@$(call simulate,$(CHECK_DIR)/ring8.f,pnc_ring8_tb) > $(CHECK_DIR)/ring8.log 2>&1; status=$$?; \
	  grep -vE 'warning' $(CHECK_DIR)/ring8.log | tail -n 20; \
	  test $$status -eq 0 && grep -q '^RING8 PASS' $(CHECK_DIR)/ring8.log

# Scan shift through every chain of the netlist. Cells are modelled from
# their Liberty functions, which leave out the clock gates: every size of
# gate takes the model in tb/cells. Cells without pins (taps) hold no logic
# and are left out of the netlist, and the memories, which no chain enters,
# give unknown data.
SCAN_DIR := $(CHECK_DIR)/scan
CHECK_EXTRA_CELL_LIBS ?=
CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(CHECK_EXTRA_CELL_LIBS)

$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(SCAN_DIR)/cells.log 2>&1

$(SCAN_DIR)/netlist.v: $(CHECK_NETLIST)
	mkdir -p $(SCAN_DIR)
	sed -E '/^\s*\S+\s+\S+\s*\(\);\s*$$/d' $< > $@

$(SCAN_DIR)/gates.v: $(SCAN_DIR)/netlist.v
	for cell in $$(grep -oE '\bICG\w+_ASAP7_75t_\w+' $< | sort -u | grep -vx 'ICGx1_ASAP7_75t_L'); do \
	  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' $$cell; \
	done > $@

$(SCAN_DIR)/chains.txt: $(CHECK_DEF)
	$(call layout_check,chains,CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$@)

check-scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/gates.v $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt $(TB_DIR)/pnc_scan_tb.sv
	@echo "== scan_shift"
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_DIR)/gates.v $(TB_DIR)/cells/ICGx1_ASAP7_75t_L.sv $(TB_DIR)/scan/*.sv \
	  $(SCAN_DIR)/netlist.v $(TB_DIR)/pnc_scan_tb.sv > $(SCAN_DIR)/scan.f
	@$(call simulate,$(SCAN_DIR)/scan.f,pnc_scan_tb) \
	  $$(awk '{ printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(SCAN_DIR)/chains.txt) \
	  > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	  grep -E '^(chain|SCAN|ERROR)' $(SCAN_DIR)/scan.log; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# CI
# The model and its tables, the functional sign-off checks, the ring of
# eight blocks, the flow through global placement and chain stitching with
# its own check, the equivalence of that netlist with the RTL, the early
# sign-off on its DEF, and the floorplan check on the placed layout. The
# functional checks run beside the rest. Release 1.1 adds its own steps in
# eco/eco.mk.
CI_DIR := $(CHECK_DIR)/ci
SIGNOFF_OUT ?= build/signoff
CI_STEPS := ci-ring8 ci-place ci-equiv ci-early ci-floorplan
CI_BACKGROUND := ci-function

# Streams of a release's own layout run side by side with the steps above,
# each at a pinned thread count, once the netlists that they share are
# built one after the other
CI_PARALLEL :=
CI_PARALLEL_THREADS := 4
CI_PREPARE := synth

.PHONY: ci ci-model ci-prepare ci-function $(CI_STEPS)

ci-prepare:
	$(MAKE) --no-print-directory $(CI_PREPARE)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	step() { \
	  if [ "$$2" -eq 0 ]; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	  tail -n 30 $(CI_DIR)/$$1.log; echo "== $$1 $$result in $$3 s"; echo; \
	}; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-model > $(CI_DIR)/ci-model.log 2>&1; \
	step ci-model $$? $$(($$(date +%s) - start)); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-prepare > $(CI_DIR)/ci-prepare.log 2>&1; \
	step ci-prepare $$? $$(($$(date +%s) - start)); \
	function_start=$$(date +%s); \
	jobs=""; \
	for name in $(CI_BACKGROUND); do \
	  $(MAKE) --no-print-directory $$name > $(CI_DIR)/$$name.log 2>&1 & jobs="$$jobs $$name:$$!"; \
	done; \
	for name in $(CI_PARALLEL); do \
	  $(MAKE) --no-print-directory $$name THREADS=$(CI_PARALLEL_THREADS) > $(CI_DIR)/$$name.log 2>&1 & \
	  jobs="$$jobs $$name:$$!"; \
	done; \
	for name in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$name > $(CI_DIR)/$$name.log 2>&1; \
	  step $$name $$? $$(($$(date +%s) - start)); \
	done; \
	for job in $$jobs; do \
	  wait $${job#*:}; \
	  step $${job%%:*} $$? $$(($$(date +%s) - function_start)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest model/
	python3 model/gen_tables.py --check
	python3 tests/cases/gen_cases.py --check

# SIGNOFF PARTIAL, with every check that ran passing
SIGNOFF_PARTIAL = grep -q '^SIGNOFF PARTIAL' $(1) && ! grep -qE '^(FAIL|ERROR) ' $(1)

ci-function:
	signoff run signoff/pnc.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci \
	  > $(CI_DIR)/function.out 2>&1; cat $(CI_DIR)/function.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/function.out)

ci-ring8: check-ring8

ci-place: check-placed

ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(PLACED_STAGE)

ci-early: $(FLOW_DIR)/$(PLACED_STAGE).def
	signoff run signoff/pnc.toml --early $< --out $(SIGNOFF_OUT)/early > $(CI_DIR)/early.out 2>&1; \
	  cat $(CI_DIR)/early.out
	$(call SIGNOFF_PARTIAL,$(CI_DIR)/early.out)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_detail_place
