# Clock arrivals at one corner

set odb_file $::env(MSC_TARGET_ODB)
set corner $::env(MSC_CORNER)
set pdk_libs $::env(MSC_PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(MSC_PLATFORM_DIR)

# Liberty views of each corner, cells and SRAMs
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $pdk_libs/sg13g2_stdcell/lib/$cell_view.lib

# Read the SRAM views of the macros that the database holds
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $odb_file
set macros {}
foreach inst [[[$scratch getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
odb::dbDatabase_destroy $scratch
foreach macro [dict keys $macros] {
  read_liberty $pdk_libs/sg13g2_sram/lib/${macro}_$sram_view.lib
}

read_db $odb_file
set ::clock_tree_built 1
read_sdc $::env(MSC_SDC)
set_propagated_clock [all_clocks]

# Extract a routed database, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# Late arrival of the rising edge at every register and macro clock pin
# The clock ports' driving cell and the SDC's 5% late derate are included.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    } else {
      incr missing
    }
  }
  if {[llength $arrivals] == 0} {
    puts "clock_arrivals: clock $name corner $corner has no register with an arrival"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  puts [format "clock_arrivals: clock %s corner %s sinks %d without %d parasitics %s min %.4f mean %.4f max %.4f skew %.4f" \
    $name $corner [llength $arrivals] $missing $parasitics $low $mean $high [expr {$high - $low}]]
}
