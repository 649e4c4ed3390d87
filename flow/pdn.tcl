# Power grid

# Strap sizes against the static drop limit of 2.5% (30 mV a rail at 1.2 V)
# The block is sized for 200 mW, which is 167 mA a rail. Spread over about 320 mm of
# Metal1 rail a net (0.135 ohm/sq, 0.44 um wide), a rail fed from both sides by TopMetal1
# straps 37.8 um apart drops j*r*s^2/8 = 0.5 uA/um * 0.31 ohm/um * 37.8^2 / 8 = 0.03 mV,
# and each via stack down from TopMetal1 (about 18 ohm) carries 20 uA, another 0.4 mV.
# An SRAM draws at most 72.6 uW/MHz, 8.3 mA at 137.5 MHz. Its Metal4 supply pins meet
# Metal5 straps 4 um wide (0.026 ohm/um) every 20 um, which reach a TopMetal1 strap
# within 38 um: with half the macro's current in one strap, under 5 mV. Local hot spots
# of several times the mean density stay well inside the limit.

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails are fed by TopMetal1 straps, which are the block's supply pins. Metal5 straps
# run east-west over the whole core and tie the TopMetal1 straps together.
# Each Metal5 strap is centred between two rails, because a strap over a rail cuts every via
# from that rail up to TopMetal1. The pitch is seven pairs of rows, so the VDD straps half a
# pitch above the VSS ones also fall between rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 32.13 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# VDD! covers only the 38.8 um of the macro next to its pins, so the pitch keeps at least
# one strap of each net over it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
