# Slice settings of the 125 MHz grade, read after the 1.0 slice's settings
#
# The grade keeps the 1.0 floorplan: the same netlist gives the same 421 rows,
# outline, macro strips and pins. Only the constraints differ, and the flow
# finds them by the stem that the Makefile passes.
