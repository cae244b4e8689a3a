# Implementation constraints

# Time the functional mode with scan_en left free, so that placement and clock
# tree repair also buffer the scan enable network and fix hold on shift paths.
# Sign-off holds scan_en by case analysis in each mode's own file.
source constraints/hitclust_func.sdc
unset_case_analysis [get_ports scan_en]

# Leave hold at the cluster link outputs to the sign-off modes. With both
# corners loaded, the timer takes the forwarded clock's latency from the slow
# corner against fast data, and hold repair would then pad these paths by
# nanoseconds. Each corner alone has the clock tree and clock-to-output of margin.
set_false_path -hold -to [get_ports {cl_data[*] cl_valid}]
