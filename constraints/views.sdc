# Mapper slice, functional mode for the timing views (ps, fF)

# The timing model counts the clock port's driving cell into every arc, which
# the chip would then count a second time behind its own tree. The functional
# constraints are therefore read here with set_driving_cell skipped, so that
# the two files cannot drift apart. A grade's views file names its own
# functional constraints in ::views_functional_sdc before it sources this one.
if {![info exists ::views_functional_sdc]} {
  set ::views_functional_sdc [file join [file dirname [info script]] func.sdc]
}
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
set failed [catch {source $::views_functional_sdc} message]
unset ::views_functional_sdc
rename set_driving_cell {}
rename functional_driving_cell set_driving_cell
if {$failed} {
  error $message
}
