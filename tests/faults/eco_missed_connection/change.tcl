# Deliberate test bug: the strand_sense change without its last connection,
# so the inverter drives nothing and the netlist keeps the released function.

set source [eco_register {u_chainer.score_item[27]}]
set target [eco_register u_chainer.best_strand]
set strand [eco_net_of $source QN]

# the gate that drives the best-strand register and reads the strand bit
set gate [[[eco_net_of $target D] getFirstOutput] getInst]
set loads {}
foreach iterm [$strand getITerms] {
  if {[$iterm getInst] eq $gate} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  fail "[$gate getName] reads the strand bit on [llength $loads] pins"
}
set load [lindex $loads 0]

# spare inverter within reach of the strand bit's register and the gate
set inverter [eco_spare inv [list [centre $source] [centre $gate]]]
set inverted [eco_new_net eco_strand_sense_inverted]
eco_connect [eco_untie $inverter A] $strand
eco_connect [eco_pin $inverter Y] $inverted
