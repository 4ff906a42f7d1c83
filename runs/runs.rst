.. ============================================================================
.. runs.rst    Table of the implementation runs of msd
.. ============================================================================

==========================================
msd Run Table
==========================================

Each row is one stage of one run, in order. Slacks are at SS for setup and at FF for
hold, from the stage's own report under ``build/flow/reports/`` (estimated
parasitics before detailed routing, extracted after). Cells are standard cells
without taps and fill. A record (``NN_*.rst``) gives the cause and fix where a run
decided something.

.. table:: Runs

   ===  =======================  =========  ==========  =========  ========  =====  =======  ===========
   Run  Stage                    WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC    Cells    Record
   ===  =======================  =========  ==========  =========  ========  =====  =======  ===========
   01   synthesis, 4 lanes       -          -           -          -         -      128,097  01
   01   synthesis, 3 lanes       -          -           -          -         -      111,547  01
   02   bench workload           -          -           -          -         -      -        02
   03   placement (scan_en)      -189.6     -58.7       -10.8      -         -      -        03
   03   trial clock tree         +2.1       0           +7.6       -         -      -        03
   03   trial global route       -          -           -          0         -      -        03
   04   placement                -107.2     -7.3        -11.0      -         -      -        04
   04   clock tree               -1.5       -0.006      +8.5       -         -      -        04
   04   global route             -1.0       -0.004      +10.0      0         -      123,350  04
   04   detailed route           -          -           -          -         0      -        04
   04   finish, extracted        -2.1       -0.002      -7.8       -         -      -        04
   05   sign-off, extracted      -2.1       -0.002      -5.3       -         0      123,350  05
   06t  trial placement          -107.1     -11.6       -20.7      -         -      -        06
   06r  trial rtl check          -          -           -          -         -      -        06
   06   synthesis                -          -           -          -         -      112,703  06
   06   placement                -55.8      -4.2        -20.7      -         -      -        06
   06   clock tree               +0.6       0           -0.1       -         -      -        06
   06   global route             -3.0       -0.023      +9.7       0         -      -        06
   06   detailed route           -          -           -          -         0      -        06
   06   finish, extracted        +11.1      0           +2.9       -         -      125,453  06
   06   ECO, first               stopped    -           -          -         -      -        06
   06   ECO, second              killed     -           -          -         -      -        06
   06   ECO, third               failed     -           -          -         -      -        06
   06   sign-off, extracted      +11.1      0           +2.9       -         0      125,453  06
   07   synthesis                -          -           -          -         -      111,371  07
   07   placement                -90.1      -21.5       -          -         -      -        07
   07   clock tree               +0.2       0           +0.5       -         -      -        07
   07   global route             -1.0       -           +1.0       -         -      -        07
   07   detailed route           -          -           -          -         0      -        07
   07   finish, extracted        -3.0       -           -5.6       -         -      -        07
   07   ECO                      cut off    -           -          -         -      -        07
   08   synthesis                -          -           -          -         -      111,371  08
   08   placement                -90.1      -21.5       -20.7      -         -      -        08
   08   clock tree               +0.2       0           +0.5       -         -      -        08
   08   global route             -1.0       -0.001      +1.0       0         -      -        08
   08   detailed route           -          -           -          -         0      -        08
   08   finish, extracted        -3.0       -0.003      -5.6       -         -      -        08
   08   ECO, tries 1 to 3        stopped    -           -          -         -      -        08
   08   ECO, tries 4 to 6        failed     -           -          -         -      -        08
   08   ECO, Vt swap, extracted  +19.3      0           -5.6       -         -      123,826  08
   08   sign-off, extracted      +19.3      0           +1.7       -         0      123,826  08
   09   synthesis                -          -           -          -         -      111,371  09
   09   placement                -90.1      -21.5       -20.7      -         -      -        09
   09   clock tree               +0.2       0           +0.5       -         -      -        09
   09   global route             -1.0       -0.001      +1.0       0         -      -        09
   09   detailed route           -          -           -          -         0      -        09
   09   finish, extracted        -3.0       -0.003      -5.6       -         -      -        09
   09   ECO, Vt swap, extracted  +19.3      0           -5.6       -         -      123,826  09
   09   release sign-off         +19.3      0           +1.7       -         0      123,826  09
   10   finish, extracted        -3.0       -0.003      -5.6       -         -      -        10
   10   ECO, inserting           +19.3      0           -5.6       -         0      123,875  10
   10   release sign-off         stopped    -           -          -         -      -        10
   11a  synthesis                -          -           -          -         -      111,371  11
   11a  clock tree               +0.2       0           +0.5       -         -      -        11
   11a  global route             -1.0       -0.001      +1.0       0         -      -        11
   11a  detailed route           -          -           -          -         0      -        11
   11a  finish, extracted        -3.0       -0.003      -5.6       -         -      -        11
   11a  ECO, inserting           +19.3      0           -5.6       -         0      123,875  11
   11a  release sign-off         +19.3      0           +3.6       -         34     123,875  11
   11b  ECO route, passes        +19.3      0           -5.6       -         2      123,875  11
   11b  release sign-off         killed     -           -          -         -      -        11
   11c  ECO route                +19.3      0           -5.6       -         1      123,875  11
   11d  ECO route                +19.3      0           -5.6       -         0      123,875  11
   11d  release sign-off         pass       -           -          -         0      123,875  11
   12   synthesis                -          -           -          -         -      111,371  12
   12   clock tree               +0.2       0           +0.5       -         -      -        12
   12   global route             -1.0       -0.001      +1.0       0         -      -        12
   12   detailed route           -          -           -          -         0      -        12
   12   finish, extracted        -3.0       -0.003      -5.6       -         -      -        12
   12   ECO, inserting           +19.3      0           -5.6       -         0      123,875  12
   12   release sign-off         +19.3      0           +3.6       -         0      123,875  12
   12   record run               +19.3      0           +3.6       -         0      123,875  12
   13r  placement, 889 ps        -90.1      -21.5       -20.7      -         -      -        13
   13p  run 12 timed at 833 ps   -36.7      -12.7       -          -         -      123,875  13
   13a  synthesis, 833 ps        -          -           -          -         -      111,371  13
   13a  placement                -131.7     -56.3       -20.7      -         -      -        13
   13a  clock tree               -41.0      -2.428      +4.6       -         -      -        13
   13a  global route             -46.8      -0.480      +7.9       0         -      125,023  13
   13b  placement                -45.1      -6.302      -20.7      -         -      -        13
   13b  clock tree               +0.1       0           +6.3       -         -      -        13
   13b  global route             -3.4       -0.026      +9.9       0         -      121,116  13
   13b  detailed route           -          -           -          -         0      -        13
   13b  finish, extracted        -4.6       -0.005      +3.3       -         -      -        13
   13b  ECO, checked, 1 round    +0.9       0           +3.3       -         0      121,160  13
   14   synthesis, 833 ps        -          -           -          -         -      111,371  14
   14   placement                -45.1      -6.302      -20.7      -         -      -        14
   14   clock tree               +0.1       0           +6.3       -         -      -        14
   14   global route             -3.4       -0.026      +9.9       0         -      121,116  14
   14   detailed route           -          -           -          -         0      -        14
   14   finish, extracted        -4.6       -0.005      +3.3       -         -      -        14
   14   ECO, checked, 1 round    +0.9       0           +3.3       -         0      121,160  14
   14   sign-off (release)       +0.9       0           +3.3       -         0      121,160  14
   14r  clock tree, 889 ps       +0.2       0           +0.5       -         -      -        14
   14r  global route             -1.0       -0.001      +1.0       0         -      -        14
   14r  ECO on run 12's finish   +19.3      0           -5.6       -         0      123,875  14
   14r  sign-off (release)       +19.3      0           +3.6       -         0      123,875  14
   15   synthesis                -          -           -          -         -      111,371  15
   15   placement                -90.1      -21.5       -20.7      -         -      -        15
   15   clock tree               +0.2       0           +0.5       -         -      -        15
   15   global route             -1.0       -0.001      +1.0       0         -      -        15
   15   detailed route           -          -           -          -         0      -        15
   15   finish, extracted        -3.0       -0.003      -5.6       -         -      -        15
   15   ECO, inserting           +19.3      0           -5.6       -         0      123,875  15
   15   sign-off, power only     -          -           -          -         -      123,875  15
   16a  synthesis, 252 gates     -          -           -          -         -      90,732   16
   16a  placement                -151.8     -9.4        -20.7      -         -      -        16
   16a  clock tree, stopped      -40.2      -           -          -         -      -        16
   16b  synthesis, 161 gates     -          -           -          -         -      97,163   16
   16b  placement                -137.8     -9.2        -20.7      -         -      -        16
   16b  clock tree               -0.4       -0.0004     -7.3       -         -      116,631  16
   16b  global route             -2.5       -0.004      +9.3       0         -      117,403  16
   16b  detailed route           -          -           -          -         0      -        16
   16b  finish, extracted        +13.5      0           +0.9       -         -      -        16
   16b  ECO, checked, 1 round    +20.2      0           +2.2       -         0      117,452  16
   16b  sign-off, some groups    -          -           -          -         -      117,452  16
   16c  global route, 833 ps     -6.2       -0.147      -1.7       0         -      -        16
   17   synthesis, queue mend    -          -           -          -         -      98,919   17
   17   placement                -52.2      -6.1        -20.7      -         -      -        17
   17   clock tree               -1.2       -0.0014     -13.5      -         -      119,193  17
   17   global route             -0.1       -0.0001     +7.7       0         -      119,851  17
   17   detailed route           -          -           -          -         0      -        17
   17   finish, extracted        +5.2       0           +1.2       -         -      -        17
   17   ECO, checked, 2 rounds   +14.7      0           +1.4       -         0      119,874  17
   17   sign-off, record run     +14.7      0           +2.5       -         0      119,874  17
   17   ECO 27 ps, tries a to c  stopped    -           -          -         -      -        17
   17   ECO 27 ps, d, extracted  +24.2      0           +1.4       -         -      -        17
   18   synthesis to global      -0.1       -0.0001     +7.7       0         -      119,851  18
        route, equal to run 17
   18   detailed route, finish   +5.2       0           +1.2       -         0      -        18
   18   ECO, checked, 3 rounds   +24.2      0           +1.4       -         0      119,874  18
   18   sign-off, release run    +27.0      0           +2.7       -         0      119,874  18
   ===  =======================  =========  ==========  =========  ========  =====  =======  ===========

