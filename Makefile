# melitaea_msc build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= build/flow
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea_msc/$(FLOW_VARIANT)

# Flow hooks by the step that sources them
# ORFS does not track hook scripts, so a step whose hooks are newer than its result is
# removed, and ORFS then rebuilds it and every step after it.
STEP_SCRIPTS = \
	1_1_yosys_canonicalize.rtlil:flow/synth.tcl \
	2_1_floorplan.odb:flow/floorplan.tcl,flow/tracks.tcl,flow/fastroute.tcl,flow/scan_replace.tcl \
	2_2_floorplan_macro.odb:flow/pins.tcl \
	3_3_place_gp.odb:flow/read_flops.tcl,flow/scan_stitch.tcl \
	4_1_cts.odb:flow/cts.tcl

.PHONY: synth floorplan place place_report images cts route final clean restart cases

restart:
	@for entry in $(STEP_SCRIPTS); do \
	  result=$(RESULTS)/$${entry%%:*}; \
	  for script in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -f $$result ] && [ -f $$script ] && [ $$script -nt $$result ]; then \
	      echo "$$script is newer than $$result, rebuilding from there"; \
	      rm -f $$result; \
	    fi; \
	  done; \
	done

synth floorplan cts route: restart
	$(ORFS) $@

# CI stops after global placement
place: restart
	$(ORFS) 3_3_place_gp

# Density by region and slow-corner timing of the placed design
place_report:
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=place_report \
	  MSC_REPORT_ODB=$(or $(REPORT_ODB),3_3_place_gp.odb)

# Pictures of a stage's layout under the reports folder
images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/images.tcl RUN_LOG_NAME_STEM=images \
	  MSC_IMAGE_ODB=$(or $(IMAGE_ODB),3_3_place_gp.odb) OR_ARGS=-gui

final: restart
	$(ORFS) finish

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

clean:
	rm -rf $(WORK_HOME)

include flow/ci.mk
