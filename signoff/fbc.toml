include = ["signoff/fbc.limits.toml", "signoff/fbc-common.toml"]
design = "design.json"

# MODES
# One SDC serves both modes and picks clocks and case analysis by SIGNOFF_MODE.
# The functional mode names the core period of the grade.

[[mode]]
name = "func"
vars = { CLK_PERIOD_PS = "841.7" }
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]

