Routing congestion at placement
===============================

After the timing work one global routing pass overflowed by 5,991 tracks at placement and
by 8,140 after the clock stage. All of it was on the horizontal layers (M2, M4, M6), while
M5 and M7 were 21% and 5% used, and it sat over and beside the eastern bank pair
(tb1, tb3).

Cause
-----

We counted the nets whose pins lie on both sides of the eastern bank column, within its
height. The placement after the timing work had 977 of them, about 450 across tb3 alone,
which is more than M6 offers over a 46.8 um macro (731 tracks at 64 nm, less the M6
straps and the 15% adjustment). The 1,024-bit channel between the bank columns is full at
the placer's 60% density, so the placer used the free rows east of the banks
(between the walk and staging macros) as spill space. That strip held 8,206 cells, among
them cells of all four bank buffers, the response queue and the lookup, and their nets
crossed the eastern banks on M6, the only horizontal layer over a macro.

A second effect came from the clock-bank fence. The placer spreads a fenced group as a
region of its own, and the rest of the design placed worse with the fence in place than
with the seven cells held at the fence's centre.

Trials
------

Each trial ran the scan swap, global placement, pin placement, chain stitching and
legalization on the power-grid database, without timing repair, and then one global
routing pass (``-congestion_iterations 0 -allow_congestion``) with the flow's layer
adjustments, at three threads. One trial took about four minutes.

================================================  ========  =====  =====  =====  =============
Trial                                              Overflow  M2     M4     M6     Cells east
================================================  ========  =====  =====  =====  =============
flow as it was (fence in global placement)         5,401     654    1,646  3,097  8,206
``-routability_driven``                            5,401     654    1,646  3,097  8,206
placement density 0.50                             4,695     430    1,302  2,955  8,814
placement density 0.70                             5,244     401    1,459  3,375  7,753
clock bank held at its fence's centre              3,477     263    774    2,430  9,131
held, and 3 of every 5 um east blocked             1,868     143    133    1,571  4,978
held, and 2 of every 5 um east blocked             2,381     358    202    1,813  6,274
held, and 4 of every 5 um east blocked             legalization failed (DPL-0036)
================================================  ========  =====  =====  =====  =============

The routability-driven mode gave exactly the same placement: it inflated no cell. A partial
blockage (maximum density 25%) over the strip made the placer diverge (GPL-0304), as did
any blockage while the fence was in place, because the placer counts every blockage's
area against the fence's small region as well.

Layer adjustments alone were tried on the old clock-tree database, whose one pass
overflowed by 8,185. M4 at 0.10 and M6 at 0.05 gave 4,997, and M6 at 0 gave 3,344 with a
worst tile still 12 tracks over on M6 above tb3. The crossing nets do not fit even on
every M6 track, so the adjustments stay as they were.

Change
------

``flow/place.tcl`` now holds the clock bank's cells fixed at the fence's centre while the
cells are spread, and frees them into the fence for legalization. During global placement
seven stripes of blocked rows, 3 um wide at a 5 um pitch, cover the strip east of the
banks, 8 um clear of the staging and walk macros and of the east core edge. The stripes
are removed before repair and legalization, since the legalizer counts the taps under
them as lying outside the rows.

Not checked
-----------

The trials are single placements, and the placer's result moves by a few hundred tracks
of overflow with small changes, so only the large steps above are taken as real. The
effect on timing was not measured in the trials, which left out timing repair.
