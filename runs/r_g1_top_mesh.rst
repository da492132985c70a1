G1: the top mesh, aligned with the lane centres
===============================================

Cause
-----

Run T4 missed the top's 1.5% static drop with 2.53% on VDD and 2.48% on
VSS. The voltage and current files of its ``ir`` check show where the drop
builds. Sign-off places each lane's 51 mA at the middle of each of its M6
supply pins, on the lane's centre line, and the nearest M7 strap of T4's
10.8 um pitch stood 3.7 um to the side of that line. Lane 3's segment from
the centre to that strap carried 1.8 mA over 4.9 ohm of M6::

   M6 252.4080 156.9510 M6 256.0950 156.9510 1.829e-03
   M7 252.4080 156.9510 M7 252.4080 158.7000 2.128e-03
   M8 263.4420 159.9480 M8 266.7390 160.1070 3.696e-03

The worst node, 17.7 mV down, was that centre point. The earlier note
that the top's figure included the lane's own 0.86% was wrong: sign-off
reads a lane as its abstract, and the top's figure is the top's grid alone.

Fix
---

scripts/grid_study.tcl reran T4's analysis on top floorplans that differed
only in their M7, M8 and M9 stripes (grid study G1). The plan's Top mesh
section derives the result. The flow now sets the M7 pitch to a sixteenth
and the M9 pitch to an eighth of the distance between the lane centres, so
that a VSS and VDD pair of each straddles every centre line, and runs M8 at
5.4 um and 1.2 um wide. The M7 share of the routing is unchanged.

Result
------

============================== ========= ========= =========
Figure                         T4        G1 study  T5 sign-off
============================== ========= ========= =========
static drop, VDD               2.53%     0.67%     0.64%
static drop, VSS               2.48%     0.65%     0.62%
M7 pitch                       10.8 um   10.972 um 10.972 um
M8 pitch                       21.6 um   5.4 um    5.4 um
M9 pitch                       21.6 um   21.944 um 21.944 um
============================== ========= ========= =========

T5's sign-off run passed ``drc`` and ``routing`` on the new mesh. The study
leaves the spine's cells without power, which T5's 0.64% with the spine at
8.9 mW confirms to be a small part.
