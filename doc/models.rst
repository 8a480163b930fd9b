Protocol models
===============

The tag array, victim allocation, holds, TRF admission and entry assignment,
the flush for replays, the stored pass-one results of trilinear quads and the
fills form a protocol whose state is read in one stage of the cache pipeline
and written in a later one. The APB crossing and the L2 port carry messages
across clock and reset domains. Both are checked as Murphi models in
``model/`` before their RTL is written. The cache invalidate of release 1.1
is checked by a third model, a smaller copy of the pipeline model with the
register block's refusal and the clear of the tag array added, and the
message model carries its refusal across the APB crossing. ``make model`` generates a verifier
from each model with rumur, compiles it with ``-O2 -mcx16`` and runs it. The
generated C and the verifiers go to ``build/model/`` and are not kept.

A run fails on an assertion, on an invariant, on a read of an undefined field,
on a liveness property that does not hold, and on a deadlock, which is a state
whose every transition leads back to itself. A run that is killed at the
five-minute limit of the Makefile also fails.

Pipeline model
--------------

``model/pipeline.m`` advances the cache pipeline by one core clock cycle per
transition. Every stage register is a state variable and every stage acts on
the registered state of the previous cycle.

.. list-table:: Pipeline model contents
   :header-rows: 1

   * - part
     - modelled as
   * - IN
     - three-deep queue that keeps a request until its last pass is admitted,
       with the number of passes sent and admitted
   * - AG1, AG2
     - pass registers (new pass, or replay of an entry); the footprint is not
       computed
   * - MG
     - fill bubbles first, then replays, then new passes; every new pass,
       pass one and pass two included, is admitted into any one free entry;
       no admission while an entry has a no-victim miss; flush of unadmitted
       passes and rewind of IN when a replay is ready and the pass at MG
       cannot be admitted
   * - TA
     - registers the victim candidates (not pending, not held)
   * - TG
     - compare, hit, pending, allocation of round-robin victims among the
       registered candidates, hold rebuild, no-victim flag, served mask
   * - SA, SD
     - data array read of the hit tags, and fill beat write in a bubble
   * - XB
     - entry write; stalls the window pipeline while the entry still holds
       an earlier pass whose last lane read is not issued
   * - lanes
     - one command a cycle and two halves a pass, with credit towards the
       result port, the two-deep pass-one register and LANE_LOAD_FIRST from
       the entry that holds the results; pass one's results go to the entry
       chosen when its job starts, with that entry's generation
   * - L2
     - each allocated slot has an outstanding request, and beats return in any
       order at any cycle through the fill register

