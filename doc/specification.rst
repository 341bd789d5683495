Tag engine specification
========================

The tag engine keeps the 4-bit memory tags of one DDR5 channel, one tag for every
16-byte granule. The memory controller's front end sends it check and set requests on
the west edge and gets one response for each on a link beside them. The tags live in
DRAM in a two-level table, which the engine reads and writes through a 256-bit AXI4
manager on the east edge. Software configures it over AHB-Lite on the north edge. The
block is one flat level, ``tag_engine``, in ASAP7 at 1.0 GHz, with about 50,000 placed
instances and 11 SRAM macros. The processor has 12 channels and one engine in each.

A 4 KB page whose 256 granules share one tag is kept as a uniform value in a one-byte
summary entry. Any other page has a 1,024-bit tag block. The engine caches summary
entries, tag blocks and level-1 pointers, so a stream of checks to warm pages runs at
one request per cycle without DRAM traffic. The compression saves DRAM traffic and
cache space, because a uniform page needs no block.

What is seen at the ports and registers is specified in the interface document. This
document describes how the engine works and how it is built.

Tag storage in DRAM
-------------------

The engine covers a 46-bit physical address space (64 TB), enough for any 12-channel
DDR5 system. The page number is PA[45:12] and the granule in its page PA[11:4]. The
tables form two levels. A level-1 table at the configured L1BASE has one 8-byte entry
for each 1 GB region (PA[45:30]), holding valid and the region's 1 MB-aligned base. At
that base the region keeps one summary byte per page (block-backed, and the uniform
tag), followed by one 128-byte tag block per page. The bit layout is in the interface
document.

Every page has a fixed block slot in its region, so the engine never allocates memory.
A region's tables take 32.25 MB. A region whose level-1 entry is invalid is untagged.
Checks there pass with tag 0 and sets are dropped.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Modules
     - Contents
   * - Request stage
     - ``te_request``
     - engine state (reset, sweep, load, run, drain), the R0 arbiter and admission,
       req_ready, the sweep counter and drain scheduling
   * - Lookup
     - ``te_lookup``, ``te_write_buffer``, ``te_plru``, ``te_response_fifo``
     - S1 to S3 datapath and resolve, write buffers, pseudo-LRU, response FIFO
   * - Summary cache
     - ``te_sram_sum`` (u_sum0, u_sum1)
     - 2,048 pages, 512 sets of 4 ways
   * - Tag-block cache
     - ``te_sram_bank`` (u_tb0 to u_tb3), ``te_sram_tbtag`` (u_tbtag)
     - 64 blocks, one quarter of each block per bank, and the block tags
   * - Walker
     - ``te_walker``, ``te_sram_walk`` (u_walk0, u_walk1)
     - tracking entries, merged-request pool, slot ownership, the walk cache, and the
       ops it offers to R0
   * - Compaction writer
     - ``te_compaction``, ``te_sram_stage`` (u_stg0, u_stg1)
     - expand, fold and write-back sequencing, eight staging slots
   * - AXI manager
     - ``te_axi_manager``
     - AR, R, AW, W and B, ID routing, attributes held per transaction
   * - Configuration
     - ``te_config``, ``te_settings_cdc``
     - AHB-Lite subordinate and registers on hclk, settings and status crossings
   * - Clock and reset
     - ``te_clock_bank``, ``te_clock_gate``, ``te_sync``, ``te_reset_sync``
     - root clock gates and their enables, synchronisers

Every SRAM sits behind its wrapper (``te_sram_*``, with the kit macro as ``u_mem``),
and every clock gate and synchroniser behind theirs. Each unit module takes its gated
clock as ``clk`` and the synchronised, active-high reset ``rst``, and nothing else from
the clock world. Common types are in ``te_pkg``.

Every macro write replaces a whole row. The kit's Verilog models of fakeram_256x128
and fakeram7_256x34 OR the write data into the stored row and make rd_out unknown after
a cycle with ce_in low, and the kit has no usable model of fakeram7_64x256,
fakeram7_64x28 and fakeregfile_64x64. The testbench therefore needs plain-write models,
with the kit's pin names and read data registered on the clock edge. The design reads
rd_out only in the cycle after an access with ce_in high, so it does not depend on what
a disabled macro drives.

Caches
------

Summary cache
~~~~~~~~~~~~~

The set is PA[20:12]. PA[12] picks the macro (sum0 for 0, sum1 for 1) and PA[20:13] the
row. A 128-bit row holds four ways, way w in bits 32w+31 to 32w.

=========  =====================================
Bits       Field
=========  =====================================
31:7       page tag PA[45:21]
6          valid
5          untagged (the region's level-1 entry is invalid)
4          block-backed
3:0        uniform tag
=========  =====================================

Pseudo-LRU (3 bits per set) is kept in flip-flops, so a hit never writes the macro. A
fill takes an invalid way, else the pseudo-LRU victim. Summary entries are never dirty,
because every summary byte is written through to DRAM.

Tag-block cache
~~~~~~~~~~~~~~~

The 64 slots are direct-mapped on PA[17:12]. Bank k (tb0 to tb3) holds quarter k of the
slot's block in the row given by the slot, so PA[11:10] picks the bank and PA[9:4] the
granule in the 256-bit row (granule g of the row in bits 4g+3 to 4g). The tag array
tbtag holds PA[45:18] in the slot's row. Valid, dirty and the region base PA[45:20] of
every slot are flip-flops, the base being kept for the write-back address. Only the
addressed bank is enabled for a lookup.

Walk cache
~~~~~~~~~~

The walk cache holds 512 level-1 entries, direct-mapped on PA[38:30]. PA[30] picks the
macro (walk0 for 0, walk1 for 1) and PA[38:31] the row. A 34-bit row holds valid (bit
33), the tag PA[45:39] (bits 32:26) and the region base PA[45:20] (bits 25:0). Only
valid level-1 entries are cached. An untagged page is remembered in its summary entry
instead.

Staging
~~~~~~~

Dirty blocks are copied into staging before their write-back. Slot s (0 to 7) uses rows
8s to 8s+7 of stg0 and stg1, and row r of the slot holds block bits 128r+127 to 128r
(stg0 the low 64, stg1 the high 64). The write masks are all ones. Staging is used only
for write-back.

Pipeline
--------

Every macro access takes a slot in R0: a request, a replay, a fill, an invalidation, a
compaction read, a fold check, a block build, a drain or a sweep step. The op then
passes S1, S2, S3 and S4, one stage per cycle. S1 to S4 never stall, so an op in R0
always completes, and whatever could block it later is reserved when it enters R0.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
R0     the registered op (request from the port, or the internal op that won R0),
       with its page, bank and kind in flip-flops. The write buffers are probed
       by key and the result is registered.
S1     address one summary macro, tbtag, the one addressed bank and one walk
       macro, which return their data early in S2
S2     pick the buffered row or the macro row, 4-way compare and way select,
       block-tag compare, granule select, walk-tag compare. Compare the page with
       the live tracking entries and register the match vector.
S3     patch the match vector with the entries retired since and the allocation
       of the op just ahead, take the image that op wrote, resolve, decide
       writes, allocate or join an entry, answer
S4     output register of the response FIFO, which drives rsp_valid and rsp\_*
=====  ===========================================================================

The macro read, the 4-way compare and the way select share S2. For a summary hit registered in R0 at edge n, the engine raises rsp_valid at
edge n+4 when no earlier response waits in the FIFO, so the response can be taken at edge n+5.

Request port and R0 arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is no skid buffer. req_ready is a flip-flop computed one cycle ahead. It is 1 for
the slot at edge n only if no internal op is waiting and admission allows a request.
A handshake at edge n therefore always puts the request in R0 at edge n. Otherwise R0
takes the internal op of highest priority, or nothing. The priority is: sweep, then a
drain when any write buffer holds two or more entries, then the walker's ops (fills,
replays, compaction), then a drain of any entry. An internal op never takes a slot
already promised to the port, and it waits at most one cycle for it.

