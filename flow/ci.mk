# Continuous integration

CI_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea_msc/$(FLOW_VARIANT)
CI_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/melitaea_msc/$(FLOW_VARIANT)
CI_FLOORPLAN_ODB = $(CI_RESULTS)/2_1_floorplan.odb
CI_PLACED_ODB = $(CI_RESULTS)/3_3_place_gp.odb
CI_SIGNOFF = signoff run signoff/melitaea_msc.toml
CI_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: ci ci-bench ci-place ci-placed ci-early ci-floorplan

# Run every step, and fail at the end if any failed
# The checks on the placed design are skipped, and count as failed, when
# placement fails, so that no older database is judged.
ci:
	@failed=""; \
	echo "ci: bench"; \
	$(MAKE) --no-print-directory ci-bench || failed="$$failed bench"; \
	echo "ci: flow through global placement"; \
	rm -f $(CI_PLACED_ODB); \
	if $(MAKE) --no-print-directory ci-place; then \
	  for step in placed early floorplan; do \
	    echo "ci: $$step"; \
	    $(MAKE) --no-print-directory ci-$$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed place placed early floorplan"; \
	fi; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

ci-bench:
	$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants

ci-place:
	$(MAKE) --no-print-directory place

# Check each mode's constraints on the placed design, and the flow's logs
ci-placed:
	@for mode in func shift; do \
	  MSC_PLACED_ODB=$(CI_PLACED_ODB) MSC_SDC=constraints/melitaea_msc_$$mode.sdc MSC_FLOW_LOGS=$(CI_LOGS) \
	    $(CI_OPENROAD) flow/check_placed.tcl || exit 1; \
	done

ci-early:
	$(CI_SIGNOFF) --early $(CI_PLACED_ODB)

ci-floorplan:
	MSC_FLOORPLAN_ODB=$(CI_FLOORPLAN_ODB) MSC_PLACED_ODB=$(CI_PLACED_ODB) MSC_FLOW_CONFIG=flow/config.mk \
	  $(CI_OPENROAD) flow/check_floorplan.tcl
