# Extract a routed database to SPEF in a session of its own
# OpenRCX rewrites the wires it extracts in a way that the detailed router then
# rejects (DRT-1010, non-orthogonal wire), so a session that routes again reads
# the SPEF instead of extracting its own database.
foreach name {MSC_EXTRACT_ODB MSC_EXTRACT_SPEF RCX_RULES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "extract: $name is not set"
  }
}
read_db $::env(MSC_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MSC_EXTRACT_SPEF)
puts "extract: [file tail $::env(MSC_EXTRACT_ODB)] written to [file tail $::env(MSC_EXTRACT_SPEF)]"
