Design review
=============

Before design work the plan was reviewed against the requirements by working concrete
cases through it: ordinary operation (O), limits, errors and mode changes (L), and
budgets (B). Each finding below keeps the number it was given then. The fix is a rule
of the specification, and no requirement was eased. A covering run is a testbench run
(named as in the testbench) or a run of the flow.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - A set and a check of one granule back to back. The check reads the bank before
       the set's row is written and returns the old tag, and a second set to the same
       row rebuilds it from stale data and loses the first.
     - Row images go into write buffers, S3 takes the newest image of its set or row
       and merges later writes into a buffered image.
     - order (back-to-back set and check of one granule, sets to two granules of one
       row, for a bank row and a summary set), pipeline model
   * - O2
     - high
     - A page retagged at one set per cycle. Every set in the expand window starts its
       own expand, and a set that lands during a fold is lost when the block is dropped.
     - Every expand and fold holds a tracking entry on the page, later requests join it
       and replay, and a fold checks all 256 granules again under its entry.
     - retag (whole page at one set per cycle, then every granule checked, and a set
       right after the one that completes uniformity), message model
   * - O3
     - high
     - Two requests right behind a miss to the same page allocate duplicate entries,
       whose fills return out of order. With one free entry, four back-to-back misses
       hang the pipeline.
     - S3 compares against the entry table as it is in that cycle, and R0 admits a
       request only while free entries outnumber the ops ahead that could allocate.
     - misses (a miss and three requests to its page with reads returned out of ID
       order, and four misses with one entry free, T7), message and pipeline models
   * - O4
     - high
     - A check misses on a page whose dirty block waits to be written back. AXI lets
       the read pass the write, so the old block returns and the check reports a false
       mismatch.
     - A read for a page waits while a write of that page's block or summary byte is
       staged or unacknowledged.
     - evict (sets and checks alternating between two pages of one slot, with reads
       served ahead of queued writes, T4), message model
   * - O5
     - medium
     - A drain or a fill wins S1 ahead of a waiting summary hit, which is then answered
       five cycles after R0.
     - Every macro access takes an R0 slot, internal ops win R0 ahead of new requests,
       and S1 to S4 never stall.
     - hits and workload (hit_latency_cycles), order (a block set followed by hits on
       the same bank)
   * - L1
     - high
     - rst_mc_n alone with a read and half a write burst outstanding. The queue later
       returns the stale read on a reused ID and takes new beats as the rest of the old
       burst.
     - rst_mc_n is also the AXI reset of the channel's queue, so both ends reset
       together. The integration notes say so, and the testbench's AXI model resets
       with it.
     - reset_mc (clk_mc reset with reads and a write burst outstanding, protocol
       checker on)
   * - L2
     - high
     - After rst_mc_n alone a toggle-qualified settings crossing reloads or not
       depending on how many writes came before, so the engine may come back disabled
       while AHB reads it as enabled.
     - Four-phase handshake started by a write, by the clk_mc side's reload request and
       after hresetn, and req_ready stays low until the reload is done.
     - reset_mc and reset_ahb (an odd and an even number of settings writes before a
       mid-traffic reset of each clock)
   * - L3
     - high
     - Both resets held with no traffic. The root gates stay closed, so the reset never
       reaches the gated flip-flops and rsp_valid and the AXI valids are unknown. A lone
       request stalls in S1 once R0 is empty.
     - Every gate enable includes the reset and the sweep, and the lookup gate is open
       while R0 to S4 hold anything or a response waits.
     - four-state reset simulation, gate-level runs from random starts, idle (isolated
       requests between idle spells, hit_latency_cycles)
   * - L4
     - high
     - The first AHB transfer after hresetn, or after an idle spell, is dropped by a
       subordinate still in reset or by a gated address-phase register, and completed
       with OKAY.
     - hresetn is used through one register stage, and the address-phase registers,
       HREADYOUT, HRESP and the gate enable are on an ungated hclk branch.
     - reset_ahb (a write as the first transfer after hresetn and after 20 idle hclk
       cycles, each read back)
   * - L5
     - high
     - An expand writes the summary byte as block-backed before the block reaches DRAM.
       rst_mc_n alone or a write error then leaves DRAM pointing at a stale block.
     - An expand writes the block first and the summary byte only after the block's
       OKAY. A fold writes the summary byte first and then drops the block.
     - reset_mc (slots preloaded with a pattern no page uses, an expand, a clk_mc reset
       before eviction, untouched granules checked, T3), errors (SLVERR on the block
       write), message model
   * - L6
     - medium
     - A table base or an AXI attribute written while traffic flows. Walk-cache entries
       of the old table survive, and an attribute output changes while a valid waits.
     - A base is taken only while the engine is disabled and drained, and attributes
       are held for each transaction.
     - errors (a base write while enabled gets ERROR), backpressure (an attribute
       change while AXI is stalled, protocol checker on)
   * - B1
     - high
     - VDD bumps in even columns and VSS in odd ones give VSS 6 bumps to VDD's 9, and
       the west 75 um is fed sideways, above 2.4% at full load by a sheet model.
     - Checkerboard bumps, so every column carries both nets on paired M9 straps (8
       VDD, 7 VSS), with strap widths from an IR run on the floorplan.
     - sign-off ir check with the bump pads as sources: the second full pass, whose grid
       left every second M8 strap without stacks to M5, dropped 2.82% on VSS. The grid
       that stacks every crossing dropped 1.32% on VDD and 2.08% on VSS on the third
       full pass, closed.
   * - B2
     - high
     - R0 on the ungated branch and S4, AXI and AHB port registers behind gates differ
       by 76 to 195 ps in clock arrival against a 30 ps window.
     - Every port register sits at the mean insertion delay, and the ungated branch is
       built to the gated depth, within 30 ps at SS and FF.
     - post-tree clock arrival report (``make check-clocks``, SS and FF): on the final
       database of the third full pass, with extracted parasitics and the clock stage's
       port-register leaves, the hclk port registers lie within 24.1 ps of the mean, but
       the worst clk_mc port register (an AXI write-data register) lies 79.2 ps late at
       SS, and the sign-off clocks check reads 79.1 ps of clk_mc port skew, open.
   * - B3
     - high
     - The core sized from synthesized cells ends at 57 to 61% once scan, taps and
       repair add about 30%.
     - Utilization is counted as the placement check counts it, before the tree, and
       the core is sized from the expected placed area (about 245 by 163 um).
     - placement check (utilization), the project's floorplan check after global
       placement: 52.39% on the placement of the third full pass, met
   * - B4
     - medium
     - At a quarter of the request rate the lookup, walker and AXI gates stay open and
       about 3,800 flip-flops without a stage enable give 47 to 55% of full load.
     - Enable-level gates on the pseudo-LRU, each tracking entry and the AXI data
       registers, with the non-scaling share budgeted at 20% or less.
     - quarter, quarter-load power run (``make check-power-ratios``, each root gate's
       open duty and the ratio): on the final netlist of the third full pass, with
       extracted parasitics, idle is 9.2% and quarter load 41.3% of full load, open.
   * - B5
     - medium
     - With the macro clocks 50 ps early, bank inputs launched from several gated
       groups cannot all be offset, and up to 8,700 hold buffers return.
     - Every register that drives a macro pin is in the macro's own clock group, beside
       it, and up to two hold buffers per macro input (about 3,500) are budgeted.
     - post-tree hold report at FF (every macro input), hold buffer count against the
       budget: the trial tree needed 13,141 hold buffers (clock-tree run); with each
       macro clock leading the registers that drive it, the clock stage of the second
       full pass added about 17,000 hold buffers and left 408 endpoints at up to
       -134.9 ps, because the groups' arrivals stand up to 217 ps apart. On the third
       full pass the clock stage left 1,929 endpoints at up to -109.1 ps, global-route
       repair met hold on its estimate, and routed and extracted, functional hold misses
       by 10.0 ps at SS and 13.1 ps at FF, open

