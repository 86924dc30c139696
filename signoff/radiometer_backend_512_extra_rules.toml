# Release 2.0's top with the kit's extra DRC rules, run with --only drc
include = "signoff/radiometer_backend_512.limits.toml"
design = "derivative/design.json"

# The top is a 12.4 mm2 die with four slices and 20 macros, so every tool's
# time-out is tripled.
patience = 3

[files]
synth = "build/radiometer_backend_512/synth.v"
def = "build/radiometer_backend_512/6_final.def"
gds = "build/radiometer_backend_512/6_final.gds"

[[mode]]
name = "func"
sdc = ["derivative/sdc/radiometer_backend_512_func.sdc"]

[[mode]]
name = "off"
sdc = ["derivative/sdc/radiometer_backend_512_off.sdc"]

[[mode]]
name = "shift"
sdc = ["derivative/sdc/radiometer_backend_512_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["derivative/sdc/radiometer_backend_512_capture.sdc"]

# Memories of the top and of every slice
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The derivative's hardened slice, as its own flow hands it over, and its whole run
[[macro]]
name = "radiometer_slice"
lef = "build/radiometer_slice_512/views/radiometer_slice.lef"
gds = "build/radiometer_slice_512/views/radiometer_slice.gds"
lib = { slow = "build/radiometer_slice_512/views/radiometer_slice_slow_1p08V_125C.lib", typical = "build/radiometer_slice_512/views/radiometer_slice_typ_1p20V_25C.lib", fast = "build/radiometer_slice_512/views/radiometer_slice_fast_1p32V_m40C.lib" }
report = "build/signoff/radiometer_slice_512/report.json"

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

# In test mode power_good also clears the clamp register. Its D is then the
# register's own output, so the release of the clear can neither open a
# clamp nor leave the register metastable.
[[crossing]]
scheme = "other"
from = ["power_good"]
to = ["u_power_sequencer.clamp_open*"]
modes = ["shift", "capture"]
reason = "asynchronous clear of the clamp register in test mode; the register holds its own output there, so the release changes nothing"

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
VDD = [["TopMetal2", 1069.84, 4.0], ["TopMetal2", 2141.68, 4.0], ["TopMetal2", 3213.52, 4.0],
       ["TopMetal2", 10.0, 2085.36], ["TopMetal2", 10.0, 2405.36], ["TopMetal2", 10.0, 2725.36]]
VDD_SW = [["TopMetal2", 1598.88, 10.0], ["TopMetal2", 2670.72, 10.0], ["TopMetal2", 3742.56, 10.0],
          ["TopMetal2", 10.0, 362.74], ["TopMetal2", 10.0, 1002.74], ["TopMetal2", 10.0, 1602.74]]
VSS = [["TopMetal2", 1634.88, 10.0], ["TopMetal2", 2706.72, 10.0], ["TopMetal2", 3778.56, 10.0],
       ["TopMetal2", 10.0, 462.74], ["TopMetal2", 10.0, 1422.74], ["TopMetal2", 10.0, 2385.36]]

[decks]
extra_rules = true

# The fault runs of the top bench. The bench holds twelve runs at most, so
# the fault runs come as a second bench of the same testbench top.
[[extra_bench]]
top = "radiometer_tb"
files = ["build/derivative/source/tb/radiometer_tb_pkg.sv", "build/derivative/source/tb/radiometer_tb.sv"]
plusargs = ["+test=fault_states +seed=13", "+test=fault_collection +seed=14", "+test=timeout +seed=15",
            "+test=fault_commands +seed=16 +reg_period_ns=41.3", "+test=fault_commands +seed=17",
            "+test=dump_reset +seed=18"]

# Port tests of the drain, the silence abort, commands with a power and a
# BIST bit, reg_rst_n during a waiting access and a request held through
# reg_rst_n, as a bench of their own
[[extra_bench]]
top = "hazard_tb"
files = ["build/derivative/source/tb/hazard_tb.sv"]
plusargs = ["+test=drain_pipeline +seed=1", "+test=silent_part0 +seed=2", "+test=power_bist_command +seed=3", "+test=port_reset +seed=4", "+test=port_reset_held +seed=5"]
