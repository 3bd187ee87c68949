# Cells and area by unit: the synthesis of tools/synth.tcl run twice more
# beside build/synth, once flat and once with the modules kept

UNIT_DIR ?= $(BUILD)/units
UNIT_TABLE ?= doc/unit_table.py

# Under --no-guess a constraint that names nothing stops the run, which
# matters for the kept run's renamed constraints. The two codes allowed are
# those of the flat synthesis itself: assertions that are not built, and the
# kit cells that the RTL instantiates from the dont-use list.
UNIT_SYNTHESIZE = $(SYNTHESIS) --no-guess --allow GUESS-109,OUT-012 tools/unit_report.tcl

.PHONY: unit-report
unit-report: $(UNIT_DIR)/units.csv

$(UNIT_DIR)/%/cells.csv: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/unit_report.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	UNIT_HIERARCHY=$* SYNTH_DIR=$(@D) $(TIMED) $(@D).log $(UNIT_SYNTHESIZE) > $(@D).log 2>&1

$(UNIT_DIR)/units.csv: $(UNIT_DIR)/flat/cells.csv $(UNIT_DIR)/kept/cells.csv $(UNIT_TABLE) rtl/pnc.sv
	python3 $(UNIT_TABLE) --flat $(UNIT_DIR)/flat --kept $(UNIT_DIR)/kept --rtl rtl/pnc.sv \
	  --csv $@ --table $(UNIT_DIR)/units_table.rst
