Centaury-SF interface
=====================

Centaury-SF is the region snoop filter of one core cluster. It tracks memory in
512-byte regions of eight 64-byte lines. For each region it records whether
other clusters may hold lines of it and how many of its lines this cluster's L2
holds or is fetching. Snoops from the ring get a region response, and the L2's
miss lookups get a decision to broadcast or to go direct to memory. This
document states what is seen at the ports and registers of ``sf_top``, fully
enough to verify the design from it.

Handshake
---------

Every port but the clocks, resets and test pins is a valid/ready pair. A
transfer happens on a rising edge of the port's clock at which both are high.
A sender holds valid and its fields steady until the transfer. The filter's
readies and valids come straight from flops.

The register port is the exception. It is a four-phase request/acknowledge
handshake on ``reg_clk``, described under `Registers`_.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     - 
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``snoop_valid``, ``snoop_ready``
     - 1, 1
     - in, out
     - ``clk``
     - snoop handshake
   * - ``snoop_addr``
     - 46
     - in
     - ``clk``
     - snooped line address
   * - ``snoop_type``
     - 4
     - in
     - ``clk``
     - 0 read, 1 write (read for ownership), 2 invalidate, others unknown
   * - ``snoop_tag``
     - 10
     - in
     - ``clk``
     - ring transaction tag, not used by the filter
   * - ``response_valid``, ``response_ready``
     - 1, 1
     - out, in
     - ``clk``
     - region response handshake, one response per snoop, in snoop order
   * - ``response_region``
     - 2
     - out
     - ``clk``
     - 0 no lines, 1 lines present and clean, 2 lines present and possibly dirty
   * - ``local_valid``, ``local_ready``
     - 1, 1
     - in, out
     - ``clk``
     - local operation handshake
   * - ``local_addr``
     - 46
     - in
     - ``clk``
     - line address
   * - ``local_op``
     - 2
     - in
     - ``clk``
     - 0 read miss lookup, 1 write miss lookup, 2 fill, 3 evict
   * - ``local_region``
     - 2
     - in
     - ``clk``
     - on a fill, the combined region response of the other clusters; on a
       write lookup, bit 0 marks an upgrade
   * - ``local_tag``
     - 8
     - in
     - ``clk``
     - lookup tag, returned with the decision
   * - ``decision_valid``, ``decision_ready``
     - 1, 1
     - out, in
     - ``clk``
     - decision handshake, one decision per lookup
   * - ``decision_broadcast``
     - 1
     - out
     - ``clk``
     - 1 broadcast on the ring, 0 go direct to memory
   * - ``decision_tag``
     - 8
     - out
     - ``clk``
     - the lookup's ``local_tag``
   * - ``backinv_valid``, ``backinv_ready``
     - 1, 1
     - out, in
     - ``clk``
     - back-invalidate handshake
   * - ``backinv_addr``
     - 40
     - out
     - ``clk``
     - line to remove from the L2, address bits 45 to 6
   * - ``reg_req``, ``reg_ack``
     - 1, 1
     - in, out
     - ``reg_clk``
     - four-phase register handshake
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - 6
     - in
     - ``reg_clk``
     - word address, byte address bits 7 to 2
   * - ``reg_wdata``, ``reg_rdata``
     - 32, 32
     - in, out
     - ``reg_clk``
     - write and read data
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - 
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - 
     - scan chains, two for each bank (bits 2b and 2b+1 for bank b) and four
       for the top (bits 16 to 19)

Address split
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 5 to 0
     - byte in line, ignored
   * - 8 to 6
     - line in region
   * - 11 to 9
     - bank
   * - 19 to 12
     - set
   * - 45 to 20
     - region tag

Each bank holds four ways of 256 sets. A region lives in the bank and set that
its address names, in at most one way.

Region state
------------

A region entry holds a tag, a state and a count. The count is the number of the
region's lines that the L2 holds or is fetching, 0 to 8. The state records this
cluster's part (clean or dirty) and the other clusters' part (invalid, clean or
dirty). Two pending states mark a region that a lookup has just allocated and
whose other holders are not known yet.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Here
     - Other clusters
   * - 0
     - I
     - region not tracked
     - 
   * - 1
     - PC
     - clean
     - not known yet
   * - 2
     - CC
     - clean
     - may hold clean lines
   * - 3
     - CD
     - clean
     - may hold dirty lines
   * - 4
     - PD
     - dirty
     - not known yet
   * - 5
     - DI
     - dirty
     - hold none
   * - 6
     - DC
     - dirty
     - may hold clean lines
   * - 7
     - DD
     - dirty
     - may hold dirty lines

