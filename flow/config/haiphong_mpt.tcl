# Release 1.x outline

# Fixed at RTL freeze from 53% starting utilization at 2:1 (specification,
# Floorplan)
set die_width 304.56
set die_height 153.36
