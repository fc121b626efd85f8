source flow/config.tcl

# one corner a session, with the kit's extraction rules for its rc
set corner $::env(CORNER)
set rc [dict get {slow max typical nom fast min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

read_db $::env(FINAL_DB)
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
