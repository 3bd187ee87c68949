# Team tools behind the flow's steps; tools/README.rst has their versions

# Synthesis
SYNTHESIS ?= gatesyn
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# Floorplan, power grid, scan, placement, clock tree and routing. The
# layout scripts take laypnr's own options from layout_options.tcl.
LAYOUT ?= laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_splash
export LAYOUT_OPTIONS := tools/layout_options.tcl

# Equivalence check
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the build's real folder with its inputs one level down. Scan is
# held off, and with two clocks its pulse rule is off.
EQUIV ?= eqcheck
EQUIV_STAGE ?= 6_detail_place
EQUIV_DIR = $(shell realpath -m $(FLOW_DIR))/equiv
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
comma := ,

.PHONY: equiv
equiv: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(FLOW_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_L']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1

# The team's tools come with the machine, not from a package registry
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIV) $(SIMULATOR); do \
	  command -v $$tool > /dev/null || { echo "not installed: $$tool"; exit 1; }; \
	done
