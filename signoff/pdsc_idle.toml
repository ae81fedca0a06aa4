include = "signoff/pdsc.toml"
name = "pdsc-idle"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
