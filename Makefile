# melitaea_msc build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= build/flow
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea_msc/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/melitaea_msc/$(FLOW_VARIANT)
VIEWS = $(WORK_HOME)/views
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place place_report images cts route final signoff views clean restart cases

# Redo a stage only when the content of its inputs changed
# ORFS judges by dates, so flow/restart.sh keeps a hash of each stage's inputs beside
# its results and touches the results whose inputs are unchanged.
restart:
	@flow/restart.sh $(RESULTS)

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

# Build both revisions to GDS and run the sign-off and the own checks on them
# Every part runs, and the target fails at the end if any part failed.
signoff: final
	@failed=""; \
	signoff run signoff/melitaea_msc.toml -D work=$(WORK_HOME) -j $(NUM_CORES) || failed="$$failed base"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if $(MAKE) --no-print-directory eco; then \
	  signoff run signoff/melitaea_msc_eco.toml -D work=$(WORK_HOME) -j $(NUM_CORES) || failed="$$failed eco"; \
	else \
	  failed="$$failed eco-build"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: all parts ran"

# Hand-off views of the routed block
# Each corner's Liberty is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
views: final
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/melitaea_msc.gds
	cp constraints/melitaea_msc_func.sdc constraints/melitaea_msc_shift.sdc $(VIEWS)/
	for corner in slow typ fast; do \
	  FLOW_HOME=$(FLOW_HOME) MSC_VIEW_ODB=$(RESULTS)/6_final.odb MSC_VIEW_DIR=$(VIEWS) MSC_VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

clean:
	rm -rf $(WORK_HOME)

include flow/ci.mk
include flow/checks.mk
include flow/rc.mk
include eco/eco.mk
