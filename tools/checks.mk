# OWN CHECKS
# $(call check_simulation,FILES,TOP,LOG): four-state run, exit 1 on $error
# Cell models run without their specify blocks, and files without a time unit take 1ns/1ps.
check_simulation = poppy sim -nospecify --timescale 1ns/1ps --top $2 $1 > $3 2>&1

# $(call check_layout_script,SCRIPT,LOG): OpenROAD Tcl on the router, environment as set
check_layout_script = laypnr -no_init -no_splash -exit $1 > $2 2>&1