Admission
~~~~~~~~~

A request or a replay enters R0 only while every resource it might need later is free
for it and for every op ahead of it in R0 to S3:

* free tracking entries outnumber the ops in R0 to S3 that could allocate one,
* free places in the merged-request pool outnumber the ops that could join,
* free places in the response FIFO outnumber the ops that will answer,
* free entries of each write buffer outnumber the ops that could write it.

req_ready for the next slot is registered at edge n from the state after edge n, so the
op that has just entered R0 and the S3 results of edge n are included, and it counts the
ops in all four of R0, S1, S2 and S3. The counts are conservative. Every request counts
as allocating an entry (a set can allocate a fold even when it hits), taking a pool
place and answering. A set counts as a writer of its own bank's buffer, and a check
never writes. A replay counts as answering and, if it is a set, as a writer of its
bank's buffer, and it needs no place because it keeps its own. FILL_ROW and BUILD_BLOCK
count as bank writers and FILL_SUM as a summary writer. The response FIFO takes S3's
answer at the same edge at which S4 may pop, and the reservation does not count on that
pop.

A walker op enters R0 only when the same counts admit it, since a fill entering behind
three admitted sets could otherwise find a full buffer. While a walker op waits and is
not admitted, R0 takes a drain if any buffer holds an entry that no drain in flight has
captured. Without that drain a full summary buffer would hold a waiting FILL_SUM, and
with it the whole walker, forever.

Write buffers and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no write mask, so every write is a whole row built from a read (128
bits for a summary set, 256 bits for a bank row). S3 never writes a macro. It writes the
row image into a write buffer, keyed by set (summary), by row (each bank) or by row
(tbtag). Each buffer has four entries. A later write to a buffered row merges into the
buffered image.

S3 works on the newest image of its set and row. The buffers are probed in R0 and the
hit is registered, so S2 chooses between a buffered image and the macro data from
flip-flops and makes the way compare and granule select on the result. The only image
that S2 cannot see is the one written by the op directly ahead, which reaches its write
register at the edge at which the request enters S3. S2 therefore compares the two
keys, and S3 takes that image and repeats the compare on it. A lookup directly behind a
summary fill of its set takes its ways from S2's compare, the fill way and a page
compare made in S2, since the fill started from the same row. A request therefore sees
every write of every op ahead of it, and no update is lost.

The bank row is 256 bits wide, and a select that reaches all of it from one flip-flop
needs a buffer tree across the lookup. The registered hit of each bank buffer, its write
register's valid and key compare, its drain pick, and the bank number of the op whose
row is read are therefore kept in eight copies, one for each 32-bit group of the row.
Each copy is a flip-flop with the same input as the others, named ``*_copy_q``, and
synthesis keeps the copies apart. The row is an AND-OR of the four buffered images and
the four macros, because a buffer that does not forward gives zeros.

A drain takes one R0 slot and writes one entry of every non-empty buffer into its
macro. It captures the images while it is in R0 and writes the macros at the same point
of its passage at which a request reads them. Each captured entry is freed at the edge
where the drain leaves S2, because the op just ahead of the drain read the macro before
the write and reaches S3 while the drain is in S2. An entry that S3 wrote into at the
capture edge or later is not freed and holds the newer image. A drain captures only
entries that no drain in flight has captured.

Pseudo-LRU and the slot flip-flops (valid, dirty, base) are written at the end of S3
and read in S3, with the same forwarding.

Throughput
~~~~~~~~~~

