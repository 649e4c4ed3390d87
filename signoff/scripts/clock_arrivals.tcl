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
  # Extract in a session of its own, with the kit's rules and cut resistances
  # extract_parasitics alone leaves the timer without wire capacitance, so the
  # SPEF that flow/extract.tcl writes is read back here.
  close [file tempfile spef_file clock_arrivals.spef]
  set rules $::env(MSC_PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set extract_script [file normalize [file dirname [info script]]/../../flow/extract.tcl]
  exec env MSC_EXTRACT_ODB=$odb_file MSC_EXTRACT_SPEF=$spef_file RCX_RULES=$rules \
    openroad -no_init -no_splash -exit $extract_script >@ stdout 2>@ stderr

  # Scale the capacitance to the corner through the SPEF's unit, as the sign-off does
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set file [open $spef_file]
  set spef [read $file]
  close $file
  if {[regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef] != 1} {
    file delete $spef_file
    puts "clock_arrivals: FAIL no capacitance unit of 1 PF in the extracted SPEF"
    exit 1
  }
  set file [open $spef_file w]
  puts -nonewline $file $spef
  close $file
  unset spef
  read_spef $spef_file
  file delete $spef_file
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# Check that every clock net has wire capacitance
# A clock net left without it times as a tree without wires.
set wire_failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set nets [sta::find_clk_nets $clock]
  set wire 0.0
  set bare 0
  foreach net $nets {
    set timer_net [sta::find_net [$net getName]]
    if {$timer_net eq "NULL"} {
      incr bare
      continue
    }
    set capacitance [$timer_net wire_capacitance [sta::cmd_scene] max]
    set wire [expr {$wire + $capacitance}]
    if {$capacitance <= 0} {
      incr bare
    }
  }
  puts [format "clock_arrivals: clock %s corner %s nets %d wire capacitance %.4f pF, %d nets without" \
    $name $corner [llength $nets] [expr {$wire * 1e12}] $bare]
  if {[llength $nets] == 0} {
    puts "clock_arrivals: FAIL clock $name corner $corner has no clock net"
    incr wire_failures
  } elseif {$bare} {
    puts "clock_arrivals: FAIL clock $name corner $corner: $bare of [llength $nets] clock nets\
      have no wire capacitance ($parasitics)"
    incr wire_failures
  }
}
if {$wire_failures} {
  exit 1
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
