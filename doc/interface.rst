Tag engine interface
====================

This is what the tag engine does as seen at its ports and registers. A testbench can be
written from it without the RTL. The engine answers check and set requests for the
4-bit tags of 16-byte granules, reads and writes its tables in DRAM over AXI4, and is
configured over AHB-Lite.

Ports
-----

The module header lists the ports in this order: clocks and resets, req\_, rsp\_, axi\_
(AW, W, B, AR, R), ahb\_, scan\_. Budgets are external delays counted from the mean
clock arrival at the registers, with minimum delays of 0. Every output is driven from a
flip-flop.

Clocks and resets
~~~~~~~~~~~~~~~~~

========  ===  =====  =====  ========  ==================================================
Name      Dir  Width  Clock  Budget    Meaning
========  ===  =====  =====  ========  ==================================================
clk_mc    in   1                       functional clock, 1.0 GHz, west edge
rst_mc_n  in   1      async            clk_mc reset, active low, also the AXI reset
hclk      in   1                       AHB clock, 400 MHz, asynchronous, north edge
hresetn   in   1      hclk   1.25 ns   AHB reset, active low, released on hclk
========  ===  =====  =====  ========  ==================================================

Requests and responses (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===  =====  ======  ======  ================================================
Name        Dir  Width  Clock   Budget  Meaning
==========  ===  =====  ======  ======  ================================================
req_valid   in   1      clk_mc  400 ps  a request is offered
req_ready   out  1      clk_mc  450 ps  the engine takes a request at this edge
req_op      in   2      clk_mc  400 ps  0 check, 1 set, 2 and 3 reserved
req_addr    in   48     clk_mc  400 ps  physical address of the granule
req_tag     in   4      clk_mc  400 ps  tag to compare (check) or to store (set)
req_id      in   8      clk_mc  400 ps  returned with the response
rsp_valid   out  1      clk_mc  450 ps  a response is offered
rsp_ready   in   1      clk_mc  400 ps  the front end takes it at this edge
rsp_id      out  8      clk_mc  450 ps  the request's req_id
rsp_tag     out  4      clk_mc  450 ps  stored tag (check) or previous tag (set)
rsp_match   out  1      clk_mc  450 ps  rsp_tag equals req_tag
rsp_status  out  2      clk_mc  450 ps  0 ok, 1 untagged or disabled, 2 address or
                                        request error, 3 table error
==========  ===  =====  ======  ======  ================================================

A tag covers a 16-byte granule, so req_addr[3:0] is ignored.

AXI4 manager (east)
~~~~~~~~~~~~~~~~~~~

Every AXI port is on clk_mc with a 500 ps budget.

=============================  ===  =====  ==============================================
Name                           Dir  Width  Meaning
=============================  ===  =====  ==============================================
axi_awid, axi_arid             out  6      transaction ID
axi_awaddr, axi_araddr         out  48     byte address
axi_awlen, axi_arlen           out  8      0 or 3
axi_awsize, axi_arsize         out  3      always 5 (32 bytes)
axi_awburst, axi_arburst       out  2      always INCR (1)
axi_awlock, axi_arlock         out  1      always 0
axi_awcache                    out  4      AXI_ATTR.awcache
axi_arcache                    out  4      AXI_ATTR.arcache
axi_awprot, axi_arprot         out  3      AXI_ATTR.prot
axi_awqos, axi_arqos           out  4      AXI_ATTR.qos
axi_awvalid, axi_arvalid       out  1      address valid
axi_awready, axi_arready       in   1      address ready
axi_wdata                      out  256    write data
axi_wstrb                      out  32     write strobes
axi_wlast                      out  1      last beat
axi_wvalid                     out  1      write valid
axi_wready                     in   1      write ready
axi_bid                        in   6      response ID
axi_bresp                      in   2      write response
axi_bvalid                     in   1      response valid
axi_bready                     out  1      response ready
axi_rid                        in   6      read ID
axi_rdata                      in   256    read data
axi_rresp                      in   2      read response
axi_rlast                      in   1      last beat
axi_rvalid                     in   1      read valid
axi_rready                     out  1      read ready
=============================  ===  =====  ==============================================

The size, burst and lock outputs never change. The cache, protection and QoS outputs
come from the AXI_ATTR register. Every transaction starts on a 32-byte boundary within
PA[45:0], so bits 4:0 and 47:46 of axi_awaddr and axi_araddr are always 0, and bits 7:2
of axi_awlen and axi_arlen are always 0. With the 8 tracking entries built, axi_arid is
below 8 and axi_awid runs from 32 to 47 (see AXI transactions), so axi_arid[5:3] and
axi_awid[4] are always 0 and axi_awid[5] is always 1. Only bit 1 of axi_bresp and
axi_rresp is read.

AHB-Lite subordinate (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every AHB port is on hclk with a 1.25 ns budget.

===============  ===  =====  =================================================
Name             Dir  Width  Meaning
===============  ===  =====  =================================================
ahb_hsel         in   1      subordinate select
ahb_haddr        in   12     byte address in the 4 KB register space
ahb_htrans       in   2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite       in   1      write
ahb_hsize        in   3      must be 2 (32 bits)
ahb_hwdata       in   32     write data
ahb_hready       in   1      the bus's ready (previous transfer done)
ahb_hreadyout    out  1      this subordinate's ready
ahb_hresp        out  1      0 OKAY, 1 ERROR
ahb_hrdata       out  32     read data
===============  ===  =====  =================================================

Scan (south)
~~~~~~~~~~~~

========  ===  =====  ===========  ======  ===========================================
Name      Dir  Width  Clock        Budget  Meaning
========  ===  =====  ===========  ======  ===========================================
scan_en   in   1      both         2.0 ns  shift enable, 0 in functional mode
scan_in   in   16     clk_mc/hclk  2.0 ns  chain inputs (stitched after placement)
scan_out  out  16     clk_mc/hclk  2.0 ns  chain outputs (0 in the RTL)
========  ===  =====  ===========  ======  ===========================================

Requests and responses
----------------------

A request is taken at a clk_mc edge where req_valid and req_ready are both 1, and a
response at an edge where rsp_valid and rsp_ready are both 1. rsp_id, rsp_tag,
rsp_match and rsp_status are stable while rsp_valid waits for rsp_ready, and no
response is lost or repeated whatever rsp_ready does. Every request taken gets exactly
one response, except those in flight when rst_mc_n is asserted. The engine does not
need req_valid to stay high until it is taken, and it does not check that IDs are
unique.

.. list-table::
   :header-rows: 1
   :widths: 36 9 12 20 23

   * - Case
     - Status
     - rsp_tag
     - rsp_match
     - Effect
   * - check, tagged page
     - 0
     - stored tag
     - stored tag equals req_tag
     - none
   * - set, tagged page
     - 0
     - previous tag
     - previous tag equals req_tag
     - the granule takes req_tag
   * - check or set, untagged region
     - 1
     - 0
     - 1
     - none
   * - check or set, engine disabled
     - 1
     - 0
     - 1
     - none
   * - req_addr[47:46] not 0, or req_op 2 or 3
     - 2
     - 0
     - 0
     - none
   * - AXI error on the page's fetch or update
     - 3
     - 0
     - 0
     - none

Status 2 is decided first, in every state of the engine. A set whose tag equals the
stored one is answered like any other set.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

While every request is a check that hits in the summary cache, rsp_ready is 1 and at
least six tracking entries and six merged-request places are free, req_ready stays 1
and a request is taken every cycle. Sets that hit a uniform page with its own tag do
the same when they spread over the four banks. For a summary hit taken at edge n, the
engine raises rsp_valid at edge n+4 when no earlier response is waiting, so the response
can be taken at edge n+5. Misses, expands and
folds take DRAM round trips, and their requests are answered later.

req_ready is 0 for a cycle when an internal op (a fill, a replay, a drain or a
compaction step) takes the slot, while the tracking entries, the merged-request places,
the response FIFO (8 deep) or a write buffer would not have room for the request and
those ahead of it, and during reset, sweep and reload. A set to a block-backed page
needs a drain slot, so such sets spread over the four banks run at about four in five
cycles, and sets to different rows of one bank at about 0.45 per cycle. Sets to one row
of a bank merge in its write buffer and can run at one per cycle.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests meet on
     - Outcome
     - Order of responses
   * - one granule
     - Each request sees every earlier set. A check right after a set returns the
       set's tag, and a set right after a set returns the first set's tag as the
       previous one.
     - arrival order
   * - one page
     - As for one granule, granule by granule.
     - arrival order
   * - one summary set (pages that share PA[20:12])
     - Both requests take effect. A fill may replace another page's entry, which is
       fetched again when needed with its value unchanged.
     - free
   * - one bank row
     - A slot holds one page, so these are requests to one page. Sets to two granules
       of one row, back to back, both take effect.
     - arrival order
   * - one block slot (pages that share PA[17:12])
     - One page's block is held at a time. The other page's request waits for the
       slot, whose block is written back first if it changed. Every set that was
       answered with status 0 is kept. A miss has no fixed bound: pages that share a
       slot take it in turns, and a turn may serve one request.
     - free between the pages, arrival order within each
   * - a page with a live tracking entry (a miss, expand or fold in progress)
     - The request joins the entry, even if it would hit, and is answered after every
       earlier request to the page.
     - arrival order
   * - a page with a staged or unacknowledged write (write-back, block or summary
       byte)
     - A read of that page is not sent until the write's response has arrived, so
       the request sees the written tags.
     - arrival order within the page
   * - a page being expanded or folded
     - Requests join the entry. A set that breaks uniformity after a fold starts an
       expand after the fold has finished.
     - arrival order
   * - a page, across a disable
     - Requests taken after the disable reaches clk_mc get status 1 at once. Older
       requests to the page, already merged, finish normally.
     - free between the two groups
   * - requests answered with status 2
     - No effect.
     - free

After any mix of the cases above, a check of a granule must return the tag of the last
set to it that was answered with status 0. Only a clk_mc reset or a failed write-back in
between can lose such a set.

DRAM tables
-----------

The engine covers PA[45:0]. Software builds the tables and the engine reads and updates
them. It never allocates memory and does not check that the tables stay clear of each
other.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Table
     - Layout
     - Address of the entry for PA
   * - Level 1
     - 8 bytes, little-endian. Bit 0 valid, bits 45:20 region base PA[45:20], other
       bits ignored. One entry per 1 GB region.
     - L1BASE + 8 x PA[45:30] (L1BASE is 512 KB aligned)
   * - Summary
     - 1 byte per page. Bit 4 block-backed, bits 3:0 uniform tag, written 0 and
       ignored when bit 4 is set, bits 7:5 written 0 and ignored.
     - B + PA[29:12], where B is the region base (1 MB aligned)
   * - Tag block
     - 128 bytes per page, granule g of the page in bits 4g+3 to 4g, little-endian.
     - B + 0x40000 + 128 x PA[29:12]

A region's summary bytes take 256 KB and its blocks 32 MB. A block is read only for a
page whose summary byte says block-backed, and a page that is uniform never needs its
block to be valid. An invalid level-1 entry makes its region untagged.

AXI transactions
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 28 28

   * - Transaction
     - ID
     - Len
     - Address
     - Data
   * - level-1 read
     - entry
     - 0
     - entry address with bits 4:0 cleared
     - the entry in bytes 8 x PA[31:30] to 8 x PA[31:30] + 7
   * - summary read
     - entry
     - 0
     - summary byte address with bits 4:0 cleared
     - the byte in lane PA[16:12]
   * - block read
     - entry
     - 3
     - block address
     - beat k holds granules 64k to 64k+63
   * - summary write
     - 40 + entry
     - 0
     - summary byte address with bits 4:0 cleared
     - the byte in lane PA[16:12], other lanes 0, wstrb has only that bit
   * - block write after an expand
     - 40 + entry
     - 3
     - block address
     - the uniform tag in every granule, wstrb all ones
   * - write-back
     - 32 + staging slot
     - 3
     - block address
     - the cached block, wstrb all ones

Every transaction has size 5, burst INCR and lock 0. The entry number runs from 0 to
MISS_ENTRIES - 1 (7 as built with 8 entries) and the staging slot from 0 to 7. A
block never crosses a 4 KB boundary, since it is 128 bytes and aligned.

* Each entry has at most one read and one write outstanding, so up to MISS_ENTRIES
  reads and MISS_ENTRIES + 8 writes can be outstanding.
* Every output is stable while its valid waits for ready. The cache, protection and QoS
  values are taken when a transaction starts and held until its handshake.
* The manager does not wait for AWREADY before it raises WVALID, nor for WREADY
  before AWVALID. W bursts follow the order of their AW handshakes, and the beats of one
  burst are never interleaved with another's.
* R beats may interleave across IDs and arrive in any order across IDs, and B
  responses likewise. rready and bready may be held low while the manager has no room.
* rready is high only while a read is outstanding, counted from the cycle in which its
  ARVALID rises, or in the two cycles after the last beat of the last open read is taken.
  bready follows the same rule for writes, from AWVALID to the B response. Both are
  therefore 0 through a reset and the sweep that follows it.
* A response of SLVERR or DECERR (bit 1 set) is an error. A read with an error on any
  beat counts as one error. EXOKAY is treated as OKAY, since the engine never makes an
  exclusive access.
* Within a page, a read is never sent while a write of that page is outstanding. An
  expand's summary write is sent only after its block write returned OKAY.

Registers
---------

All registers are 32 bits wide at word addresses in a 4 KB space. Fields not listed
read 0 and ignore writes. No writable field lies in bits 18:16, so ahb_hwdata[18:16] is
never read. Bit 17 of every register reads 0, the ID value included, so ahb_hrdata[17]
is always 0.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 13 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] enable
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0004
     - [0] drained (disabled, idle and swept), [1] active (enabled in clk_mc),
       [2] settings in transfer
   * - 0x008
     - L1BASE_LO
     - RW
     - 0x0000_0000
     - [31:19] L1BASE PA[31:19]
   * - 0x00C
     - L1BASE_HI
     - RW
     - 0x0000_0000
     - [13:0] L1BASE PA[45:32]
   * - 0x010
     - AXI_ATTR
     - RW
     - 0x0000_0033
     - [3:0] arcache, [7:4] awcache, [10:8] prot, [15:12] qos
   * - 0x014
     - ERRORS
     - RO
     - 0x0000_0000
     - [15:0] count of AXI error responses, saturating at 0xFFFF
   * - 0x018
     - ID
     - RO
     - 0x5445_0001
     - identification

Access rules
~~~~~~~~~~~~

A transfer is taken in its address phase when ahb_hsel, ahb_hready and ahb_htrans[1]
are 1. IDLE and BUSY transfers get a zero-wait OKAY and have no effect. SEQ is handled
as NONSEQ, so ahb_htrans[0] is ignored. Every register access is completed with zero
wait states. These get the two-cycle ERROR response and change nothing:

* ahb_hsize other than 2, or ahb_haddr[1:0] not 0,
* an offset that is not in the table,
* a write to STATUS, ERRORS or ID,
* a write to L1BASE_LO or L1BASE_HI while CTRL.enable is 1 or STATUS.drained is 0.

A write takes effect at the end of its data phase, so a read right behind it returns
the new value.

Settings and status
~~~~~~~~~~~~~~~~~~~

CTRL.enable, L1BASE and AXI_ATTR are carried to clk_mc together by a handshake that every
accepted register write starts. STATUS.settings in transfer is 1 from the write until clk_mc has
taken the values. STATUS and ERRORS are copies that clk_mc sends whenever they change
and after every settings transfer. A write of CTRL.enable = 1 clears the copy of
STATUS.drained at once, so a base write right after it is refused. STATUS.active and
drained may change after settings in transfer has fallen.

The engine takes a new L1BASE only while it is drained, and takes no settings at all
while it drains, so a write during a drain takes effect after it. A new AXI_ATTR value
applies to transactions started after it has been taken.

To start, software waits for STATUS.drained, writes L1BASE_HI, L1BASE_LO and AXI_ATTR,
then sets CTRL.enable and waits for STATUS.active. To change the base, it clears
CTRL.enable, waits for STATUS.drained and writes the base.

Disabled engine
---------------

When the engine takes enable = 0, requests taken from then on get status 1, tag 0 and
match 1 (status 2 for an address or request error) and touch nothing. Requests already
merged on a live entry finish with the old base and are answered normally. The engine
then writes back every changed block and waits for every write response, sweeps its
caches (req_ready is 0 for 256 cycles) and raises STATUS.drained. Once drained it
starts no AXI transaction. After it is enabled again its caches are empty,
so the first request to every page misses.

Errors
------

An AXI error response on a level-1, summary or block read, or on an expand's or fold's
write, answers every request waiting on that page's work with status 3, tag 0 and match
0, and installs nothing. The tags in DRAM and in the caches stay as they were before
that work began. A failed expand leaves the page uniform, and a failed fold leaves the
block in place. An error on a write-back loses that block's changes, and only ERRORS
shows it. Every error response adds one to ERRORS.

Resets
------

No port accepts a transfer while the logic behind it is in reset or sweeping. While
clk_mc logic is in reset or sweeping, req_ready, rsp_valid, the AXI valids, rready and
bready are 0. From the first hclk edge at which hresetn is low, ahb_hreadyout is 1,
ahb_hresp is OKAY and ahb_hrdata is 0, as AHB-Lite asks, and the manager makes no
transfer.

rst_mc_n alone
~~~~~~~~~~~~~~

The reset synchroniser samples rst_mc_n with two flip-flops, so the clk_mc reset is
asserted at the second clk_mc edge after the pin falls and released at the second edge
after it rises. Every request, response, tracking entry and AXI transaction in flight is
dropped without a response, and the channel's queue is reset by the same pin, so no
AXI transaction outlives it. Changed tag blocks still in the cache are lost, and DRAM
keeps their last written values. No expand or fold leaves DRAM inconsistent, because
the summary byte is written only after the block it points to. The ERRORS count
restarts at 0.

After the release the caches are swept (256 cycles), and the engine asks hclk for the
settings again. req_ready rises once they have arrived, about 270 clk_mc cycles after
the release, and the first request is handled with the settings in the registers. If
hresetn is asserted meanwhile, req_ready waits until it is released.

The hclk side keeps running. AHB transfers during and right after the reset complete
normally, a settings write is delivered after the reload (STATUS.settings in transfer
stays 1 until then) and STATUS shows the engine's state from the first status transfer
after the reset.

hresetn alone
~~~~~~~~~~~~~

The registers take their reset values and a transfer in progress is abandoned. The
subordinate is out of reset from the first hclk edge after the release, so it takes an
address phase at the second edge, the earliest an AHB-Lite manager can present one.
A write there takes effect and reads back.

After the release the defaults (enable 0, L1BASE 0, AXI_ATTR 0x33) are sent to clk_mc.
Until they arrive, requests are answered with the old settings. Then the engine
disables and drains as above, with its old base for the work in flight, and takes base
0 once drained. Traffic on req\_ and rsp\_ goes on throughout, answered with status 1
after the disable. STATUS reads 0x4 until the first status transfer arrives, and ERRORS
reads 0 until then and the count kept in clk_mc after it, since hresetn does not clear
that count.

Both resets
~~~~~~~~~~~

The clk_mc side behaves as for rst_mc_n alone and the hclk side as for hresetn alone,
in either order of release. The reload brings the defaults, so the engine comes up
disabled and drained, and requests are answered with status 1 until software enables
it.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========================================================================
Reset             First access
================  =========================================================================
rst_mc_n          A request offered from the first clk_mc cycle after the release is taken
                  when req_ready rises and answered with the reloaded settings. An AHB
                  transfer in that cycle completes normally.
hresetn           An AHB transfer whose address phase is at the second hclk edge after the
                  release is taken and completes. A request in the first clk_mc cycle after
                  the release is answered with the settings clk_mc already had.
both              A request is taken when req_ready rises and answered with status 1. An
                  AHB transfer at the second hclk edge is taken.
================  =========================================================================
