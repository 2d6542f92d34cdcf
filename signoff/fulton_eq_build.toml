# Fulton-EQ sign-off: what both speed grades judge
# One build serves both grades: one netlist, one DEF, one GDS and one set of views. Each grade's
# configuration includes this file beside its locked limits, and names its design file, its functional
# constraints and its goals.

[files]
synth = "build/syn/fulton_eq.v"
def = "build/flow/results/asap7/fulton_eq/base/6_final.def"
gds = "build/flow/results/asap7/fulton_eq/base/6_final.gds"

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

# Faults of the project's own checks
# Each script damages one built file in the copy and writes it after the stamp that make compares it
# with, so no stage runs again. The copy needs the stage databases too, since the stamps hash them.

# Floorplan and scan check on the placed DEF
[[fault]]
name = "seed_macro_r180"
build = "python3 tests/faults/macro_turned.py"
command = "make check"
says = "u_idft.u_twiddle.u_seed.u_macro R180"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.def"]

[[fault]]
name = "llr_valid_on_west_edge"
build = "python3 tests/faults/pin_moved.py"
command = "make check"
says = "llr_valid (not on the south edge)"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.def"]

[[fault]]
name = "row_through_notch"
build = "python3 tests/faults/row_in_notch.py"
command = "make check"
says = "1 rows and 0 cells reach into the notch"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.def"]

[[fault]]
name = "cell_in_notch"
build = "python3 tests/faults/cell_in_notch.py"
command = "make check"
says = "0 rows and 1 cells reach into the notch"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.def"]

# Register fanout of the placed design, and SLVT share of the final routed netlist
[[fault]]
name = "register_30_sinks"
build = "python3 tests/faults/register_fanout.py"
command = "make check-fanout"
says = "value_1[*][*][*][*]$_DFF_P_, up to 30 sinks"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.def"]

[[fault]]
name = "slvt_share_40"
build = "python3 tests/faults/slvt_swap.py"
command = "make check-vt"
says = "check slvt_share   FAIL"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.odb",
  "build/flow/results/asap7/fulton_eq/base/4_cts.odb", "build/flow/results/asap7/fulton_eq/base/5_route.odb",
  "build/flow/results/asap7/fulton_eq/base/6_final.def"]

# Clock tree of the routed design
[[fault]]
name = "slow_sram_clock_branch"
build = "python3 tests/faults/slow_sram_branch.py"
command = "make check-clock-skew"
says = "FAIL skew"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.odb",
  "build/flow/results/asap7/fulton_eq/base/4_cts.odb", "build/flow/results/asap7/fulton_eq/base/5_route.odb",
  "build/flow/results/asap7/fulton_eq/base/6_final.def", "build/flow/results/asap7/fulton_eq/base/6_final.spef"]

# Equalizer latency in the MAC unit bench
[[fault]]
name = "mac_latency_17"
patch = "tests/faults/mac_latency_17.patch"
command = "make check-latency"
says = "latency 17 is over 16 cycles"

[[fault]]
name = "mac_latency_16"
patch = "tests/faults/mac_latency_16.patch"
command = "make check-latency"
says = "latency from 16 to 16 cycles is not the released 15"

# Scan shift through the routed netlist
[[fault]]
name = "scan_link_skips_flop"
build = "python3 tests/faults/scan_link_skipped.py"
command = "make scan-sim"
says = "output follows a length of"
needs = ["build/flow/results/asap7/fulton_eq/base/6_final.v"]

# Four-state outputs after reset
[[fault]]
name = "llr_last_without_reset"
patch = "tests/faults/llr_last_no_reset.patch"
command = "make xcheck"
says = "llr_last x"

# Equivalence of the routed netlist
# The rule prints the exit code: 1 is a difference found, where 2 would be no answer.
[[fault]]
name = "changed_gate"
build = "python3 tests/faults/gate_changed.py"
command = "make equivalence-final"
says = "final: exit 1 after"
needs = ["build/syn/fulton_eq.v", "build/syn/stages/*", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.odb",
  "build/flow/results/asap7/fulton_eq/base/4_cts.odb", "build/flow/results/asap7/fulton_eq/base/5_route.odb",
  "build/flow/results/asap7/fulton_eq/base/6_final.v"]

# Hand-off views against the routed layout
[[fault]]
name = "views_moved_pin"
build = "make views && sh tests/faults/views_moved_pin.sh"
command = "make check-views"
says = "pin places FAIL"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.odb",
  "build/flow/results/asap7/fulton_eq/base/4_cts.odb", "build/flow/results/asap7/fulton_eq/base/5_route.odb",
  "build/flow/results/asap7/fulton_eq/base/6_final.*", "build/views/*", "build/views/check/*",
  "build/views/check/*/*", "build/views/liberty/*", "build/views/constraints/*"]

[[fault]]
name = "views_liberty_arc"
build = "make views && python3 tests/faults/views_liberty_arc.py"
command = "make check-views"
says = "views: ss FAIL"
needs = ["build/syn/fulton_eq.v", "build/flow/results/asap7/fulton_eq/base/2_floorplan.odb",
  "build/flow/results/asap7/fulton_eq/base/3_3_place_gp.odb", "build/flow/results/asap7/fulton_eq/base/3_place.odb",
  "build/flow/results/asap7/fulton_eq/base/4_cts.odb", "build/flow/results/asap7/fulton_eq/base/5_route.odb",
  "build/flow/results/asap7/fulton_eq/base/6_final.*", "build/views/*", "build/views/check/*",
  "build/views/check/*/*", "build/views/liberty/*", "build/views/constraints/*"]

# Committed views of the release, equal to the ones that the layout gives
[[rebuilt]]
committed = "views/fulton_eq.lef"
built = "build/views/fulton_eq.lef"

[[rebuilt]]
committed = "views/fulton_eq_*_*.lib"
built = "build/views/fulton_eq_*_*.lib"
