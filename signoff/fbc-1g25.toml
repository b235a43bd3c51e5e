# The 1.25 GHz speed grade: the layout of fbc.toml, signed off at 800.0 ps.
include = ["signoff/fbc-1g25.limits.toml", "signoff/fbc-common.toml"]
design = "design-1g25.json"

# MODES
# One SDC serves both modes and picks clocks and case analysis by SIGNOFF_MODE.
# The functional mode names the core period of the grade.

[[mode]]
name = "func"
vars = { CLK_PERIOD_PS = "800.0" }
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]

