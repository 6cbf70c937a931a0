# SLVT recovery after the tree

# Swap SLVT cells back to slower flavours wherever the slack allows, so
# that SLVT stays under a quarter of the cells.
repair_timing -recover_power 100 -setup_margin 10 -verbose
detailed_placement
