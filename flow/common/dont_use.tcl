# Barred cells

# Bar them before the floorplan's first repair, which the flow runs without the list
set_dont_use $::env(DONT_USE_CELLS)