"Dirty here" means that the L2 may modify lines of the region without a
broadcast. The clean-here, others-invalid state of the coarse-grain coherence
tracking protocol is not used. This cluster's part only becomes clean at an
allocation by a read lookup, and a fill with no other holder makes it dirty at
once, so the clean part is only ever seen with other holders. Its code serves
the second pending state.

In what follows, "present" means that the region matches a valid way of its set
whose parity is good.

Snoops
------

A snoop names a line. Its response and its effect depend on its region.

.. list-table:: Snoop response
   :header-rows: 1

   * - Case
     - ``response_region``
   * - unknown ``snoop_type`` (3 to 15)
     - 2
   * - a way of the set has bad parity
     - 2
   * - region is a live victim (see `Back-invalidates`_)
     - 1 if the victim's state is CC or CD, else 2
   * - region absent
     - 0
   * - region present, count 0
     - 0
   * - region present, count above 0, state CC or CD
     - 1
   * - region present, count above 0, any other state
     - 2

A known snoop to a present region then updates the other clusters' part.
A read that is answered with lines present raises it to at least clean. A read
answered 0, a write and an invalidate set it to dirty, because a reader that
hears 0 from every cluster records the region as its own alone and may later
write a line of it without a broadcast.
A snoop to a pending region sets it to dirty whatever its type, since the fill
that will follow carries a combined response that is older than this snoop.
The count never changes on a snoop, and a snoop never allocates a region.

.. list-table:: State after a known snoop to a present region
   :header-rows: 1

   * - Before
     - Read, count 0
     - Read, count above 0
     - Write or invalidate
   * - PC
     - CD
     - CD
     - CD
   * - PD
     - DD
     - DD
     - DD
   * - CC
     - CD
     - CC
     - CD
   * - CD
     - CD
     - CD
     - CD
   * - DI
     - DD
     - DC
     - DD
   * - DC
     - DD
     - DC
     - DD
   * - DD
     - DD
     - DD
     - DD

An unknown snoop type changes nothing and is counted. A snoop to a live victim
changes nothing.

When a write or invalidate snoop takes lines from the L2, the L2 sends an evict
for each, as for any line that leaves it other than by a back-invalidate.

Local operations
----------------

Lookups
~~~~~~~

A read or write miss lookup gets exactly one decision. If the region is absent
it is allocated (see `Victim selection`_) with count 1, in state PC for a read
and PD for a write. If it is present its count goes up by one, saturating at 8.
An upgrade is a write lookup with ``local_region[0]`` set, sent when the L2
holds the line shared and wants to modify it. It makes the region dirty here
like a write lookup but leaves the count alone, and no fill follows it. An
upgrade to an absent region allocates nothing and gets a broadcast.

.. list-table:: Decision for a lookup (1 broadcast, 0 direct)
   :header-rows: 1

   * - State before
     - Read lookup
     - Write lookup or upgrade
   * - absent
     - 1
     - 1
   * - PC, PD
     - 1
     - 1
   * - CC
     - 0
     - 1
   * - CD
     - 1
     - 1
   * - DI
     - 0
     - 0
   * - DC
     - 0
     - 1
   * - DD
     - 1
     - 1

The decision is 1 whatever the state when a way of the set has bad parity,
when no way of the set can be allocated, or when the force-broadcast bit of the
control register is set. A lookup accepted at or after the edge at which a
write of that bit (``CONTROL`` bit 0) takes effect sees the new value, a
decision accepted before that edge the old one, and any other decision either.
The bit changes no region state.

.. list-table:: State after a lookup to a present region
   :header-rows: 1

   * - Before
     - Read lookup
     - Write lookup or upgrade
   * - PC
     - PC
     - PD
   * - PD
     - PD
     - PD
   * - CC
     - CC
     - DC
   * - CD
     - CD
     - DD
   * - DI, DC, DD
     - unchanged
     - unchanged

Fills
~~~~~

