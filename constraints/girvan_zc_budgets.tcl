# main clock period and port budgets of each configuration, in ps
# both modes take their figures from here. the configuration is named by the Tcl or
# environment variable ZC_CONFIG: base, the 1.125 GHz release, by default, or 1g25, the 1.25 GHz grade.
# the grade keeps the share of the period of each functional port budget (specification, The 1.25 GHz grade)
if {![info exists ZC_CONFIG]} {
    if {[info exists ::env(ZC_CONFIG)]} {
        set ZC_CONFIG $::env(ZC_CONFIG)
    } else {
        set ZC_CONFIG base
    }
}
switch -- $ZC_CONFIG {
    base {
        set main_period 888.889
        set west_budget 360
        set east_budget 400
        set north_budget 480
    }
    1g25 {
        set main_period 800
        set west_budget 324
        set east_budget 360
        set north_budget 432
    }
    default {
        error "ZC_CONFIG names no configuration: $ZC_CONFIG"
    }
}
# the register ring's clock and budget, and the scan ports' budget in functional mode, are the same in
# every configuration
set ring_period 5000
set ring_budget 2000
set scan_budget 360
# in shift mode the tester's clocks run at 10 ns, and the functional ports keep the base's budgets
set shift_period 10000
set shift_west_budget 360
set shift_east_budget 400
set shift_north_budget 480
# the scan and reset ports take 40% of the shift period on each side
set shift_scan_budget 4000
