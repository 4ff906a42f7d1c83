# ==============================================================================
# msd_833_shift.sdc    Scan shift mode constraints of the 833 ps grade
# ==============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] msd_833.sdc]
