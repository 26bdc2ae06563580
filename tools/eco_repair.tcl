# Setup repair of the ECO's new logic on placement estimates. -remap lets the repair rebuild the copied cones,
# which synthesis mapped for its own wire estimate. Without it the room check missed by 0.34 ns after routing.
repair_timing -setup -setup_margin $eco_place_setup_margin -remap
