# SETTINGS OF THE RELEASE 1.4 ECO, SHARED BY BOTH SPEED GRADES
# STOP_ON_ERROR as a metal-only change on the routed base: the patched copy's
# design, which make eco-source writes under build/eco2/, and the ECO layout.

[files]
synth = "build/eco2/synth/fbc.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# FROZEN LAYOUT
# The change takes spare cells of the base and routes their nets in metal. The
# supply grid's lower layers share M2 to M7 with signal routes, so they are held
# by make eco-supply-check; here M8, M9 and their vias are held whole.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4 adds STOP_ON_ERROR to the routed base in the metal and via masks alone"

# ECO GOALS
# No cell added, removed, moved or resized, fill included. The trial ECO took
# 20 spares (19 gates and a ring_clk flop) and sign-off counted 46 nets
# rerouted; the bound leaves room for a few spare buffers on hold paths.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# HAND-OFF VIEWS
# make eco-views writes them from the ECO's database, and make eco-views-commit
# copies them into views/, the hand-off of release 1.4.

[[rebuilt]]
committed = "views/*.lef"
built = "build/eco2/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco2/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/eco2/views/*.sdc"

# BENCHES
# The base's extra benches, from the patched copy.

[[extra_bench]]
top = "fbc_tb_gate_check"
files = ["build/eco2/src/tb/fbc_tb_body.sv", "build/eco2/src/tb/fbc_tb_gates.sv", "build/eco2/src/tb/fbc_tb_gate_check.sv", "build/eco2/src/tb/fbc_tb_sleep.sv", "build/eco2/src/tb/fbc_tb_sleep_bind.sv"]
plusargs = ["+test=workload", "+test=stalls", "+test=frame", "+test=corner", "+test=resets", "+test=release", "+test=ring", "+test=stalls +seed=2", "+test=ring +seed=2", "+test=raw_frames", "+test=raw_mode", "+test=raw_mode +seed=2"]

[[extra_bench]]
top = "fbc_tb_wake"
files = ["build/eco2/src/tb/fbc_tb_wake.sv", "build/eco2/src/tb/fbc_tb_gates.sv", "build/eco2/src/tb/fbc_tb_sleep.sv"]
plusargs = ["+test=holdoff", "+test=holdoff +seed=2", "+test=silence", "+test=stall", "+test=stall +seed=2", "+test=enable", "+test=ring", "+test=resets", "+test=settings"]

# FAULTS
# Each plants one bug in STOP_ON_ERROR's logic in the patched copy, which the
# patched bench must catch: a mutant draw over the whole design seldom lands in
# so few lines.

[[fault]]
patch = "tests/faults/stop_on_error/clear_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_on_error/status_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_on_error/write_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_on_error/reset_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_on_error/read_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_on_error/write_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_on_error/first_bit_only.patch"
fails = "bench"
