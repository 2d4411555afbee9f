# Polaris-DAS block views

# Read the functional constraints without their driving cells
# The timing model counts a port's driving cell into every arc, and a later
# set_drive does not take it off again, so set_driving_cell is held off while
# the sign-off constraints are read. The chip drives the ports with its own cells.
set ::views_drives_held 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} { incr ::views_drives_held }
try {
  source [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] func.sdc]}]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
