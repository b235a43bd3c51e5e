# Release 1.5, the compact derivative: the folded source on its own outline, at 1.188 GHz.
include = ["signoff/fbc-compact.limits.toml", "signoff/fbc-design.toml", "signoff/fbc-common.toml"]
design = "design.json"

# MODES
# One SDC serves both modes and picks clocks and case analysis by SIGNOFF_MODE.
# The functional mode names the core period, and shift runs every clock at 10 ns.

[[mode]]
name = "func"
vars = { CLK_PERIOD_PS = "841.7" }
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]

# FAULTS OF THE CORE SLEEP CHECKER
# Each keeps the core awake or a gated clock running, which no port shows; the
# core sleep checker in the clock gating bench must catch it at the grade's
# period.

[[fault]]
name = "store_term_stuck"
patch = "tests/faults/sleep/store_term_stuck.patch"
command = "make wake-bench GRADE=fbc-compact"
says = "core sleep:"

[[fault]]
name = "count_term_stuck"
patch = "tests/faults/sleep/count_term_stuck.patch"
command = "make wake-bench GRADE=fbc-compact"
says = "core sleep:"

[[fault]]
name = "input_gate_open"
patch = "tests/faults/sleep/input_gate_open.patch"
command = "make wake-bench GRADE=fbc-compact"
says = "core sleep:"

[[fault]]
name = "decide_gate_open"
patch = "tests/faults/sleep/decide_gate_open.patch"
command = "make wake-bench GRADE=fbc-compact"
says = "core sleep:"

[[fault]]
name = "output_gate_open"
patch = "tests/faults/sleep/output_gate_open.patch"
command = "make wake-bench GRADE=fbc-compact"
says = "core sleep:"

[[fault]]
name = "snapshot_gate_open"
patch = "tests/faults/sleep/snapshot_gate_open.patch"
command = "make wake-bench GRADE=fbc-compact"
says = "core sleep:"
