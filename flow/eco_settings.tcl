# Metal-only changes

# A change routes on M2 to M5 and reaches the cells' M1 pins through V1, whose
# pads also land on M1, so its new wiring changes at most M1 to M5 and V1 to V4.
# M6 and M7 hold the power straps and the event stream's wires over the RAMs
# and get no new wire.
set eco_min_layer M2
set eco_max_layer M5
set eco_layers {M1 M2 M3 M4 M5 V1 V2 V3 V4}
