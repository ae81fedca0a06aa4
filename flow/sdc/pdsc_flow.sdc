# Pohang-DSC constraints of the physical flow

# The flow works on functional mode with scan enable left free, so that
# placement buffers its net and hold is repaired on the scan paths, which
# shift mode times at the same hold uncertainty. Sign-off reads each mode's
# own file.
source flow/sdc/pdsc_func.sdc

# Scan enable is held steady for several tester cycles around each capture,
# so bound its wires to 4 ns, under half of a 100 MHz shift cycle, and time
# no hold from it.
unset_case_analysis [get_ports scan_en]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
# Hold does not apply to a static test input.
set_false_path -hold -from [get_ports scan_en]
