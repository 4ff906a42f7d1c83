# ==============================================================================
# msd_shift.sdc    Scan shift mode constraints for sign-off
# ==============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] msd.sdc]
