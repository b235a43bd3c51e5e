include = "signoff/fbc.limits.toml"
name = "fbc-eco1"

# Release 1.1, the raw-only mode, as an ECO on the routed 1.0 database. The
# design is the patched copy that make eco-source writes under build/.
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/fbc.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# FROZEN LAYOUT
# The ECO starts from the routed 1.0 database. New cells are placed around the
# locked start cells, and the new flops hang on leaves of the 1.0 clock tree.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the raw-only mode to the signed-off 1.0 layout"
# The 25 new flops of the raw-only flag join leaves of the 1.0 clock tree.
except = ["u_ring.control_force_raw*", "u_ring.u_control_transfer.hold_force_raw*", "u_ring.u_control_transfer.force_raw*",
  "u_input.block_force_raw*", "u_input.s1_force_raw*", "u_input.s2_force_raw*", "u_input.s3_force_raw*",
  "u_decide.force_raw_q*", "u_decide.take_force_raw_q*"]

# ECO GOALS
# Bounds from the trial ECO (84 cells added, none removed, resized or moved,
# 220 nets routed again). The margins leave room for about 15 hold buffers
# with their nets, should a later patch need them.

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0                            # every splice adds a gate beside the old net

[[goal]]
figure = "cells_resized"
max = 0                            # a wider start cell would not keep its site

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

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

# MODES
# One SDC serves both modes and picks clocks and case analysis by SIGNOFF_MODE.

[[mode]]
name = "func"
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]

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
# make eco-views writes them from the ECO's database, and make eco-views-commit
# copies them into views/eco1/. The 1.0 views stay held by the 1.0 configuration.

[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco1/views/*.sdc"

# BENCHES
# The clock gate checker watches the gate cells and the store macros through
# probes bound into the design, which the sign-off bench may not do. It runs
# the sign-off bench's tests once more in a bench of its own.

[[extra_bench]]
top = "fbc_tb_gate_check"
files = ["build/eco1/src/tb/fbc_tb_body.sv", "build/eco1/src/tb/fbc_tb_gates.sv", "build/eco1/src/tb/fbc_tb_gate_check.sv"]
plusargs = ["+test=workload", "+test=stalls", "+test=frame", "+test=corner", "+test=resets", "+test=release", "+test=ring", "+test=stalls +seed=2", "+test=ring +seed=2", "+test=raw_frames", "+test=raw_mode", "+test=raw_mode +seed=2"]

# FAULTS
# Each plants one bug in the raw-only logic of the patched copy, which the
# bench must catch: a mutant draw over the whole design seldom lands there.

[[fault]]
patch = "tests/faults/eco1/held_start_force.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/held_start_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/decide_force_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/transfer_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/control_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/copy_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/pixel_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/write_bit.patch"
fails = "bench"
