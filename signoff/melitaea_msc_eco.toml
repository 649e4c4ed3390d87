include = "signoff/melitaea_msc.limits.toml"
design = "$eco_design"

# About 62,000 cells after synthesis and eleven SRAMs, flat
patience = 4

# The base flow's work folder, which make's WORK_HOME sets (-D work=FOLDER)
# The ECO's folder and its design file follow ECO_HOME (-D eco=FOLDER -D eco_design=FILE).
# A design file lists its sources without variables, so eco-rtl writes a copy for
# each ECO folder.
[vars]
work = "build/flow"
eco = "build/eco"
eco_design = "designs/melitaea_msc_eco.json"

# The ECO database is proved against the patched RTL's own synthesis
[files]
synth = "$eco/flow/results/ihp-sg13g2/melitaea_msc/eco/1_2_yosys.v"
odb = "$eco/flow/results/ihp-sg13g2/melitaea_msc/eco/6_final.odb"
gds = "$eco/flow/results/ihp-sg13g2/melitaea_msc/eco/6_final.gds"

# Frozen against the routed base

[frozen]
start = "$work/results/ihp-sg13g2/melitaea_msc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["config_registers.close_threshold*", "config_registers.packet_at[10]*"]
reason = "The four close_threshold flops join existing leaves of clk beside the selector. The floorplan step removed packet_at[10], which only the ECO reads, as dead logic, so the ECO adds it back on the leaf of packet_at[9]."

# Modes

# The kit's main DRC rules; the extra rules are left out as at a release, which
# leaves them out for a design of over 10,000 cells. With them the first full
# run had not finished its DRC after 55 minutes.
[decks]
extra_rules = false


[[mode]]
name = "func"
sdc = ["constraints/melitaea_msc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/melitaea_msc_shift.sdc"]

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Test port budgets

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "rpc_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-stage synchronizer on clk and on rpc_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "rpc_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only while both clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["reset_sync.side_release"]
reason = "release of the RPC side reset, synchronized into clk before the core side of the RPC path is released"

[[crossing]]
scheme = "synchroniser"
from = ["rpc.fifo.write_gray*", "rpc.fifo.write_pointer[3]", "rpc.fifo.read_gray*", "rpc.fifo.read_pointer[3]"]
reason = "Gray-coded FIFO pointers, of which one bit changes per move; synthesis merges each top Gray bit with the equal top bit of its binary pointer"

[[crossing]]
scheme = "qualified"
from = ["rpc.fifo.g_word*"]
reason = "FIFO words, read on clk only after the synchronized write pointer shows them written"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and functional mode holds the test controls low"

# Power

[power]
mode = "func"
workload = "test=eco_workload"

# Cells added or moved by the ECO

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
