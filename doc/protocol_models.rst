MAC partition protocol models
=============================

The ordering tracker, the MAC cache and the AXI master of ``u_mac`` share one protocol: hints allocate
lines, updates merge into them, fills and writebacks move them to and from memory, and a FLUSH waits
for retired writes, walks the tags and drains the writebacks. We checked this protocol with two Murphi
models before writing its RTL. The message model follows every request and AXI response of a small
cache as atomic steps. The pipeline model follows one cache set pipeline cycle by cycle with its SRAMs
and flops. Both are run by ``make model`` (rumur, verifier compiled with ``cc -O2 -mcx16``, two
threads). They are not part of CI.

The rules at the end of this note are part of the specification of the MAC partition. The RTL must
keep every one of them, and each has a testbench case.

Message model
-------------

``model/protocol/messages.m`` contains:

- the top, which accepts WRITEs and FLUSHes in any order, sends one hint per keyed WRITE at acceptance
  and sends each line to either lane;
- two lanes, each sending its ciphertext (the data write on ID 0) and then its MAC update in line
  order, and freeing a line when its last output is taken. A line's ciphertext leaves only after that of
  every earlier line of its address, in either lane;
- one cache set of two ways with tag, domain, shared, dirty, state and two MAC slots per line;
- hint allocation, update merge, fill issue and install, eviction writeback and the FLUSH walk;
- the in-order retire pointer of each lane and the per-domain error flags;
- AXI memory with three in-order queues (IDs 0, 1 and 2) that answer in any order across IDs, with OK
  or error on data writes, writebacks and fills.

MAC values are the numbers of the writes, so "later" is a comparison. Domain 1 has its MAC base at
MAC line 0 and domain 2 one MAC line higher, so MAC line 1 is shared and three MAC lines compete for
two ways. A WRITE picks one of these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Domain
     - Data line
     - MAC line, slot
   * - 0
     - 1
     - 0
     - 0, 0
   * - 1
     - 1
     - 8
     - 1, 0
   * - 2
     - 2
     - 1
     - 1, 1
   * - 3
     - 2
     - 8
     - 2, 0
   * - 4
     - 0
     - 0
     - none

The model checks:

- ownership: a MAC line is in at most one way, and a way's pending count equals the hinted updates of
  its line that have not merged;
- order: data writes to one line reach memory in acceptance order, and a writeback never puts an older
  MAC into a slot of memory;
- data: when a FLUSH of domain *d* completes, every data line of a write it covers holds that write or
  a later one, and every MAC slot of *d* holds *d*'s last MAC accepted before the FLUSH, or a later
  one, unless an error was reported to *d*;
- errors: a FLUSH reports MEMORY_ERROR for every error recorded against its domain before the FLUSH
  was accepted, and only when an error response was seen;
- unexpected messages: an update whose hinted line is not in the cache, and a fill response for a way
  that is not filling, are errors;
- deadlock: the verifier flags any state in which no rule can fire, and a state with all packets
  accepted may only end with every write retired, every FLUSH complete and every AXI queue empty.
  Every rule but the final idle one makes progress, so the model has no cycles and this also shows
  that every FLUSH completes.

A run at full size (three WRITEs, two FLUSHes, five targets) had explored 94 million states in 31
minutes when we stopped it, so ``make model`` runs two cut-down sizes of the same file:

.. list-table::
   :header-rows: 1

   * - Run
     - WRITEs
     - FLUSHes
     - Targets
     - Error responses
     - Leaves out
   * - ``messages``
     - 3
     - 1, after the last WRITE
     - 0 to 3
     - at most one, on ID 1 or 2
     - domain-0 writes, data write errors, later WRITEs during a FLUSH, FLUSH order
   * - ``messages-flushes``
     - 2
     - 2, anywhere
     - 0 to 4
     - at most one, any ID
     - more pinned lines than ways, eviction

Both sizes leave out: more than one set, link and queue back-pressure, KEY_LOAD and REG_WRITE, counter
wrap, reset, and a second error response in one run. The walk of the one set is a single step, as the
set is locked for it.

Pipeline model
--------------

``model/protocol/pipeline.m`` contains two sets of two ways (four in the design), lines 0 to 2 in set 0
and line 3 in set 1. The tag SRAM holds one word per set with two tags and the LRU bit. Each way has a
data SRAM word per set (one word of two slots per line, four words in the design). Valid, filled, dirty
and pending counts are flops. Each cycle the model:

#. performs the write stage (data SRAM of one way, tag word, flops) and unlocks the set;
#. merges the update slot into the registered data;
#. compares tags and reads the flops;
#. registers the SRAM outputs of the read stage;
#. issues one request into the read stage and locks its set.

Requests come as a hint register, an update register, a fill register and the FLUSH walk of set 0 then
set 1. The environment sends up to three hints and two updates (an update only for a hinted, filled
line), issues a read on ID 2 for a line waiting for its fill once no writeback of it is outstanding,
and answers writebacks in order.

