# ==============================================================================
# msd_833.sdc    Timing constraints of the 833 ps speed grade (release 1.2)
# ==============================================================================
# The 1.2 GHz grade of msd: the core clock and the bounds of one core period
# (resets, clock-domain crossings) at 833 ps; every other constraint is
# msd.sdc's, unchanged (Specification section 11). The flow reads this file
# as it stands; the sign-off modes read msd_833_func.sdc and msd_833_shift.sdc.
set core_period 833
source [file join [file dirname [info script]] msd.sdc]
