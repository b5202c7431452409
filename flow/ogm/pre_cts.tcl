# The tree is routed on M4 and M5, whose resistance per micron is about 19
# ohm against the platform's estimate of 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

