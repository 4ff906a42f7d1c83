# ==============================================================================
# msd_833_func.sdc    Functional mode constraints of the 833 ps grade
# ==============================================================================
set sdc_mode func
source [file join [file dirname [info script]] msd_833.sdc]