Run 04 is the flow from the floorplan with the macros on the track grid and the
scan enables bounded by the shift period (``make finish``, 8 threads to global
route, 14 from detailed routing on). Run 05 is the sign-off command on run 04's
layout; its hold figure is the worst over both modes and all corners, and its DRC
column counts the judged markers of the kit's deck. Run 06t placed run 04's netlist
in the corrected outline with the tie and scan-end fixes, and was stopped at the clock
tree once the closure run could start. Run 06r is ``signoff run --only rtl`` on the
floorplan netlist of run 06. Run 06 is the closure run, ``make signoff`` from an empty
flow folder, with its ECO and sign-off. Run 07 repeats it on the spare-block store and
the flow's slew margin; the machine was shut down in its ECO's route, and its build
folder was lost. Run 08 repeats run 07 from a clean clone; its ECO stage was remade
six times with changed ECO scripts before it made one Vt swap without a route. Run
09 is the release run of 1.0, ``make signoff`` in a clean clone of ``be8e3a0`` with an
empty build folder, then ``signoff run --release`` on its build; every report
equals run 08's. Run 10
is the first build of 1.1 with the inserting ECO; its machine was shut down during
its release sign-off. Run 11a is ``make signoff`` with the release flag from an empty
build folder at ``b0e394b``, on a new machine; its sign-off's DRC column counts the
routing check's markers. Run 11b is the ECO route in passes on run 11a's ECO
placement; its sign-off was killed (its DRC column counts the record run's DRC
markers). Runs 11c and 11d route the pairs of the markers that the router's rule
checker found (their DRC column counts its markers), and run 11d is the release
sign-off. Run 12 is ``make signoff`` with the release flag from an empty build folder
at ``ec11190``, the release commit of 1.1, and a record run of its own on its build. Run 13p times run 12's
final database at 833 ps with extracted parasitics (``make grade-plan``). Run 13r
rebuilt release 1.1 to placement on the changed scripts; its DEF equals run 12's.
Runs 13a and 13b are the first builds of the 833 ps grade, 13b with five placement reweights
and the clock tree in SLVT; its later stages were built from its placement. Run 14
is the release run of the 833 ps grade, ``make signoff GRADE=833`` with the release
flag from an empty build folder at ``a9e08fe``; its layout equals run 13b's. Run
14r carries release 1.1 on the current scripts through global route, and runs the
ECO, the views and the release sign-off on run 12's finish database. Run 15
rebuilt release 1.1 at ``ec11190`` through its ECO and ran the sign-off's power
check on it (67.267 mW), for the power table by unit. Runs 16a and 16b are the
first builds of release 1.3's gated RTL; 16a, with gates below the unit gates, was
stopped in the clock tree's repair. The
hold figures of the flow's stages time inputs 20 ps ahead of sign-off's budget.
