# Release 1.4 of the 1.25 GHz grade: STOP_ON_ERROR as a metal-only ECO on the base.
include = ["signoff/fbc-1g25.limits.toml", "signoff/fbc-design.toml", "signoff/fbc-eco2-common.toml"]
design = "build/eco2/design-1g25.json"

# MODES

[[mode]]
name = "func"
vars = { CLK_PERIOD_PS = "800.0" }
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]