Checks that hit stream at one per cycle while at least six entries and six pool
places are free. A set counts as a writer of its bank's buffer until S3 shows that it
writes no bank row, so sets that keep a uniform page's value stream at one per cycle
(400 such sets take 400 cycles in the bench's order run). A set to a block-backed page
writes one bank row, and every row needs a drain slot. One drain empties one entry of
each of the four bank buffers, so such sets spread over the four banks run at about four
requests in five cycles. Sets to different rows of one bank run at 0.449 requests per
cycle (200 such sets to bank 0 in the bench's order run), and sets to one row of a bank
merge in its write buffer and can run at one per cycle.

Tracking entries
----------------

The walker has ``MISS_ENTRIES`` tracking entries (8 to 24 allowed). The first synthesis
at 16 entries gave about 75,000 placed instances, so the count is set to 8, the
fewest allowed and the nearest to the planned size. An entry is allocated in S3 for a
summary miss, a block miss, an expand or a fold. It holds the page, its kind and state,
the block slot it owns (if any), the region base and an ordered list of merged requests.
Two entries never hold one page. S2 compares the page with the live entries and with
the allocation still waiting in the walker's result register, and S3 drops the entries
that retired since and adds the allocation of the op just ahead.

The walker takes every S3 result from its result register one cycle later. It sets a
new entry up at once, links a join at the same edge, and holds a retirement while the
op in S3 or the result register joins the entry. The request stage registers its take
of a walker op, so the walker reloads its op register one edge later, and the op is
not offered again in the cycle after its take.

Joining and replay
~~~~~~~~~~~~~~~~~~

A request whose page has a live entry joins that entry's list, even if it would hit,
and is not answered yet. Merged requests are kept in a common pool of 16 places (two
for each entry), each
holding the op, granule PA[11:4], tag and ID. Admission reserves the places, so a
joining request always finds one.

An entry stays live until its last merged request has resolved in S3, and new requests
to the page keep joining its tail meanwhile. Replays are sent in list order, at most
one in flight per entry. Another entry's replays may interleave. A replay never joins.
A replay keeps its place until it is answered in S3. When a replay needs more work (the
summary or the block missed again, or the set now needs an expand), it stays at the
head and the entry takes on that work itself.

An entry retires only when its list is empty (its last replay has resolved in S3), it
owns no slot and it has no AXI transaction outstanding.

Summary replacement may evict a page's summary entry while the page has a live entry.
FILL_SUM is a read-modify-write of the set whether or not the page's way is present, and
it is the only op that installs a summary entry.

An entry granted a FILL_SUM holds its summary set (PA[20:12]) until R0 takes its next
replay, or until it retires. A FILL_SUM is granted only while no other entry holds its set,
so at most one fill per set is outstanding. Replacement is within a set (four ways,
pseudo-LRU), so fills to other sets, which cannot evict the holder's page, go on meanwhile,
as do the walker's other ops, none of which installs a summary entry. No summary entry of a
held set is replaced between its FILL_SUM and the replay that needs it, so that replay finds
its page. Miss throughput therefore still scales with the entry count: with fills to all
sets held one at a time, a 24-entry build answered no more misses a cycle with 24 in flight
than with 12.

Progress: waiting fills that may go are granted in a round-robin order of their own, ahead of
other ops. A fill waits for a hold on its set only while the holder's replay is pending, and
that replay is an other op. Other ops are granted whenever no fill may go, and that comes
within MISS_ENTRIES grants, since an entry that has been granted a fill wants none again
before an other op of its own (its replay, or a fold's drop) has been taken. The holder's replay is therefore taken, the hold ends, and the
waiting fill gets its turn in the fill order, so each fill waits for at most MISS_ENTRIES - 1
others to its set. The replay after a fill finds its page and serves at least its head
request.

Since replays of one entry go one at a time through R0 to S3, a page that keeps
receiving requests faster than that keeps its entry live and is served at the replay
rate until the stream pauses. When the pool fills, req_ready falls for every page.

Block slot ownership
~~~~~~~~~~~~~~~~~~~~

Each block slot has at most one owning entry at a time. Only the owner writes the
slot's rows, reads them for compaction or a fold check, and sends INVAL_SLOT. An entry
that needs an owned slot (a fill, an expand or a fold) waits until the owner releases
it.

=============  ==========================================================================
Work           Holds the slot
=============  ==========================================================================
block miss     from taking it, before the victim's INVAL_SLOT, until its head replay has
               resolved in S3, through any summary read again after an eviction
expand         from taking it until FILL_SUM has turned the summary block-backed and its
               head replay has resolved, through any summary read again after an
               eviction, or until its own INVAL_SLOT after an error
fold           from FOLD_CHECK until it drops the block, or until it retires without one
flush          each dirty slot in turn, from INVAL_SLOT until the rows are staged
=============  ==========================================================================

A block miss or expand keeps the slot until its head replay has used the block, so two pages
that share a slot cannot evict each other's block before either has been served. Its
summary entry may still be evicted by another page's FILL_SUM while it reads the block.
The head replay then retries as a summary miss, and the owner keeps the slot, with its
block, while it reads the summary byte again. Its FILL_SUM then holds the summary set
until that replay is taken, so the replay finds both the summary entry and the block, and
every turn serves at least its head request, however many pages share the set. An
expand that gave the slot up before its block write was answered could, on an error,
invalidate a block that another page had meanwhile filled and changed.

Before the owner replaces a valid victim block, it sends INVAL_SLOT through the
pipeline. In S3, INVAL_SLOT reports the victim's valid, dirty and forwarded tbtag and
clears valid. Sets to the victim that reached S3 before it are in the copied image, and
later requests to the victim page miss and allocate their own entry. A dirty victim then
gets a staging slot, marked with its page, and is read through the pipeline as four
compaction reads, so forwarding picks up every buffered write. The owner copies the rows
into staging and sends the write-back. If no staging slot is free, the owner waits,
holding the invalid slot.

Writes and reads of one page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI does not order a read behind a write. A level-1, summary or block read for page P is
therefore not sent while a write of P's block or summary byte is staged or waiting for
its write response. Summary writes belong to live entries, which P's requests join.
Write-backs are tracked per staging slot, from the reservation until the write response.
Before the reservation the victim page's block read cannot be sent anyway, because it
needs the slot that the owner holds. With one owner per slot, two writes of one page's
block are never outstanding together, so only reads need this wait.

Miss
~~~~

If the walk cache hit in S2, the level-1 read is skipped. Otherwise the entry reads the
level-1 entry (one beat). An invalid entry installs the summary entry as untagged. A
valid one fills the walk cache. The entry then reads the summary byte (one beat) and
installs it with FILL_SUM, a read-modify-write of the summary set in the pipeline. A
uniform page goes to replay.

A block-backed page whose block is not in its slot (a block miss, found either way)
owns the slot, evicts the victim, reads the block (four beats), writes the rows with
FILL_ROW (tbtag and valid with the last) and replays. If the slot already holds the
page's own block, which happens when only the summary entry was evicted, the entry
replays at once. The cached block may be newer than DRAM, so it is never fetched
again over itself.

Expand
~~~~~~

A set that hits a uniform summary entry with a different tag allocates an expand entry,
with the set as its first merged request.

1. Own the slot and evict the victim.
2. BUILD_BLOCK writes the four rows with the uniform value, and tbtag. The slot is valid
   and clean.
3. Write the block to DRAM (four beats of the replicated tag) and wait for the response.
4. On OKAY, write the summary byte as block-backed (one beat, one strobe) and wait.
5. On OKAY, FILL_SUM turns the cached summary entry block-backed, and the merged
   requests are replayed.

The summary byte goes out only after the block is in DRAM, so a reset or a failed write
never leaves DRAM pointing at a block that was not written. The entry stays live until
the summary write has returned OKAY.

Fold
~~~~

A set on a block-backed page whose bank row becomes all equal to the new tag is
answered normally, and it allocates a fold entry with an empty list. A set that leaves
its granule unchanged starts no fold. A replayed set that
does the same turns its own entry into the fold before the rest of its list is replayed,
since a page never has two entries.

1. The fold takes the slot. FOLD_CHECK confirms that the slot is valid and holds the
   page (its tbtag), reads all four rows with forwarding and compares all 256 granules
   with the tag (the 1,024-bit merge). If the block is gone or the granules differ, the
   entry replays what joined and retires without writing.
2. If all are equal, the entry writes the summary byte as uniform and waits.
3. On OKAY, FILL_SUM turns the cached entry uniform, INVAL_SLOT drops the block (even if
   dirty), the merged requests are replayed and the entry retires.

The entry stays live until the summary write has returned OKAY, and the block is
dropped only after it. Two summary writes of one page can then never be in flight
together, so they cannot reach DRAM out of order. A set that arrives during the fold
joins it and is replayed afterwards. If the page is now uniform with another tag, the
replayed set turns the same entry into an expand.

Without the slot and the tbtag check, a fold whose page was evicted by another page's
expand would check that page's new block, write its own page uniform and drop the other
page's block.

Errors
~~~~~~

An error response (SLVERR or DECERR) to any read or write of an entry's work answers
every request merged on it with status 3, in list order, and installs nothing. A set
answered with status 3 is not applied. After a read error the entry retires, and a block
read error releases the slot. An expand that fails on its block or summary write sends
INVAL_SLOT as the slot's owner and retires, and the page stays uniform. A fold that
fails keeps the block. An error on a write-back loses that block's changes, since
nothing waits on it. Each error response adds one to the ERRORS count.

Disable and drain
~~~~~~~~~~~~~~~~~

When the engine is disabled (a CTRL write, or the defaults sent after hresetn), new
requests are answered with status 1 at once and touch nothing. Live entries finish
with the old base. Then the walker flushes every dirty block (it owns each dirty slot in
turn, invalidates it and writes it back), all write responses are awaited, the caches
are swept (256 cycles) and STATUS.drained rises. Only then is a new L1BASE taken, so
tags of the old table never serve the new one, and no walk uses a base that changed
under it.

Pipeline and walker interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker offers one op at a time to R0, holds it stable until it is taken and offers
the next at the edge it is taken. Every entry has at most one op in the pipeline, from
its offer until its S3 result. All of these signals are on clk_mc, and the walker
drives its side from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Width
     - Meaning
   * - walker_op_valid, walker_op
     - 1, walker_op_t
     - an internal op waits for R0, stable while valid
   * - walker_row
     - 256
     - bank row data for a FILL_ROW, stable while valid
   * - walker_op_taken
     - 1
     - the op enters R0 at this edge
   * - entry_live, entry_page
     - 8, 8 x 34
     - live entries and their pages, for the S2 compare
   * - entries_free, places_free
     - 5, 7
     - free entries and pool places, for admission
   * - walker_idle, flush_done, walker_wake
     - 1 each
     - nothing live or outstanding, flush finished, walker clock needed next edge
   * - s3_valid, s3_result
     - 1, s3_result_t
     - an op in S3 whose result concerns the walker (join, allocate, replay done or
       retry, op done) with the fields the walker needs
   * - s3_row
     - 256
     - the bank row of a compaction read, with buffered writes forwarded
   * - engine_enabled, flush_request
     - 1 each
     - the engine runs, the engine drains after a disable
   * - l1_base, axi_attr
     - 27, 15
     - the active L1BASE PA[45:19] and {qos, prot, awcache, arcache}

Widths are given for 8 entries. A request answered directly gives no result, except a
set that allocates a fold, which is answered and allocates.

Ordering rules
--------------

* Requests to one page take effect and are answered in arrival order. A check sees
  every earlier set.
* Responses may return out of order across pages.
* A request whose page has a live entry joins it and is answered after all earlier
  requests to the page.
* Two entries never hold one page, and one slot never has two owners. Every
  INVAL_SLOT comes from the slot's owner.
* A read for a page waits for every staged or unacknowledged write of that page.
* An expand writes the block before the summary byte. A fold writes the summary byte
  before it drops the block. An entry retires only after its summary write is
  acknowledged.
* Requests answered with status 1 after a disable, or with status 2, are unordered
  against older requests to the same page.

AXI IDs
~~~~~~~

A read uses the entry's index as its ID (0 to MISS_ENTRIES-1). A write-back from
staging slot s uses 32+s, and an entry's own writes (the expand block and any summary
byte) use 40 plus the entry's index. With 24 entries this fills the 6-bit ID space
exactly. Reads and write responses may return in any order across IDs.

Protocol models
---------------

The ordering and replay rules above are model-checked in Murphi, ahead of the walker,
compaction and pipeline control RTL. ``make model`` builds both verifiers with Rumur,
compiles them with ``-O2 -mcx16`` and runs each under a five-minute limit, outside CI.
A failed property, an unreached cover, a crash or the time-out fails the run. Both
models use two pages that share one summary set and one block slot, two granules per
page, two tag values (plus a marker for a stale DRAM block in the message model), three
requests and two tracking entries. The message model chooses at the start whether the two
pages share one summary set or lie in two.

The message model follows the walker, both caches, DRAM and the AXI queue, and each
pipeline op resolves in one step, as it does in S3. The queue answers every transaction
on its own, so reads pass writes and writes of different IDs pass each other, and any
read or write of an entry may get SLVERR. Each entry's summary fill is held from FILL_SUM
(or the flip of an expand or fold) until its next replay or retirement, and a fill waits
while another entry holds one to its set. A fill may evict the other page's entry when the
pages share the set, and a summary entry may be evicted at any time, by pages outside the
model, except while an entry holds a fill to its set.
A response that no entry waits for is an error. The pipeline model follows R0 to S4 one
clock edge at a time, with the entries, a pool of two places, a response FIFO of two,
the summary and bank write buffers with merge, drain and forwarding, and the R0
arbitration and admission counts. rsp_ready may fall in any cycle.

Both models check one entry per page, one owner per slot, every answer against a
sequential run of the same requests, the order of answers within a page, and the cached
and DRAM copies of every page once it is quiet. The message model also checks that
DRAM never holds a block-backed summary byte over a block that was not written, that an
owner reading its summary byte again still holds its block, that a summary fill is held
only until its entry replays or retires, that no two fills to one set are held at once, and
that an entry's first replay after its own
summary fill finds the summary entry. It proves that from every state all requests can be
answered with the walker idle. That rules out a deadlock but not a livelock, since the
model has no fairness. Progress rests on the replay after a fill, which the model checks:
that replay serves at least the head request, and the round-robin order of the fills and
of the other ops (argued above under tracking entries, not model-checked) brings every
entry to its turn. The
pipeline model checks that the pool, the FIFO and the write buffers never overflow, and
uses Rumur's stuttering deadlock check, because its liveness check ran past the
five-minute limit (9.5 minutes). It therefore finds an engine that cannot move with work
left, but not a livelock.

=============  ===========  ============  =================  ========
Model          States       Rules fired   Time (4 threads)   Result
=============  ===========  ============  =================  ========
messages.m     1,780,280    5,336,174     32 s               no error
pipeline.m     1,728,054    7,324,544     33 s               no error
=============  ===========  ============  =================  ========

Each of these planted faults was seen to fail a check. The states are those explored up to
the failure; the faults in the summary hold were run at two threads on the model of the
per-set hold, the others at four on earlier versions of the model.

.. list-table::
   :header-rows: 1
   :widths: 12 50 26 12

   * - Model
     - Planted fault
     - Failing check
     - States
   * - messages
     - expand writes the summary byte first
     - summary byte over an unwritten block
     - 6.8 k
   * - messages
     - fold retires when its summary write is sent
     - unexpected write response
     - 22 k
   * - messages
     - block read not held back by the page's queued write-back
     - answer differs from the reference
     - 415 k
   * - messages
     - fold whose block left the slot waits for it
     - liveness
     - 1.0 M
   * - messages
     - summary evicted while an entry holds a fill to its set
     - replay after its own summary fill misses the summary
     - 92 k
   * - messages
     - fill summary does not wait for a hold on its set
     - at most one summary fill held in a set
     - 247 k
   * - messages
     - the same, with that invariant left out
     - replay after its own summary fill misses the summary
     - 339 k
   * - messages
     - a fill waits only for a hold on its own page, not its set
     - at most one summary fill held in a set
     - 252 k
   * - messages
     - the same, with that invariant left out
     - replay after its own summary fill misses the summary
     - 337 k
   * - messages
     - retirement does not release the hold
     - summary hold kept only until the holder's replay
     - 142 k
   * - pipeline
     - S3 uses only the S1 hint
     - second entry for one page
     - 10 k
   * - pipeline
     - entry retires when its last replay is sent
     - answer out of arrival order
     - 65 k
   * - pipeline
     - drain frees its entry when it leaves S1
     - answer differs from the reference
     - 288 k
   * - pipeline
     - admission leaves out the op in S3
     - pool overflow
     - 300 k
   * - pipeline
     - no drain while a walker op waits for buffer room
     - deadlock
     - 63 k

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has the level-1 table, the walk cache, the sweep, disable, flush or
resets. The message model has no pool limit, no admission timing and no error response
to a write-back. The pipeline model keeps one way per page in place of pseudo-LRU, has
one key per write buffer (so the drain that goes ahead of walker ops at two buffered
entries never runs), answers AXI in order without errors, and grants summary fills
without the hold, which matters only where a summary entry can be evicted. Neither has more than two
pages, entries or tag values, or more than three requests. These parts are left to the
testbench.

What the models decided
~~~~~~~~~~~~~~~~~~~~~~~

The message model found three faults in the rules as first written, and each is now a
rule above with a directed test. A fold that did not own the slot checked another page's
block, wrote its own page uniform and dropped that block. A fold that checked its page
but did not own the slot let a write-back of the page race a later expand's block write
under another ID. An expand that gave up the slot after BUILD_BLOCK and then failed its
block write sent INVAL_SLOT over another page's refilled and changed block. The fixes
are that the fold takes the slot and confirms its page with tbtag, that an expand keeps
the slot until FILL_SUM, and that only the owner sends INVAL_SLOT. With them the model
also shows that no expand starts while a write-back of its page is queued, and that a
page never has two write-backs queued.

Writing the models forced these decisions, all stated above:

* how long each kind of work holds the slot, and that a fold whose block has gone
  retires without writing,
* that a replay needing more work, or a replayed set that makes its row uniform, turns
  its own entry into a miss, an expand or a fold, never a second entry,
* the retire condition, and the order and scope of error answers,
* that a summary entry may be evicted while its page has a live entry,
* the admission counts, which include the op in S3, the drain that R0 takes when a
  walker op is not admitted, and when a drained entry is freed,
* that every entry has at most one op in the pipeline.

Admission is conservative, so a request is taken only while an entry is free even when
it will join. With one entry this serialises every request, which is why the models
use two.

Clocks, resets and modes
------------------------

======  =======  ======================  ==========================================
Clock   Period   Uncertainty             Domain
======  =======  ======================  ==========================================
clk_mc  1.0 ns   30 ps setup, 8 ps hold  everything but configuration
hclk    2.5 ns   75 ps setup, 8 ps hold  AHB subordinate, registers, handshake ends
======  =======  ======================  ==========================================

clk_mc comes from DDR5-8000 at 1:4, and hclk is asynchronous to it. The modes are
``func`` and ``shift``. In shift, scan_en is 1 and both clocks run at 100 MHz with the
same uncertainties. Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS
and FF.

rst_mc_n is asynchronous at the pin and passes a two-stage synchroniser, after which
it is a synchronous reset, since ASAP7 scan flip-flops have no asynchronous reset. It
is also the AXI reset of the channel's queue, so no transaction outlives a reset. After
it the caches are swept (256 cycles) and the settings are loaded again from hclk before
req_ready rises. Dirty blocks are lost.

hresetn follows AHB-Lite. It may be asserted at any time and is released synchronously
to hclk. It is timed as an hclk input and used through one register stage, so the
subordinate is out of reset at the first hclk edge after the release and captures an
address phase at the second, the earliest a manager can present one. After hresetn the
registers hold their reset values and the defaults (engine disabled) are sent to
clk_mc, which drains as above.

No port accepts a transfer while the logic behind it is in reset or sweeping. What each
reset does alone is stated in the interface document.

Settings and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Settings (enable, L1BASE, AXI attributes) cross from hclk to clk_mc as held values
qualified by a four-phase request and acknowledge. The hclk side starts a transfer on a
register write, on the clk_mc side's reload request after its reset and sweep (a level
held until a transfer completes), and after hresetn. A write during a transfer is sent
by a second transfer after it. After its own reset each sender starts only once the
acknowledge reads low, so a transfer cut by a reset on either side is never taken
half-done.

The clk_mc side takes a transfer and raises the acknowledge in one step, so
STATUS.settings in transfer (the request or acknowledge still high, or a write not yet
sent) stays 1 until the values are in use. It applies enable and attributes when it
takes a transfer, and takes a new L1BASE only while drained. It takes nothing while the
request stage drains or sweeps, so a write during a drain takes effect after it, and the
drain's write-backs keep the attributes in force when it began. After rst_mc_n the sweep
also holds a transfer that was in flight across the reset, and it is taken once the
sweep is over. AXI attributes apply to transactions started after the transfer and are
held for each transaction. Status (drained, active, errors) crosses back the same way,
sent whenever it changes and after every settings transfer.

The hclk copy of drained is distrusted from a CTRL write of enable 1 until a status word
sent after clk_mc has taken that enable arrives. The launch that carries such a write
advances a 2-bit epoch, which clk_mc returns in each status word, and the copy counts
only while the two epochs agree and no such write waits to be sent. A status word
reaches hclk a few cycles after its launch, and the epoch comes round again only after
four more launches, each a whole handshake, so an old word cannot agree by wrapping.

Each crossing is bounded with set_max_delay of one clk_mc period and has no hold check.
The held values change only while the request is low and are stable before it rises,
and the request reaches the other side through two synchroniser stages, so one clk_mc
period bounds the data path.

Clock structure and gating
--------------------------

Idle power must stay under 15% of full load, and the clock tree alone would exceed that,
so the tree is gated at its root. The clk_mc pin is on the west edge. One buffered
trunk takes it to a bank of root gates (ASAP7 ICG cells, SE tied to scan_en) at the
centre of the clocked logic, and each gate drives a compact subtree for one group.

============  ==============================================================
Group         Contents
============  ==============================================================
lookup        R0 to S4 data, write buffers, summary and walk macros,
              pseudo-LRU, slot flip-flops
tagblock      tb0 to tb3, tbtag
walker        entries, pool, the walker's wake
axi           AXI channel registers, the AXI manager's wake
compaction    staging write side, the compaction writer's wake
stage_read    staging read side and its wake register
(ungated)     synchronisers, reset synchroniser, request-stage control
              (req_ready, engine state, R0 valid and kind, lookup and
              tagblock wakes)
============  ==============================================================

Every gate enable is the synchronised reset, or the sweep, or the group's registered
wake, so a reset reaches every flip-flop. Each unit makes its own wake from a register
one cycle ahead, ORed with the valid or request signals by which its neighbours announce
inputs for the next edge, and it must be set at every edge at which any of its
flip-flops or macros could change. The lookup wake is set while R0 to S4 hold anything or a response waits
for rsp_ready.

The ungated branch is built to the same insertion delay as the gated subtrees, so
every register on a port path sits within 30 ps of the mean arrival at SS and FF. An
enable launched at a leaf (about 300 ps of insertion delay) must reach a gate whose
clock arrives almost at once, so these paths are timed as gating checks. The wake
registers of the walker, the AXI manager and the compaction writer sit on their units'
gated clocks and are placed with their units. The floorplan fences only the gate bank
and the reset synchroniser. Its second stage hangs at the end of the ungated branch, about
450 ps after the root gates' clocks at SS, and its output opens every gate through
reset, so it has no time to spare for distance. Placed freely it landed 200 um away and
the gate enables missed setup by up to 249 ps after the clock stage.

Under the root gates each pipeline stage gates its registers on its valid bit, and the
pseudo-LRU (one enable per group of sets), each tracking entry and the AXI data
registers have their own enables. These may be plain enable flip-flops in the RTL. At a
quarter of the request rate the lookup gate stays open most of the time, so these
enables carry the quarter-load budget.

On hclk, the address-phase registers, HREADYOUT and HRESP, the config gate's enable and
the synchronisers are on an ungated branch, so the first transfer after reset or an
idle spell is captured. The register file and the handshake senders sit behind the
config gate.

Macro clocks
~~~~~~~~~~~~

The fakeram models ask for 50 ps of hold at every input. Every register that drives a
macro pin is in that macro's own clock group and is placed beside it. The macro's clock
pin is taken off the tree before clock-tree synthesis and hung on its group's tree
afterwards at a point about 50 ps (at SS) earlier than those registers. This absorbs
most of the hold requirement and gives the read cycle the same 50 ps.

Tree construction
~~~~~~~~~~~~~~~~~

OpenROAD's tree builder makes the trunk and one subtree for each gate, and balances the
subtrees below the gates with delay buffers. On this design it leaves whole groups up to
90 ps apart (see the clock-tree run record), so the clock stage then balances in two
passes. First each root gate's group and each clock's ungated branch, then each group's
ungated branch and leaf gates, are moved toward the clock's mean register arrival. A
branch that is early gets buffers at its top, and one that is late loses delay buffers
that serve it alone. After that the macro clocks are hung as above, using a strong
buffer beside the chosen tree net's driver and a chain of small buffers where the net is
early, corrected once from the timing.

The estimate can miss what routing does to a long branch: on the fifth full pass the AXI
port registers came out +175 ps from clk_mc's mean arrival at SS on the extracted layout,
against +88 ps on the clock stage's estimate, behind seven of the tree builder's delay
buffers that no balancing step had taken as the AXI branch's own. The ECO stage therefore
starts with a clock ECO on the extracted parasitics (``flow/clock_eco.tcl``) in two parts.
The leaf part works below the leaf gates, latest port register first: it takes out a
buffer on that register's clock path that drives one tree buffer alone (the port leaves'
repeaters and delay chains), or moves the path's leaf up past a shared buffer whose own
driver stands within 25 um, until no clk_mc port register is estimated more than 25 ps
late or no such move is left that keeps every port register below it within 25 ps early.
The delay-buffer part then goes root first: it takes out each delay buffer above port
registers more than 25 ps late where the registers below would on average still arrive no
earlier than the mean at SS and FF, and no port register below would be more than 35 ps
early (25 ps at the clock stage). The clock stage runs the delay-buffer rule on its
placement estimates, after the branch balancing and before the port registers are hung on
leaves of their own, so that the hanging starts from fewer late feeds. The ECO stage then
routes globally from the routed block's own guides, incrementally, so that only the nets
it changed get new guides and lose their wires.

