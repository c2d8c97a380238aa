# Camera partition settings from the clock tree to the final layout

# Aim hold 0.05 ns high on the routed design. The repair reads the fast corner with the slow
# corner's wires, but on the partition that reading came within 3 ps of the final stage's own
# fast-corner extraction (0.133 and 0.130 ns), and a margin of 0.1 ns added over 360 hold
# buffers, which took the routed partition over its 62% of rows.
set ECO_HOLD_MARGIN 0.05
