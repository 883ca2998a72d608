# Placement padding of the solver's own logic, run before global placement (PRE_GLOBAL_PLACE_TCL)

# The solver's logic between the syndrome memories and the lanes (bank select, read columns, control) is dense, and
# its repair buffers pack it further. On the grade and the compact derivative one M4 cell of the global route's
# grid there stayed one track over capacity after repair (at 103% and 107%). A free site beside each of its cells
# spreads it, as the root search's padding does in the lanes.
set solver_cells [lmap inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_solver.* $name] || [string match u_solver.g_lane* $name]} continue
  $inst getName
}]
set_placement_padding -instances [get_cells $solver_cells] -right 1
puts "solver padding: [llength $solver_cells] cells padded by one site"
