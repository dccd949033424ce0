# Grid-only drop of the top at virus power, on a copy of the floorplan database. TOP_IR_PDN
# names a grid script that replaces the floorplan's grid, for trials; each trial keeps its own
# folders under build/ir. The GUI runs offscreen only to write the drop map of each layer.
TOP_IR_PDN ?=
TOP_IR_VARIANT = $(if $(TOP_IR_PDN),$(basename $(notdir $(TOP_IR_PDN))),base)
TOP_IR_RESULTS = $(CURDIR)/build/ir/results/asap7/twr_top/$(TOP_IR_VARIANT)

.PHONY: top-ir-estimate
top-ir-estimate:
	test -f $(TOP_RESULTS)/2_floorplan.odb || { echo "run top-floorplan first"; exit 1; }
	mkdir -p $(TOP_IR_RESULTS)
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_IR_RESULTS)/
	QT_QPA_PLATFORM=offscreen $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/twr_top/config.mk \
	  WORK_HOME=$(CURDIR)/build/ir FLOW_VARIANT=$(TOP_IR_VARIANT) OR_ARGS=-gui \
	  TOP_IR_PDN=$(abspath $(TOP_IR_PDN)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_ir.tcl \
	  RUN_LOG_NAME_STEM=top_ir_estimate
