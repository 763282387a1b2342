# Compact derivative outline

# Fixed at the derivative's netlist freeze, at depth 6, from 53% starting
# utilization. The SRAM row keeps the release width, so only the height
# shrinks. It moves in steps of 2.16 um, eight rows, because the SRAM row
# stands flush with the core's top and its pins must stay on the M4 tracks.
# The synthesized cells (5,976.9 um2) and the SRAMs then fill 53.3% of the
# 300.24 x 142.56 um core.
set die_width 304.56
set die_height 146.88
