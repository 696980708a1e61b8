# Options that only the layout tool of record takes, kept here so that the
# layout scripts hold OpenROAD's commands alone. Another tool gets an empty
# list from each proc.

# bounds of the tree builder's skew and slew, in ps
proc tree_bound_options {max_skew max_slew} {
  list -max_skew $max_skew -max_slew $max_slew
}
