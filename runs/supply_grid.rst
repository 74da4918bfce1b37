Supply mesh over the logic band
===============================

The mesh was first drawn with M8 and M9 straps over the whole core, at the M9 pitch of
16.74 um that the rail drop estimate gives. The grid generator stopped at the floorplan:

  [WARNING PDN-0178] Remaining channel (1.0800, 7.2810) - (173.9880, 14.8590) on M1 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

It reported 41 such channels, one along each M8 strap. M8 runs in the same direction as the
M1 rails, so an M8 strap of one net lies along several rails of the other net and keeps
their via stacks from reaching M9 along its whole length.

We now run M8 only over the macro row, where it joins the macros' M5 straps to M9, and feed
the rails of the logic band from M9 through single-cut stacks. The floorplan then built, and
both supply nets passed the connectivity check.

======================  ====================  =====================
Grid                    Floorplan             Connectivity
======================  ====================  =====================
M8 and M9 everywhere    failed (PDN-0179)     not reached
M9, M8 over macros      built                 VDD and VSS connected
======================  ====================  =====================

The pitch comes from the estimate that the floorplan script prints. Each rail carries the
current of the two rows beside it, 1.23 uA per um at 1.6 W/mm2 and 0.7 V. Between two straps
the rail drops 3.05 mV (70.4 ohm/um of M1, fed from both ends) and each stack 2.02 mV (98 ohm),
5.1 mV in all, or 0.73% of the supply, against the 2% per rail of the specification. The rail
budget alone would allow 20.4 um. The pitch is 16.74 um because every SRAM must see straps of
both nets over its own width and halo. Not checked here: the drop of the macros and of M9,
which sign-off's drop analysis measures after routing.
