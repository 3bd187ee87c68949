# pnc: synthesis and layout

DESIGN := pnc
THREADS ?= 8
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

export DESIGN THREADS PLATFORM_DIR FLOW_DIR SYNTH_DIR SYNTH_NETLIST RTL_FILES
export SYNTH_SDC := constraints/func.sdc

# Each stage's time goes into its log
TIMED = /usr/bin/time -f "%e s wall, %M kB" -a -o

.PHONY: all synth floorplan pdn scan_swap place stitch detail_place picture clean
.DELETE_ON_ERROR:

all: detail_place

include tools/tools.mk

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(TIMED) $(SYNTH_DIR)/synth.log $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1

# Layout stages, each from the database of the one before
STAGE_DEPS := flow/settings.tcl $(SDC_FILES)

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_DEPS)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(STAGE_DEPS)
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_pdn.odb flow/scan_swap.tcl $(STAGE_DEPS)
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_scan_swap.odb flow/global_place.tcl $(STAGE_DEPS)
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(STAGE_DEPS)
$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(STAGE_DEPS)

$(FLOW_DIR)/%.odb:
	mkdir -p $(FLOW_DIR)/logs
	rm -f $(FLOW_DIR)/logs/$*.log
	$(TIMED) $(FLOW_DIR)/logs/$*.log $(LAYOUT_RUN) $(filter flow/%.tcl,$(filter-out flow/settings.tcl,$^)) >> $(FLOW_DIR)/logs/$*.log 2>&1

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan_swap: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/4_global_place.odb
stitch: $(FLOW_DIR)/5_scan_stitch.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb

# Picture of the placed layout
PICTURE_TOOL ?= openroad
picture: $(FLOW_DIR)/$(DESIGN).png

$(FLOW_DIR)/$(DESIGN).png: $(FLOW_DIR)/6_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/6_detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
