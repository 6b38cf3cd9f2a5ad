source [file join [file dirname [info script]] view_session.tcl]

set view_file [file join $::env(VIEW_DIR) bergamot_rdo_$::env(VIEW_CORNER).lib]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name bergamot_rdo_$::env(VIEW_CORNER) -cell_name bergamot_rdo $view_file
puts "write_view: wrote $view_file"
