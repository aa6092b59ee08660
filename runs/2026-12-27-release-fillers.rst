==================================================
Whole run of 41664d5: fillers over antenna diodes
==================================================

.. sectnum::

Run
===

``make signoff THREADS=8`` was started from a clean clone of 41664d5, the
first whole run of the flow with the 25% repair margin on the global route
and five antenna rounds. It stopped in the route stage after 2 h 06 min,
before any sign-off check ran, so the run gives no sign-off figure.

The stages up to global route repeated those of the flow run of 0c4cccb
with the new margin exactly, as the following lines of the global route log
show (the same figures as the global route of that margin on 0c4cccb's
clock tree).

::

    [INFO FLW-0005] global_route_repaired slow  setup WNS  -0.234 ns  TNS    -0.641 ns  hold WNS   0.299 ns
    [INFO FLW-0005] global_route_last_repair slow  setup WNS   0.055 ns  TNS     0.000 ns  hold WNS   0.309 ns
    [INFO FLW-0005] global_route_last_repair fast  setup WNS   2.108 ns  TNS     0.000 ns  hold WNS   0.100 ns

The detailed route ended with no router violation after 51 minutes. The
antenna rounds placed 168, 9 and 2 diodes and left no net over the ratio
(the round reports list 234, 10, 2 and 0 violating gates). Fill then
failed.

::

    FILLER_98_2555 (sg13g2_fill_8) overlaps ANTENNA_ROUTE_1_18 (sg13g2_antennanp)
    [ERROR DPL-0033] detailed placement checks failed.

Cause and fix
=============

The detailed placer keeps the rows as it read them in the session's last
``detailed_placement``, which ran ahead of the last timing repair on the
global route. The diodes of the antenna rounds were placed after it, so
``filler_placement`` laid fillers over them. The flow run of 0c4cccb had not
met this, because its antenna rounds ran in a session of their own. The route
and ECO stages now run ``detailed_placement`` once more ahead of the fillers,
and stop (FLW-0066) if that would move a routed cell (1318d68).

A session on this run's first detailed route showed both sides. After
``detailed_placement``, one antenna round's diodes (placed without
routing) and the fill, the old sequence failed as above, and the new one
placed 92,972 fillers and passed ``check_placement``.

Not run
=======

Extraction, the ECO stage, GDS, views, the sign-off and the own checks did
not run. The whole run of 1318d68 follows, with this fix, the antenna rule
for SRAM inputs and the clock trim of the ECO stage.
