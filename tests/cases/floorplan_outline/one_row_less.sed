# The first placement row removed from the reference layout
0,/^ROW /{/^ROW /d}
