# Parasitics of a routed database

source flow/libraries.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set source $::env(EXTRACT_SOURCE)
read_db $flow_out/$source.odb

# Extract at the slow and fast corners, and write no database
# Extraction rewrites every routed wire in the database, in a form that the router misreads, so this
# session only writes the parasitics and the ECO reads them with untouched wires.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {rule corner} {max ss_100C_1v60 min ff_n40C_1v95} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rule.calibre
  write_spef $flow_out/${source}_$corner.spef
}
