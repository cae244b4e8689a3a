# Implementation constraints

# Time the functional mode with scan_en left free, so that placement and clock
# tree repair also buffer the scan enable network and fix hold on shift paths.
# Sign-off holds scan_en by case analysis in each mode's own file.
source constraints/hitclust_func.sdc
unset_case_analysis [get_ports scan_en]

# Leave the cluster link outputs to the sign-off modes. With both corners
# loaded, the timer takes the forwarded clock's latency from one corner against
# data from the other, so hold repair would pad these paths by nanoseconds and
# setup repair would work on misses that no single corner has. Each path is one
# flop, two delay cells and a pad, and sign-off times each corner alone.
set_false_path -to [get_ports {cl_data[*] cl_valid}]