The ECO stage runs in three rounds (``make eco eco2 eco3``, and a fourth, ``make eco4``, where a
pass needs it): the first on the routed block,
each later one on the round before's routed and extracted result, since a round's own
routing moves timing (on the seventh pass the first took one AXI read-data input net from
19.2 to 47.1 fF). Each round first gives a buffer of its own to every load pin whose slew on
the extraction is 305 ps or more at SS or FF (``flow/slew_eco.tcl``; the kit's limit is
320 ps): one buffer per group of such loads within 20 um, halfway to the driver where the
group stands more than 40 um from it, and beside the driver where the group holds every load
of its net and stands more than 20 um from it, so that the buffer drives the routed wire. The resizer's own slew repair judges a net on its own
wire estimate, and on the seventh pass it left the far loads of long routed nets over the
limit (359 ps at a BUFx16f's far loads, 17.8 ps at its output). Each round also gives useful skew to a late register, without a gate
above it, that starts at least 5 of the worst setup misses: its clock pin moves to a tree
net of its clock within 90 um that arrives earlier by its worst miss and 20 ps, by 20 to
100 ps (on the seventh pass, the reset synchroniser's last stage, from 645 to 557 ps at
SS). A tree net that also feeds port registers is neither the source nor the target of such
a move, since the moved wire changes its load and the port registers below it move too.
A round makes its clock edits before its shift-mode hold repair, so that the repair
sees the clock they leave. Between its repair steps a round reads the extracted parasitics for every net
whose pins are as extracted and the placement estimate for every other net, which takes a
new name for the purpose (``flow/spef_merge.py``). Setup repair in a round keeps a margin
of 10 ps, since the nets a round changes are timed on estimates until they are routed.

Interfaces
----------

=======  =====  ======  ========================================  ====================
Prefix   Edge   Clock   Use                                       Budget
=======  =====  ======  ========================================  ====================
req\_    west   clk_mc  requests (valid/ready)                    400 ps in, 450 out
rsp\_    west   clk_mc  responses (valid/ready)                   400 ps in, 450 out
axi\_    east   clk_mc  AXI4 manager, 256-bit data, 6-bit IDs     500 ps
ahb\_    north  hclk    AHB-Lite subordinate, 32-bit              1.25 ns
scan\_   south  both    scan_en, 16 chains in and out (shift)     2.0 ns
=======  =====  ======  ========================================  ====================

The budgets are external delays, counted from the mean clock arrival at the registers.
Clock and reset pins are clk_mc and rst_mc_n on the west edge, hclk and hresetn on the
north edge. Every port, register and transaction form is in the interface document.

Floorplan
---------

Data flows from west to east and back, so the units are laid out in that order. The
drawing is not to scale.

.. code-block:: text

             north: ahb_ pins, hclk, hresetn (M5, M7)
          +------------------------------------------------------------------+
          | config (hclk)                                   walk0   walk1    |
   west   |                                                                  |  east
   req_   | request    sum0 | sum1   gate bank    tb0 | tb1     walker       |  axi_
   rsp_   | stage      (MY) | (R0)   reset sync   (MY)| (R0)    AXI manager  |  (M4, M6)
   clk_mc | response    way         tracking    ----+----                    |
   (M4,   | FIFO      compare       entries      tb2 | tb3     stg0  stg1    |
    M6)   |                          tbtag       (MY)| (R0)                  |
          +------------------------------------------------------------------+
             south: scan_ pins (M5, M7)

All SRAM pins are on the macro's left edge on M4, so each pair faces a common channel.
sum0 is mirrored and faces sum1 across the channel that holds the way compare and
select. The four banks form a 2 by 2 cluster whose left column is mirrored, so all four
face a central channel with the bank read mux, the granule select and the 1,024-bit
merge. The banks of a column, and tbtag above the western column, stand 0.96 um apart
rather than abutting, because the router left M4 spacing faults between the pins near
one macro's top edge and the next macro's bottom edge. The tracking entries sit between
the summary pair and the cluster, because their page compare is on the lookup path,
with the gate bank and the reset synchroniser in a 12 um fence beside them.
During global placement the rows east of the banks are partly blocked (see the run
record on routing congestion at placement), so that the lookup and bank-buffer logic
stays in the central channel and around the cluster rather than crossing the eastern
banks. The AXI manager is on the east edge, with one register slice on each path
between it and the entries.

============  =====================  ==========  ===========  ======================
Instance      Macro                  Size (um)   Orientation  Clock group
============  =====================  ==========  ===========  ======================
u_sum0        fakeram_256x128        16.72x84    MY           lookup
u_sum1        fakeram_256x128        16.72x84    R0           lookup
u_tb0, u_tb2  fakeram7_64x256        33.25x46.8  MY           tagblock
u_tb1, u_tb3  fakeram7_64x256        33.25x46.8  R0           tagblock
u_tbtag       fakeram7_64x28         14.63x6     R0 or MY     tagblock
u_walk0, 1    fakeram7_256x34        8.93x42     R0 or MY     lookup
u_stg0, 1     fakeregfile_64x64      8.36x28     R0 or MY     compaction, stage_read
============  =====================  ==========  ===========  ======================

Macros sit flush with a core edge or at least 14 um from it, so no short row loses its
taps. Orientation is R0 or MY only. Pins are on M4 and M6 on the west and east edges,
and on M5 and M7 on the north and south edges. The outline is a 3:2 rectangle, wider
than tall, at 52% utilization, sized below and checked again at the first placement.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails
along the rows, M5 and M6 straps, and M8 and M9 meshes. Bumps sit on a 50 um
grid at (25 + 50i, 25 + 50j) um from the die origin, in a checkerboard with VDD where
i + j is even and VSS where it is odd. Every bump column therefore carries both nets.
M8 and M9 are meshes of 2 um straps, VDD and VSS in turn at a 3 um pitch, because the
rules allow neither layer wider than 2 um and want 1 um between wide straps. Each bump
is a 16 um pad that lands on the two or three M9 straps of its own net lying wholly
under it, and the IR analysis feeds each net at three points along each of those
straps. Every M5 strap joins every M8 strap of its net through a stacked via. The
stacks have at most six rows of cuts, which keeps their M6 landings within the
0.64 um that the rules allow across M6, and the M6 straps run in the gaps between
the M8 straps, clear of those landings.

The limit is 3% of the 0.7 V supply at 1.25 times full-load power. Static drop is
linear in current, so this is 2.4% at full-load power, which is the figure checked.
Each macro is counted at 2.0 mW (an estimate). Strap widths are set from an IR run on
the floorplan, with the macros and an estimate of cell current, before the grid is
frozen.

Test
----

Scan is full, with synchronous resets. Flip-flops are swapped for SDFH cells after
floorplanning and stitched by placement after global placement, into 16 chains that do
not mix clocks and are balanced within each domain. No chain ends on a synchroniser's
first stage. Shift runs at 100 MHz. In the RTL the scan ports stand with scan_out tied
low, and scan_en reaches only the clock gates' SE pins.

Size and power targets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Clock
     - clk_mc at 1.0 GHz, hclk at 400 MHz, closed at SS with 5% OCV, hold also at FF
   * - Summary hits
     - one request per cycle (bench figure hit_requests_per_cycle at least 1.0)
   * - Hit latency
     - at most four cycles after R0 (bench figure hit_latency_cycles)
   * - Size
     - planned at about 50,000 placed instances and 11 macros, corrected to about
       71,000 placed instances (see below), with MISS_ENTRIES at 8, the setting that
       comes nearest
   * - Outline
     - 3:2, 52% utilization as the placement check counts it, before the tree
   * - Vt mix
     - SLVT at most 25% of standard cells, used only where a path needs them (the
       summary read cycle and the merge are the likely ones)
   * - IR drop
     - 2.4% of 0.7 V at full load, per net
   * - Idle power
     - standard-cell power with no requests and AHB quiet at most 15% of full load
   * - Quarter load
     - standard-cell power at a quarter of the full-load request rate at most 40% of
       full load

Power is measured at TT on the final netlist with extracted parasitics, using activity
from the bench. Full load is the sustained mixed-tag write workload, which keeps walks
and compaction busy.

Sizes and margins
-----------------

Every figure here is an estimate until the run named with it replaces it. The fakeram
views have typical-only timing (218 ps clock to output, 50 ps setup and hold), which the
flow uses at every corner, so every margin that involves a macro is an estimate too.

Die
~~~

The macro area comes from the LEF sizes.

====================  =====  ============  ===========
Macro                 Count  Size (um)     Area (um2)
====================  =====  ============  ===========
fakeram_256x128       2      16.72 x 84    2,808.96
fakeram7_64x256       4      33.25 x 46.8  6,224.40
fakeram7_64x28        1      14.63 x 6     87.78
fakeram7_256x34       2      8.93 x 42     750.12
fakeregfile_64x64     2      8.36 x 28     468.16
Total                 11                   10,339.42
====================  =====  ============  ===========

We estimate 8,000 um2 of synthesized cells. Scan swap, taps and end caps, hold
buffers and repair grow that by about 30%, so about 10,400 um2 is placed. At 52%
utilization the core is (10,339 + 10,400) / 0.52 = 39,900 um2, which at 3:2 is 245 by
163 um (39,935 um2, 51.9%). The die adds the pin ring that the floorplan script sets.
The outline is resized from the first placement's measured area.

The placement of the RTL at commit 1434a6c measured 10,486 um2 of movable cells. With
the taps, end caps and macros at 52% utilization that gives a core of 246.40 by 162.81 um
(40,117 um2) inside a die of 250.72 by 167.13 um, or 41,903 um2 of die area. This is
the outline that the RTL freeze fixes.

Cell area
~~~~~~~~~

The cell estimate rests on a flip-flop count from the decisions above.

===========================================  ===========
Item                                         Flip-flops
===========================================  ===========
bank write buffers (4 banks x 4 x 264)       4,224
summary and tbtag write buffers              700
pseudo-LRU (512 x 3)                         1,536
slot valid, dirty and base (64 x 28)         1,792
tracking entries (8 x about 88)              700
merged-request pool (16 x 28)                450
pipeline registers R0 to S3, response FIFO   1,000
AXI channels, write-back tracking            1,250
walker op buffers, compaction, config, CDC   900
Total                                        about 13,700
===========================================  ===========

At 0.29 um2 for a DFFHQNx1 the flip-flops take about 4,000 um2, and we expect about as
much logic again, hence 8,000 um2. The growth to placed area is about 1,000 um2 for
the SDFHx1 swap (0.36 against 0.29 um2), 200 um2 of taps and end caps (about 7,000 at
a 25 um tap pitch over 604 rows), 200 um2 of hold buffers and about 400 um2 of repair,
24% in all. We keep 30% for sizing. In instances this is about 13,700 flip-flops, 22,000
logic cells, 7,000 taps and end caps, up to 3,500 hold buffers and about 2,000 clock and
repair cells, close to 50,000.

The estimate was low. The first synthesis at 16 entries gave 70,729 cells (15,960
flip-flops), and its placement 74,997 instances. Eight entries, the fewest the
requirements allow, bring synthesis to 61,018 cells (14,727 flip-flops) once the timing
work has added its registers, and placement to 71,046 instances, of which 5,839 are
taps and end caps and 11 are macros (placement of the RTL that the timing work left,
recorded in the run table). The logic outside the flip-flops is about three cells for
each flip-flop rather than the one and a half assumed above. The planned size is therefore
about 71,000 placed instances before the tree and hold repair, and the outline is sized
from the measured synthesis.

IR budget
~~~~~~~~~

The limit at full load is 2.4% of 0.7 V, which is 16.8 mV per net. Over a die of about
245 by 163 um the bump grid gives i = 0 to 4 and j = 0 to 2, so 15 bumps, 8 for VDD and
7 for VSS. The eleven macros at 2.0 mW draw 22 mW, or 31 mA, about 4 mA per VDD bump
before any cell current. The cell current comes from the IR run on the floorplan, which
sets the strap widths.

Summary read cycle
~~~~~~~~~~~~~~~~~~

S2 carries the macro read, the 4-way compare and the way select. At SS without SLVT:

===========================================  ========
Item                                         ps
===========================================  ========
period                                       1,000
macro clock earlier than the S3 registers    +50
setup uncertainty                            -30
macro clock to rd_out (typical-only model)   -218
route from the macro pins to the channel     -20
25-bit compare, four ways in parallel        -150
way select, buffered to the state bits       -100
OCV on data and uncommon clock (5%)          -30
S3 flip-flop setup                           -25
slack                                        about +480
===========================================  ========

The compare is an XNOR, NAND4, NOR4 and NAND2 chain at about 35, 30, 60 and 27 ps.
A real SRAM would be slower at SS than the model, and even twice the model's access
time leaves about 250 ps. The granule select from the bank row (a 64 to 1 mux on 4 bits
with its select buffered to 256 loads) is about 200 ps and fits beside it.

Port budgets
~~~~~~~~~~~~

Each port path keeps what the period leaves after the external delay, the setup
uncertainty and the 30 ps by which a port register may sit from the mean arrival.

=====================  ======  ========  ==========  ==========================
Port                   Period  External  Left (ps)   Inside the block
=====================  ======  ========  ==========  ==========================
req\_ inputs           1,000   400       540         pin to R0 through one mux
rsp_ready input        1,000   400       540         FIFO pop and next S4 value
req_ready, rsp\_ out   1,000   450       490         register to pin
axi\_ inputs           1,000   500       440         ready and valid to holding
                                                     registers, R data capture
axi\_ outputs          1,000   500       440         register to pin
ahb\_ both ways        2,500   1,250     1,145       address phase, read mux
scan\_ (shift)         10,000  2,000     7,895       chain ends
=====================  ======  ========  ==========  ==========================

Every output is registered, so the output paths need only a clock-to-output delay of
about 90 ps and the wire. The walker sits between the west pins and the east bus, with
one register slice on each path to the AXI manager, so no port path crosses the die.

The east edge carries 730 AXI pins. At 163 um it has about 3,400 M4 tracks and 2,550 M6
tracks, so the pins fit at one in four M4 tracks with M6 to spare.

Hold margin at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The 50 ps offset is built at SS. The tree's buffers are about twice as fast at FF (a
BUFx4 at 25 ps against 50 ps), so the offset shrinks to about 25 ps there.

