# Mapper slice, 1 GHz grade, functional mode for the timing views (ps, fF):
# the grade's functional constraints, read as the 900 MHz views read theirs
set ::views_functional_sdc [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] .. views.sdc]
