# One register stage on the enable bit from the configuration decoder to the
# seed packer, built from a spare scan flop and a spare NOR2. The flop has no
# reset and only a QN output, so it stores enable AND reset_n from the two
# inverted signals, and its QN then carries the staged bit in the polarity that
# the decoder's own QN gave the packer.

set decoder [eco_register u_config_decoder.enable]
set packer [eco_register u_seed_packer.read_enabled]
set reset [eco_register reset_n]
set enable_inverted [eco_net_of $decoder QN]

# the packer's gate that reads the enable bit
set gate [[[eco_net_of $packer D] getFirstOutput] getInst]
set loads {}
foreach iterm [$enable_inverted getITerms] {
  if {[$iterm getInst] eq $gate} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  fail "[$gate getName] reads the enable bit on [llength $loads] pins"
}
set load [lindex $loads 0]

# spares within reach of the decoder's register and the packer's gate
set ends [list [centre $decoder] [centre $gate]]
set flop [eco_spare sdfh $ends]
set nor [eco_spare nor2 [list [centre $decoder] [centre $flop]]]

# data: NOR of the inverted enable bit and the inverted reset
set reset_inverted [eco_nearest_net [eco_tree_nets [eco_net_of $reset QN] 0] [centre $nor]]
set data [eco_new_net eco_enable_stage_data]
set staged [eco_new_net eco_enable_stage_inverted]
eco_connect [eco_untie $nor A] $enable_inverted
eco_connect [eco_untie $nor B] $reset_inverted
eco_connect [eco_pin $nor Y] $data
eco_connect [eco_untie $flop D] $data
eco_connect [eco_pin $flop QN] $staged
eco_connect $load $staged

# scan: scan_en at the flop, and the flop put in front of the nearest flop of
# a shortest chain, so that the chains stay within one flop of each other
set scan_enable [eco_nearest_net [eco_tree_nets [[$block findBTerm scan_en] getNet] 0] [centre $flop]]
eco_connect [eco_untie $flop SE] $scan_enable
set chains [eco_chains]
set shortest [tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]]
set next ""
set next_far inf
foreach chain $chains {
  if {[llength $chain] != $shortest} continue
  foreach inst $chain {
    set far [distance [centre $inst] [centre $flop]]
    if {$far < $next_far} {
      set next $inst
      set next_far $far
    }
  }
}
puts "scan: [$flop getName] goes in front of [$next getName], [micron $next_far] um away, in a chain of $shortest flops"
set scan_input [eco_pin $next SI]
set previous [$scan_input getNet]
eco_connect [eco_untie $flop SI] $previous
eco_connect $scan_input $staged
eco_stands_for $flop enable_stage