It checks that no merged update is lost (every slot is in a dirty line, or its line is clean and equal
to memory or the last writeback queued for it), that two valid ways never hold one line, that dirty
implies valid and filled, that pending counts sit only on valid lines, that the tag word holds the line
each way was allocated to, that the LRU bit points away from the way last used, that an update always
hits a filled line, and deadlock as above. It leaves out domains and the shared bit (written by the same
tag word write as the LRU bit), the four data words of a line and so the extra read cycles of the walk
and eviction, tickets, fill errors and AXI errors.

Results
-------

Last run of ``make model`` (rumur 2025.02.02, two threads, 4 minutes 20 seconds in all):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``messages``
     - no error
     - 5,290,736
     - 21,240,750
     - 148 s
   * - ``messages-flushes``
     - no error
     - 3,622,864
     - 13,415,731
     - 80 s
   * - ``pipeline``
     - no error
     - 656,560
     - 1,403,658
     - 10 s

Seeded faults, each run once on a copy of the model and then removed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Found
     - States, time
   * - FLUSH walk neither waits for nor takes the set lock
     - ``pipeline``
     - ``no update lost`` after 25 steps
     - 83,040, 1 s
   * - updates merge in arrival order at their lane heads (no tickets)
     - ``messages-flushes``
     - ``MAC lost and no error reported`` after 19 steps
     - 597,482, 9 s
   * - fill issued while a writeback of the same line is outstanding
     - ``messages``
     - ``MAC slot overwritten by an older value`` after 29 steps
     - 4,974,889, 230 s (one thread)
   * - a line's ciphertext leaves its lane before that of an earlier line of its address in the other lane
     - ``messages``
     - ``data lines written out of acceptance order`` after 9 steps
     - 11,231, 0 s
   * - FLUSH waits for one ID 1 response more than it issued
     - ``messages``
     - deadlock after 23 steps
     - 4,662,132, 235 s (one thread)

``make model`` with the first seeded fault stopped with an error, so a failing model fails the target.

Rules for the RTL
-----------------

Update order and tickets
~~~~~~~~~~~~~~~~~~~~~~~~

The first model, with per-lane update queues that merge whenever their line is filled, lost a MAC. A
WRITE to data line X goes to lane 1, misses, and its MAC update is taken into ``u_mac`` while the fill is
outstanding. Lane 1 has then freed the line, so a second WRITE to X may go to lane 0. Its update arrives
too, the fill returns, lane 0 merges first and lane 1 then puts the older MAC into the slot. The plan's
statement that updates to one MAC line merge in arrival order needs a mechanism, and we chose tickets:

- Each way has two counters in flops, tickets issued and tickets served. A hint takes the way's issued
  count as its ticket and increments it. The pending count is issued less served.
- For each lane ``u_mac`` keeps a FIFO of hint results (way and ticket), written when the hint's pass
  writes, in ``hint_lane`` order. The lane's updates take entries from it in order, because a lane's
  updates arrive in the acceptance order of its keyed WRITEs.
- An update merges only when its lane's FIFO holds its entry and the way's served count equals its
  ticket. It then increments served. Until then it waits in its lane's queue.
- Merges of one MAC line therefore follow acceptance order. Each waiting update waits either for an
  earlier WRITE or for a fill, so no cycle of waits exists.
- The counters must be wide enough for every keyed WRITE in flight (the lanes' 24 header slots and the
  ``u_mac`` update queues).

Allocation and fills
~~~~~~~~~~~~~~~~~~~~

- Hints of one set allocate in acceptance order. A hit takes a ticket. A miss takes an invalid way, else
  a way with no pending update, and writes a dirty victim back on ID 1 with its domain and shared bit.
- A hint that finds every way of its set pending leaves the pipeline and retries after the next merge or
  drop in that set. In the models it waits at the head of the hint queue, and with three MAC lines in two
  ways this wait never deadlocks. The RTL parks one such hint in a register of its own, so that hints of
  other sets go on while later hints of its set wait in the queue. The parked hint reserves a ticket
  entry and writes that entry with ticket 0 into its lane's FIFO as it parks, not when its pass writes.
  Neither model contains the parking register, so this order of hints across sets and the early FIFO
  write are checked by the bench only.
- Where every way of its home set is pending, the RTL first gives the hint a second pass in the line's
  alternate set, and a line held there is written back and dropped by a reclaim pass once its last update
  has merged. Neither model contains the alternate set or the reclaim pass, which the bench alone checks.
- A fill read (ID 2) of a line is issued only after the B response of every writeback of that line that
  was issued before it. Without this rule memory lost a MAC (third seeded fault).
- A fill error leaves the way allocated in a failed state with its tag and pending count. Each update
  for it is dropped in ticket order and records an error against its own domain. The way becomes
  invalid when its pending count reaches zero. A hint for that line waits until then and allocates it
  afresh.

FLUSH and errors
~~~~~~~~~~~~~~~~

- One FLUSH is active at a time. It waits for the retire pointers, walks every set, takes the ID 1
  issue count at the end of the walk and completes once that many ID 1 responses have been received.
- The walk writes back a line that is dirty and whose domain is the FLUSH's or whose shared bit is
  set, and clears both dirty and shared. The shared bit so means "another domain updated the line
  since its last writeback".
