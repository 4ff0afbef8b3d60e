# ==========================================================================
# views.tcl : sign-off and hand-off views of the routed partition
# ==========================================================================

set view_folder views
source [file join [file dirname [info script]] abstract.tcl]
