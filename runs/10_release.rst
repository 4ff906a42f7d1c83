.. ============================================================================
.. 10_release.rst    First build of msd 1.1
.. ============================================================================

Run 10: release 1.1, first build
================================

Run 10 is the first build of ``msd`` 1.1. It rebuilt every stage in an empty build
folder, from synthesis through the new ECO to the GDS, the picture and the views,
and decided the release commit, but gave no release verdict: its machine was shut
down while its release sign-off ran, and the build folder and the logs were lost.
Run 11 (record ``11_release.rst``) is the release run. Release 1.1 keeps release
1.0's RTL, constraints, settings and stage scripts up to the finish stage, so the
stages up to the finish stage are release 1.0's again, and changes the ECO, the
views and the project's own checks.

The run was made in a clean clone with the build folder empty. ``make finish
THREADS=14`` ran from commit ``dcd441e``, whose stage inputs up to the finish stage
equal those of ``b0e394b``, the release commit (no file that those stages read
differs between the two). The clone was then brought to ``78c7b8b`` and ``make
picture views THREADS=14`` built the ECO, the GDS, the picture and the views. The
four Liberty models and the picture that it wrote were committed as ``94358b2``,
which changes no file that the build reads.

.. table:: Stages of run 10

   ==============  =========  =========  ========  ========  =======================
   Stage           Setup WNS  Hold WNS   Overflow  Routing   Time (min)
                   SS (ps)    FF (ps)              markers
   ==============  =========  =========  ========  ========  =======================
   synthesis       -          -          -         -         3
   floorplan to    -          -          -         -         15
   placement
   clock tree      +0.2       +0.5       -         -         14
   global route    -1.0       +1.0       0         -         41
   detailed route  -          -          -         0         102
   finish          -3.0       -5.6       -         -         2
   ECO placement   +19.3      -          -         -         7
   ECO route       -          -          -         0         12
   ECO, extracted  +19.3      -5.6       -         -         2
   GDS, picture,   -          -          -         -         16
   views
   ==============  =========  =========  ========  ========  =======================

The stage reports from synthesis to the finish stage equal run 09's byte for byte
(``cmp`` on each ``*_timing.txt``), and so does the finish stage's DEF, so release
1.1 starts from release 1.0's routed layout. Detailed routing at 12 threads took
1 h 42 min to 0 violations and peaked at 41.71 GB. The ``9_eco_final`` report times
the flow's SDC, whose input hold carries a 20 ps allowance, so its FF hold figure is
not sign-off's (run 11's record gives sign-off's).

1 ECO trials on run 09's database
---------------------------------

The new ECO was first tried on copies of run 09's finish database. The trials
decided the route's design and are listed in order.

.. table:: ECO trials on run 09's database

   =====  =================================  ==========================================
   Trial  Change                             Result
   =====  =================================  ==========================================
   1      repairs in place, new cells         47 hold and 2 slew buffers, 1 Vt swap, no
          placed with the rest locked         resize; 98 nets to route; 7 min 40 s, 5.2 GB
   2      route of the 98 nets, every other   2 M2 shorts that did not clear: held wires
          net held as special wiring          ran over the pins of new cells
   3      nets with M1 or M2 wiring over a    165 nets; 0 violations after six
          new cell routed again too (67)      iterations, then ``DRT-0300 Preferred
                                              access point is not found`` (27 min, 12.3 GB)
   4      hold and release with nothing to    ``NETS``, ``SPECIALNETS`` and
          route                               ``COMPONENTS`` of the DEF equal the input's
   5      pin access catalog cleared before   0 violations, no DRT-0300, but every held
          the route                           net came out without its wire (ODB-0232)
   6      held wires detached for the route   on a routed gcd of the kit, the DEF
          and attached again after it         wiring of the other 439 nets equals the
                                              input's and the 3 rerouted nets are
                                              routed; trial 5's script loses the held
                                              wires there too
   7      ``signoff run --only frozen`` on    logic, placement, pins, pin order and
          the finish database against the     outline pass with 0 changes (fill is not
          routed database                     counted); ``except`` fails on a name that
                                              matches nothing, as it must
   =====  =================================  ==========================================

Release 1.0's ECO stopped with DRT-1231 on untouched scan-enable pins in three tries
on run 08's layout, ten minutes into a detailed route that examined every net of the
die from the ends of its wires. The new route examines only the nets that the ECO
changed. Every other net is held as a special net, whose shapes are copied into
special wiring that the router keeps as fixed, and whose own wire is detached for
the route and attached again afterwards. The database also kept the main route's pin
access catalog, in which the new and resized cells had no entry, and with that
mixed catalog the route stopped after routing clean::

    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DRT-0300] Preferred access point is not found

The ECO route now clears the catalog, so the router computes pin access afresh for
every cell, as the main route does.

2 Sign-off of run 10
--------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` at ``94358b2`` rebuilt nothing
and ran the sign-off on the build. Its ``frozen`` check, started from
``build/flow/7_droute.odb``, passed five of its six items (logic, placement, pins,
pin order and outline unchanged but for the ECO's cells) and failed the sixth::

    frozen.except names that match no change: eco_*

The check counts the ECO's ``eco_*`` buffers as inserted logic that it allows, not
as changes, so an ``except`` entry for them matches nothing and fails, as trial 7
showed it must for any unmatched name. ``b0e394b`` removes the entry and changes
nothing else. Before that run was stopped, its design, structure, coverage,
equivalence and gate simulation checks (24 of 24) had passed.

The sign-off at ``b0e394b`` (``--release``), the record run (``--record``, from a
second clone) and the own checks were started side by side at 09:59 on the same
build. The machine was shut down before any of them ended; their reports were in the
lost build folder, and no verdict of run 10 stands.

``.ci/run`` on a clean clone of ``94358b2``, with ``env -i`` and an empty HOME,
passed (``ci: 5 passed, 0 failed``) in 32 min 48 s beside run 10's stages.
``b0e394b`` differs from it only in the ``[frozen]`` table of ``signoff/msd.toml``.
