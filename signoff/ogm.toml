include = ["signoff/ogm.limits.toml", "signoff/ogm.sources.toml"]
design = "designs/ogm.json"
patience = 4

[vars]
slice_views = "build/ogm_slice/views"
# The views with the partition's OCV derate and its input setup tabled by the
# edge at the pin. The placed partition's views, which the early checks read,
# have none, and their runs set this empty.
slice_view_suffix = "_ocv"

# the scan clock controllers' capture enables are clocked by scan_clk in
# every mode, so func times them too
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ogm_slice"
lef = "$slice_views/ogm_slice.lef"
gds = "build/ogm_slice/results/asap7/ogm_slice/base/6_final.gds"
lib = { slow = "$slice_views/ogm_slice_slow$slice_view_suffix.lib", typical = "$slice_views/ogm_slice_typical$slice_view_suffix.lib", fast = "$slice_views/ogm_slice_fast$slice_view_suffix.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/ogm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ogm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, through the partitions' chain inputs, which the RTL ties low; functional mode holds the test inputs low"

[files]
synth = "build/ogm/results/asap7/ogm/base/1_2_yosys.v"
odb = "build/ogm/results/asap7/ogm/eco/6_final.odb"
gds = "build/ogm/results/asap7/ogm/eco/6_final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each chain segment, where the chain passes to a register clocked from another branch of the tree or into a partition"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register field lies in bits 15:0 of the register map, so a write ignores bits 31:16 of the 32-bit port"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.access_request", "u_regs.access_ack"]
reason = "the four-phase request enters clk, and the acknowledge reg_clk, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.access_address", "u_reg_cdc.access_wdata", "u_reg_cdc.access_write", "u_regs.access_rdata"]
reason = "request fields and read data are held still by the handshake while the synchronized request or acknowledge samples them"

# resets
[[crossing]]
scheme = "reset"
from = ["u_test.clk_reset_n"]
to = ["u_test.u_register_reset_sync.first_stage"]
reason = "the core reset, registered on clk, enters the register-side scan clock controller through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_cdc.port_reset_n"]
reason = "the register port reset enters clk through the handshake reset synchronizer"

# scan clock controllers
[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_core_occ.capture_start", "u_test.u_register_occ.capture_start"]
reason = "a capture window starts on scan_clk and enters each controller's functional clock through the first two bits of its pulse shift register"

[[crossing]]
scheme = "static"
from = ["u_test.u_core_occ.u_capture_enable", "u_test.u_register_occ.u_capture_enable", "test_atspeed"]
reason = "the capture enables are loaded while shifting and test_atspeed is set before a test, and both hold through every capture window, while the pulse shift register keeps each pulse gate closed outside one"
