# setup repair at placement, so that the placed design is judged as repaired
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -verbose
