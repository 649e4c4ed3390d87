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

# Give every cut layer its resistance
# The platform's technology LEF leaves Via3 without one, which the sign-off's
# extraction sets like the other cuts.
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MSC_EXTRACT_SPEF)
puts "extract: [file tail $::env(MSC_EXTRACT_ODB)] written to [file tail $::env(MSC_EXTRACT_SPEF)]"
