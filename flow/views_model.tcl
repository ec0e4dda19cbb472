source [file dirname [info script]]/views_load.tcl

# The crossing bounds end inside the block and stay out of the model.
write_timing_model -library_name ranging_modem_$corner -cell_name ranging_modem $::env(OUT)
