# SETTINGS SHARED BY BOTH SPEED GRADES

[vars]
build = "build"

[files]
synth = "$build/synth/fbc.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# MACROS
# The kit's models of both SRAMs have other ports or none, so our own
# behavioural models stand in. Their Liberty has a typical view only.

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains to the scan ports, which the RTL leaves open"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through fbc_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_control_transfer.request", "u_ring.u_control_transfer.request_seen", "u_ring.u_count_transfer.request", "u_ring.u_count_transfer.request_seen"]
reason = "toggle request and acknowledge of the two transfers between the ring and the core, each into a two-flop fbc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_control_transfer.hold_enable", "u_ring.u_control_transfer.hold_force_raw", "u_ring.u_control_transfer.hold_across", "u_ring.u_control_transfer.hold_down"]
reason = "the held enable, raw-only flag and frame size change only while no request is pending, and the core loads them only when its synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_count_transfer.update_count_raw", "u_ring.u_count_transfer.update_count_dpcm", "u_ring.u_count_transfer.update_count_palette", "u_ring.u_count_transfer.update_frames", "u_ring.u_count_transfer.update_status"]
reason = "the count snapshot is loaded only at a close with no transfer pending, and the ring side takes it only when its synchronized request toggles"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the X byte of each XRGB8888 pixel is ignored"

# POWER

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# HAND-OFF VIEWS
# make views writes them from the final database, and make views-commit copies
# them into views/.

[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# BENCHES
# The clock gate checker watches the gate cells and the store macros through
# probes bound into the design, which the sign-off bench may not do. It runs
# the sign-off bench's tests once more in a bench of its own. The core sleep
# checker of release 1.2 is bound into the same runs: it holds the core's root
# gates and the count snapshot's gate to the Power section's rules.

[[extra_bench]]
top = "fbc_tb_gate_check"
files = ["tb/fbc_tb_body.sv", "tb/fbc_tb_gates.sv", "tb/fbc_tb_gate_check.sv", "tb/fbc_tb_sleep.sv", "tb/fbc_tb_sleep_bind.sv"]
plusargs = ["+test=workload", "+test=stalls", "+test=frame", "+test=corner", "+test=resets", "+test=release", "+test=ring", "+test=stalls +seed=2", "+test=ring +seed=2", "+test=raw_frames", "+test=raw_mode", "+test=raw_mode +seed=2"]

# The clock gating bench of release 1.2 checks at the ports what the core does
# around its sleep: the hold-off, silence with blocks in flight, long stalls,
# ring writes and resets while the core sleeps. The core sleep checker is bound
# into it too.
[[extra_bench]]
top = "fbc_tb_wake"
files = ["tb/fbc_tb_wake.sv", "tb/fbc_tb_gates.sv", "tb/fbc_tb_sleep.sv"]
plusargs = ["+test=holdoff", "+test=holdoff +seed=2", "+test=silence", "+test=stall", "+test=stall +seed=2", "+test=enable", "+test=ring", "+test=resets", "+test=settings"]

# FAULTS
# Each plants one bug in the raw-only logic of release 1.1, which the bench
# must catch: a mutant draw over the whole design seldom lands there.

[[fault]]
patch = "tests/faults/force_raw/held_start_force.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/held_start_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/decide_force_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/transfer_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/control_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/copy_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/pixel_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_raw/write_bit.patch"
fails = "bench"

# Each plants one bug in the core's wake logic of release 1.2.

[[fault]]
patch = "tests/faults/wake/slot_term_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wake/capture_term_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wake/tvalid_enable_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wake/hold_off_short.patch"
fails = "bench"
