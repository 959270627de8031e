# Setup repair of the failing paths (laypnr)

# Repair the paths that miss the margin, and only those
# Without -few_cells the repair sizes every cell together once any end
# misses, and a miss of 12 ps at the clock tree stage resized 7,146 cells,
# 5,949 of them up, for about 10,000 um2.
repair_timing -setup -setup_margin $setup_margin -few_cells
