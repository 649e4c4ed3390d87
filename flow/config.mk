# melitaea_msc flow settings

# Design
export DESIGN_NAME = melitaea_msc
export DESIGN_NICKNAME = melitaea_msc
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/melitaea_msc_func.sdc
# Leave test_mode and scan_en free in the SDC so that the flow also repairs the shift paths
export MSC_TEST_FREE = 1

# The clock tree stage unsets SDC_FILE, so the POST_CTS hook reads the constraints from here
export MSC_SDC_FILE = $(SDC_FILE)

# SRAM macros from the kit, with a view for every corner
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Repair setup at the slow corner and hold at the fast one in the same session
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# ABC's area script, which maps for delay
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = flow/synth.tcl

# Floorplan
# Die and core frozen with the RTL. flow/floorplan.tcl still derives the outline
# from the synthesized area at the utilization and aspect ratio below, and reports
# it beside the utilization that the frozen core gives.
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MSC_DIE_AREA = 0 0 1682.4 2187.12
export MSC_CORE_AREA = 25.44 26.46 1656.96 2158.38
export MSC_UTILIZATION = 0.48
export MSC_ASPECT_RATIO = 1.3
export MSC_RING_MARGIN = 25
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
# ABC leaves about one buffer per logic cell, and repair_design rebuffers from placement
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(wildcard flow/scan_replace.tcl)
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MSC_MACRO_HALO = 20
export MSC_MACRO_CHANNEL = 150
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export PDN_TCL = flow/pdn.tcl

# Wire RC of every estimate, fitted to extraction (flow/rc_fit.py, runs/rc_correlation.rst)
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

# Electrical margins of every repair_design, in percent of each pin's limit
# They hold data nets to 1.5 ns of transition and 180 fF on a 300 fF pin at the
# slow corner (specification, Electrical limits).
export SLEW_MARGIN = 40
export CAP_MARGIN = 40

# Placement
# Each macro input pin's antenna diode, or its tie cell, fixed beside the pin
# before global placement (flow/macro_diodes.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/macro_pin_cells.tcl
export MSC_DIODE_CELL = sg13g2_antennanp
# Reach of a diode or tie cell in um, from the pin's centre to the cell's centre,
# Manhattan. A macro pin's cell takes the nearest free site in the four rows
# (15.1 um) against the pin edge. A gate's diode takes the nearest site within
# three rows of the gate that no fixed cell holds; the gates that the macros
# drive stand in those same rows, so they have the same reach (at 10 um, one
# register's diode was 11.9 um away after the clock tree).
export MSC_DIODE_PIN_REACH = 15
export MSC_DIODE_GATE_REACH = 15
export POST_GLOBAL_PLACE_TCL = flow/read_flops.tcl
# Band B, the densest, is filled to 63.4% after routing at this density (fifth pass)
export PLACE_DENSITY = 0.72

# Clock tree
# The kit's fanout limit of 8 binds clock nets as well, at the leaves and at the root
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Port budgets count from the built tree, so timing repair runs in the hook after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/clock_prepare.tcl
export POST_CTS_TCL = flow/cts.tcl
# Setup margin of the repair after the tree, on the placement estimate
# On the 500 longest nets of the fourth pass, extraction read 0.79 to 1.19 times
# the fitted estimate over the routed layers (10th to 90th percentile). 20% more
# load on a 1 mm net, about 40 fF at slow, costs a sg13g2_buf_1 about 0.17 ns and
# a sg13g2_buf_2 about 0.09 ns.
export MSC_CTS_SETUP_MARGIN = 0.15
# Hold margin of the repairs before routing
# The routed repair round sets the last hold margin on extraction.
export HOLD_SLACK_MARGIN = 0.03

# Routing
# Setup margin of the repair at global route, whose estimate follows the routed layers
export SETUP_SLACK_MARGIN = 0.10
# TopMetal1 carries the grid and TopMetal2 belongs to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Layer resources (flow/route.tcl), then antenna diodes beside each macro input
# pin and each gate that a macro output drives, before global routing and again
# after its repairs (flow/macro_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_post.tcl
# Diodes beside the gates that input ports drive too (1), or not (0)
export MSC_DIODE_PORTS = 1
# Stop the detailed router after its guide-tile passes. On this block the
# violations fell from 26,465 to 9 by the 12th iteration, and the stubborn-tile
# passes after it took 4 minutes each without removing any.
export DETAILED_ROUTE_END_ITERATION = 12

