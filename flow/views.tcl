source flow/config.tcl
source flow/corners.tcl

# one corner a session, or the fast view would get the slow clock-to-output
set corner $::env(CORNER)
read_corners [list $corner]
read_db $::env(FINAL_DB)

# the sdc's driving cell on the clock ports would enter every arc of the model, so the
# model is written from a run-time copy without it
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef -corner $corner $::env(SPEF)
write_timing_model -scene $corner -library_name prml_$corner -cell_name prml $::env(LIBERTY)
