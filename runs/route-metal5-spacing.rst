Metal5 strap spacing
====================

Run r05 in ``runs.csv``.

The first detailed route with the Metal5 straps between the rails reached no
violation after its fifth iteration, and the final check of the supply wires
then found 3,225 spacing violations, all on Metal5 and all between supply
shapes:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:VDD
        bbox = (33.5100, 38.1100) - (36.6500, 38.2900) on Layer Metal5

Cause
-----

The straps were 2.8 um wide, centred between two rails 3.78 um apart. The
TopVia1 array of a rail's via stack needs a Metal5 pad of 0.42 um cuts with
0.1 um of enclosure, 0.62 um tall around the rail, which left 0.18 um to the
strap of the other net, against 0.24 um for wide Metal5.

Fix
---

The straps are 2.6 um wide. The gap to the pad is then 0.28 um.

=====================  ==========  ==================
run                    strap       Metal5 violations
=====================  ==========  ==================
r05                    2.8 um      3,225
r06                    2.6 um      0
=====================  ==========  ==================

The current density of the narrower straps is in *Congo-FPE floorplan and
power*, section Current limits.