=============================================  =====  =====
Item (ps)                                      SS     FF
=============================================  =====  =====
macro clock earlier than the launch register   50     25
launch register clock to Q (SDFHx1)            75     37
wire to the macro pin                          5      3
macro hold (typical-only model)                -50    -50
hold uncertainty                               -8     -8
OCV on the uncommon clock                      -12    -4
margin                                         60     3
=============================================  =====  =====

The margin at FF is close to zero, so we expect hold buffers on most macro inputs. The
11 macros have 1,740 input pins besides their clocks (1,612 once the register files'
all-ones write masks are tied off), and two buffers each give at most about 3,500
cells, which the cell count budgets.

Quarter-load budget
~~~~~~~~~~~~~~~~~~~

If a share s of full-load standard-cell power does not scale with the request rate, a
quarter of the rate gives s + (1 - s)/4 of full load. The 40% limit therefore needs s
to be at most 20%, with nothing to spare, so the enable-level gates must hold the
non-scaling share to 20%. Idle, with the root gates closed, is estimated at about 2%.

Queue sizes
~~~~~~~~~~~

The response FIFO holds 8. req_ready is decided one cycle ahead, so at one answer per
cycle the four ops in R0 to S3, the request accepted next and the one in S4 need six
places, and admission keeps the rest for a stalled rsp_ready. The pool's 16 places
cover two joined requests for each of 8 entries, and a longer burst to one page waits
at req_ready. Each write buffer has four entries. A request and the
four ops ahead of it can all be sets to one bank, so that needs five free entries and
costs a stream of sets to one bank every fifth slot.

RTL freeze
----------

The RTL is frozen at commit 1434a6c, the last commit that changed ``rtl/`` or the
design's file list. Every run of the first full pass, from placement to the sign-off
run, is made on it. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test, and its run record names that reason. The die area
of 41,903 um2 (250.72 by 167.13 um) becomes a goal of the locked limits at the freeze.

One change has been made since. The fourth full pass's sign-off setup report ended 241
failing endpoints on S2's bank row register, behind about 700 ps of fan-out buffers on
one select, so the bank row's selects are now kept in copies (see Write buffers and
forwarding). The copies add 312 flip-flops, and the outline that 52% utilization gives
grows to 251.10 by 167.40 um (42,034 um2).
