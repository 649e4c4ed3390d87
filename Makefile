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

# Pictures of a stage's layout, by default under the reports folder
# IMAGE_ODB may name a database in another build, which is only read.
images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/images.tcl RUN_LOG_NAME_STEM=images \
	  MSC_IMAGE_ODB=$(or $(IMAGE_ODB),3_3_place_gp.odb) MSC_IMAGE_DIR=$(IMAGE_DIR) OR_ARGS=-gui

final: restart
	$(ORFS) finish

# Build both revisions to GDS and run the sign-off and the own checks on them
# The ECO revision is built from the routed base while the base's sign-off and
# own checks run (ECO_CORES and NUM_CORES threads side by side). Every part
# runs, and the target fails at the end if any part failed.
# SIGNOFF_ARGS passes options to both sign-off runs (make release gives --release).
SIGNOFF_ARGS ?=

signoff: final
	@failed=""; \
	mkdir -p $(ECO_HOME); \
	echo "signoff: building the ECO revision beside the base sign-off, log in $(ECO_HOME)/make_eco.log"; \
	$(MAKE) --no-print-directory eco > $(ECO_HOME)/make_eco.log 2>&1 & eco_build=$$!; \
	signoff run signoff/melitaea_msc.toml -D work=$(WORK_HOME) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed base"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if wait $$eco_build; then \
	  tail -n 20 $(ECO_HOME)/make_eco.log; \
	  signoff run signoff/melitaea_msc_eco.toml -D work=$(WORK_HOME) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed eco"; \
	  $(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	else \
	  tail -n 40 $(ECO_HOME)/make_eco.log; \
	  failed="$$failed eco-build"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: all parts ran"

# Release: make signoff with the release bars, then the hand-off views of both
# revisions, read back, with each revision's pin order compared with
# doc/pin_order.csv
# A release run compares its figures with runs/signoff.csv and may not write
# them (the sign-off refuses --release with --record): renew the record in a
# run of its own first.
.PHONY: release
release: final
	@failed=""; \
	echo "release: sign-off of both revisions from $$(date -u '+%F %T')"; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release" || failed="$$failed signoff"; \
	md5sum $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc \
	  $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc || failed="$$failed md5"; \
	for variant in base eco; do \
	  echo "release: views of the $$variant revision from $$(date -u '+%F %T')"; \
	  if $(MAKE) --no-print-directory views-only VIEWS_VARIANT=$$variant; then \
	    $(MAKE) --no-print-directory check-views VIEWS_VARIANT=$$variant || failed="$$failed check-views-$$variant"; \
	    cmp $(WORK_HOME)/views/$$variant/melitaea_msc_pins.csv doc/pin_order.csv || failed="$$failed pin-order-$$variant"; \
	  else \
	    failed="$$failed views-$$variant"; \
	  fi; \
	done; \
	echo "release: ended at $$(date -u '+%F %T')"; \
	if [ -n "$$failed" ]; then echo "release: FAIL:$$failed"; exit 1; fi; \
	echo "release: all parts passed"

# Hand-off views of the routed block
# make views rebuilds the base revision first and make views-eco the ECO revision.
# make views-only writes them from a routed database that exists, with VIEWS_VARIANT
# naming the revision (base or eco) and VIEWS_RESULTS its results folder.
VIEWS_VARIANT ?= $(FLOW_VARIANT)
VIEWS_RESULTS ?= $(if $(filter eco,$(VIEWS_VARIANT)),$(ECO_RESULTS),$(WORK_HOME)/results/ihp-sg13g2/melitaea_msc/$(VIEWS_VARIANT))
VIEWS = $(WORK_HOME)/views/$(VIEWS_VARIANT)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) MSC_VIEW_DIR=$(VIEWS)
PIN_ORDER ?= $(VIEWS)/melitaea_msc_pins.csv

.PHONY: views-only views-eco pin-order check-views check-views-sdc

views: final
	$(MAKE) --no-print-directory views-only

views-eco: eco
	$(MAKE) --no-print-directory views-only VIEWS_VARIANT=eco

