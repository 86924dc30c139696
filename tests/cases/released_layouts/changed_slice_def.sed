# One digest of the 1.0 slice changed: the comparison must name that file
1s/^ca8b/0a8b/