A fill reports that the line of an earlier lookup has arrived in the L2. It
leaves the count alone and gets no answer. Its ``local_region`` is the combined
region response of the other clusters after a broadcast (0 none, 1 clean,
2 dirty), or 3 after a direct decision, when there was no broadcast. A fill to
an absent region is ignored. A fill to a pending region sets the other
clusters' part from ``local_region``. In any other state the other clusters'
part is never lowered, because a snoop recorded since the broadcast is newer
than the fill's response. A fill never changes this cluster's part, since the
L2 takes a line from a read miss shared (see `L2's side`_). The clean-here,
others-invalid state does not exist, so a pending-clean region that learns of
no other holder is recorded as others-clean, which only costs broadcasts of
later write lookups.

.. list-table:: State after a fill to a present region
   :header-rows: 1

   * - Before
     - ``local_region`` 0
     - 1
     - 2
     - 3
   * - PC
     - CC
     - CC
     - CD
     - CD
   * - PD
     - DI
     - DC
     - DD
     - DD
   * - CC
     - CC
     - CC
     - CD
     - CC
   * - CD
     - CD
     - CD
     - CD
     - CD
   * - DI
     - DI
     - DC
     - DD
     - DI
   * - DC
     - DC
     - DC
     - DD
     - DC
   * - DD
     - DD
     - DD
     - DD
     - DD

A pending region gets no direct decision, so code 3 on a pending region comes
from no legal sequence. It is taken as dirty.

Evicts
~~~~~~

An evict reports that a line has left the L2 (replaced, or taken by a snoop).
The region's count goes down by one, saturating at 0, and its state is
unchanged. An evict to an absent region is ignored. An evict gets no answer.

Victim selection
----------------

A lookup that finds its region absent takes a way of the set:

#. the lowest-numbered way whose state is I and whose parity is good;
#. otherwise the lowest-numbered way whose state is not I, whose count is 0
   and whose parity is good;
#. otherwise the way that the set's pseudo-LRU bits name, if its parity is
   good;
#. otherwise the lowest-numbered way with good parity.

If all four ways have bad parity nothing is allocated and the decision is 1.

Rule 2 reads each count as every earlier fill, evict and lookup of the set
left it, one processed in the cycle before included (see `Ordering`_). For
example, with regions of counts 8, 4, 2 and 0 in ways 0 to 3 and the
pseudo-LRU bits naming way 0, a miss takes way 3 and forgets its region. With
every count at 0 it takes way 0, whatever the pseudo-LRU bits name.

The pseudo-LRU state of a set is three bits, all 0 after reset. Bit 0 chooses
the pair (0 ways 0 and 1, 1 ways 2 and 3), bit 1 the way in the first pair
(0 way 0, 1 way 1) and bit 2 the way in the second pair (0 way 2, 1 way 3).
Each lookup, hit or allocation, touches its way ``w``. Bit 0 is set to 1 if
``w`` is 0 or 1 and to 0 otherwise. If ``w`` is 0 or 1, bit 1 is set to 1 for
way 0 and to 0 for way 1. If ``w`` is 2 or 3, bit 2 is set to 1 for way 2 and
to 0 for way 3. Fills, evicts and snoops do not touch it.

A replaced region whose count is 0 is simply forgotten, without
back-invalidates. A replaced region with a count above 0 becomes a live
victim.

Back-invalidates
----------------

A live victim gets one back-invalidate for each of its eight lines, line 0
first, whatever its count, because the filter knows how many lines are present
but not which. ``backinv_addr`` is the line's address bits 45 to 6, that is
the region tag, set, bank and line.

A victim's back-invalidates are sent only after every decision that its bank
gave before the victim was chosen, and the decision of the lookup that chose
it, have been accepted at ``decision_ready``. A
back-invalidate thus always reaches the L2 after the decision of any miss that
the victim's count includes, and the L2 cancels such a miss (see
`The L2's side`_).

A victim stays live until all eight of its back-invalidates have been accepted.
While it is live:

* a snoop to its region is answered from it and changes nothing;
* a local operation to its region waits until it is no longer live, and is then
  processed as if the region were absent or as it has been allocated since.
  Because a bank processes its local operations in order, the later local
  operations of that bank wait behind it;
* snoops and the other banks are not held up by it.

Each bank holds up to four live victims. A read or write miss lookup starts
only with a free victim slot, so a full victim buffer holds back such lookups
in that bank and nothing else. An upgrade never allocates, so it needs no
slot. Snoops never wait on back-invalidates.

Back-invalidates from different banks and of different victims are merged in
an order that the filter chooses. Those of one victim are in line order.

Errors
------

