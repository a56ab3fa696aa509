# The 140 MHz grade's own settings, included by signoff/psa.toml for -D grade=140
# The power workload runs the bench's clock at the grade's period (7.143 ns); the sign-off's own
# +period_ns comes after this one, and the bench takes the first.
[power]
workload = "test=workload +period_ns=7.143"
