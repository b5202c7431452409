# partition outputs
# In the third top layout the paths from partition outputs into top registers
# came out of routing up to 25 ps short of hold at every corner, and the
# partitions' clock pins arrived about 20 ps earlier than in the placement
# estimate. Repair therefore takes the partitions' own delays 10% early,
# about 26 ps on their clock-to-output arcs. The constraints that each stage
# writes drop this derate, so each repair sets it again.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */ogm_slice]
