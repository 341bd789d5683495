Integration notes
=================

These notes are for placing the tag engine in the processor, one engine per DDR5
channel, twelve in all. The block is ``tag_engine``, flat, with its front-end ports on
the west edge beside the memory controller, the AXI manager on the east edge toward the
channel's queue, the AHB-Lite subordinate on the north edge and scan on the south edge.

Resets
------

rst_mc_n is also the AXI reset of the channel's queue. Both ends of the AXI link must
reset together, because the engine forgets its outstanding transactions when it
resets. If the queue did not reset with it, the queue could later return a stale read
on an ID that the engine has reused, or take new W beats as the rest of a burst that
was cut off. For the same reason the front end should reset with rst_mc_n, since the
requests it has outstanding at the reset get no response.

rst_mc_n may be asserted at any time. The block synchronises it in two stages and
uses it as a synchronous reset, so clk_mc must run while rst_mc_n is low, for at least
four cycles. After the release the engine sweeps its caches and reloads its settings
from the hclk side before req_ready rises, about 270 clk_mc cycles later.

hresetn is the AHB-Lite reset of the configuration bus. It may be asserted at any time
and must be released synchronously to hclk, because it is timed as an hclk input (1.25
ns budget) and registered once inside. hclk must run while hresetn is low. After
hresetn alone the engine disables itself, finishes its work in flight and drains, and
software must set the table base and enable it again.

Clocks
------

======  =========  ==================================================================
Clock   Frequency  Source
======  =========  ==================================================================
clk_mc  1.0 GHz    the memory controller's clock, from DDR5-8000 at 1:4, west edge
hclk    400 MHz    the fabric clock, asynchronous to clk_mc, north edge
======  =========  ==================================================================

Every req\_, rsp\_ and axi\_ port is timed to clk_mc itself, and every ahb\_ port to
hclk, so the chip gives each port the clock it is timed to at the boundary. The two
clocks are asynchronous, and the block carries every crossing between them itself.
In shift mode both clocks run at 100 MHz.

Port budgets
------------

The port budgets are external delays, counted from the mean clock arrival at the
block's port registers rather than from the clock pin. Every port register sits within
30 ps of that mean at SS and FF. The chip adds the block's insertion delay, given in
its timing model, when it balances its own tree to the neighbours.

=======  =====  ===============================  ===============
Ports    Edge   External delay, in and out       Clock
=======  =====  ===============================  ===============
req\_    west   400 ps in, 450 ps out            clk_mc
rsp\_    west   400 ps in, 450 ps out            clk_mc
axi\_    east   500 ps                           clk_mc
ahb\_    north  1.25 ns                          hclk
scan\_   south  2.0 ns (shift mode only)         clk_mc and hclk
=======  =====  ===============================  ===============

Minimum external delays are 0. Every input is assumed to be driven by a
BUFx4_ASAP7_75t_R and every output to carry 5 fF. A neighbour that drives harder,
loads more or launches later than this must be timed again at the chip.

Scan
----

Scan is full, with synchronous resets, in 16 chains on scan_in[15:0] and
scan_out[15:0]. A chain holds flip-flops of one clock only and the chains are balanced
within each clock. scan_en is 1 in shift mode, where both clocks run at 100 MHz, and
must be 0 in functional mode. It reaches the SE pins of the clock gates, so every gate
is open during shift. The split of chains between clk_mc and hclk is recorded with the
netlist.

Bumps and power
---------------

Bumps sit on a 50 um grid over the block at (25 + 50i, 25 + 50j) um from the die
origin, in a checkerboard with VDD where i + j is even and VSS where it is odd. Each
bump is a 16 um pad that lands only on the M9 straps of its own net (the block's M9 is
a mesh of 2 um VDD and VSS straps in turn at a 3 um pitch, so each pad covers two or
three of its own net's straps). The chip places
the block so that this grid falls on its own bump pitch. For the planned die of about
245 by 163 um the map is as follows.

======  =======  =======  =======  =======  =======
y (um)  x = 25   x = 75   x = 125  x = 175  x = 225
======  =======  =======  =======  =======  =======
125     VDD      VSS      VDD      VSS      VDD
75      VSS      VDD      VSS      VDD      VSS
25      VDD      VSS      VDD      VSS      VDD
======  =======  =======  =======  =======  =======

That is 8 VDD and 7 VSS bumps. The block uses M1 to M7 for signals and M8 and M9 for
power only, and the chip routes no signal over it.

The block keeps its own static IR drop within 3% of the 0.7 V supply at 1.25 times
full-load power (2.4%, 16.8 mV, at full load), measured from its pads. The drops of the
levels add, so the package, the bumps and anything above the pads must fit in what is
left of the chip's own limit. Each SRAM macro is counted at 2.0 mW when enabled, an
estimate, so 22 mW for the eleven of them.

Views
-----

``make handoff`` writes the hand-off views of the final database under
build/tag_engine/handoff/. The block is not yet signed off, so these views come from a
database with open sign-off items (see the README).

=======  =========================================================
View     Contents
=======  =========================================================
GDS      the layout
netlist  the final Verilog netlist, scan stitched
LEF      the abstract: outline, pins by edge and layer, blockages
Liberty  timing models for clk_mc and hclk at SS, TT and FF, functional mode
SPEF     parasitics of the final netlist
SDC      the constraints by mode (func and shift)
=======  =========================================================

Figures that rest on the fakeram models, which have typical-only timing and abstract
views, are estimates.
