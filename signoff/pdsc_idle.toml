# Pohang-DSC idle power: the testbench run with both streams quiet

include = "signoff/pdsc.toml"
name = "pdsc-idle"

[power]
workload = "+test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
