# Metal-only changes

# A change routes on M2 to M5 and reaches the cells' M1 pins through V1, so it
# changes the masks M2 to M5 and V1 to V4. M1 holds the cells' pins and rails,
# and M6 and M7 hold the power straps and the event stream's wires over the
# RAMs, so those and V5 and V6 stay as they are.
set eco_min_layer M2
set eco_max_layer M5
set eco_layers {M2 M3 M4 M5 V1 V2 V3 V4}
set eco_frozen_layers {M1 M6 M7 V5 V6}
