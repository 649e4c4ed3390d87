# Hand-off constraints of one mode

foreach name {MSC_VIEW_ODB MSC_VIEW_DIR MSC_VIEW_MODE MSC_VIEW_REVISION PDK_ROOT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views_sdc: $name is not set"
  }
}
set mode $::env(MSC_VIEW_MODE)
set views $::env(MSC_VIEW_DIR)
set odb $::env(MSC_VIEW_ODB)
set constraints constraints/melitaea_msc_$mode.sdc
set target $views/melitaea_msc_$mode.sdc
set corners {slow typ fast}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Load the three corners at once
# With every corner loaded, at_mean_arrival picks the pin nearest the mean at all of them.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
}

# Read the routed block and the views' own parasitics
read_db $odb
foreach corner $corners {
  set spef $views/melitaea_msc_$corner.spef
  if { ![file exists $spef] } {
    error "views_sdc: $spef is missing, run flow/views_extract.tcl first"
  }
  read_spef -corner $corner $spef
}

# Read the constraints as the sign-off does
# The flow's MSC_TEST_FREE would leave the test controls free, so it is cleared here.
unset -nocomplain ::env(MSC_TEST_FREE)
set ::clock_tree_built 1
read_sdc $constraints
puts "views_sdc: $constraints read on [file normalize $odb] at [join $corners {, }]"

# Collect the reference pin of each clock
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  if { ![regexp {^([^,]+),(.+)$} $key -> clock name] } {
    error "views_sdc: unexpected reference entry $key"
  }
  if { [dict exists $references $clock] } {
    error "views_sdc: $clock has two reference pins, [dict get $references $clock name] and $name"
  }
  dict set references $clock name $name
  dict set references $clock pin $::clock_arrival::chosen($key)
}

# Measure each reference pin against the mean arrival at every corner
dict for {clock reference} $references {
  lassign [::clock_arrival::measure $clock] - - means
  set rising [::clock_arrival::at_vertex [lindex [[dict get $reference pin] vertices] 0] rise 1]
  set offsets {}
  foreach corner $corners {
    if { ![dict exists $means $corner] || ![dict exists $rising $clock $corner] } {
      error "views_sdc: no $clock arrival at $corner"
    }
    lappend offsets [format %+.1f [expr { ([dict get $rising $clock $corner] - [dict get $means $corner]) * 1e12 }]]
  }
  dict set references $clock offsets $offsets

  # Check that the name finds exactly this pin
  set found [get_pins -quiet [dict get $reference name]]
  if { [llength $found] != 1 || [get_full_name $found] != [dict get $reference name] } {
    error "views_sdc: reference pin [dict get $reference name] of $clock finds [llength $found] pins"
  }
  puts "views_sdc: $clock reference [dict get $reference name], [join $offsets { }] ps from the mean at [join $corners {, }]"
}

# Name the database in every budget comment
set digest [lindex [exec md5sum $odb] 0]
set database [file normalize $odb]
regexp {/(results/.*)$} $database -> database
set origin "$::env(MSC_VIEW_REVISION) $database (MD5 $digest)"

# Rewrite the constraints text
set file [open $constraints r]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set output {}
set arrivals {}
set test_free_body 0
set last_clock -1
set previous_clock ""
foreach line $lines {

  # Keep the MSC_TEST_FREE body, as the sign-off reads it, and drop the flow's comment on it
  if { $test_free_body } {
    if { [string trimright $line] == "$indent\}" } {
      set test_free_body 0
    } elseif { [regexp {^\s*\}\s*else} $line] } {
      error "views_sdc: the MSC_TEST_FREE branch of $constraints has an else"
    } else {
      lappend output [regsub {^  } $line ""]
    }
    continue
  }
  if { [regexp {^(\s*)if \{!\[info exists ::env\(MSC_TEST_FREE\)\]\} \{\s*$} $line -> indent] } {
    set start [llength $output]
    while { $start > 0 && [string match "#*" [lindex $output $start-1]] } {
      incr start -1
    }
    set first [lsearch -glob [lrange $output $start end] "*MSC_TEST_FREE*"]
    if { $first >= 0 } {
      set output [lrange $output 0 [expr { $start + $first - 1 }]]
    }
    set test_free_body 1
    continue
  }

  # Drop the helper and keep the clock of each arrival variable
  if { [regexp {^\s*source\s} $line] } {
    lappend output "# Each budget below refers to the register clock pin nearest that mean."
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock] } {
    if { ![dict exists $references $clock] } {
      error "views_sdc: no reference pin was chosen for $clock"
    }
    dict set arrivals $variable $clock
    continue
  }

  # Write each arrival as literal words, with its origin above the first use
  set clock ""
  dict for {variable candidate} $arrivals {
    set words "-clock $candidate -reference_pin \[get_pins {[dict get $references $candidate name]}\]"
    if { [string first "{*}\$$variable " $line] >= 0 } {
      set line [string map [list "{*}\$$variable " "$words "] $line]
      set clock $candidate
    }
  }
  if { $clock != "" && $clock != $previous_clock } {
    set offsets [dict get $references $clock offsets]
    lappend output "# $clock reference pin nearest the mean $clock arrival at slow, typ and fast ([join $offsets {, }] ps from it)"
    lappend output "# on $origin"
  }
  set previous_clock $clock

  lappend output $line
  if { [regexp {^\s*create_clock\s} $line] } {
    set last_clock [expr { [llength $output] - 1 }]
  }
}
if { $test_free_body } {
  error "views_sdc: the MSC_TEST_FREE branch of $constraints does not end"
}
if { $last_clock < 0 } {
  error "views_sdc: $constraints creates no clock"
}

# Propagate the clocks after the last create_clock
set output [linsert $output [expr { $last_clock + 1 }] "" "# The clock trees are built, so the clocks are propagated" "set_propagated_clock \[all_clocks\]"]

# Put the writer under the title
set output [linsert $output 1 "# Written by flow/views_sdc.tcl from $constraints"]

# Refuse anything a plain timer cannot read
set text "[join $output \n]\n"
foreach word [list source ::env at_mean_arrival mean_clock_arrival "\{*\}\$"] {
  if { [string first $word $text] >= 0 } {
    error "views_sdc: $word is left in the $mode constraints"
  }
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "views_sdc: $target, [dict size $arrivals] arrivals resolved to [join [dict keys $references] { and }]"
