# Deliberate test bug: asks for four AO22 spares beside the east credit
# counter, where fewer groups lie within reach, so the change must stop.

set counter [eco_register {u_merge_unit.east_credits[0]}]
for {set count 0} {$count < 4} {incr count} {
  eco_spare ao22 [list [centre $counter]]
}
