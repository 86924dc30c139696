# Top settings of the 125 MHz grade, read after the 1.0 top's settings
#
# The grade keeps the outline, pins, pin order, notch and TopMetal2 taps of
# release 1.1 and takes the grade's slice views.

# Power grid
# The south buses of slices 1 to 3 are two straps each, 18.12 um wide and
# 6 um apart, where one 42.24 um bus would need slits.
set south_bus_straps 2
