# Release 1.4 of the 1.188 GHz grade: STOP_ON_ERROR as a metal-only ECO on the base.
include = ["signoff/fbc.limits.toml", "signoff/fbc-design.toml", "signoff/fbc-eco2-common.toml"]
design = "build/eco2/design.json"

# MODES

[[mode]]
name = "func"
vars = { CLK_PERIOD_PS = "841.7" }
sdc = ["constraints/fbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]