Every SRAM word carries even parity over its other 33 bits. A way with bad
parity is never matched and never chosen as a victim, every snoop to its set
answers 2 and every lookup to its set gets a broadcast. The first error is
logged in the error register with its bank, set and way, and every error is
counted. Processing of the other ways is otherwise unchanged.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two snoops
     - processed and answered in the order accepted
   * - two local operations on one region
     - processed in the order accepted
   * - local operations on different regions
     - decisions of one bank in the order accepted; across banks the order is
       free
   * - a snoop and a local operation on one region
     - the order is free, except that a snoop accepted at or after the edge at
       which a lookup's decision is accepted sees that lookup, and a local
       operation accepted at or after the edge at which a snoop's response is
       accepted sees that snoop
   * - two lookups on one set that both allocate
     - processed in order, the second sees the first's allocation and
       pseudo-LRU update
   * - a fill or evict followed by another local operation on one set, next
       cycle
     - the second sees the first (the update is forwarded)
   * - a request and a region being replaced in the same cycle
     - the request sees the live victim
   * - a lookup on a live victim's region
     - waits for the victim to end, and the bank's later local operations wait
       behind it
   * - a full victim buffer
     - lookups of that bank wait; snoops and other banks go on
   * - ``response_ready`` low
     - snoops stop being accepted once 66 are owed a response, 64 in the
       reorder buffer (the output register included) and two in the input
       stage
   * - ``decision_ready`` low
     - a lookup holds one of its bank's eight decision slots from issue until
       its decision is accepted. The first lookup that can't issue and one
       operation behind it wait in the input stage, so one bank takes 10
       lookups and eight banks 66
   * - ``backinv_ready`` low
     - walks stop; lookups stop once their bank's victim slots are full;
       snoops go on
   * - a counted transfer and a ``CONTROL`` write that freezes, unfreezes or
       clears the counters
     - a transfer accepted at or after the edge at which the write takes
       effect sees it (see `Counter freeze`_)

Latency and throughput
----------------------

Latency counts rising edges of ``clk`` from the edge that accepts a request to
the edge at which its response or decision is accepted, with the receiver
always ready and no other traffic. It is 7 for a snoop and for a lookup, at
every bank.

With addresses spread over the banks and every receiver ready, the filter
accepts a snoop and a local operation on every cycle. Each bank queues up to
24 snoops and 24 local operations, and each input stage holds two more.

Registers
---------

