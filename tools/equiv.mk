# Equivalence of a layout netlist with its RTL; tools/README.rst has the variables

EQUIV_STAGE ?= 13_final
EQUIV_NETLIST ?= $(FLOW_DIR)/$(EQUIV_STAGE).v
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_OUT ?= $(BUILD)/equiv
EQUIV_BUDGET ?= 2400
# Views of a release's cells beyond the shared ones, such as SLVT flops,
# and of its memories
EQUIV_EXTRA_LIBS ?=
EQUIV_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

EQUIV_RTL_FILES = $(sort $(foreach path,$(EQUIV_RTL),$(if $(wildcard $(path)/*.sv),$(wildcard $(path)/*.sv),$(path))))
hint_copy = in/$(subst /,_,$(patsubst %/,%,$(1)))

# Cells without logic, and the scan outputs, which are left out on both
# sides because the chains exist only in the netlist
EQUIV_IGNORED_CELLS := TAPCELL* FILLER*
EQUIV_SCAN_OUTPUTS := scan_out

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the output folder's real path with its inputs one level down
EQUIV_DIR = $(shell realpath -m $(EQUIV_OUT))
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQUIV_EXTRA_LIBS) $(EQUIV_MACRO_LIBS)
comma := ,
yaml_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_RTL_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt $(EQUIV_RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_SCAN_OUTPUTS) > $(EQUIV_DIR)/in/net.v
	$(foreach folder,$(EQUIV_HINTS),cp -r $(folder) $(EQUIV_DIR)/$(call hint_copy,$(folder)) &&) true

# Scan is held off, and with two clocks the pulse rule must be off
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: $(call yaml_list,$(EQUIV_LIBS))" \
	  "ignored_cells: $(call yaml_list,$(EQUIV_IGNORED_CELLS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: $(call yaml_list,$(foreach folder,$(EQUIV_HINTS),$(call hint_copy,$(folder))))" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  "budget_wall_s: $(EQUIV_BUDGET)" > $(EQUIV_DIR)/job.yaml

# An undecided point or a spent budget fails as a difference does, so the
# report is read as well as the exit status
	cd $(EQUIV_DIR) && $(TIMED) time.log $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "eqcheck exit $$status, log $(EQUIV_OUT)/run.log"; \
	  python3 $(CURDIR)/tools/equiv_report.py report.json && test $$status -eq 0
