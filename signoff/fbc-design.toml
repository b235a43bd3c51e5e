# SETTINGS OF THE DESIGN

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
