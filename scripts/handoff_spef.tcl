# Hand-off parasitics

set database $::env(HANDOFF_DB)
set rules $::env(HANDOFF_RULES)
set spef $::env(HANDOFF_SPEF)

# Extract the routed wires
read_db $database
puts "handoff: extracting $database with $rules"
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "handoff: wrote $spef"
