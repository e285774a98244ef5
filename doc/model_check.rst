Protocol model check
====================

Coherence is a main job of the filter, so its protocol and the bank pipeline
that carries it are model-checked in Murphi. There are three small models in
``model/``: ``messages.m`` covers the messages between the clusters, their
filters and their L2s, ``pipeline.m`` covers one bank of the product cycle by
cycle, and ``pipeline_512.m`` one bank of the 512-set derivative with its two
halves. All use the state codes and tables of the interface specification. ``make model``
runs ``model/run.sh``, which generates each checker with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` into ``build/model/`` and runs it
with four threads. The script fails on any error, deadlock or liveness failure,
and on a checker that is missing, crashes or runs past ten minutes. The models
are not part of CI.

Message model
-------------

Two clusters each have an L2 and a filter, and share one region of two lines
and memory. Each filter tracks the region in one way and may replace it
whenever it has a choice, that is at any step while no victim of the region is
live. A replaced region with lines becomes a live victim whose walk sends a
back-invalidate for each line, once the decisions given before the victim was
chosen have been taken. The ring carries one broadcast at a time: the snoop
reaches the other filter, which answers from its region state, and the other
L2's tags are snooped only when the answer is not 0. The requester then gets
the combined response and the data.

The L2 sends read and write miss lookups, upgrades, fills and evicts, replaces
lines on its own, and takes decisions and back-invalidates. Local operations
pass through a queue of depth 1 in front of the filter, decisions through a
queue of depth 1, and fills and evicts that the L2 owes wait in the L2 until
the queue has room. A fill or evict that the L2 owes for the last line of a
walk may already be presented to the full queue when the L2 accepts that
line's back-invalidate. It is then held at the port, where nothing passes it,
until the queue takes it. The L2 never holds a back-invalidate or a decision
on another port.

The model checks the following properties.

.. list-table::
   :header-rows: 1

   * - Property
     - How
   * - ownership
     - a line modified in one L2 is held by no other L2
   * - data
     - A line read from memory is modified in no other L2. A snoop answered 0
       skips only an L2 that holds no copy. An L2 that holds a line modified
       never has its region in CC or CD.
   * - count
     - a present region's count equals the lines that the L2 holds or is
       fetching, counting the evicts still on their way to the filter
   * - inclusion
     - the L2 holds no line, and fetches none, of a region that the filter
       neither tracks nor holds as a live victim
   * - expected messages
     - a decision without a lookup, a broadcast response without a request, a
       fill or evict to an untracked region and an evict at count 0 are errors
   * - order and deadlock
     - from every state a state with every queue empty, the ring idle and no
       victim live can be reached, and no state is stuck

The model lets the fill of a direct miss report region 0, 1 or 2, and all are
safe. The interface gives it code 3 (see `Decisions`_).

The model leaves out parity errors, unknown types, the force-broadcast bit,
resets, other banks and regions, and the victim choice (zero-count way first,
then the pseudo-LRU way). The filter's free replacement covers that choice,
because it may replace the region at any count. Only cluster 0 uses line 1.
The clusters collide on line 0, and line 1 is needed only for the count and
the victim walk. A fill or evict is held at the port only across the
back-invalidate that ends a walk, which keeps the run within five minutes, so
only cluster 0 holds one and only of line 1.

Pipeline model
--------------

One bank with one set of two ways and three regions runs cycle by cycle, one
rule per clock cycle. In a cycle a snoop or a local operation may arrive, a
live victim may end, the read stage finishes the request issued in the cycle
before, and the SRAM port either reads for a newly issued request or writes the
update register. The snoop and local queues have depth 1. The model contains
the following parts of the bank:

* the update register, written in the first cycle after it loads in which no
  read is issued
* issue held back while the update register holds an unwritten word and the
  read stage is busy, because the read stage's own write is known only at the
  end of the loop
* forwarding of the update register over the SRAM data in the read stage
* the live-victim buffer with one entry, compared at issue and, for a victim
  made at the last edge, again in the read stage
* a local operation that stays at the head of its queue until it completes, so
  one that meets a new victim in the read stage is cancelled and issued again
  after the victim ends
* a lookup issued only with a free victim slot, and the pseudo-LRU bit read at
  issue
* victim choice on the forwarded words of the read stage: the lowest way in
  state I, else the lowest way with count 0, else the way that the pseudo-LRU
  bit names
* the snoop, lookup, fill and evict tables and the response and decision
  tables, with counts saturating at 2.

Beside the pipeline the model keeps a reference copy of the set that takes
each request whole in the order the read stage finishes them. Every request
must see the reference words, give the reference response, decision, update,
victim and pseudo-LRU touch, and the SRAM under the update register must equal
the reference at every edge, so counts stay exact. The model also fails when
the update register would have to load while its word is unwritten, when a
local operation reaches the read stage twice, and when a live victim's region
is still in the set.

The model leaves out parity, upgrades, the second set (the set compare of the
forwarding path), queue depths above 1, the walk itself and the output ports.

Two-half pipeline model
-----------------------

The derivative's bank splits its sets into two halves by set bit 8, and each
half has its own four SRAMs, update register and write slot. Issue, the
queues, the victim buffer and the pseudo-LRU read stay shared. The new hazard
is that two update registers may hold unwritten words at once, so
``pipeline_512.m`` checks the write rule of the two halves before the
derivative's RTL is written. Like the product model it takes one rule per
clock cycle, and it reuses that model's tables, reference copy and names.

Each half has one set, and the two sets share the SRAM address, like sets 3
and 259 of a bank. A request names its half and its region. The model contains
the following parts of the bank:

* each half's SRAM port, which reads for an issued request of its half and
  otherwise writes that half's pending update register
* write first in half h when h's register holds an unwritten word and the read
  stage holds a request of h that may load it (not one that hit a live victim
  at issue). A read of h is then held back, and a read of the other half may
  issue in the same cycle.
* the pick between snoop and local operation, which alternates and moves on
  only when a request issues, so a pick whose half writes first issues
  nothing that cycle
* forwarding in the read stage from the update register of the half that was
  read
* an update unit for each half that sees only requests of its half, and bank
  outputs taken from the half whose output is valid
* the pseudo-LRU bits of each half, written one edge after the loop, with the
  registered write forwarded at issue when it is of the issuing half
* the victim buffer with one entry, compared on half and region at issue and
  in the read stage, and the local operation's stalls of the product model.

A request may arrive into a queue that empties in the same cycle, so two
snoops, or two local operations, can issue in consecutive cycles as in the
RTL. In the product's model a request arrives only into an empty queue, so two
snoops never issue back to back there. With the derivative's arrivals that
model passed 12.8 million states in ten minutes without an error but did not
end, so it is left as it is.

The checks are those of the product model, per half, and the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Reported as
   * - each half's SRAM under its update register equals the reference set, so
       the register is the only unwritten word of its half
     - each half holds its newest words
   * - no update register loads while its word is unwritten
     - a second write of the half would wait
   * - one half answers each request, and the bank's output comes from the
       half that was read
     - both halves give a response, response taken from the wrong half (and
       the same for decisions)
   * - a live victim's region is in neither the SRAM nor the register of its
       half
     - victim region absent from its half
   * - a cycle that finishes, issues and writes nothing has no work but a
       local operation held by a live victim
     - bank stalls with work waiting

The reference copy decides a live victim's hit on its own while the victim of
the issue cycle is still live, and takes the issue compare as given only
after that victim has ended, so a compare that drops the half fails.

At the product model's size (two ways and three regions a half) the run did
not end in ten minutes, even with read lookups, evicts and read snoops alone
(28 million states). The committed model therefore has one way and two regions
a half, counts up to 2, read snoops only and fills that carry region 0. It leaves out the way choice and the pseudo-LRU bits, which at one
way decide nothing, write snoops, fills with regions 1 and 2, and everything
the product model leaves out (parity, upgrades, unknown snoops, the init
sweep, queues deeper than 1, the walk). Its deadlock check looks at one cycle
at a time and does not bound how long a request waits. The way choice and the
pseudo-LRU forward are checked by a second configuration of two ways and three
regions a half with read lookups and evicts only. It is the patch
``tests/cases/model_plru_set_only.patch`` without its hunk at the forward, and
passes at 447,833 states in 12 s.

The model found no counterexample to the write rule. With the pseudo-LRU forward
built as in the product, comparing only the 8-bit set, the two-way
configuration fails: lookups to regions A and B of set 259 fill both its ways,
a lookup to set 3 follows, and a lookup to set 259 that issues in the cycle
after set 3's read stage takes set 3's bits from the write register and
replaces B where the reference replaces A. The specification takes the
following rules from the model.

* Half h writes its update register in the first cycle after it loads in
  which no read of h issues. Issue holds back a read of h exactly when h's
  register holds an unwritten word and the read stage holds a request of h
  that is not an unknown snoop and did not hit a live victim at issue. In that
  cycle h writes, and a read of the other half may issue.
* When the picked request is held back, nothing issues that cycle and the
  pick does not move on.
* The read stage forwards only the update register of its own half.
* The pseudo-LRU write in flight is forwarded only to a lookup of the same
  half and set, so its compare covers all nine set bits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time, four threads
     - Result
   * - ``messages.m``
     - 12,058,600
     - 50,327,013
     - 237 s
     - no error
   * - ``pipeline.m``
     - 3,217,604
     - 57,812,520
     - 134 s
     - no error
   * - ``pipeline_512.m``
     - 3,745,225
     - 39,427,553
     - 137 s
     - no error

These figures come from one ``make model`` run on a 15-core machine with no
other work. The message model is the larger one and is near the five-minute
limit, so a new feature there must come with a cut elsewhere. Holding a fill
or evict at the port across every back-invalidate of a walk, in cluster 0,
took it to 13,616,208 states and 262 to 275 s, which left too little margin.

Rules found
-----------

The specification as written fails in the message model in four ways. Each
case below gives the sequence that the checker printed and the rule that the
models now contain. The interface specification must take these rules.

**A read snoop answered 0 leaves the region clean.** Section Snoops, table
"State after a known snoop to a present region", Read column, rows CC, DI and
DC. Cluster A read-misses line 1, B has nothing and answers 0, A's fill carries
0 so its region becomes DI, and A then evicts line 1 (count 0). B read-misses
line 0 and broadcasts. A answers 0 from its count and moves from DI to DC. B's
fill carries 0, so B's region becomes DI. A read-misses line 0, finds DC, goes
direct and holds the line shared. B upgrades line 0, finds DI, goes direct and
modifies it while A still holds it. An earlier version of the model ended the
same defect in a stale read from memory. Rule: a read snoop answered 0 updates
the state as a write or invalidate does (CC to CD, DI and DC to DD), because
the requester takes a 0 as "no other holder" and may then write lines directly.

**An L2 that takes a line exclusive on a broadcast read hides it.** Section
Fills, the sentence that lets the L2 take the line exclusive when
``local_region`` is 0. Cluster A read-misses line 0, allocates PC and
broadcasts, B has nothing and answers 0, and A takes the line exclusive while
its fill is still queued. B read-misses line 0 and broadcasts, and A's filter
answers 2 from PC and moves to CD, clean here, with the line exclusive in A's
L2. In a longer sequence the same happens on line 1, B's region is then
replaced and allocated again, A answers 1 from CD, B's fill makes its region
CC, and B reads line 1 directly while A may have written it. A fill of another
line with a response of 2 also turns PC into CD while the exclusive line's fill
is still queued, so no change to the snoop table alone covers it. Rule: the L2
holds a line from a broadcast read shared whatever the combined response, and
writes it only after an upgrade. In DI the upgrade goes direct, so it costs a
lookup and no ring traffic. The fill table is unchanged.

**A direct decision can predate a snoop that the L2 has already seen.**
Section The L2's side. B read-misses line 0, A answers 0, B holds it shared
and its region becomes DI. A read-misses line 0 and broadcasts. B sends an
upgrade, which its filter decides direct from DI. A's snoop then reaches B's
filter (count 1, answer 2, DI to DC) and B's L2 tags while the upgrade's
decision is still queued. B takes the direct decision and modifies the line,
and A, which got no data from B, reads memory and holds a stale copy beside
B's modified one. Rule: a snoop that meets a line whose miss lookup or upgrade
has no decision yet marks it, if either the snoop or the request is a write. A
direct decision for a marked miss is not used: the L2 abandons the miss with an
evict and looks up again. A marked upgrade is dropped and repeated. A broadcast
decision is used as usual, since the L2's own broadcast follows the snoop on
the ring.

**A stale evict lowers a new allocation's count.** Section Stale fills and
evicts, which this case led to.
Cluster A write-misses line 1 and the filter then replaces the region (count 1,
a live victim). A broadcasts, modifies line 1 and queues its fill behind the
victim, then replaces line 1 in the L2 before the walk reaches it, so it owes
an evict. The walk's back-invalidates are taken, line 1 being already gone, and
the victim ends. The fill is ignored and a read miss lookup of line 0 allocates
the region again with count 1. The owed evict of line 1 then takes the count to
0 while line 0 is being fetched, and a snoop would answer 0. A rule that tracks
looked-up lines needs a bit for each line of a region, which the SRAM word
has no room for. Two rules settle it instead:

* the L2 drops a fill or evict of a line that it has not yet presented when it
  accepts that line's back-invalidate
* the filter ignores every fill and evict of a region that was presented or
  accepted at the local port by the edge that ends the walk of a victim of
  that region, by marking those held at the port and in the queue when the
  walk ends.

With both rules the model treats a fill or evict to an untracked region as an
error, and none occurs.

The pipeline model found one case while it was written. A snoop that hits a
live victim at issue needs the victim's clean or dirty state in the read stage,
but the victim may end at the edge in between. The issue-time compare therefore
captures the victim's state with the hit.

Decisions
---------

The following choices were made where the specification is silent. The models
are built on them, and they belong in the specification.

* The L2 takes decisions and back-invalidates without waiting on any other
  port, and owes its fills and evicts until the local port takes them.
* The memory read of a direct miss is taken to happen when its decision
  reaches the L2. How memory orders a direct read against a later broadcast is
  not modelled.
* A back-invalidate of a line whose broadcast has not yet left the L2 cancels
  it at once, and one that meets a broadcast in flight lets it complete and
  discards the data.
* The fill of a direct miss carries 3, which leaves every state but the
  pending ones unchanged.
* A snoop updates the SRAM word only when its state changes.

Failing on a bad input
----------------------

Each check was seen to fail on a copy of a model with one rule broken, made in
``build/model/``. Two of the two-half model's copies are kept in
``tests/cases`` as patches. Each is run on a copy of the model and must stop
with exit status 1 and the report in the table::

   cp model/pipeline_512.m build/model/case.m
   patch build/model/case.m tests/cases/model_no_hold_back.patch
   bash model/run.sh build/model/case.m

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Reported
   * - ``messages.m``
     - read snoop table as the specification states it
     - one writer per line, 9 s
   * - ``messages.m``
     - L2 takes a direct decision after a snoop
     - stale read from memory, 1 s
   * - ``messages.m``
     - L2 takes a broadcast read exclusive
     - dirty lines answered dirty, under 1 s
   * - ``messages.m``
     - no stale fill and evict rules
     - count covers lines held or fetched, under 1 s
   * - ``messages.m``
     - a fill or evict held at the port not marked when the walk ends
     - count covers lines held or fetched, or fill to an untracked region,
       under 1 s
   * - ``pipeline.m``
     - issue not held for the pending write
     - a second write would wait, under 1 s
   * - ``pipeline.m``
     - no forwarding from the update register
     - read stage sees an old word, under 1 s
   * - ``pipeline.m``
     - no victim compare in the read stage
     - region response differs, under 1 s
   * - ``pipeline.m``
     - local operation issued while one is in the read stage
     - local operation issued twice, under 1 s
   * - ``pipeline_512.m``
     - issue not held back for a half's pending write
       (``model_no_hold_back.patch``)
     - a second write of the half would wait, under 1 s
   * - ``pipeline_512.m``
     - write first in the half that is not in the read stage
     - a second write of the half would wait, under 1 s
   * - ``pipeline_512.m``
     - no forwarding from the half's update register
     - read stage sees an old word, under 1 s
   * - ``pipeline_512.m``
     - both halves' update units take the read stage
     - both halves give a decision, under 1 s
   * - ``pipeline_512.m``
     - victim compare at issue on the region without the half
     - region response differs, 1 s
   * - ``pipeline_512.m``
     - a half writes only when its read stage may load, and a read of a half
       with an unwritten word is held
     - bank stalls with work waiting, under 1 s
   * - ``pipeline_512.m``, two ways
     - pseudo-LRU forward on the set without the half
       (``model_plru_set_only.patch``)
     - update differs, under 1 s

In the read-stage case a lookup replaces a region with lines, and a snoop to
that region issued in the next cycle misses the new victim and answers 0.

In the two-half cases without hold-back and with the wrong half writing first,
a write miss lookup and two read snoops to one region of set 259 arrive in
consecutive cycles. The first snoop loads the upper register at the edge after
the lookup's word, which the second snoop's read kept from being written.
