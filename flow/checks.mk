# Own sign-off checks

OWN_DIR ?= build/ownchecks
OWN_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea_msc/$(FLOW_VARIANT)
OWN_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
PDK_ROOT ?= /opt/pdk
STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)

# Latest database of the flow, unless one is named
# The name is printed, so that a run on an older stage shows in its log.
OWN_STAGES = 6_final 6_1_fill 5_3_fillcell 5_2_route 5_1_grt 4_1_cts \
	3_6_place_repair_timing 3_5_place_dp 3_4_place_resized 3_3_place_gp
OWN_ODB ?= $(firstword $(wildcard $(foreach stage,$(OWN_STAGES),$(OWN_RESULTS)/$(stage).odb)))
OWN_FLOORPLAN_ODB ?= $(OWN_RESULTS)/2_1_floorplan.odb
FOUR_STATE_RTL ?= $(sort $(wildcard rtl/*.sv))
ECO_LEAVES ?= runs/eco_leaves.txt

.PHONY: own-checks scan-sim four-state targets

# Run them all, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in scan-sim four-state targets macro-diodes antenna-strict; do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Shift a pattern through every chain of the netlist written from the database
# Cells come from Yosys's read_liberty, whose flops update with nonblocking
# assignments. The kit's UDP flops lose bits behind a zero-delay clock tree.
scan-sim:
	@echo "scan-sim: database $(or $(OWN_ODB),missing)"
	@test -f "$(OWN_ODB)" || { echo "scan-sim: FAIL no database under $(OWN_RESULTS)"; exit 1; }
	@mkdir -p $(OWN_DIR)/scan
	@rm -f $(OWN_DIR)/scan/melitaea_msc.v $(OWN_DIR)/scan/chains.args $(OWN_DIR)/scan/scan_shift.vvp
	MSC_SCAN_ODB=$(OWN_ODB) MSC_SCAN_DIR=$(OWN_DIR)/scan $(OWN_OPENROAD) tests/scan_netlist.tcl
	yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIB); write_verilog -noattr $(OWN_DIR)/scan/cells.v"
	iverilog -g2012 -DFUNCTIONAL -o $(OWN_DIR)/scan/scan_shift.vvp -s scan_shift_tb \
	  tests/scan_shift_tb.sv tests/clock_gate_model.v $(OWN_DIR)/scan/cells.v \
	  $(OWN_DIR)/scan/melitaea_msc.v $(SRAM_MODELS)
	vvp -n $(OWN_DIR)/scan/scan_shift.vvp $$(cat $(OWN_DIR)/scan/chains.args) | tee $(OWN_DIR)/scan/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(OWN_DIR)/scan/scan_shift.log

# Reset, run with empty tables, load them and run again, all in four states
four-state:
	@mkdir -p $(OWN_DIR)/four_state
	@rm -f $(OWN_DIR)/four_state/four_state.vvp
	iverilog -g2012 -DFUNCTIONAL -o $(OWN_DIR)/four_state/four_state.vvp -s four_state_tb \
	  tests/four_state_tb.sv $(FOUR_STATE_RTL) $(SRAM_MODELS) \
	  -l $(STDCELL_MODELS)/sg13g2_stdcell.v -l $(STDCELL_MODELS)/sg13g2_udp.v \
	  >$(OWN_DIR)/four_state/compile.log 2>&1 || { grep -v ': sorry: ' $(OWN_DIR)/four_state/compile.log; \
	  echo "four-state: FAIL iverilog stopped"; exit 1; }
	vvp -n $(OWN_DIR)/four_state/four_state.vvp | tee $(OWN_DIR)/four_state/four_state.log
	@grep -q '^FOUR STATE PASS' $(OWN_DIR)/four_state/four_state.log

# Layout targets that signoff does not measure
targets:
	@echo "targets: database $(or $(OWN_ODB),missing)"
	MSC_TARGET_ODB=$(OWN_ODB) MSC_FLOORPLAN_ODB=$(OWN_FLOORPLAN_ODB) MSC_ECO_LEAVES=$(ECO_LEAVES) \
	  MSC_FLOW_CONFIG=flow/config.mk MSC_SDC=constraints/melitaea_msc_func.sdc MSC_PDK_ROOT=$(PDK_ROOT) \
	  MSC_PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(OWN_OPENROAD) signoff/scripts/targets.tcl

# Antenna diodes beside each macro input pin and each gate that a macro output
# drives, with the flow's cell and reaches (flow/macro_diodes.tcl)
DIODE_ODB ?= $(OWN_ODB)
DIODE_ENV = $(shell awk '/^export MSC_(DIODE_[A-Z_]*|MACRO_HALO) *=/ { sub(/^export /, ""); \
	sub(/ *= */, "="); printf "%s ", $$0 }' flow/config.mk)

.PHONY: macro-diodes macro-diodes-fault antenna-strict antenna-strict-fault

macro-diodes:
	@mkdir -p $(OWN_DIR)/diodes
	$(DIODE_ENV) MSC_DIODE_ODB=$(DIODE_ODB) $(OWN_OPENROAD) flow/check_macro_diodes.tcl \
	  | tee $(OWN_DIR)/diodes/macro_diodes.log
	@grep -q '^macro-diodes: PASS' $(OWN_DIR)/diodes/macro_diodes.log

