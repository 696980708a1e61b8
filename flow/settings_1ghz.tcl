# Layout settings of the 1 GHz grade, read after flow/settings.tcl when the
# make variable GRADE is 1ghz. Only what differs from the 900 MHz grade
# stands here.

set limits_file signoff/mapper_slice_1ghz.limits.toml

# The grade keeps the 900 MHz outline, which the chip's floorplan and
# channels are built for, whatever area synthesis at 1 GHz gives.
set die_size {141.120 211.680}
