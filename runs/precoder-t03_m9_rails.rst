t03: M9 rails of both nets
==========================

The first complete run of the real top RTL on the partition's stand-in views
(103.95 x 103.95 um) reached detailed placement. A check of the floorplan's
DEF against the bump map then found every VSS feed point off the grid.

.. code-block:: text

   feeds 270 off their rails 132 {'VDD': 71, 'VSS': 0}

Cause
-----

Each net's M9 rails were drawn by a strap set of its own, restricted to that
net. The grid builder drew the VDD set and silently left out the VSS set, so
VSS had no M9 at all, and the VDD rails sat half a rail width west of the map,
because a strap's offset counts to its centre, not to its edge.

Fix
---

One strap set now carries both nets: VDD at the map's first VDD rail, VSS
at the gap that the map gives, both at the map's pitch of 6.25 um. The
floorplan stops if the VSS rails do not fall between the VDD rails.

.. list-table::
   :header-rows: 1

   * - run
     - M9 straps VDD / VSS
     - feed points off their rails
   * - t03, a set a net
     - 71 / 0
     - 132 of 270
   * - t03, one set
     - 71 / 71
     - 0 of 270

Placed on the stand-in views, the top reached a WNS of -175.4 ps and a TNS
of -19,264 ps in the function mode at SS, with 55.3% of the spine's rows
filled. The grid is unchecked for drop.
