# Radiometer slice partition, release 2.1: the low-power 512-channel derivative
include = "signoff/radiometer_slice_512_low_power.limits.toml"
design = "low_power/radiometer_slice_design.json"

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

# The slice's clock gates take their test enable from scan_en, and it has no
# reset synchronizer to bypass, so test_mode reaches no cell. The port stays
# for the chip's test interface, which drives it on every level.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no slice cell needs test mode; the port keeps the test interface of both levels alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Port budgets from the top's floorplan. The samples arrive 3.5 ns after the
# clock at the top's pins, plus its port buffer and the short wire north to
# ours. The dump bus passes a clamp and lands in a register of the top in the
# strip just north of the slice.
[[timing.port]]
name = ["sample_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["dump_*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.0]

# The other ports meet registers of the top anywhere in its west leg, and
# get half the clock's period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