# The same check on the database with one macro pin's diodes removed, which must fail
macro-diodes-fault:
	@mkdir -p $(OWN_DIR)/diodes
	@rm -f $(OWN_DIR)/diodes/diode_fault.odb
	$(DIODE_ENV) MSC_DIODE_ODB=$(DIODE_ODB) MSC_FAULT_ODB=$(OWN_DIR)/diodes/diode_fault.odb \
	  $(OWN_OPENROAD) tests/diode_fault.tcl
	@if $(MAKE) --no-print-directory macro-diodes DIODE_ODB=$(OWN_DIR)/diodes/diode_fault.odb \
	    OWN_DIR=$(OWN_DIR)/diodes/fault; then \
	  echo "macro-diodes-fault: FAIL the check passed a database without a pin's diode"; exit 1; \
	else echo "macro-diodes-fault: PASS, the check failed on the bad database"; fi

# Antenna ratios on the GDS, with the metal and gates inside the macros
# The kit's antenna deck counts a gate as protected when any diffusion joins its
# net at any level. This copy, written at run time, counts a diffusion (a
# driver or diode) only from the metal level that joins it: each level's
# ratio is taken as zero where a diffusion over 0.16 um2 is joined at that
# level, and the flag that waived the whole net is cleared. The run fails if
# either edit is not found in the deck. The deck writes the report relative to
# the GDS's folder, so both paths are given whole. A cumulative ratio above the
# limit of 200 and at most ANTENNA_STAND is listed as standing, and any other
# item fails the check (flow/antenna_report.py).
ANTENNA_GDS ?= $(OWN_RESULTS)/6_final.gds
ANTENNA_TOP ?= melitaea_msc
ANTENNA_DIR ?= $(OWN_DIR)/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_STAND ?= 220

antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna-strict: FAIL $(ANTENNA_GDS) is missing"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc && \
	  grep -q '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict.drc && \
	  grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DIR)/strict.drc || \
	  { echo "antenna-strict: FAIL the kit's antenna deck no longer has the lines that the strict copy edits"; exit 1; }
	@echo "antenna-strict: $(ANTENNA_GDS), top cell $(ANTENNA_TOP), from $$(date -u '+%F %T')"
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 || \
	  { tail -n 20 $(ANTENNA_DIR)/antenna.log; echo "antenna-strict: FAIL klayout stopped"; exit 1; }
	@echo "antenna-strict: ended at $$(date -u '+%F %T')"
	python3 flow/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb antenna-strict $(ANTENNA_STAND)

# The same check on one gate under a large Metal1 plate, which must fail
antenna-strict-fault:
	@mkdir -p $(OWN_DIR)/antenna_fault
	$(or $(PYTHON_EXE),python3) tests/antenna_fault_gds.py $(OWN_DIR)/antenna_fault/antenna_fault.gds
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(OWN_DIR)/antenna_fault/antenna_fault.gds \
	    ANTENNA_TOP=antenna_fault ANTENNA_DIR=$(OWN_DIR)/antenna_fault > $(OWN_DIR)/antenna_fault/check.log 2>&1; \
	status=$$?; cat $(OWN_DIR)/antenna_fault/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "antenna-strict-fault: FAIL the check passed a gate under a 400 um2 plate"; exit 1; \
	elif grep -q '^antenna-strict: Ant.b_Metal1: [1-9]' $(OWN_DIR)/antenna_fault/check.log; then \
	  echo "antenna-strict-fault: PASS, the check failed on the bad GDS at Ant.b_Metal1"; \
	else echo "antenna-strict-fault: FAIL the check failed without an Ant.b_Metal1 item"; exit 1; fi

# Own checks of the ECO revision
# The shift simulation, the targets and the diode check run on the ECO's final
# database, the strict antenna check on its GDS, and the four-state simulation
# on the patched RTL copy. The new flops may fill a selector leaf up to the
# kit's fanout limit of 8.
ECO_OWN_DIR ?= $(ECO_HOME)/ownchecks
ECO_OWN_ODB ?= $(ECO_RESULTS)/6_final.odb

.PHONY: eco-own-checks eco-scan-sim eco-four-state eco-targets eco-macro-diodes eco-antenna-strict

eco-own-checks:
	@failed=""; \
	for check in eco-scan-sim eco-four-state eco-targets eco-macro-diodes eco-antenna-strict; do \
	  echo "eco-own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-own-checks: PASS"

eco-scan-sim:
	@test -f $(ECO_OWN_ODB) || { echo "eco-scan-sim: FAIL $(ECO_OWN_ODB) is missing"; exit 1; }
	$(MAKE) --no-print-directory scan-sim OWN_ODB=$(ECO_OWN_ODB) OWN_DIR=$(ECO_OWN_DIR)

eco-four-state:
	@test -d $(ECO_HOME)/rtl || { echo "eco-four-state: FAIL no patched RTL in $(ECO_HOME)/rtl"; exit 1; }
	$(MAKE) --no-print-directory four-state OWN_DIR=$(ECO_OWN_DIR) \
	  FOUR_STATE_RTL="$(sort $(wildcard $(ECO_HOME)/rtl/*.sv))"

eco-targets:
	@test -f $(ECO_OWN_ODB) || { echo "eco-targets: FAIL $(ECO_OWN_ODB) is missing"; exit 1; }
	MSC_ECO_LEAF_LIMIT=8 $(MAKE) --no-print-directory targets OWN_ODB=$(ECO_OWN_ODB) OWN_DIR=$(ECO_OWN_DIR) \
	  OWN_FLOORPLAN_ODB=$(ECO_BASE_RESULTS)/2_1_floorplan.odb

eco-macro-diodes:
	@test -f $(ECO_OWN_ODB) || { echo "eco-macro-diodes: FAIL $(ECO_OWN_ODB) is missing"; exit 1; }
	$(MAKE) --no-print-directory macro-diodes DIODE_ODB=$(ECO_OWN_ODB) OWN_DIR=$(ECO_OWN_DIR)

eco-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds OWN_DIR=$(ECO_OWN_DIR)
