# SETTINGS OF THE LAYOUT IN build/

[vars]
build = "build"

[files]
synth = "$build/synth/fbc.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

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

# Each plants one bug in the STOP_ON_ERROR logic of release 1.4, folded into
# the ring slice in release 1.5: a mutant draw over the whole design seldom
# lands in so few lines.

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
