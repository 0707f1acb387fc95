include = "signoff/corr.limits.toml"
design = "designs/corr.json"

[files]
synth = "build/corr/synth.v"
def = "build/corr/final.def"
gds = "build/corr/final.gds"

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
