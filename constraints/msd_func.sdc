# ==============================================================================
# msd_func.sdc    Functional mode constraints for sign-off
# ==============================================================================
set sdc_mode func
source [file join [file dirname [info script]] msd.sdc]
