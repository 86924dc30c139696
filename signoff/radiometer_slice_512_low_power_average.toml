# Release 2.1's slice over one whole integration, run with --only power.
# It includes release 2.0's limits, which are release 2.1's but for the
# power window that release 2.1's limits lock.
# A measurement of average power, not a sign-off figure: the signed-off
# power and the static drop stay at the peak window of the slice's own
# configuration.
include = "signoff/radiometer_slice_512.limits.toml"
design = "low_power/radiometer_slice_design.json"

[vars]
start = "window_start_ns"

[files]
synth = "build/radiometer_slice_512_low_power/synth.v"
def = "build/radiometer_slice_512_low_power/6_final.def"
gds = "build/radiometer_slice_512_low_power/6_final.gds"

[[mode]]
name = "func"
sdc = ["derivative/sdc/radiometer_slice_512_func.sdc"]

[[mode]]
name = "shift"
sdc = ["derivative/sdc/radiometer_slice_512_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["derivative/sdc/radiometer_slice_512_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no slice cell needs test mode; the port keeps the test interface of both levels alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[timing.port]]
name = ["sample_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["dump_*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# One integration of the workload run is four pairs of sweeps of 1,024
# beats (8,904 ns a pair), from the peak window's dump pair to 125,283.2 ns.
# With -D start=window_end_ns the window holds only the three pairs without
# a dump.
[power]
workload = "test=workload,seed=9"
from_ns = "$start"
to_ns = 125283.2
