# Release 2.0's slice with sample_data[0] moved one track east
/PIN sample_data\[0\]$/,/END sample_data\[0\]/s/RECT  344.54 0 344.74 0.72/RECT  345.02 0 345.22 0.72/