# Each corner's Liberty is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
# The SDC of each mode is written in a session with all three corners loaded,
# so that each budget names the register nearest the mean arrival at every corner.
views-only:
	@echo "views: $(VIEWS_VARIANT) revision from $(VIEWS_ODB)"
	@test -f $(VIEWS_ODB) || { echo "views: FAIL no routed database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_RESULTS)/6_final.gds || { echo "views: FAIL no GDS beside $(VIEWS_ODB)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/melitaea_msc.gds
	$(VIEWS_SESSION) MSC_VIEW_ODB=$(VIEWS_ODB) $(OPENROAD) flow/views_extract.tcl
	for mode in func shift; do \
	  $(VIEWS_SESSION) MSC_VIEW_ODB=$(VIEWS_ODB) MSC_VIEW_MODE=$$mode MSC_VIEW_REVISION=$(VIEWS_VARIANT) \
	    $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done
	for corner in slow typ fast; do \
	  $(VIEWS_SESSION) MSC_VIEW_ODB=$(VIEWS_ODB) MSC_VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory pin-order PIN_ORDER=$(VIEWS)/melitaea_msc_pins.csv
	@echo "views: written to $(VIEWS)"

# Pin order from a routed database
# make pin-order VIEWS_RESULTS=FOLDER PIN_ORDER=doc/pin_order.csv renews the committed list.
pin-order:
	@test -f $(VIEWS_ODB) || { echo "pin-order: FAIL no routed database $(VIEWS_ODB)"; exit 1; }
	MSC_PIN_ODB=$(VIEWS_ODB) MSC_PIN_FILE=$(PIN_ORDER) $(OPENROAD) flow/pin_order.tcl

# Read the views back and compare them with the routed database, corner by corner
check-views:
	@test -f $(VIEWS_ODB) || { echo "check-views: FAIL no routed database $(VIEWS_ODB)"; exit 1; }
	@failed=""; \
	for corner in slow typ fast; do \
	  echo "check-views: $(VIEWS_VARIANT) at $$corner"; \
	  $(VIEWS_SESSION) MSC_CHECK_ODB=$(VIEWS_ODB) MSC_CHECK_CORNER=$$corner MSC_CHECK_STEP=block \
	    $(OPENROAD) flow/check_views.tcl && \
	  $(VIEWS_SESSION) MSC_CHECK_CORNER=$$corner MSC_CHECK_STEP=views \
	    $(OPENROAD) flow/check_views.tcl || failed="$$failed $$corner"; \
	done; \
	$(MAKE) --no-print-directory check-views-sdc || failed="$$failed sdc"; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed"; exit 1; fi; \
	echo "check-views: PASS"

# Time each mode's hand-off SDC on the views and compare it with the block's own timing
# The three corners of a mode run side by side, one thread each, and each log
# is shown without its INFO lines once the three have ended.
OPENROAD_SINGLE = openroad -no_init -no_splash -threads 1 -exit

check-views-sdc:
	@test -f $(VIEWS_ODB) || { echo "check-views-sdc: FAIL no routed database $(VIEWS_ODB)"; exit 1; }
	@mkdir -p $(VIEWS)/check
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    { $(VIEWS_SESSION) MSC_CHECK_ODB=$(VIEWS_ODB) MSC_CHECK_MODE=$$mode MSC_CHECK_CORNER=$$corner MSC_CHECK_STEP=block \
	        $(OPENROAD_SINGLE) flow/check_views_sdc.tcl && \
	      $(VIEWS_SESSION) MSC_CHECK_MODE=$$mode MSC_CHECK_CORNER=$$corner MSC_CHECK_STEP=view \
	        $(OPENROAD_SINGLE) flow/check_views_sdc.tcl; } > $(VIEWS)/check/sdc_$${mode}_$$corner.log 2>&1 & \
	    eval job_$$corner=$$!; \
	  done; \
	  for corner in slow typ fast; do \
	    echo "check-views-sdc: $(VIEWS_VARIANT) $$mode at $$corner"; \
	    eval wait \$$job_$$corner || failed="$$failed $$mode/$$corner"; \
	    grep -v '^\[INFO' $(VIEWS)/check/sdc_$${mode}_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views-sdc: FAIL:$$failed"; exit 1; fi; \
	echo "check-views-sdc: PASS"

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

clean:
	rm -rf $(WORK_HOME)

include flow/ci.mk
include flow/checks.mk
include flow/rc.mk
include eco/eco.mk
