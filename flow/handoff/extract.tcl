# Parasitics of a routed level

read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_SPEF)] written from [file tail $::env(EXTRACT_ODB)]"
