# Mapper slice, 1 GHz grade, scan shift (ps, fF): the same as the 900 MHz
# grade, whose shift clock and port delays do not follow the functional clock
source [file join [file dirname [info script]] .. shift.sdc]
