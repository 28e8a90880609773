# =============================================================================
# vienne_ere.goals.toml: release goals of the base and of each ECO on it
# =============================================================================

# -----------------------------------------------------------------------------
# Release 1.1 targets: a shorter clock tree with hold margin
# -----------------------------------------------------------------------------
# Release 1.0 (run signoff_sixth) gave 385.4 ps of mean register latency at
# SS, +3.7 ps of hold at FF, +13.0 ps of setup at SS, 10.22 mW of clock
# power and 205.19 mW at the workload at TT. They bind release 1.2 and every
# metal-only ECO on its base as well.
[[goal]]
figure = "clock_latency_ns"           # mean register clock latency, SS
max    = 0.280

[[goal]]
figure = "hold_slack_ns"              # every mode, SS and FF
min    = 0.008

[[goal]]
figure = "setup_slack_ns"             # SS, func and bist
min    = 0.013

[[goal]]
figure = "clock_power_mw"             # workload at TT, below release 1.0
max    = 10.22

[[goal]]
figure = "power_mw"                   # workload at TT
max    = 205.19
