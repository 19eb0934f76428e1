# Parasitic extraction of a routed wenc

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count

# Read the routed database
# Extraction runs in a session of its own because it drops the router's patches from the
# database in memory, which must never be written back.
set extract_db [file normalize $::env(EXTRACT_DB)]
set spef_file [file normalize $::env(EXTRACT_SPEF)]
read_db $extract_db

# Extract with the kit's rules
# ASAP7 has one set of rules, so the same parasitics serve every corner.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
file delete $spef_file
write_spef $spef_file
if {![file exists $spef_file]} {
  error "extract: no parasitics were written for $extract_db"
}
puts "extract: wrote $spef_file from $extract_db"