- Error flags: a data write error sets its write's domain, a writeback error sets the domain captured
  with the writeback or every domain if its shared bit was set, a dropped update sets its own domain.
  The FLUSH reads and clears its domain's flag in the cycle it completes.
- Overlapping MAC regions: a FLUSH of *d* guarantees *d*'s own last MACs. A slot of *d*'s region last
  written by another domain is written back by *d*'s FLUSH only while the line is marked shared.
- The AXI slave must leave memory unchanged for a write that gets an error response. Otherwise a
  failed writeback of another domain's line could overwrite *d*'s MACs without an error for *d*. This is
  an integration rule.

Set pipeline
~~~~~~~~~~~~

- Stages: read (tag word and the addressed data word of every way), register (SRAM outputs), compare
  (tags, valid, filled, dirty and pending flops), merge, write (data word of one way, tag word with
  LRU and shared bits, flops).
- A set is locked from the cycle its operation enters the read stage to the end of its write stage.
  An operation for a locked set waits at the arbiter. There is no bypass.
- No operation enters the read stage in a cycle in which another is in the write stage, because the
  tag and data SRAMs have one port.
- The arbiter takes fill, then walk, then the update and the hint in turn: the hint goes first after an
  update has issued, the update after a hint.
- Hint, update, fill install, eviction and walk all use this pass. The walk of a set is one pass: it
  reads all ways, selects at compare, and at the write stage clears dirty and shared and queues the
  writebacks with the data read in the same pass. The first seeded fault shows the race this prevents.
- The tag word, with LRU, is written only by the write stage of the pass that read it.

These are the model's rules. The RTL holds a set for two cycles only, except for a walk, and the next
operation of the set takes the tag word and the ways' state from the write stage ahead at its stage 1
(specification, MAC partition), so the operation behind reads the set before the one ahead has written it.
The model keeps the lock above, and that forwarding is checked by the bench alone.

Throughput
~~~~~~~~~~

The models check no throughput, but the lock sets one. A set takes one operation every five cycles.
Sequential WRITEs put eight data lines on one MAC line and so on one set, which at four lines per 30
cycles needs four hints and four updates there, 40 cycles of lock in every 30. The pipeline as planned
cannot sustain that. We expect to let a hint that matches the line of the previous hint take its
ticket from the flops without a pass, which leaves one hint pass per MAC line. This is not yet in the
plan or the models.

Testbench cases
---------------

Each rule above comes with a case for the top-level testbench. Latencies are those of the testbench's
AXI memory, which holds a response as stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Packets
     - AXI timing
     - Expected
   * - Same line in two lanes
     - WRITE A to line X (domain 1), its MAC line not cached, then, after A's MAC update has been taken,
       WRITE B to X, then FLUSH of domain 1
     - A's fill (ID 2) held until B's update has reached ``u_mac``
     - memory holds B's data and B's MAC in X's slot, FLUSH OK
   * - More pending lines than ways
     - five keyed WRITEs to five MAC lines of one set, then FLUSH
     - all fills held 100 cycles
     - fifth hint waits, no extra writeback, FLUSH OK with five MACs in memory
   * - Fill behind writeback
     - WRITE with MAC line M, WRITEs to four other MAC lines of M's set (M is evicted dirty), then a
       WRITE with MAC line M
     - B of M's writeback held 100 cycles
     - no AR for M before that B, M's slots keep both MACs
   * - Fill error on a shared line
     - equal MAC bases for domains 1 and 2, WRITEs of domain 1 to data line 0 and of domain 2 to data
       line 1, FLUSH 1, FLUSH 2, then the same four packets again
     - R of the fill with SLVERR
     - both first FLUSHes MEMORY_ERROR, second pair OK with the new MACs
   * - Writeback error on a shared line
     - equal MAC bases, WRITEs of domain 1 to data line 0 and of domain 2 to data line 1, FLUSH 1,
       FLUSH 2
     - B of the writeback from FLUSH 1 with SLVERR
     - both FLUSHes MEMORY_ERROR
   * - Eviction just before the walk
     - WRITE of domain 1 with MAC line M, then WRITEs of domain 2 to four other MAC lines of M's set,
       FLUSH 1
     - B of M's writeback held 100 cycles
     - FLUSH 1 completes after that B
   * - Update during the walk
     - eight WRITEs of domain 1 to data lines 0 to 7 (one MAC line), FLUSH 1 after the fourth, FLUSH 1
       at the end
     - all responses after 20 cycles
     - second FLUSH leaves all eight MACs in memory
   * - Retire order in one lane
     - keyed WRITE to an uncached MAC line, domain-0 WRITE to the same lane, FLUSH
     - fill held 100 cycles
     - FLUSH completes after the fill and the keyed write's merge
   * - Data write error
     - WRITE of domain 1, FLUSH 1, FLUSH 2, FLUSH 1
     - B of the data write with SLVERR
     - first FLUSH 1 MEMORY_ERROR, FLUSH 2 OK, second FLUSH 1 OK
