# Mapper slice, functional mode for the timing views (ps, fF)

# The timing model counts the clock port's driving cell into every arc, which
# the chip would then count a second time behind its own tree. The functional
# constraints are therefore read here with set_driving_cell skipped, so that
# the two files cannot drift apart.
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
set failed [catch {source [file join [file dirname [info script]] func.sdc]} message]
rename set_driving_cell {}
rename functional_driving_cell set_driving_cell
if {$failed} {
  error $message
}