A TRF entry is split into the fields that MG and TG use for its newest pass
(needed, served, hold, no-victim, role, pass one's entry) and the fields that
XB and the lanes use for the pass whose texels it holds (quad, role, pass
one's entry, complete, lane progress). Beside them it has a kept flag, its
generation and the pass-one results area with a written flag for each half.
The generation is modelled as the quad and role of the pass that the entry was
last given to, which changes whenever MG admits a pass into the entry.

MG may give a bilinear or pass-one entry to a new pass once every texel of its
pass has been found, and XB then waits for that pass's last lane read. This
stands for the plan's rule that the last lane read is scheduled, and it allows
more orders than the RTL does. A pass-two entry is given away when pass two's
job starts without a load, or after its last lane read when it loads. When
pass one's job starts on the lanes, the model looks at the registered entry
state. If pass two holds an entry, the results go there. Otherwise they go to
pass one's own entry, which is kept until pass two's job starts. A pass two
that is admitted in that same cycle is not seen. Pass two is never admitted into
pass one's own entry.

Each accepted quad carries a ghost identity, which lets the model check the
tag of every result and the origin of every pass-one result. A ghost record
per quad holds the entry that its pass-one results were sent to, from pass
one's job start until pass two's job starts.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - quantity
     - value
   * - TRF entries
     - 3
   * - tags
     - 3
   * - distinct tiles
     - 4
   * - tiles a window
     - 1 or 2 (pass two of a trilinear quad: 1)
   * - windows a round
     - 1
   * - fill beats a tile
     - 1
   * - quads in flight (ghost identities)
     - 2
   * - lane stages
     - 1
   * - result port depth
     - 1
   * - entry given to a new pass
     - any free entry

The model checks the following properties.

* No held or pending tag is chosen as a victim. A tag counts as held while
  any entry waits for it and while a window reads it at SA.
* A fill beat is written only into a slot that awaits it, for the tile that
  the slot holds.
* Every hit reads a slot whose data belongs to one of the window's tiles and
  has all its beats written.
* A lane reads only an entry whose texels all belong to the lane command's
  pass and are all written.
* No new pass is admitted between the two passes of a trilinear quad.
* An entry that holds pass-one results is not given to another pass before
  pass two's job has started.
* A write-back that fails its generation check is never one that pass two
  still needs.
* LANE_LOAD_FIRST reads both halves from the entry that pass one's job chose,
  after both were written there by the same quad's pass one, and never before
  that pass one's job has started.
* A pass two is lerped with its own quad's pass-one results, whether they come
  from the lanes' register or from LANE_LOAD_FIRST.
* A result leaves only for a quad in flight, and the result port never
  overflows.
* No reachable state is a deadlock.
* In every reachable state with a quad in flight, no tile request outstanding
  at the L2 port and an empty fill register, a cycle without a new request
  and with the result port ready changes the state. This finds a quad that
  waits forever while the rest of the pipeline drains, which the deadlock
  check misses as long as new requests can still be accepted.

Message model
-------------

``model/messages.m`` interleaves the edges of ``apb_pclk`` and ``clk`` with the
assertion and release of ``apb_presetn`` and ``rst_n``. The core clock is
taken to be at least as fast as ``apb_pclk``, so at least one ``clk`` edge
falls between two ``apb_pclk`` edges. Both raw resets assert at any point and
are released through two edges of their own clock.

The APB side holds the master (setup, access, completion) and the slave, which
raises the request only after the synchronized acknowledge is low, answers
PSLVERR at once when the core-in-reset flag is set before the request is
raised, and withdraws an unacknowledged request with PSLVERR when the flag
rises during the transfer. The flag is set as soon as the core domain enters
reset and is cleared three ``apb_pclk`` edges after the core domain has left
it. The core side holds the request synchronizer, the detector (which leaves
reset as "request already seen") and the acknowledge. Address and data stay in
the APB domain, so the core writes whatever transfer the APB registers hold
when it acts. The core side also allocates tags, sends tile requests, and
accepts fill beats, and the L2 side serves the requests. The L2 side resets
with the core, and its reset synchronizer may release later than the core's.

.. list-table:: Message model sizes
   :header-rows: 1

   * - quantity
     - value
   * - APB transfer identities
     - 3 (writes only)
   * - resets of each domain
     - at most 1
   * - tag slots on the L2 port
     - 1
   * - tiles
     - 2
   * - fill beats a tile
     - 2

The model checks the following properties.

* A write takes effect at most once.
* A write answered with PSLVERR leaves no value behind, and the core never
  acts on a request that was already answered with PSLVERR.
* A write answered OKAY has taken effect.
* The acknowledge that ends a transfer is the one the core gave for that
  transfer.
* The core acts only while its acknowledge is low.
* A fill beat that is accepted for a pending slot belongs to the tile that the
  slot requested, and a tile request is sent only for an ID that the L2 side
  is not serving.
* From every reachable state the APB master can return to idle and every
  pending tag can be filled.
* A write that the core refuses ends with PSLVERR and leaves no value behind,
  and a write is never refused while the unit has not been busy since the
  last core reset.

Every write of the message model is a ``CONTROL`` write with bit 1 set. Out of
reset, the unit's busy signal takes any value in every core cycle. The core
registers it into the busy flag, refuses a write while the flag is set and
returns the refusal with its acknowledge. A core reset clears the flag. A
write that is never refused behaves as any other register write, so the
model still covers every transfer of release 1.0.

Invalidate model
----------------

``model/invalidate.m`` is the pipeline model cut down to bilinear quads, with
the register block and the invalidate added. It advances one core clock cycle
per transition as the pipeline model does, and keeps its stages, its holds,
its replays and flushes, its victim pick and its fill bubble unchanged. In
every cycle the environment may make the core act on a ``CONTROL`` write with
bit 1 set. The core refuses the write when the registered busy flag is set.
An accepted write sets the invalidate register, and in the next cycle the tag
array sets every valid bit to that cycle's allocations, whether or not the
pipeline stalls. Tile addresses, pending flags, data words and the round-robin
pointer are left as they are.

The busy flag registers the busy signal of ``STATUS`` as the interface
specification defines it: a quad accepted and not returned, a tile request
outstanding at the L2 port, or a fill beat held in the fill register. The RTL
ORs the valid flags of every stage as well. Since every one of them implies a
term of the model's busy signal, the RTL refuses in every case in which the
model does, and possibly in more.

The L2 side keeps every outstanding request as a pair of tag slot and tile, so
that a slot that is requested again while its first request is outstanding
holds two. Beats return in any order. A beat is taken into the fill register
only if its slot is valid and pending in the cycle in which it arrives, and is
dropped otherwise, as in the RTL.

The texture in the L2 carries a one-bit version, and every fill beat carries
the version of the cycle in which it returns. A render toggles the version
and may happen only while the unit is idle, and software then sends no quad
until the core accepts an invalidate, except in the cycle in which it accepts
it. Every quad records the version of the cycle in which it was accepted.

.. list-table:: Invalidate model sizes
   :header-rows: 1

   * - quantity
     - value
   * - TRF entries
     - 2
   * - tags
     - 2
   * - distinct tiles
     - 3
   * - tiles a window
     - 1 or 2
   * - windows a round
     - 1
   * - fill beats a tile
     - 1
   * - quads in flight
     - 2 (bilinear)
   * - IN depth
     - 2
   * - lane stages
     - 1
   * - result port depth
     - 1
   * - texture versions
     - 2

These are the smallest sizes at which an invalidate write can meet a fill in
flight, a quad that waits for it and a second quad that allocates or hits
beside it, and at which a slot can be evicted and allocated again.

The model checks the following properties.

* The clear never drops a tile that is pending or held. A tile counts as held
  while an entry waits for it and while a window reads it at SA.
* No window is looked up at TG in the cycle in which the valid bits are
  cleared. The plan states that no allocation can meet the clear, and this
  check also shows that every quad in flight when the write is accepted looks
  its tiles up after the clear.
* No held or pending tile is chosen as a victim.
* A fill beat is written only into a slot that is valid and awaits it, and
  only for the tile that the slot holds, so no fill lands in a reallocated
  slot.
* Every hit reads a slot that holds one of the window's tiles, with its beat
  written, and of the version that the quad was accepted with. A quad whose
  request follows an accepted invalidate therefore never reads a tile that
  was filled before it.
* A look-up is made only for an entry that its quad owns, a lane reads only an
  entry whose texels belong to its quad and are written, a result leaves only
  for a quad in flight, and the result port never overflows.
* No reachable state is a deadlock, and in every reachable state with a quad
  in flight, no request outstanding, an empty fill register and no write, a
  cycle without a new request and with the result port ready changes the
  state.

Scratch copies with one added assertion each confirmed that the model reaches
the cases that the specification lists: a refused write beside a held fill
beat, beside a quad that waits for a pending tile and beside a look-up at TG,
an accepted write beside valid tiles, beside a quad accepted in the cycle
before and beside a quad accepted in the same cycle after a render, hits on
tiles filled after the invalidate, eviction and the no-victim rule. A tile
request outstanding with no quad in flight is not reachable, because a tile
is requested only for a quad that then waits for it.

Results
-------

The figures below come from ``make -C model`` with two verifier threads
(``THREADS=2``), run on the models that bring in the cache invalidate. The
pipeline model is unchanged since the commit that brings in the present
register-file entry rules. That model with pass two allowed into its own pass
one's entry stops after 1,129,126 states with the assertion "pass-one results
dropped while pass two still needs them" (the last finding of the pipeline
model below).

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - pipeline
     - 13,803,252
     - 20,143,254
     - 413 s
     - no error, no deadlock, no stuck quad
   * - messages
     - 1,627,597
     - 50,150,157
     - 127 s
     - no error, both liveness properties hold
   * - invalidate
     - 104,906
     - 288,038
     - 3 s
     - no error, no deadlock, no stuck quad

With four threads, the Makefile's default, the same pipeline model had taken
122 s. With two it runs past five minutes. The time limit in
``model/Makefile`` is 900 s. Before the refusal was added, the message model
explored 267,606 states in 8 s with four threads.

What the models leave out
-------------------------

The pipeline model was first written with three quads in flight, two fill
beats a tile, three lane stages, a two-deep result port and a liveness
property. That configuration had not finished after five minutes (more than
ten million states), so it was cut down to the sizes given above. The cut
leaves out the following.

* Two quads are in flight at a time. The model still fills all three entries
  (a trilinear quad and a bilinear quad) and blocks a new pass on an entry or
  on the no-victim rule, but it never has three quads waiting behind a full
  TRF with IN full.
* A tile arrives in one beat, so no slot is ever partly filled.
* The lanes are one stage deep, so pass-one results reach their entry one
  cycle after their lane command. Pass two's job cannot start before then,
  so no write-back lands after pass two has given up the entry that holds
  its results, and the generation check never has a stale write to reject.
  A stale write needs more lane stages, as the RTL has.
* A round is a single window, and pass two of a trilinear quad touches a
  single tile.
* Every-quad-returns is checked as freedom from deadlock (rumur's stuttering
  check) and by the check that a cycle with nothing to come from outside
  changes the state, instead of as a liveness property. A liveness property
  that every accepted quad can return was tried at these sizes, on a copy of
  an earlier version of the model. Rumur explored 15.7
  million states in about four minutes and then proves the property in
  single-threaded passes over them, which had not finished after a further
  21 minutes. A livelock, in which passes keep replaying or being
  flushed without any quad returning, is therefore not checked.
* Any free entry can be given to a new pass, which covers every priority that
  the RTL may use. The model gives a bilinear or pass-one entry away as soon
  as every texel of its pass has been found, and lets XB wait for the old
  pass's last lane read, while the RTL waits until that read is scheduled.

The invalidate model leaves out the following.

* Trilinear quads, the stored pass-one results and the generation check. The
  invalidate touches only the tag array and the register block, and the
  pipeline model covers the rest at larger sizes.
* Bit 0 of the same write and the counters. The message model carries the
  refusal of any write across the crossing, and a refused write changes
  nothing in the core, its bit 0 included.
* The APB crossing and both resets. The write is an input to the core in the
  cycle in which the core acts on it, which the message model covers.
* Quads that software sends between a render and the accepted invalidate,
  other than in the cycle in which the core accepts it. The specification
  promises nothing for them. A quad accepted in the cycle before that one is
  covered by the check that no look-up meets the clear, not by the version.
* The version is one bit, so a tile that is two renders old reads as current.
  Reaching it needs two renders with no quad between them, which the software
  rule already forbids, and a stale read after one render is found first.

Neither the pipeline model nor the message model contains data values,
coordinates, wrap, the merge of texels into windows, the crossbar,
descriptors or the counters. The message model
carries writes only (a read uses the same handshake), one tag slot on the L2
port, and one reset of each domain in every run. Its synchronizers take a
new value at every edge of their clock, so metastability that adds a cycle of
delay is covered only by the free interleaving of the two clocks.

Findings and decisions
----------------------

Each item below is a rule that the RTL must follow, except the last two,
which decide how the models check. The first four and the sixteenth were
found as counterexamples (the first four are listed in the last section)
and fixed in the models. The others were decided while writing the models.

#. TG masks, besides the previous cycle's allocations, every tag that the
   previous window looked up. TA registers its candidates while that window
   is still in TG, so a tile that it hits is not yet seen as held.
#. A TRF entry that holds a trilinear pass two is given to a new pass when
   pass two's job starts without LANE_LOAD_FIRST, and otherwise only after
   its last lane read is issued. An entry kept for pass-one results is given
   only after pass two's job has started. Any other entry can be given as
   soon as every texel of its pass has been found, and XB then stalls until
   the old pass's last lane read is issued. A new quad's pass one would
   otherwise write its results into the entry before the old pass two has
   read its own.
#. The merge stage flushes the unadmitted passes when the pass at MG cannot be
   admitted and a replay is either ready or already in AG1 or AG2.
#. The request synchronizer on the core side is not cleared by the core
   reset. If it is cleared, the detector sees the request low after reset,
   re-arms, and then acts on the request that was raised before the reset,
   after the APB side has already answered it with PSLVERR. A cleared
   acknowledge synchronizer on the APB side was checked as well and is
   harmless (234,199 states, no error).
#. A TRF entry keeps two sets of control fields. MG and TG use the needed,
   served, hold and no-victim fields of the newest pass. The quad tag, role,
   pass one's entry and lane progress are written at XB and belong to the pass
   whose texels the entry holds.
#. A tag's pending bit for a beat is cleared when the beat is written in the
   SA cycle of its bubble, not when the fill register takes it.
#. A hit tile stays protected from eviction until its SA read, because the
   data leaves the array in that cycle.
#. TG rebuilds an entry's hold vector and no-victim flag from each round's
   look-up.
#. Pass two of a trilinear quad obeys the no-victim rule like a new pass and
   is flushed with the other unadmitted passes.
#. Pass two goes to the lanes without LANE_LOAD_FIRST only when no other lane
   command has been issued since its pass one's last half. After
   LANE_LOAD_FIRST, pass two's two halves follow at once, because the loaded
   results sit in the lanes' register.
#. The core-in-reset flag is set as soon as the core domain enters reset and
   is cleared three ``apb_pclk`` edges after the core domain has left it. A
   flag that is only sampled and stretched can miss a core reset that is
   shorter than an ``apb_pclk`` period.
#. A transfer that an APB reset abandons may still take effect, because the
   core can act on the request that is already in its synchronizer. The rule
   that the core never acts on a withdrawn request holds for a PSLVERR
   withdrawal, where the core is in reset.
#. The entry for pass one's results is chosen from the registered state when
   pass one's first lane command issues. A kept entry is released when pass
   two's job starts, with or without LANE_LOAD_FIRST, because a pass two that
   follows its pass one straight on the lanes takes the results from the
   lanes' register.
#. A write-back stores its data whatever its generation, and only the written
   flag is guarded. Giving an entry to a pass clears its written flags, and
   this clear wins over a write-back that lands in the same cycle.
#. LANE_LOAD_FIRST reads from pass one's entry while that entry is kept for
   the same quad, and from pass two's own entry otherwise.
#. Pass two never takes its own pass one's entry. Without this rule the
   results are lost when pass two is admitted into that entry in the cycle in
   which pass one's job starts. The job start reads the registered state,
   finds no entry for pass two, keeps its own entry and sends its write-back
   with pass one's generation. The admission in that cycle gives the entry a
   new generation and clears its written flags, so the write-back fails its
   check and, unless pass two follows its pass one straight on the lanes,
   pass two waits forever. The trace takes 19 cycles: trilinear quad A has
   pass one missing in entry 0 and pass two in entry 1, and trilinear quad B
   has pass one hitting in entry 2, which MG may reuse once its texels are
   found. A's replay passes MG ahead of B's pass two, which is then admitted
   into entry 2 in the cycle in which B's pass one starts on the lanes, and
   the first write-back is rejected in the next cycle. With the rule, B's
   pass two waits for another entry while entry 2 is kept, and loads the
   results from it.

#. The core judges a ``CONTROL`` write with bit 1 by the busy flag of the
   cycle before, as the specification states, and the clear applies in the
   cycle after. A quad accepted in the cycle before the write is acted on
   reaches TG five cycles later in the model, so every quad that the busy flag
   cannot see looks its tiles up after the clear.
#. The clear applies whether or not the window pipeline stalls at XB, because
   the valid bits sit outside the stage registers.
#. A beat that arrives for a slot that is not valid and pending is dropped,
   judged by the state of the cycle in which it arrives, as the fill register
   does in the RTL.
#. Freedom from deadlock cannot show a quad that waits forever beside an
   accepted invalidate, because every write changes the invalidate register.
   The model therefore keeps the pipeline model's check that a cycle with
   nothing to come from outside changes the state. With that check removed,
   the copy without the refusal reports no error at all.
#. In the message model, transfer IDs repeat every three transfers, so a
   refused write can meet a register value left by an earlier accepted write
   with the same ID. The check that a write answered with PSLVERR leaves no
   value fails only when that same transfer took effect and its value is still
   in the register. A value that a later core reset cleared counts as no value,
   as before.

Invalidate counterexamples
--------------------------

The model of the invalidate as specified found no error in its first run.
Every counterexample below comes from a scratch copy with the refusal or the
clear removed. Each was run to show that the check catches the fault, and
each trace is a bench test. Cycle 1 is the first transition after reset.
When one copy stopped at a check, that check was removed in the next copy so
that the following consequence could be found. The last two copies
(``no clear`` and the evicting copy) show that the version check and the
reallocated-slot check fail on a bad design.

.. list-table:: Counterexamples of the invalidate
   :header-rows: 1

   * - case
     - what the model found
     - what the specification says
     - bench test (patched copy)
   * - no refusal
     - 7 cycles: a quad accepted in cycle 1 is in TA when the core acts on the
       write in cycle 6, and its look-up at TG in cycle 7 meets the clear
     - the write is refused, because ``STATUS.busy`` was 1 in cycle 5
     - invalidate_in_flight, invalidate_same_cycle (hits across the acting cycle)
   * - no refusal, look-up check removed
     - 8 cycles: the first quad allocates a tile at TG in cycle 7, when the
       core acts on the write, and the clear in cycle 8 drops the tile while
       the quad holds it and its fill is outstanding
     - the write is refused, and the fill and the waiting quad go on as if
       no write had been made
     - invalidate_pending, invalidate_same_cycle (misses across the acting cycle)
   * - no refusal, drop check removed
     - 12 cycles: a beat is taken for a pending slot in cycle 8, the core acts
       on the write in cycle 10 while the fill bubble is at TA, the clear in
       cycle 11 drops the slot, and the beat is written at SA in cycle 12
       into the invalid slot
     - a fill beat for a requested tile in the cycle in which the core acts
       implies ``STATUS.busy`` in the cycle before, so the write is refused
     - invalidate_pending (part of the beats returned), invalidate_same_cycle (fill beats across the acting cycle)
   * - no refusal, fill checks removed
     - 11 cycles: a quad misses in cycle 7, the core acts on the write in
       cycle 8, the clear drops the pending tile in cycle 9, the beat that
       returns in cycle 10 finds no pending slot and is dropped, and the quad
       then waits forever
     - the write is refused, and every accepted quad returns
     - invalidate_pending
   * - clear removed
     - 38 cycles: a tile is filled in cycle 12 and both quads return, a
       render follows, and a write accepted in cycle 31, the cycle of a new
       quad's request handshake, leaves the tile valid. The quad hits on it
       at TG in cycle 36 and reads it at SA in cycle 38
     - the quad accepted in the cycle in which the core acts on the write
       misses on every tile present before it and fetches it again
     - invalidate_idle, invalidate_same_cycle (a quad accepted in the acting cycle)
   * - victim pick ignores pending tiles
     - 12 cycles: a window that misses on two tiles in cycle 10 evicts a
       pending tile whose beat was taken in cycle 8, and the beat is written
       at SA in cycle 12 into the reallocated slot
     - a tile with outstanding requests is never evicted
     - no invalidate test; the eviction rule is release 1.0's and its bench runs on the patched copy

The message model was also run with three faults: a refusal returned as
OKAY, a refused write that still takes effect, and a busy flag that holds its
value and is not cleared by a core reset. They stopped at "write acknowledged
without effect", "write reported PSLVERR and took effect" and "invalidate
refused with the unit idle since the core reset". A busy flag that follows
the busy signal but is not cleared by the reset is harmless. The detector
leaves reset as "request already seen", so the core acts on a write no
earlier than the second cycle after a core reset, and the flag has by then
been loaded from the busy signal.

Counterexamples as bench tests
------------------------------

Traces are cycle by cycle. Each test is run against the reference model and
must end with every accepted quad returned exactly once with its own tag.
The first three are part of the testbench's ``review`` run and the last of
its ``resets`` run. The first one failed on the RTL until the tag stage kept
the previous window's tiles out of the victim pick.

.. list-table:: Tests from counterexamples
   :header-rows: 1

   * - test
     - found by
     - stimulus
     - expected
   * - victim_after_hit
     - pipeline model, 27 steps: pass two missed one cycle behind its pass
       one, which had hit the tag at the round-robin pointer, and evicted that
       tag during the SA read
     - make every tag valid and complete with the round-robin pointer on a
       tag that the next quad hits, then send a quad that hits that tag and,
       right behind it, a quad that misses
     - the miss takes another slot, the bench's check that no victim is held
       or was looked up in the previous cycle holds, and the hit tile is not
       requested again
   * - second_entry_reuse
     - pipeline model, 37 steps: trilinear quad A (pass one missing, pass two
       hitting) gave its pass-two entry to trilinear quad B, whose pass-one
       results were then lerped into A's pass two
     - trilinear quad A whose pass one misses and pass two hits, followed at
       once by trilinear quad B that hits in both passes
     - A's result matches the reference model and carries A's tag, and B
       returns
   * - flush_with_replay_in_flight
     - pipeline model, 36 steps (deadlock): a trilinear quad waited at MG for
       two entries while the replay that would free one sat in AG2 behind it
     - fill the TRF with missed quads so that a following trilinear quad
       cannot get two entries, leave IN otherwise empty, then return the
       missing fill
     - the waiting quad is flushed, the replay completes and every quad
       returns
   * - apb_write_across_core_reset
     - message model, 15 steps: a core reset shorter than one ``apb_pclk``
       period right after the request was raised, then the core acted on that
       request after the APB side had answered PSLVERR
     - APB write to a DESCn_HI register, core reset pulse shorter than one
       ``apb_pclk`` period just after the APB side raises its request, then
       another write in the first APB cycle after the flag falls
     - the first write ends with PSLVERR and leaves the descriptor at its
       reset value, the second ends OKAY and takes effect once
