Clock slew and port-register leaves
===================================

``make cts`` on the second full pass's placement (RTL of 1434a6c). The figures before are
from that pass's own clock stage (flow of commit 88c6c23, eight threads), and those after
from the same stage with the slew repair and port leaves of this record, run at four
threads on a copy of the same placed database. Clock figures are from the project's clock
report on each stage's ``cts.odb``, with placement parasitics and the kit's average clock
wire. Slew is at TT on the same estimate, read at the loads of every clock net in a short
session of its own, which is not part of the flow.

Cause
-----

With clusters of 20 sinks within 30 um and the long-wire repair at 60 um, the tree still
failed both the port window and the slew limit. The worst port registers were the
response registers (``u_response.stored_q``), which sit at the east edge on the lookup
gate's ungated branch. The tree reached them over 140 um of wire and three repair
buffers, so they arrived 89 ps after the clk_mc mean at SS. The request-side registers on
the ungated branch came 13 to 77 ps early, and the four hclk address-phase registers
behind their leaf gate 155 ps early. The group balancing cannot mend these, since it moves
whole branches and cannot take delay out of a branch that has none of its own.

The slowest edges were at the staging macros' clock pins (128 ps), which load 25 fF and
were reached over 30 to 40 um of wire, at the subtree roots of the lookup leaf gates, where
one BUFx16f drove 16 buffers across 50 um (107 ps), and at the root gates' outputs, where
an ICGx2 drove 40 to 130 um of wire.

Fix
---

After the long-wire repair, every clock net whose worst load slew at SS is above 50 ps gets
a buffer beside a gate that drives it, a buffer beside each macro clock pin, a driver sized
to BUFx16f, or its loads split between two new buffers, in up to four rounds. The port
registers are then grouped by leaf net. A leaf whose port registers are more than 8 ps
from the clock's mean register arrival at SS or FF gets a leaf buffer of its own, fed from
the tree net of the same gate whose arrival, with repeaters every 40 um and a chain of
BUFx2 delay buffers, best meets the mean at both corners. Two corrections follow from the
timing. Both steps use the kit's average clock wire, because the first full pass's routed
leaf nets were slower than even that estimate.

Results
-------

==================================  ======================  =======================
Figure                              Before (88c6c23)        After
==================================  ======================  =======================
clk_mc port registers, SS (ps)      88.7 from the mean      21.6
clk_mc port registers, TT (ps)      79.7                    17.6
clk_mc port registers, FF (ps)      74.3                    -21.3
hclk port registers, SS (ps)        -155.3                  31.5
hclk port registers, TT (ps)        -125.5                  -9.8
hclk port registers, FF (ps)        -108.2                  -20.3
clock report problems, SS, TT, FF   146, 108 and 70         4, 0 and 0
clock pins above 60 ps at TT        189 of 18,402           0 of 18,977
worst clock pin slew at TT (ps)     128.0                   49.2
clk_mc mean insertion, SS (ps)      647.9                   679.5
clk_mc setup WNS (ps)               0.0                     -0.9 (one leaf gate enable)
clk_mc hold WNS (ps)                -134.9, 408 endpoints   -102.5, 664 endpoints
hclk hold WNS (ps)                  -36.7                   -2.2
standard-cell area (um2)            23,072                  23,323
==================================  ======================  =======================

The new steps added 257 slew buffers and 331 port-leaf buffers, repeaters and delay
buffers on 88 leaves. They took about six minutes, timed in a separate session on the
same tree.

In this run the legalization after repair spread one hclk leaf's chain of nine delay
buffers, and four registers came 31.5 ps from the mean, so the clock report failed on hclk
at SS. The port leaves are now fixed in place once measured. A third run with that gave
the same timing, and at SS and FF the figures of the tree before repair: clk_mc 21.6 and
-21.5 ps, hclk 18.0 and -24.5 ps, with the clock report passing at both.

The early leaves on the ungated clk_mc branch and on hclk come out about 20 ps early at FF
when they are on time at SS, because a delay buffer gains only 0.58 as much at FF as at SS.

Not checked
-----------

Routing and sign-off were not run on this tree. On the first full pass, the port
registers' offsets at sign-off differed from this estimate by 40 ps rms, and the AXI
write-data leaves came out 32 ps later than estimated, so the routed port skew is not
settled by this run. Hold repair stopped with 664 endpoints open (RSZ-0064). The worst are
scan inputs in the compaction, lookup and walker groups.
