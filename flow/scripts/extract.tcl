set stage_input $::env(EXTRACT_STAGE)
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] kit_rc.tcl]

# in a session of its own, since extraction drops the router's patches from the database
kit_extract $build/$stage_input
