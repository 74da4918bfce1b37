First detailed route
====================

The first route of the placed and clocked design (RTL f8b2764 with the ring port work in
progress) left 1,289 violations after four rounds, and the router named the register file::

  Violations left: 404 Lef58EolKeepOut on M5, 208 RightWayOnGridOnly on M4, 201 Lef58SpacingEndOfLine on M5,
  188 Metal Spacing on M5, 111 Cut Spacing on V8, 97 Cut Spacing on V5, 48 Cut Short on V8, 7 Corner Spacing on M4.
  [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over u_stat_rf.u_macro)

Global routing had no edge short of tracks, and at most 16% use on M2 to M4.

Diagnosis
---------

The markers fell in two places.

* 1,130 lay at the west edge of u_stat_rf, where its 200 M4 pins stand 0.096 um apart. The
  floorplan put the macro on the core edge at y = 1.080 um, which sets every pin centre half a
  pitch off the M4 tracks (0.012 + k x 0.048 um). The router reached the pins with off-track M4
  stubs and V4 cuts, and the M5 wires above them broke the end-of-line rules.
* 159 V8 markers, all on VSS, lay on one line at x = 159.35 um in the V channel. The M9 VSS
  strap there (159.31 to 160.91 um) straddled the halo edge of u_v_sram_b (159.65 um). The
  rails of the channel rows got M1-to-M9 stacks under the strap, and the SRAM's M8 straps were
  drawn out to the same strap with their own V8 arrays, so the two arrays overlapped.

Fix
---

* The register file is raised to the first height that puts its pins on M4 tracks
  (y = 1.104 um).
* The M9 offset is no longer half the pitch. The floorplan picks, in whole sites, the offset
  that keeps the halo edges facing rows (channels and strips) furthest from a strap of either
  net: 15.012 um, with 0.26 um to spare at the closest edge. The register file stays centred
  on a pair of straps.

We also lowered the global-route adjustment of M2 from 0.30 to 0.15 (M3 to M7 at 0.20), since M2
carried 15% of its tracks and every edge over the adjusted capacity still had free tracks.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
Router violations                   1,289         0
Of them at u_stat_rf                1,130         0
V8 overlaps in the V channel        159           0
Edges over adjusted capacity        206           126
Edges short of tracks               0             0
==================================  ============  ============

The "after" column is from RTL 8ce1cf9, and the routed layout also passed sign-off's
routing and lvs checks in the first whole run. Not checked here: the DRC deck on the first
layout, which never got a GDS.
