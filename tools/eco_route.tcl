# Router options of the ECO's scratch route

# Route without timing, since the scratch session reads no Liberty, and cure antennas with metal
# alone: the default cure may add cells, and a metal-only ECO adds none.
set ::eco_route_options {-no_timing -bridge_antennas}