A register access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` steady. The
filter raises ``reg_ack``, with ``reg_rdata`` valid for a read. The master
lowers ``reg_req``, and the filter then lowers ``reg_ack``. The master holds
its fields until ``reg_ack`` rises. The access is made in the core domain, so it
takes a few cycles of each clock.

A request raised at least four ``reg_clk`` cycles after ``reg_ack`` fell is
taken at the next rising edge of ``reg_clk``. The core domain makes the access
at the third rising edge of ``clk`` after that edge, and a write takes effect
there. Each event is registered before it is counted, so a counter read made
at that edge, E, returns the transfers accepted up to edge E - 2. In silicon
the synchronizer may resolve late and add one ``clk`` edge, which simulation
never shows.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5346_0002, the design (0x5346) in bits 31 to 16 and its revision in
       bits 15 to 0
   * - 0x04
     - CONTROL
     - RW
     - bit 0 force broadcast; bit 1 clear counters (reads 0, write 1 to clear
       every counter); bit 2 freeze counters; bits 31 to 3 read 0
   * - 0x08
     - STATUS
     - RO
     - bit 0 ready (every bank has ended its sweep); bit 1 an error is logged
   * - 0x0C
     - ERROR
     - RW1C
     - bit 31 valid, bits 12 to 10 bank, bits 9 to 2 set, bits 1 to 0 way;
       writing 1 to bit 31 clears the log
   * - 0x10
     - SNOOPS
     - RO
     - snoops accepted
   * - 0x14
     - SNOOPS_NONE
     - RO
     - responses with no lines
   * - 0x18
     - LOOKUPS
     - RO
     - lookups accepted
   * - 0x1C
     - DIRECT
     - RO
     - decisions to go direct
   * - 0x20
     - FILLS
     - RO
     - fills accepted
   * - 0x24
     - EVICTS
     - RO
     - evicts accepted
   * - 0x28
     - BACKINVS
     - RO
     - back-invalidates accepted
   * - 0x2C
     - UNKNOWN
     - RO
     - snoops of unknown type
   * - 0x30
     - PARITY
     - RO
     - parity errors seen

Counters are 32 bits and wrap. Other addresses read 0 and ignore writes.

Counter freeze
~~~~~~~~~~~~~~

Software sets ``CONTROL`` bit 2 to hold the counters still, for example to
read all nine as one snapshot under traffic. While the bit is 1 no counter
changes on an event, but a clear still empties every counter. Once the bit is
written 0 the counters count again. Bit 2 reads back as written.

Every counter but ``PARITY`` counts transfers at the ports, at the edge that
accepts them. We call the edge at which a ``CONTROL`` write takes effect E
(see above). A transfer accepted at E or later sees the new bit 2, and one
accepted before E sees the old one. A clear empties the counters of every
transfer accepted up to and including E, and transfers from E + 1 on count as
the new bit 2 says.

.. list-table:: A counted transfer and a ``CONTROL`` write that takes effect at E
   :header-rows: 1

   * - Write
     - Transfer at E - 1
     - At E
     - At E + 1
   * - bit 2 from 0 to 1 (freeze)
     - counted
     - not counted
     - not counted
   * - bit 2 from 1 to 0
     - not counted
     - counted
     - counted
   * - bit 1 with bit 2 at 0
     - cleared
     - cleared
     - counted
   * - bit 1 with bit 2 at 1 (clear while frozen)
     - cleared
     - cleared
     - not counted

For example, with a snoop accepted at every edge, a freeze that takes effect
at edge 1000 leaves ``SNOOPS`` with the snoops accepted up to edge 999. A
clear while frozen leaves every counter at 0 until bit 2 is written 0.

``PARITY`` counts an error when a bank reads the bad word, which is not seen
at the ports. An error read while bit 2 is 1 is never counted, but the
``ERROR`` register and ``STATUS`` bit 1 log it as usual.

Resets
------

Each reset is asserted and released at an edge of its own clock, through a
two-stage synchronizer. Either reset pin must stay low for at least three
cycles of its clock while that clock runs.

The core reset (``rst_n``) clears every region, queue, victim, counter and
register but the register port's own state. ``snoop_ready`` and
``local_ready`` fall no later than the third ``clk`` edge after ``rst_n``
falls, and every output valid falls with them. After release each bank writes
every set invalid, which takes 256 cycles, and then grants its credits.
``snoop_ready`` and ``local_ready`` rise once every bank has done so, and a
request accepted in the first cycle after that is processed normally. This is
the end of the core reset. Requests that were accepted before it are dropped
without an answer. A register access that meets a core reset completes. One
that the core domain made before the reset is not made again, so a
``CONTROL`` write made then is cleared, and one not yet made is made once
after the reset synchronizer releases, which can be before the sweep ends.
STATUS bit 0 reads 0 until the readies rise. ``CONTROL`` reads 0 after the
reset, so counters that were frozen count again.

The register reset (``reg_rst_n``) clears the register port. An access in
flight ends without an acknowledge, and the core side drops its half. The core
domain, its counters and control register are unchanged, so counters that
were frozen stay frozen. ``reg_ack`` is low during the reset and the port
takes a new request in the first cycle after it.

L2's side
---------

.. _The L2's side:

The filter relies on the L2 for the following:

* every miss lookup is followed by exactly one fill of that line, or by an
  evict of it if the L2 abandons the miss, unless a back-invalidate cancels it;
* the L2 takes a line from a read miss shared, and modifies a line only after
  the decision of a write miss lookup or of an upgrade;
* a snoop that meets the L2's own miss or upgrade of that line before its
  decision has arrived marks it, if either of the two is a write. A marked miss
  that then gets a direct decision is abandoned with an evict and looked up
  again, and a marked upgrade that gets a direct decision is dropped and sent
  again. The filter ordered the two the other way, so the L2 must not act on
  the older decision;
* when the L2 accepts the back-invalidate of a line, it drops any fill or evict
  of that line that it has not yet presented. The filter ignores one that is
  presented by then (see `Stale fills and evicts`_), so the L2 need not
  withdraw it;
* a back-invalidate that names a line with a decided miss cancels the miss.
  The L2 discards its data, sends neither fill nor evict for it, and repeats
  the lookup later;
* an upgrade that gets a decision after the line was back-invalidated is
  dropped and repeated as a write miss lookup;
* local operations on one region are sent in program order;
* ``backinv_ready`` and ``decision_ready`` never wait on ``local_*``,
  ``decision_*``, ``backinv_*`` or the ring, and a back-invalidate is accepted
  only once the line has left the L2, its dirty data written back;
* the L2 sends no evict for a line that a back-invalidate removed, and sends an
  evict for every other line that leaves it;
* a core reset of the filter is applied only together with a reset or flush of
  the L2, because the filter forgets every region and drops every accepted
  request.

Stale fills and evicts
----------------------

A fill or evict that the L2 presented by the edge at which it accepted the
last back-invalidate of its region names a line that the walk has since
removed. If it were processed after the walk, it could change the count or
state of the region allocated again by a later lookup. The filter therefore
ignores every fill or evict of a region that was presented or accepted at the
local port at or before the edge at which the last back-invalidate of that
region is accepted (``backinv_valid`` and ``backinv_ready`` high), and is
processed after that edge. A lookup accepted in that window is processed
normally, because its decision comes after the walk.

Test mode
---------

``test_mode`` high bypasses both reset synchronizers and holds every clock gate
open. With ``scan_en`` high the flops shift from ``scan_in`` to ``scan_out``.

``test_mode`` is low in operation. With it high, responses, decisions and
back-invalidates are undefined.

The 512-set derivative
----------------------

The 512-set derivative (``sf_top_512``) is the filter for the processor's
part with a 4 MB L2 in each cluster. It tracks twice as many regions as the
product (``sf_top``), in 512 sets a bank. Its ports have the product's names,
widths, directions, clocks and order, and its handshakes, region states,
tables, rules, registers and resets are those stated above, with the
differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - Product
     - Derivative
   * - sets a bank, regions in all
     - 256, 8,192
     - 512, 16,384
   * - set
     - address bits 19 to 12
     - address bits 20 to 12
   * - region tag
     - address bits 45 to 20, 26 bits
     - address bits 45 to 21, 25 bits
   * - ID register
     - 0x5346_0002
     - 0x5347_0002
   * - ERROR register
     - bit 31 valid, bits 12 to 10 bank, 9 to 2 set, 1 to 0 way
     - bit 31 valid, bits 13 to 11 bank, 10 to 2 set, 1 to 0 way
   * - init sweep after the core reset
     - 256 cycles
     - 256 cycles
   * - latency, snoop and lookup, any bank
     - 7
     - 7
   * - throughput
     - a snoop and a local operation every cycle
     - a snoop and a local operation every cycle

Address split of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 5 to 0
     - byte in line, ignored
   * - 8 to 6
     - line in region
   * - 11 to 9
     - bank
   * - 20 to 12
     - set, 0 to 511
   * - 45 to 21
     - region tag

Each bank holds four ways of 512 sets, and a region lives in the bank and set
that its address names, in at most one way. Address bit 20 belongs to the
product's tag but is a set bit here, so two addresses that differ only in
bit 20 name regions in two sets of one bank. ``backinv_addr`` is still
address bits 45 to 6.

Every rule above that names a set means one of the 512. The victim selection
rules apply to the four ways of that set, and each of the 512 sets has its
own three pseudo-LRU bits, all 0 after reset.

Registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only two registers differ from the product's. Every other register, and the
register handshake and its timing, are as stated in section `Registers`_.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5347_0002, the design (0x5347) in bits 31 to 16 and its revision in
       bits 15 to 0
   * - 0x0C
     - ERROR
     - RW1C
     - bit 31 valid, bits 13 to 11 bank, bits 10 to 2 set, bits 1 to 0 way,
       bits 30 to 14 read 0; writing 1 to bit 31 clears the log

For example, a parity error found in way 2 of set 259 of bank 5 is logged as
0x8000_2C0E, and one in way 2 of set 3 of the same bank as 0x8000_280E.

Ordering in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ordering rule of the product holds as written, per set. Inside a bank
the sets are kept in two halves, sets 0 to 255 and sets 256 to 511, each with
its own SRAMs and update register. The halves are the bank's internal
arrangement and cannot be seen at the ports, so no rule changes with them.
Two sets whose numbers differ only in bit 8, such as 3 and 259, are two sets
like any other, and requests to them meet no rule about one set.

For example, a fill to set 3, a snoop to set 259 and a lookup to set 3 of one
bank, accepted at three edges in a row, are processed in that bank as the
product would process them. The lookup sees the fill's count and state, and
the snoop's response depends on its own region alone.

Resets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

After the core reset each bank writes every set invalid in 256 cycles, both
halves at once, and then grants its credits. ``snoop_ready`` and
``local_ready`` rise, and ``STATUS`` bit 0 reads 1, once every bank has done
so, as in section `Resets`_.
