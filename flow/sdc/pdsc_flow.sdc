# Pohang-DSC constraints of the physical flow

# The flow works on functional mode with scan enable left free, so that
# placement buffers its net and hold is repaired on the scan paths, which
# shift mode times at the same hold uncertainty. Sign-off reads each mode's
# own file.
source flow/sdc/pdsc_func.sdc

# scan enable, set by the tester between shift and capture
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 400 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
