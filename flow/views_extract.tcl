# Hand-off layout views and parasitics

foreach name {MSC_VIEW_ODB MSC_VIEW_DIR PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views: $name is not set"
  }
}
set views $::env(MSC_VIEW_DIR)
read_db $::env(MSC_VIEW_ODB)
set block [ord::get_db_block]
puts "views: [file normalize $::env(MSC_VIEW_ODB)], [llength [$block getInsts]] instances"

# Write the netlist without the cells that have no signal pin
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } continue
      set mterm
    }]
    if { [llength $signals] == 0 } {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $views/melitaea_msc.v
puts "views: $views/melitaea_msc.v"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/melitaea_msc.lef
puts "views: $views/melitaea_msc.lef"

# Extract with the sign-off's rules and via resistances
# OpenRCX changes the wires it extracts, so the LEF and the netlist are written first.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set raw $views/melitaea_msc_extracted.spef
write_spef $raw

# Scale the capacitance to each corner through the SPEF's unit
# The sign-off extracts once and reads the wires 12% heavier at slow and 12% lighter at fast.
foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
  set source [open $raw r]
  set target [open $views/melitaea_msc_$corner.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      set line "*C_UNIT $unit PF"
      set scaled 1
    }
    puts $target $line
    if { $scaled || [string match {\*NAME_MAP*} $line] } {
      break
    }
  }
  fcopy $source $target
  close $source
  close $target
  if { !$scaled } {
    error "views: no *C_UNIT line in $raw"
  }
  puts "views: $views/melitaea_msc_$corner.spef, C_UNIT $unit PF"
}
file delete $raw