The same review found these to hold: the summary read cycle at SS without SLVT, the
clock-gate enable path, the east edge pin count, the die arithmetic and the idle ratio.

Second review
-------------

A second review of the plan found six more cases. Each held for the plan as it stood,
and its fix is now a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A fold writes its uniform summary byte and retires before the response, and an
       expand of the same page then writes block-backed under another ID. The queue may
       perform them in either order, and DRAM ends uniform with a stale tag.
     - An expand or fold entry stays live until its summary write has returned OKAY,
       and a folded block is dropped only after that.
     - retag (fold then expand of one page, with writes of different IDs completed out
       of order), errors (T5), message model
   * - S2
     - high
     - While an expand copies a dirty victim out row by row, a set to the victim page
       hits a row already copied, is answered ok and is then overwritten by the new
       block.
     - Each block slot has one owning entry. The owner invalidates the slot before
       copying, later requests to the victim miss and wait, and other fills and
       expands of the slot wait for the owner.
     - evict (a set to the victim page during its copy, then a check), message model
   * - S3
     - high
     - A miss takes hundreds of cycles while the front end streams requests to the same
       page. Each joins the entry, admission looks only at free entries, and once the
       merged storage is full a request is lost with no response.
     - A common pool of 32 places. Admission reserves a place for every op ahead that
       could join, and a replay keeps its place until it is answered.
     - misses (a long stream to one page behind a slow miss), backpressure (T10),
       pipeline model
   * - S4
     - high
     - The base is changed through disable and enable. Cached summaries of the old table
       answer for the new one, and a dirty block is later written into the new table.
       hresetn alone sends the default base while walks run.
     - On any disable, hresetn included, the old base is kept until live entries
       finish and every dirty block is written back and acknowledged. Then the caches
       are swept, drained is reported and only then a new base is taken.
     - reset_ahb (hresetn with walks and dirty blocks live, then a new base), order (a
       base change between two passes over the same pages)
   * - S5
     - high
     - A new check is registered in R0 at the edge at which a miss entry retires. It
       finds no entry, hits the freshly filled block and is answered before the older
       merged set is replayed.
     - An entry stays live until its last merged request has resolved in S3, and new
       requests keep joining its tail. Replays never join and reuse the entry for any
       further work.
     - order (a request at every offset around a fill's completion, T8), pipeline
       model
   * - S6
     - high
     - Summary hits stream at one per cycle and rsp_ready falls. S1 to S4 cannot stall,
       so a response is overwritten or later ones are dropped.
     - S4 is the head of an 8-deep response FIFO, and admission reserves a place for
       every op ahead that will answer.
     - backpressure (rsp_ready low in long and one-cycle spells during a hit stream,
       T10), pipeline model

Findings of our own work
------------------------

The message model found these faults in the rules as first written. Each counterexample
is a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Page P1's dirty block is in the slot and P0 is uniform. A set to P0 starts an
       expand and a set to P1 starts a fold. The expand evicts P1 and builds P0's
       block, and the fold then checks P0's block, writes P1 uniform and drops P0's
       block. A check of P1 returns the wrong tag.
     - The fold owns the slot from FOLD_CHECK until it drops the block, and FOLD_CHECK
       confirms that the slot holds the page. A fold whose block is gone retires without
       writing.
     - evict (T1), message model
   * - F2
     - high
     - As F1, but the fold checks the page and does not own the slot. The expand's
       write-back of P1 is still queued when a later set expands P1 again, and the two
       block writes of P1 under IDs 32+s and 40+e may land in either order.
     - Same as F1. With one owner per slot no expand starts while a write-back of its
       page is staged, which the model asserts.
     - evict (T1), message model
   * - F3
     - high
     - P0's expand evicts dirty P1, builds P0 and gives up the slot. P1 is refilled and
       changed by a set. P0's block write then gets SLVERR and its INVAL_SLOT drops P1's
       block, so the set to P1 is lost.
     - An expand keeps the slot until FILL_SUM, or until its own INVAL_SLOT after an
       error, and only the slot's owner sends INVAL_SLOT.
     - errors (T2), message model

Every counterexample of the protocol models, from these faults and from the faults
planted to see each check fail, is a directed test.

.. list-table::
   :header-rows: 1
   :widths: 6 56 16 22

   * - Test
     - Case
     - From
     - Run
   * - T1
     - Pages P and Q share a slot, Q dirty in it and P uniform. A set to P (expand)
       and a set that makes Q's row uniform (fold) back to back, with Q's summary write
       response held until P's block is built, and separately with P's eviction of Q
       before Q's fold check. Every granule of both pages is checked.
     - F1, F2
     - evict
   * - T2
     - Q dirty in the slot, summaries cold. Check Q, set Q, set P (expand). P's block
       write gets SLVERR only after Q was refilled and set. P's set answers status 3
       and Q keeps its set.
     - F3
     - errors
   * - T3
     - An expand with its block write response delayed and a clk_mc reset (or SLVERR)
       before it. Every granule of the page keeps its preloaded value.
     - L5
     - reset_mc, errors
   * - T4
     - Q dirty in the slot, summaries cold. Check Q twice, set P (expand evicts Q, and
       P's block write gets SLVERR). The AXI model serves Q's block read ahead of the
       queued write-back. The checks return the dirty value.
     - O4
     - evict
   * - T5
     - A set that starts a fold, then misses that would reuse its entry, with the
       fold's summary write response delayed and then SLVERR. The response reaches the
       still live fold, and its joined requests answer status 3.
     - S1
     - errors
   * - T6
     - Q's block in the slot. A miss of P takes the slot, then a set that makes Q's row
       uniform and a check of Q. The fold retires without a summary write once Q is
       evicted, and the check is answered from the refilled block.
     - fold gives up
     - evict
   * - T7
     - Summary cold. Two requests to one page 1, 2 and 3 cycles apart. Exactly one read
       per page and answers in arrival order.
     - O3
     - misses
   * - T8
     - Summary cold. A check, and a second check of the same granule 0 to 10 cycles
       after the summary read data arrives. Answers in arrival order at every offset.
     - S5
     - order
   * - T9
     - A block page. Two sets back to back (the first makes the row uniform, the
       second joins the fold), then a check with 0 to 6 idle cycles before it and one
       after it, so that a drain follows the check. The check returns the second set's
       tag every time.
     - O1, drain free
     - order
   * - T10
     - A miss held on AXI and a stream to its page until req_ready falls, with the pool
       nearly full of requests parked on other misses. Repeated with rsp_ready low
       under a stream of hits. No place is used twice and every response arrives.
     - S3, S6
     - backpressure
   * - T11
     - Two summary misses on one set answered in consecutive cycles while the summary
       write buffer is full of other sets' fills. Both fills complete and both
       requests are answered.
     - drain fall-through
     - misses

Findings of the layout runs
---------------------------

The first runs past placement found these in the flow and the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The functional mode's case analysis holds scan_en constant, so the repair left it
       one net of 16,300 loads, and global routing slowed to minutes an iteration.
     - Placement lifts the case analysis while it buffers scan_en to 32 loads a buffer.
     - floorplan check (SE on the scan_en tree), placement log
   * - P2
     - high
     - The tree builder left the walker group about 90 ps late and the ungated hclk
       registers 150 ps early.
     - The clock stage balances groups and branches toward the clock's mean. Late
       groups with no delay buffers of their own remain open.
     - clock-tree run, ``make check-clocks``
   * - P3
     - high
     - Tag-block macro clocks hung at the macro over a long wire arrived 200 ps late.
     - A strong buffer beside the feed's driver, a chain where the feed is early, one
       correction from the timing.
     - clock-tree run (macro clock arrivals)
   * - P4
     - high
     - Global routing overflowed by 11,072 tracks in the 28 um bank channel and beside
       the staging macros.
     - A 40 um bank channel and the AXI pins between the east macros.
     - global routing trial, open until the next routing run
   * - P5
     - medium
     - The clk_mc and hclk pins were placed half outside the die.
     - The pins are forced to the die edge.
     - routing log (no pin outside the die)

   * - P6
     - high
     - Scan chains were stitched by place alone, so most hops joined flops under different
       clock gates. After the tree, 1,648 of the 1,674 scan inputs that missed hold took
       their data from another gate's flop, and the clock stage's hold repair added about
       11,000 to 18,000 cells on each full pass.
     - Chains are ordered by clock gate, each gate's flops in serpentine columns.
     - fifth full pass, clock stage (hold -48.3 ps on 2 endpoints after 10 hold buffers)
   * - P7
     - high
     - One select flip-flop drove all 256 bits of S2's bank row through about 700 ps of
       buffers, and 241 endpoints missed setup there after routing.
     - The bank row's selects are kept in eight copies, one for each 32-bit group.
     - fifth full pass, placement and sign-off slack check
   * - P8
     - high
     - The flow's shift-mode hold rounds left every register behind a clock gate untimed:
       OpenSTA passes no clock edge through a gate whose SE is held at 1. Sign-off found 111
       shift-mode hold misses on the fifth pass (-94.7 ps at SS) that the rounds never saw.
     - The rounds leave scan_en free, and leave the scan flops' D pins out for themselves.
     - sixth full pass, global-route stage (4 shift-mode hold endpoints found and
       repaired) and its routed views (sign-off: shift-mode hold -56.4 ps on 5 scan inputs,
       open); an OpenROAD session on the fifth pass's routed database (-147.7 ps at the
       AXI queue's first chain flop with scan_en free, no clock there with it held)
   * - P9
     - medium
     - The port budgets' reference register (at_mean_arrival) was chosen when the
       constraints were read, before any parasitics were in, at the clock, global-route and
       ECO stages.
     - Parasitics are estimated or read before the constraints.
     - global-route stage on the fifth pass's clock-stage database, both orders (-241.3 ps
       setup and -61.1 ps hold before repair, against -263.5 and -76.1)
   * - P10
     - high
     - The global-route stage ended 240 ps worse in setup than its repair left it, after the
       shift round, a slew repair and legalisation (fifth pass, -280.6 ps).
     - Slew repair first, then shift, setup and hold, and a last round of each on the
       legalised result.
     - sixth full pass, global-route stage (setup met, hold -15.7 ps on 4 endpoints)
   * - P11
     - high
     - The AXI port registers' clock arrived +175 ps from clk_mc's mean at SS on the fifth
       pass's extracted layout (+88 ps on the clock stage's estimate), behind seven of the
       tree builder's delay buffers, and 51 clock pins had more than 58 ps of slew at SS.
     - A clock ECO at the start of the ECO stage takes out delay buffers above late port
       registers and gives clock pins with too much slew a buffer of their own.
     - ECO on the fifth pass's routed database (the buffer removal; the slew part was tried
       on that database's estimate only), open until a sign-off run on its result
   * - P12
     - high
     - The RTL comparison paired none of the select copies, nor the originals merged into
       them, and left 7,873 registers' next states unproved on the fifth pass.
     - The select registers are listed under ``[[retimed]]``, so what they feed rests on
       the comparison's random runs.
     - signoff rtl check on a fresh synthesis (passes; 8 of 48,783 points on random cycles)
   * - P13
     - low
     - The keep attribute on the copies' wires held 122 inverters that drove nothing.
     - The attribute goes on the copies' flip-flops alone.
     - sixth full pass, global-route stage (single-pin nets only on 10 unread input ports)
   * - P14
     - high
     - The clock stage left port registers behind the tree builder's delay buffers above the
       AXI group, which its branch balancing does not take as the group's own, and hold
       repair then delayed the port inputs against that late clock.
     - The clock stage runs the clock ECO's rule on its estimates before the port registers
       are hung (5 delay buffers taken out on the seventh pass).
     - seventh full pass: 5,612 hold cells after the clock stage (sixth: 6,316); clk_mc port
       skew 116.0 ps at SS routed (sixth: 155.2), still open
   * - P15
     - high
     - Shift-mode hold at the scan inputs reads met on the global-route stage's estimate and
       misses on the extracted layout: on the seventh pass the first flop of a chain is
       clocked 95 ps after the reference register, and 75 ps of extra hold asked at global
       routing was not enough (sign-off: -57.8 ps on 5 scan inputs at SS).
     - The ECO stage's shift round, on the extracted parasitics, reads sign-off's figure and
       repairs it (+10.1 ps on its own reading).
     - seventh pass's ECO views: shift-mode hold met at SS in the whole sign-off run; closed
   * - P16
     - high
     - The ECO stage's detailed routing stopped with DRT-1231 after a whole-block global
       route; with incremental global routing from the routed block's guides, the global
       routing of the changed nets ran 43 minutes on the seventh pass's routed database
       without finishing.
     - Unchanged cells are locked in the ECO's legalisation, so only new and resized cells
       move and 683 nets are routed again in 3 s. Detailed routing runs in sessions of its
       own, since retries after DRT-1231 in one session left 7,935 violations that a new
       session cleared.
     - seventh pass's ECO stage (``runs/seventh-pass-eco.rst``): 0 router violations, whole
       sign-off run with routing, DRC and LVS passed; closed for the routing, while the stage's
       setup (-148.2 ps) stays open under slack
   * - P17
     - high
     - Between its repair steps the ECO stage read the extraction again after placement
       estimates, and OpenSTA's read_spef drops every estimate: nets added by one step had no
       wire at the next, and re-pinned nets kept networks without their new pins (a 300 um
       clock net read 0 fF in a dry run on the seventh pass's ECO views).
     - The extraction is merged with the placement estimate of every net it lacks
       (``flow/spef_merge.py``), and a net whose pins changed takes a new name so that the
       estimate serves it; a port's net keeps its name.
     - second and third ECO rounds on the seventh pass (``runs/seventh-pass-eco-rounds.rst``);
       the round's own figures after routing come from extraction in both forms
   * - P18
     - high
     - In the second ECO round on the seventh pass, renaming re-pinned nets renamed the scan
       inputs' nets after the shift round's hold buffers, and the final netlist left 14 hold
       buffers' inputs undriven and 14 scan inputs unread (sign-off structure check; the scan
       shift failed on every chain), though the layout was right and LVS passed.
     - Port nets keep their names (``eco_renew_net``). The second and third rounds' databases
       had the names put back by hand before their final views were written.
     - sign-off structure check and ``scripts/scan_shift.py`` on the corrected views
       (``runs/seventh-pass-eco-rounds.rst``); the fourth round ran with the fix, and its final netlist
       passed the structure check and the scan shift (``runs/seventh-pass-eco4.rst``)
   * - P19
     - medium
     - The resizer's repair_design judges a net's slew on its own wire estimate, not on the
       extraction: on the seventh pass's third round it left 25 pins over the 320 ps limit at SS
       and 48 at FF, far loads of long routed nets (359 ps at a BUFx16f's far loads), one of
       them the input of a BUFx24 on the worst setup path (182 ps through it).
     - A slew ECO on the extraction (``flow/slew_eco.tcl``) buffers load pins at or over
       305 ps before the clock edits. Open: a buffer for one far load alone leaves its own input
       over the limit; a repeater nearer the driver is not yet tried.
     - fourth ECO round (``runs/seventh-pass-eco4.rst``): 5 pins over at SS, TT and FF pass;
       setup -51.5 to -23.2 ps
   * - P20
     - medium
     - The third round's useful skew hung the reset synchroniser's last stage 85 um from a tree
       net without a buffer of its own (clock slew 92.2 ps at TT against 60), and loaded a net
       that also feeds 69 port registers, which a later move would shift.
     - The clock slew ECO gave the pin a buffer beside it in the fourth round; useful skew now
       leaves alone a tree net that also feeds port registers.
     - fourth ECO round: clock slew at TT 52.8 ps, clk_mc port skew 47.2 ps at SS (sign-off
       clocks items all passed)
