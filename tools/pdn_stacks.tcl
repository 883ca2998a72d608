# M6-to-M9 via stacks of the core grid, one column with M7 kept at its
# minimum width, so that each landing fits between two reserved M7 tracks.
# -min_width_layers is the router's own option.
add_pdn_connect -grid core -layers {M6 M9} -max_columns 1 -min_width_layers M7 -cut_pitch {0.34 0.08}
