# Sign-off of the base revision of tse
include = "signoff/tse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# TSF count and reset state into the core
[[crossing]]
scheme = "synchroniser"
from = ["steer.tsf.tsf_gray", "steer.tsf.tsf_reset_state"]
reason = "the TSF count crosses in Gray code, and the TSF reset state on a synchronizer of its own"

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "tsf_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers"

# In shift mode the resets are held released and the synchronizers are bypassed by test_mode
[[crossing]]
scheme = "other"
from = ["rst_n", "tsf_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and shift holds both resets released"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; in the RTL scan_out is tied low"
