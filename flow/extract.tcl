# Extraction of a routed database

read_db $::env(INPUT_DB)
set_thread_count $::env(THREADS)

# Rename nets apart from instances, as the ECO does on the same database
source [file join [file dirname [info script]] names.tcl]
rename_nets_apart [ord::get_db_block]

# Extract in a session of its own, which writes no database. Extraction rewrites the wires and
# drops the router's patches, so a database written after it is no longer the routed one.
set start [clock seconds]
file delete $::env(OUTPUT_SPEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
if {![file exists $::env(OUTPUT_SPEF)]} {
  error "extraction wrote no parasitics for $::env(INPUT_DB)"
}
source [file join [file dirname [info script]] corner_rc.tcl]
write_corner_spefs $::env(OUTPUT_SPEF)
puts "Extracted $::env(INPUT_DB) into $::env(OUTPUT_SPEF): [expr {[clock seconds] - $start}] s"
