include = "signoff/corr24.limits.toml"
design = "designs/corr24.json"

[files]
synth = "build/24/corr/synth.v"
def = "build/24/corr/final.def"
gds = "build/24/corr/final.gds"

# the pads and memories of the chip, which the top's bench holds around corr
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_shift.sdc"]

# asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the top's reset synchronizers, so rst_n follows the chip's pin, which the tester changes only while the clock is stopped"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_out is tied low in the RTL"

# budgets at the pins, against the mean clock arrival at corr's registers, derived in corr_func.sdc
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["slot_*", "st_*", "rhcp_*", "lhcp_*", "sum_*", "nxt_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 20.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

# scan data from the top's lockup latches, after the falling clock edge
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["scan_en", "slot_*", "st_*", "rhcp_*", "lhcp_*", "sum_*", "nxt_*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 20.0

# test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the band has no clock gate, clock mux or reset bypass, so nothing in it depends on test mode; the port stays so that the band's test interface matches the top's and a later gate can use it without a change of the abstract"
