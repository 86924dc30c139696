# Radiometer back end top level with the kit's extra DRC rules
include = "signoff/radiometer_backend.limits.toml"
design = "design.json"

# The top is a 9.3 mm2 die with four slices and 20 macros, so every tool's
# time-out is tripled.
patience = 3

[files]
synth = "build/radiometer_backend/synth.v"
def = "build/radiometer_backend/6_final.def"
gds = "build/radiometer_backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/radiometer_backend_func.sdc"]

[[mode]]
name = "off"
sdc = ["flow/sdc/radiometer_backend_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/radiometer_backend_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/radiometer_backend_capture.sdc"]

# Memories of the top and of every slice
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The hardened slice, as its own flow hands it over
[[macro]]
name = "radiometer_slice"
lef = "build/radiometer_slice/views/radiometer_slice.lef"
gds = "build/radiometer_slice/views/radiometer_slice.gds"
lib = { slow = "build/radiometer_slice/views/radiometer_slice_slow_1p08V_125C.lib", typical = "build/radiometer_slice/views/radiometer_slice_typ_1p20V_25C.lib", fast = "build/radiometer_slice/views/radiometer_slice_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Each reset asserts at once and is released through two flops in its own
# domain. No register that the other domain or a table macro reads has an
# asynchronous reset (own check reset_domains), so an assertion can't split a
# transfer.
[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, where no register that the other domain or a table macro reads has a reset; release through the reset synchronizer of each domain"

# With the slices off, the clamps hold every isolation register's input at 0,
# so those registers take nothing but their reset, and the search reads them
# as stages of a reset synchronizer. The reset tree is the same as in func.
[[crossing]]
scheme = "other"
from = ["smp_rst_n", "reg_rst_n"]
modes = ["off"]
reason = "the same reset tree as in func, where it is checked; with the clamps closed the isolation registers only take their reset"

# The smp_clk reset also clears one of the register port's two acknowledge
# synchronizers, so that no acknowledge is taken once that reset has asserted.
# That synchronizer feeds the request level alone, whose fall is the one
# decision, so an assertion at any instant can't split the answer.
[[crossing]]
scheme = "other"
from = ["u_smp_reset.second_stage"]
to = ["u_register_port.u_acknowledge_sync.*"]
reason = "clears one acknowledge synchronizer, whose output feeds the request level alone, so an assertion at any instant decides one register; its input is low at every release"

# In test mode the synchronizers are bypassed and the tester drives the reset pins.
[[crossing]]
scheme = "other"
from = ["smp_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed from the pins in test mode"

[[crossing]]
scheme = "synchroniser"
from = ["power_good"]
reason = "the regulator's answer is an outside pin with no clock"

# Register port: request, acknowledge and the smp_clk side's busy level cross
# through two flops. The address, data and read data have no reset and are
# held while they cross, so neither reset can change them then.
[[crossing]]
scheme = "synchroniser"
from = ["*request_level", "*acknowledge_level", "*busy_level"]
reason = "four-phase handshake levels between reg_clk and smp_clk, and the smp_clk side's busy level"

[[crossing]]
scheme = "qualified"
from = ["*held_write", "*held_address*", "*held_write_data*", "*acknowledge_data*"]
reason = "registers without reset, loaded only while no handshake is under way and held while the request or acknowledge level is up; taken only after its synchronizer shows it"

# The workload's window covers the peak: full-scale noise on every slice,
# with a dump, an adaptation pass and the stream all running.
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The six TopMetal2 taps of each rail, three on the south edge and three on the west
[power.sources]
VDD = [["TopMetal2", 924.88, 4.0], ["TopMetal2", 1852.24, 4.0], ["TopMetal2", 2779.60, 4.0],
       ["TopMetal2", 10.0, 1779.18], ["TopMetal2", 10.0, 2059.18], ["TopMetal2", 10.0, 2339.18]]
VDD_SW = [["TopMetal2", 1381.92, 10.0], ["TopMetal2", 2309.28, 10.0], ["TopMetal2", 3236.64, 10.0],
          ["TopMetal2", 10.0, 282.74], ["TopMetal2", 10.0, 842.74], ["TopMetal2", 10.0, 1362.74]]
VSS = [["TopMetal2", 1417.92, 10.0], ["TopMetal2", 2345.28, 10.0], ["TopMetal2", 3272.64, 10.0],
       ["TopMetal2", 10.0, 422.74], ["TopMetal2", 10.0, 1262.74], ["TopMetal2", 10.0, 2079.18]]

[decks]
extra_rules = true

# Port tests of the drain, the silence abort, commands with a power and a
# BIST bit, reg_rst_n during a waiting access and a request held through
# reg_rst_n, as a bench of their own
[[extra_bench]]
top = "hazard_tb"
files = ["tb/hazard_tb.sv"]
plusargs = ["+test=drain_pipeline +seed=1", "+test=silent_part0 +seed=2", "+test=power_bist_command +seed=3", "+test=port_reset +seed=4", "+test=port_reset_held +seed=5"]
