# The 120 MHz grade's own settings, included by signoff/psa.toml for -D grade=120
# The power workload runs the bench's clock at the grade's period (8.333 ns); the sign-off's own
# +period_ns comes after this one, and the bench takes the first.
[power]
workload = "test=workload +period_ns=8.333"
