# Spares used by released metal-only changes of the 900 MHz grade, in release order:
# spare cell, change, release. Trial and planted changes never enter it.
