Fifth full pass
===============

The fourth pass's sign-off setup report ended 241 of its 612 failing endpoints on S2's bank
row register, each behind one select net (u_lookup.s1_bank[0]) that reached all 256 bits
through ten fan-out buffers, about 700 ps in all::

    0.7403 ^ u_lookup.s1_bank[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
    0.7715 ^ wire3631/Y (BUFx16f_ASAP7_75t_SL)          46 loads
    ...                                                 eight more buffers, 4 to 127 loads
    1.4465 v wire3298/Y (BUFx24_ASAP7_75t_R)           110 loads
    1.7836 v u_lookup.s2_row[182]$_DFFE_PP_/D
    -0.1749   slack (VIOLATED)

The bank buffers' drain picks had the same shape toward the bank macros' write data (159
endpoints, worst -94 ps). Commit 2f1bfbb keeps these selects in eight copies, one for each
32-bit group of the row (the specification's Write buffers and forwarding section), and
commit b99310d adds a setup repair to the placement stage and a shift-mode hold repair to
the global-route stage. The bench, coverage and mutants checks pass on the new RTL. Mutant
26 of the new draw survived the old bench and is caught by a new case in the errors run.

Placement
---------

``make place`` at eight threads, on the flow and RTL of commit b99310d:

======================================  ====================  ====================
Figure                                  Fourth pass           Fifth pass
======================================  ====================  ====================
Synthesised cell area                   18,651.3 um2          18,702.1 um2
Flip-flops                              14,727                15,039
Die (um)                                250.72 x 167.13       251.10 x 167.40
Utilization at placement                52.46%                52.48%
SLVT share at placement                 4.63%                 5.26%
clk_mc WNS before repair, SS            -779.8 ps             -675.7 ps
clk_mc TNS before repair, SS            -197.8 ns             -156.0 ns
clk_mc WNS after placement repair       no repair             0.0 ps (met)
hclk                                    met                   met
======================================  ====================  ====================

Slack is at SS with ideal clocks and 5% OCV on the placement estimate. The repair resized 674
cells (543 of them Vt swaps), added 45 buffers and cloned 6 gates, with no change in area to
the tenth of a percent. Before the repair, the S2 row family no longer shows among the paths
worse than -210 ps. The worst path is now S3's write into the bank buffers' write register,
which runs from the registered forward of the op ahead through the granule compare and the
set decision::

    Startpoint: u_lookup.g_bank_buffer[1].u_buffer.pending_valid_copy_q[5]$_SDFF_PN0_
    Endpoint: u_lookup.g_bank_buffer[1].u_buffer.pending_valid_copy_q[1]$_SDFF_PN0_
                               1561.45   data arrival time
                               -675.68   slack (VIOLATED)

Yosys merged the original write-register valid into one of its kept copies, which is why a
copy starts that path. The other families worse than -300 ps before repair are the response
queue's valid into R0's request registers (-514.7 ps) and S2's summary-ahead flag into the
pseudo-LRU bypass (-429.3 ps). The project's floorplan, utilization and Vt checks pass on the
placed database, and ``signoff run --early`` on it passes (lock, placement, exceptions,
constrained, sdc).
