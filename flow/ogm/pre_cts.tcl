# The tree is routed on M4 and M5, whose resistance per micron is about 19
# ohm against the platform's estimate of 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# The tree builder cloned the core controller's mode mux four times, as it
# clones clock gates. Its select net then ran to the four clones with 2.6 ns
# of slew, and the clones' names broke the SPEF's hierarchy. The muxes are
# kept whole while the tree is built.
set_dont_touch [get_cells {*u_mode_select?u_select *u_shift_select?u_select}]
