# Bad input for the macro diode check: the routed database with the diode
# of one macro input pin's net removed, written to MSC_FAULT_ODB

read_db $::env(MSC_DIODE_ODB)
source flow/macro_diodes.tcl
foreach site [msc_diode_sites] {
  lassign $site kind net x y iterm
  if { $kind != "macro_input" } {
    continue
  }
  set removed 0
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
      puts "diode-fault: removing [$inst getName] from net [$net getName] of\
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if { $removed > 0 } {
    write_db $::env(MSC_FAULT_ODB)
    exit 0
  }
}
puts "diode-fault: no macro input pin with a diode found"
exit 1
