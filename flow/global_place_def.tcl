# After global placement: the cells where global placement put them, before repair and legalization, as
# 3_global_place.def, for the review of the floorplan's regions (scripts/region_density.py). Changes nothing.
write_def $::results_dir/3_global_place.def
