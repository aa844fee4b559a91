# Signal routing up to TopMetal1 breaks the limit of Metal5, so the floorplan check must fail on it.
set routing_layers Metal2-TopMetal1
