Protocol model check
====================

Coherence is a main job of the filter, so its protocol and the bank pipeline
that carries it are model-checked in Murphi. There are two small models in
``model/``: ``messages.m`` covers the messages between the clusters, their
filters and their L2s, and ``pipeline.m`` covers one bank cycle by cycle. Both
use the state codes and tables of the interface specification. ``make model``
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
the queue has room. The L2 never holds a back-invalidate or a decision on
another port.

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

The region that an L2 reports on the fill of a direct miss is not stated by
the specification, so the model tries 0, 1 and 2 and all are safe. The choice
only affects precision (see `Decisions`_).

The model leaves out parity errors, unknown types, the force-broadcast bit,
resets, other banks and regions, and the victim choice (zero-count way first,
then the pseudo-LRU way). The filter's free replacement covers that choice,
because it may replace the region at any count. Only cluster 0 uses line 1.
The clusters collide on line 0, and line 1 is needed only for the count and
the victim walk.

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
     - 11,253,017
     - 46,919,977
     - 269 s
     - no error
   * - ``pipeline.m``
     - 3,217,604
     - 57,812,520
     - 156 s
     - no error

These figures come from ``make model`` after the late change (zero-count
victim preference), with the message model run beside a four-thread sign-off
job, and from a run of the pipeline model alone. The message model does not
encode the victim choice and reached the same states as before the change
(then in 243 s). The pipeline model reached 3,324,522 states with the old
rule. The run times are for a shared 15-core machine. The message model is the
larger one and is near the five-minute limit, so a new feature there must come
with a cut elsewhere.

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

* the L2 drops a fill or evict of a line that it has not yet sent when it
  accepts that line's back-invalidate
* the filter ignores every fill and evict of a region that it accepted before
  the end of the walk of a victim of that region, by marking those in the
  queue when the walk ends.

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
* The fill of a direct miss may carry any region. Every fixed value loses
  precision in some state (0 turns CC into DC, 1 turns DI into DC), so a code
  that leaves the state unchanged, such as 3, would serve best.
* A snoop updates the SRAM word only when its state changes.

Failing on a bad input
----------------------

Each check was seen to fail on a copy of a model with one rule broken, made in
``build/model/`` only.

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

In the read-stage case a lookup replaces a region with lines, and a snoop to
that region issued in the next cycle misses the new victim and answers 0.
