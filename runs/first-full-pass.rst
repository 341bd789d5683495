First full pass
===============

The frozen RTL (commit 1434a6c) taken from synthesis to GDS with the flow of commit
127bb8c: the striped placement with the reset synchroniser in the clock-bank fence
(``runs/placement-congestion.rst``, ``runs/reset-sync-fence.rst``), the clock stage,
global routing with repair, and detailed routing, all at six threads.

Global routing
--------------

The router needed 14 of its 40 overflow rounds to reach zero overflow on every layer, and the incremental routes after
each repair stayed clean::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    Total   4871298    1373181   28.19%      0 / 0 / 0
    Total wirelength: 962279 um

The whole stage took 83 minutes, most of it in hold repair on the global-route
parasitics, which inserted only 9 buffers. Figures from the stage log, SS for setup and SS and FF
for hold:

=========================  ======================  ======================
Figure                     Before repair           After repair
=========================  ======================  ======================
clk_mc setup WNS           -166.5 ps (896)         -138.2 ps (150)
clk_mc setup TNS           -40.0 ns                -3.13 ns
clk_mc hold WNS            -217.3 ps (1,406)       -87.4 ps (13)
hclk hold WNS              -97.1 ps (52)           0.0 ps (0)
standard-cell area                                 23,254 um2 (58%)
=========================  ======================  ======================

The repair had reached +0.04 ps on its own estimate. The slack above is re-estimated
after legalization and the incremental routes, and the worst paths end at S2's bank
uniform flags and the response register (-138 and -120 ps), a bank buffer's valid, a
bank write data pin and a leaf clock gate. The hold misses left are two walker
registers and three scan inputs of the compaction writer.
