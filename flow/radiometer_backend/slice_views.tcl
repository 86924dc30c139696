# Timing views of the slice partition, read by every stage after the libraries
# Until they exist the top is timed without arcs into the slices.

foreach {corner view} $slice_libs {
  if {[file exists $slice_dir/$view]} {
    read_liberty -corner $corner $slice_dir/$view
  } else {
    puts "NOTE: no $corner timing view of the slice in $slice_dir, paths into the slices are not timed"
  }
}

# TopMetal1 carries signals at the top; its resistance and capacitance per um
# come from the technology LEF (0.021 ohm a square on 1.64 um, plate and edge
# capacitance), which the platform's table leaves out.
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.94E-04
