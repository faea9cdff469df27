# opens, dead ends and rings by metal alone
check_wiring
