# Close-pair ECO

PDK_ROOT ?= /opt/pdk
ECO_HOME = build/eco
ECO_CORES ?= 4
ECO_WORK = $(ECO_HOME)/flow
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/melitaea_msc/eco
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/melitaea_msc/eco
ECO_BASE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/melitaea_msc/base
ECO_LEAVES ?= runs/eco_leaves.txt

# Routed base database, or the latest stage while the base flow is still running
# The name is printed, so that a run on an earlier stage shows in its log.
ECO_BASE_ODB ?= $(firstword $(wildcard $(addprefix $(ECO_BASE_RESULTS)/,6_final.odb 5_route.odb \
	5_2_route.odb 5_1_grt.odb 4_1_cts.odb 3_3_place_gp.odb)))
ECO_BASE_SDC ?= $(firstword $(wildcard $(ECO_BASE_ODB:.odb=.sdc) $(addprefix $(dir $(ECO_BASE_ODB)), \
	6_final.sdc 5_route.sdc 4_cts.sdc 3_place.sdc 2_floorplan.sdc)))

ECO_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)

.PHONY: eco eco-cases eco-rtl eco-synth eco-gates eco-layout eco-final eco-signoff eco-clean

eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-final

# Test cases of the ECO revision, from the same stimulus as the base runs where they share one
eco-cases:
	python3 model/gen_cases.py --eco

# Copy the frozen RTL and testbench, and patch the copies
# The testbench patch only makes eco_workload report the crossing interval, as workload does.
eco-rtl:
	rm -rf $(ECO_HOME)/rtl $(ECO_HOME)/tb
	mkdir -p $(ECO_HOME)
	cp -r rtl $(ECO_HOME)/rtl
	cp -r tb $(ECO_HOME)/tb
	patch -p1 -d $(ECO_HOME) --no-backup-if-mismatch < eco/close_pair.patch
	patch -p1 -d $(ECO_HOME) --no-backup-if-mismatch < eco/workload_interval.patch

# Synthesize the patched RTL with the flow's own synthesis settings
# This netlist is what the ECO database is proved equivalent to.
eco-synth: eco-rtl
	rm -f $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.odb
	$(ECO_ORFS) VERILOG_FILES="$$(echo $(ECO_HOME)/rtl/*.sv)" synth

# Map the ECO's gates to the kit's slow cells, with the platform's excluded cells left out
ECO_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

eco-gates:
	mkdir -p $(ECO_HOME)
	yosys -q -l $(ECO_HOME)/close_pair_gates.log -p "read_liberty -lib $(ECO_SLOW_LIB); \
	  read_verilog eco/close_pair_gates.v; \
	  synth -flatten -top close_pair_gates; \
	  abc -liberty $(ECO_SLOW_LIB) $(addprefix -dont_use ,$(ECO_DONT_USE)); opt_clean -purge; \
	  tee -o $(ECO_HOME)/close_pair_gates.stat stat -liberty $(ECO_SLOW_LIB); \
	  write_verilog -noattr -noexpr $(ECO_HOME)/close_pair_gates.v"

# Patch a copy of the base database, then place, route and fill the new cells
eco-layout: eco-gates
	@echo "eco-layout: base database $(or $(ECO_BASE_ODB),missing)"
	@test -f "$(ECO_BASE_ODB)" || { echo "eco-layout: FAIL no base database under $(ECO_BASE_RESULTS)"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/eco_start.sdc
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  MSC_ECO_GATES=$(ECO_HOME)/close_pair_gates.v MSC_ECO_LEAVES=$(ECO_LEAVES)
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-layout: FAIL no ECO database written"; exit 1; }

# Final report, netlist and GDS of the ECO database
eco-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

eco-signoff:
	signoff run signoff/melitaea_msc_eco.toml

eco-clean:
	rm -rf $(ECO_HOME)
