# Fulton-EQ sign-off

include = "signoff/fulton_eq.limits.toml"
design = "design.json"

[files]
synth = "build/syn/fulton_eq.v"
def = "build/flow/results/asap7/fulton_eq/base/6_final.def"
gds = "build/flow/results/asap7/fulton_eq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fulton_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulton_eq_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "outside pins, asserted asynchronously and released through a reset_sync in each domain"

# Configuration and seed transfers from the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.transfer_request$*"]
reason = "four-phase request of a configuration or seed transfer, held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer_data*"]
reason = "transfer word, written only while no request is up and held until the acknowledge returns, sampled on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.transfer_acknowledge$*"]
reason = "acknowledge of the four-phase transfer"

# Status levels from the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_configured$*", "u_apb_regs.idle_level$*"]
reason = "STATUS levels that software polls, each a single register bit"

# APB reset seen by the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage2_n*"]
reason = "the APB side's synchronized reset, taken into the core as a level that disables it at once"

# Error events from the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.error_request$*", "u_apb_regs.error_acknowledge$*"]
reason = "four-phase request and acknowledge of a batch of error events"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.error_data*"]
reason = "error batch, loaded at the request's launch and held until the acknowledge returns, taken on the synchronized request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and their ports are tied off in the RTL until then"

# Outline at RTL freeze (commit 9ddeb45), within 0.5%
[[goal]]
figure = "die_width_um"
min = 369.72
max = 373.43
[[goal]]
figure = "die_height_um"
min = 284.77
max = 287.63
[[goal]]
figure = "core_width_um"
min = 367.57
max = 371.26
[[goal]]
figure = "core_height_um"
min = 282.62
max = 285.46
