# Placement estimate of long nets

foreach name {MSC_RC_ODB MSC_RC_NETS MSC_RC_OUT MSC_RC_FITTED} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "rc_estimate: $name is not set"
  }
}

# Load the typical corner, as the extraction it is compared with
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(MSC_RC_ODB)

proc wire_caps { } {
  estimate_parasitics -placement
  set caps {}
  foreach name $::nets {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set report [sta::redirect_string_end]
    if { ![regexp {Wire capacitance: ([0-9.e+-]+)} $report -> cap] } {
      error "rc_estimate: no wire capacitance for $name"
    }
    lappend caps $cap
  }
  return $caps
}

set handle [open $::env(MSC_RC_NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle
puts "rc_estimate: [llength $nets] nets"

# Estimate with the platform's wire RC, then with the fitted one
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set platform [wire_caps]
# The fitted wire RC is taken without its detour factor, which this run measures
source $::env(MSC_RC_FITTED)
lassign $::msc_wire_rc(signal) r c
set_wire_rc -signal -resistance $r -capacitance $c
set fitted [wire_caps]

set handle [open $::env(MSC_RC_OUT) w]
foreach name $nets c0 $platform c1 $fitted {
  puts $handle "$name $c0 $c1"
}
close $handle
puts "rc_estimate: wrote $::env(MSC_RC_OUT)"