# Repair
# A repair round on the routed and extracted database, before fill (flow/route_repair.tcl)
export PRE_FILLCELL_TCL = flow/route_repair.tcl
# Margins in percent of the kit's slew and capacitance limits, as before routing
export MSC_REPAIR_SLEW_MARGIN = $(SLEW_MARGIN)
export MSC_REPAIR_CAP_MARGIN = $(CAP_MARGIN)
# Setup margin for the slow corner, hold margin for the fast one, in ns
# The round repairs on the global route's estimate with the fitted wire RC and
# the flow's extraction matches the sign-off's, so setup keeps 0.05 ns.
# A hold margin of 0.12 ns put delay cells into setup paths of the selector
# (runs/route_third.rst), so it stays at 0.06, and macro input pins short of it
# on the extracted parasitics get their own delay cell.
export MSC_REPAIR_SETUP_MARGIN = 0.05
export MSC_REPAIR_HOLD_MARGIN = 0.06
# Hold margin at macro input pins on the flow's extraction, which read hold at
# a coefficient SRAM's data pin 0.041 ns better than the sign-off did
# (runs/route_fourth.rst). A pin gets its delay cell only with over 1 ns of
# setup slack.
export MSC_REPAIR_MACRO_HOLD_MARGIN = 0.15
# Hold margin of the second round, on the flow's extraction after the first.
# That extraction uses the sign-off's rules, cut resistances and capacitance
# units, so the margin only covers the flow's SDC, which leaves the test
# controls free.
export MSC_REPAIR_FIX_HOLD_MARGIN = 0.03
# Setup margin and transition bar of the second round, in ns, on the same
# extraction with the test controls held low as the sign-off holds them. A
# driver over the bar on a path short of the margin has its net split. A gate
# of the fit lanes' adders drives its usual load at about 0.1 to 0.3 ns, and
# the operand wires to lane 1 left 0.37 to 1.0 ns (runs/route_seventh.rst).
export MSC_REPAIR_FIX_SETUP_MARGIN = 0.05
export MSC_REPAIR_FIX_SETUP_SLEW = 0.35
# Passes of the second round, each on a new extraction. On the seventh pass a
# second pass of splits took setup from -0.038 to -0.243 ns, because each new
# buffer costs about 0.3 ns at slow (runs/route_seventh.rst), so one is kept.
export MSC_REPAIR_FIX_PASSES = 1
# Setup margin of the clock pin delays that end the round, in ns, and the
# least slack that each leaves on the register's other paths and at hold
export MSC_REPAIR_SKEW_MARGIN = 0.02
# Clock slew bar at the slow corner for every clock pin, tree buffers' inputs
# included, in ns. A kit buffer's output slew is about 1.54 times that at the
# typical corner.
export MSC_REPAIR_CLOCK_SLEW = 0.20
# Clock sinks at the typical corner, where the specification limits their
# transition to 150 ps, in ns (flow/clock_slews.tcl). Nets with a sink over the
# bar are split in the first round and again before the second. After the
# round's last change, nets with a sink over the limit get one closing split,
# and the round stops with an error if one stays over it. The flow's extraction and
# the sign-off's use the same extractor, rules and capacitance scale, and the
# flow's SDC read the worst sink 3.9 ps higher than the sign-off did
# (runs/route_ninth.rst); the limit keeps 10 ps from the specification's.
export MSC_REPAIR_CLOCK_SINK_SLEW = 0.13
export MSC_REPAIR_CLOCK_SINK_LIMIT = 0.14
# Detailed route iterations for the rerouted nets, more than the full route's 12,
# so that the later passes may clear faults in the rerouted area. On the
# fourth pass every incremental route ended at 0 violations (runs/route_fourth.rst).
export MSC_REPAIR_ROUTE_ITER = 24

# Finishing
# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
