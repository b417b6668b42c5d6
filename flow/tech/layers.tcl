# Signals route on M2 to M7 and reach M1 only at cell pins, clocks keep to
# M4 to M7, and M8 and M9 carry the supply grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
