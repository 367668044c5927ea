Protocol models
===============

Several parts of the cache act on one line at once. The compare stage allocates ways and miss
entries, the miss table issues sector reads, L2 answers them in any order and sometimes with an
error, the fill writes the banks, and the lookup queue returns beats in request order. We check
the rules that keep them consistent with two Murphi models in ``model/murphi``, which Rumur turns
into a C verifier that explores every reachable state. The message model (``vaf_messages.m``)
takes each step as one atomic message. The pipeline model (``vaf_tag_pipeline.m``) clocks the tag
pipeline cycle by cycle with every table that it reads and writes. The rules that the models
settled for the tag pipe, miss table, lookup queue and fill are listed below under Decisions.

Both models use one set, two ways, two sectors a line and three distinct tags, so that two lines
fit in the set and a third one evicts. The tags, sectors and miss entries are scalarsets, so
Rumur stores states that differ only by a renaming of these once. The ways are numbered, because
the design takes the lowest matching way. A field that holds nothing (an empty queue slot, a
free miss entry) is undefined, so that it does not multiply the states. The tag of an empty way
is kept, because an empty way can match.

Running them
------------

The project's ``make model`` calls ``make -C model/murphi``, which needs the Debian package
rumur and a C compiler and installs nothing. For each model it generates the verifier, compiles
it with ``-O2 -mcx16``, runs it on four threads (``THREADS``) and fails unless the verifier
reports a finished exploration with no error within five minutes (``TIME_LIMIT``, 300 s). Output
goes to ``build/model/murphi``. The run times are given under Results.

Each model has a constant ``MUTATION`` that switches in one wrong rule. ``make -C model/murphi
mutant-NAME`` builds a copy with that value under the build folder and must fail with a
counterexample. ``make -C model/murphi mutants`` runs all of them and passes only when every one
stops with an error trace. The mutants and what they found are listed at the end.

Message model
-------------

A demand lookup enters the compare register from the front end and is then handled in one step.
It either hits, merges into the line's miss entry, allocates a victim way and an entry, or stalls
and waits in the register. A probe never waits, so it is compared in the step in which it
enters. Every other message is a rule of its own, so the checker tries every order between them.

The compare uses the match rule of the design (decision 1), as the pipeline model does. A way
matches when its tag is equal and its parity good, whatever its sector states, and the lowest
matching way is taken. There is one start state for each pair of power-up tags, in which each way
holds one of the three tags or a word that matches no lookup, and an invalidate clears the sector
states but keeps the tags and their parity. For example, when both ways power up with tag Z, a
lookup of sector 1 of Z takes way 0 and reads the sector into it without an allocation, and a
probe of sector 0 of Z then merges into way 0's miss entry.

.. list-table::
   :header-rows: 1

   * - Rule
     - Effect
   * - demand lookup of one sector, demand lookup of the line
     - a lookup of sector 0, sector 1 or both enters the compare register
   * - demand compare
     - hit, merge or allocation, which requests the invalid and error sectors it needs and
       writes the last-use number and the queue slot (the victim is any eligible way)
   * - prefetch probe
     - while a miss entry is free, a probe for one sector is compared as a demand lookup would
       be, but has no queue slot and fires only when it requests its sector, so a probe that
       would be dropped does not fire
   * - R beat and fill
     - L2 answers any outstanding read with ID {entry, sector} with OKAY or an error, the sector
       becomes valid or error, and the entry is freed with its last read
   * - head retire
     - the head returns when none of its sectors is pending, and the retire pointer advances
   * - tag parity flip
     - the tag of one way, empty or not, gets bad parity, once a run
   * - invalidate command, invalidate
     - the front end and prefetch stop, and once drained every sector is cleared

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets, ways, sectors
     - 1, 2, 2
     - 64, 4, 4
   * - distinct tags
     - 3
     - 2^27
   * - miss entries
     - 2
     - ``N_MSHR`` (16 to 48)
   * - queue slots, sequence numbers
     - 2, 4
     - 64, 128
   * - prefetch throttle
     - no probe without a free entry
     - a probe waits for 4 free

Pipeline model
--------------

One rule is one clock cycle. Its parameters are the lookup that the front end offers (none, one
sector of a line, a whole line, or a probe for a whole line) and the return credit, which is
only a choice while a lookup sits in the head stage. L2 beats, the invalidate or MBIST request
and the maintenance itself are rules between cycles. Every stage reads the state as it was at
the start of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage in the model
   * - 5
     - tag read (a lookup is accepted when the compare stage will be free and no tag write is
       due, and takes the tag equality of each way)
   * - 6
     - compare with hit, merge or victim choice and the stalls, line state read and written, and
       the sequence and last-use numbers taken when the lookup leaves
   * - 7
     - miss-table update (merge or allocate, reads issued) and queue write
   * - 8
     - queue read into the head stage when the head is empty or leaves
   * - 9
     - head check and bank read, where the retire pointer advances
   * - fill 1
     - the fill beat writes its bank pair unless the head reads that pair, and after two cycles
       of waiting it goes first and the head waits

The tables are the tag of each way, two sector states per way, the LRU way, the last-use number
of each way, two miss entries with their outstanding reads, a fill buffer of one beat with its
wait count, two queue slots with sequence numbers from 0 to 3 and the read and retire pointers,
and the head register. The only stalls and bypasses are those of the specification, the
miss-entry count of decision 4 and the queue-full stall of decision 3:

- An allocation writes its tag in the next cycle, and no lookup is accepted in that cycle.
- The lookup accepted in the allocation's cycle has its match on the allocated way replaced by
  the comparison with the new tag.
- The compare stage holds a lookup when no way is eligible, when it would need a miss entry and
  none is free, when the queue is full, and when it needs an error sector of a line whose
  last-use number has not retired.
- The head takes a pending sector from the fill bypass in the cycle the fill writes it.

The compare stage uses the tag match of the design (decision 1) with the same power-up tags as
the message model. An invalidate clears the sector states and leaves the tags, and MBIST leaves
the same tag in both ways. For example, after MBIST with tag Z in both ways, a lookup of sector 1
of Z matches both ways, takes way 0 and reads its sector into it without an allocation. A lookup
of sector 0 of Z in the next cycle also takes way 0 and merges into its miss entry, and way 1
keeps tag Z with no valid sector until a miss evicts it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - Invariants check one miss entry per way, one per line (unless one of the ways has bad
       parity) and a read behind every pending sector (queued, at L2 or in the fill buffer).
       Assertions forbid a second read of a sector, a second read with one ID, a victim with a
       miss entry, a fill into a reallocated way or into a sector that is not pending, and a
       sector of the line in a matching way other than the one taken
   * - data
     - At the head's bank read every sector it needs is valid or error, its way still holds the
       lookup's tag, and bypass data comes from the lookup's own line. An error sector is
       requested again only when no lookup still waiting needs it. A valid sector cannot turn
       into an error sector under a live lookup, so together these give the error exactly when
       the read that the lookup waited on failed
   * - order
     - Each lookup takes its sequence number in compare order, the queue is read and retired at
       the expected number, and only the head returns
   * - deadlock
     - Rumur's deadlock check reports a state in which no rule is enabled or every enabled rule
       leads back to the same state. The front end can always offer new lookups, so a lookup
       that can never retire leads, once L2 has answered everything, to such a state

Rumur's ``liveness`` property was tried first on the message model. The exploration finished in
under three minutes, but the liveness proof that follows still had 16.8 million states open after
five minutes, so the models use the deadlock check instead. The deadlock check is seen to fail
on the mutants ``error-wait`` and ``held-number``.

Results
-------

The runs below used two threads (``make model THREADS=2``) on a 15-core machine while other
jobs were running, so the times vary between runs. Both models find no error. The pipeline
model had three queue slots and sequence numbers from 0 to 5 before its cut, and that size was
run once more with the design's match rule (the two constants changed in a copy). The message
model was run as it was before, then with the design's match rule and no cut (a copy), and then
as it is now. The rows marked "this machine" are runs made on one machine for the change that
gave the message model the design's match rule and cut it, at a load average of 6 to 14 from
other jobs.

.. list-table::
   :header-rows: 1

   * - Model
     - Match rule
     - Version
     - State
     - States
     - Rules fired
     - Time
   * - message
     - a sector not invalid
     - before the cut
     - 116 bits
     - 16,996,064
     - 80,479,760
     - 329 to 342 s, 284 s on this machine
   * - message
     - lowest matching way
     - before the cut
     - 116 bits
     - 17,316,516
     - 81,759,334
     - 319 s on this machine
   * - message
     - lowest matching way
     - cut
     - 94 bits
     - 1,320,542
     - 5,936,297
     - 20 to 23 s on this machine
   * - pipeline
     - a sector not invalid
     - three queue slots
     - 185 bits
     - 3,738,618
     - 53,263,749
     - 508 s
   * - pipeline
     - lowest matching way
     - three queue slots
     - 185 bits
     - 4,063,652
     - 57,642,058
     - 413 to 470 s
   * - pipeline
     - lowest matching way
     - two queue slots
     - 170 bits
     - 1,074,860
     - 13,282,382
     - 86 to 94 s, 77 and 81 s on this machine

With the design's match rule the message model had 2% more states and still ran past five
minutes, so it was cut in three ways, which are described under What the models leave out. Each
of them was undone on its own in a copy of the cut model to see what it saves. These are runs on
this machine under the same load.

.. list-table::
   :header-rows: 1

   * - Undone in the copy
     - States
     - Rules fired
     - Time
   * - nothing
     - 1,320,542
     - 5,936,297
     - 21 s
   * - sectors and miss entries as plain ranges
     - 4,481,712
     - 21,303,282
     - 67 s
   * - the AR issue as a step of its own
     - 3,587,390
     - 16,646,725
     - 70 s
   * - probes waiting in the compare register
     - 1,916,144
     - 8,682,604
     - 39 s

A whole ``make model THREADS=2``, with both verifiers generated and compiled, took 114 s on this
machine.

Every mutant stops with a counterexample. On this machine ``make -C model/murphi mutants
THREADS=2`` took 116 s for all thirteen and exited 0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Model
     - Wrong rule
     - Check that fires
   * - ``invalidate-drain``
     - message
     - invalidate waits for the queue only
     - second read of one sector (or a fill of a sector that is not pending, depending on the
       threads)
   * - ``error-retry``
     - message
     - an error sector is read again at once
     - error sector requested again while a lookup waits on its failed read
   * - ``pending-merge``
     - message
     - a pending sector is requested again
     - second read of one sector
   * - ``victim-pending``
     - message
     - a way with a pending sector may be the victim
     - victim still has a miss entry
   * - ``probe-error``
     - message
     - a probe reads an error sector again
     - error sector requested again while a lookup waits on its failed read
   * - ``error-wait``
     - message
     - an error sector is waited on like a pending one
     - deadlock
   * - ``match-any``
     - message
     - any matching way may be taken
     - sector of the line in a matching way other than the one taken
   * - ``forwarding``
     - pipeline
     - no forwarding of the allocation
     - sector of the line in a matching way other than the one taken
   * - ``retire-at-read``
     - pipeline
     - retire pointer advanced at the queue read
     - error sector requested again while a lookup waits on its failed read
   * - ``held-number``
     - pipeline
     - a held lookup takes its number on entry
     - deadlock
   * - ``probe-drain``
     - pipeline
     - the drain ignores a probe in the miss-table update
     - read of a sector that is not pending
   * - ``match-priority``
     - pipeline
     - the LRU way is taken first among the matching ways
     - sector of the line in a matching way other than the one taken
   * - ``state-at-read``
     - pipeline
     - line state read with the tags, a cycle early
     - pending sector requested again

With ``retire-at-read`` the first counterexample is the error rule. With that assertion left out
in a separate run, the same mutant gives the eviction of design review R2: the head waits for a
credit, two misses to the set evict its way, and at its bank read its sector is invalid. This
was run again with two queue slots and the new match rule, and gives the same trace in seven
cycles.

With the assertion on matching ways left out in a separate run, ``forwarding`` and
``match-priority`` both fail on one miss entry per line after four cycles. In the
``match-priority`` trace both ways power up with tag Z, a lookup of sector 1 of Z takes way 0,
and a lookup of sector 0 of Z in the next cycle takes way 1, the LRU way. Each way then gets a
miss entry for Z.

What the models leave out
-------------------------

The first pipeline model, with a fill buffer of two beats and absolute sequence numbers, had
explored 7.6 million states after five minutes without finishing. It was cut to a fill buffer of
one beat and relative numbers. With numbered ways and the tags kept, the model with three queue
slots ran for 413 to 470 s on two threads and found no error, so the queue was cut to two
slots. The pipeline model therefore never has more than two lookups with sequence numbers at
once (in the miss-table update, the queue and the head), and a third lookup waits in the
compare stage.

The message model keeps its sizes, which are the smallest at which requests collide, and its
absolute sequence numbers, so it still covers the wrap. It was cut in three ways, and each of
them keeps every behaviour of the model as it was before.

- The sectors and miss entries are scalarsets. The message model has no banks, so nothing tells
  one sector from the other, and a freed entry is left wholly undefined, so it does not matter
  which free entry an allocation takes.
- A read goes to L2 in the step that requests it. Before, it waited in its entry for an AR issue
  step. To every other rule a queued read looks like one at L2, except that its R beat cannot
  come yet, so each state of the old model is a state of the cut one once its queued reads are
  counted as at L2. The AR issue checked that the sector was still pending. The R beat, which
  can now come in every state in which the read is out, checks the same, and the request checks
  that no read with the same ID is out.
- A probe is compared in the step in which it enters. While a probe waits in the compare
  register, no rule reads it, and it only holds off the next lookup and the invalidate. Its entry
  can therefore always be moved to just before its compare without changing the states that
  follow. While it waits, miss entries can only be freed, so the throttle admits the same probes
  at the compare as at the entry. A probe that would be dropped changes nothing, so it does not
  fire.

What the cut gives up is the interleavings in which a probe in the compare register delays a
demand lookup or the drain, and those in which a read waits in its entry before going to L2.
Each of them only makes another rule wait, and the states that follow are reached in the cut
model too. The check at the AR issue is gone, and with it the mutant ``invalidate-drain`` now
fails at the second read of its sector instead of at that check.

Neither model covers the following.

- There is one set, so the set comparison of the forwarded allocation is not checked.
- The fill buffer holds one beat, and the cycle in the R port flop is part of L2's latency.
- A read is at L2 as soon as the miss table takes it, without the AR handshake, so an R beat
  that comes before its read's AR transfer, which the design drops, is not modelled. The
  return path after the bank read is reduced to a credit chosen each cycle.
- The pipeline model keeps all sequence numbers relative to the retire pointer, so the wrap of
  the 7-bit numbers is only covered by the message model, which wraps every four lookups.
- Both models forget a last-use number when it retires. The design keeps it, and a stale number
  that comes back into the window after the wrap only delays an eviction or a retry, because the
  queue drains while the compare stage holds.
- A lookup is one line. Half-warps, ``ret_last``, beats without a line and the address
  generators are left out, and the count of accepted half-warps in the drain rule becomes the
  count of lookups between the compare stage and the bank read.
- The pipeline model has no parity fault, the message model no MBIST, and neither has more than
  one parity fault a run. At power-up, a way with bad parity is modelled as a word that matches
  no lookup. The state that MBIST leaves in the message model would be a start state with the
  same tag in both ways, apart from a turn of the sequence numbers, which changes nothing that
  the rules do.
- The design takes an empty eligible way as the victim before the pseudo-LRU way. The pipeline
  model takes the LRU way if it is eligible and otherwise the lowest eligible way, and the
  message model takes any eligible way. A probe that is not dropped updates the design's
  pseudo-LRU bits as a demand lookup does, but moves the pipeline model's LRU way only when it
  allocates.
- A probe is dropped when a sector that it needs is in the error state. The design drops it when
  any sector of its way is, so the models also let through probes that the design drops.
- Reset, descriptor commits and the counters are left out.
- Probes ask for one sector in the message model and for a whole line in the pipeline model.
- The front end may offer a different lookup in every cycle instead of holding it until it is
  accepted, which covers more cases than the design.

Decisions
---------

The writer of the models had to fix these rules, which the specification should state. The
models pass with all of them and fail without the ones marked with a mutant.

1. A way matches a lookup when its tag parity is good and its tag is equal, whatever its
   sector states, and the lowest matching way is taken. The tag macros are not reset and March
   C- leaves every tag at zero, so several ways of a set can hold one tag. A lookup that matches
   an empty way reads its sectors into it without an allocation (mutant ``match-priority``).
2. A lookup held in the compare stage takes its sequence number and writes the last-use number
   only in the cycle it leaves. A lookup that takes them on entry and then waits for an error
   sector waits for its own number to retire (mutant ``held-number``).
3. The queue is full when 64 sequence numbers lie between the retire pointer and the next
   number, counting lookups in the miss-table update and in the head stage. The window then
   never exceeds 64 of the 128 numbers, so the in-window test is exact.
4. The compare stage counts free miss entries against the one miss-table update ahead of it. A
   lookup whose line has an entry, or gets one in that update, merges in the next cycle.
   Otherwise it needs a free entry and stalls if there is none. A merge in the cycle in which
   the entry's last read is written keeps the entry. A probe follows the same rule.
5. In the models a miss entry is freed by the bank write of its last read, so an empty miss
   table means that every fill has been written. The RTL frees it one step earlier, when the R
   beat of its last read is taken into the fill buffer, and the drain for an invalidate or
   MBIST also waits for an empty fill buffer. A sector stays pending until its bank write. While
   that beat waits in the fill buffer the line has no entry (decision 4 then applies as
   written). A lookup compared in the cycle in which the beat is taken still merges, and its
   update takes the entry that the beat frees.
6. A probe never stalls in the compare stage. It is dropped when it finds no eligible way, no
   free entry or an error sector (mutant ``probe-error``). Before that it may wait in the
   prefetcher (see the interface, "Per-stream prefetch control"). A probe writes no last-use
   number.
7. The victim is the LRU way if it is eligible and otherwise another eligible way. Eligible
   means no pending sector and a last-use number outside the window (mutant
   ``victim-pending``).
8. A pending sector that the fill writes in the head's cycle comes from the bypass. An error
   sector needs no bank read. The head and a fill conflict only when the fill writes the bank
   pair of a valid sector that the head reads.
9. A probe counts as in the pipeline for the invalidate and MBIST drain until its miss-table
   update (cycle 7) is done (mutant ``probe-drain``).
10. A line whose way has bad parity can be allocated a second way while reads for the first way
    are outstanding. Ownership is per {set, way}, both ways are filled, and L2 sees two reads of
    one sector address with different IDs.
11. The retire pointer at the head's bank read also protects the error rule. A lookup that was
    read from the queue but waits for a return credit still holds off a retry of its error
    sector (mutant ``retire-at-read``).

Faults found
------------

Decisions 1 and 9 close gaps in the rules as first written.

The rules did not say what a lookup does when more than one way matches, and this happens. MBIST
exit leaves every way with tag zero and good parity, and the tag macros are not reset. The
cleared sector states stop the stale hit of design review R7, but with a match on tag and parity
alone a lookup of any line with tag zero matches all four ways. The pipeline model showed it in
two cycles: MBIST runs and exits, a lookup of a tag-zero line is accepted, and in its compare
cycle both ways match. The models first settled it with a stricter rule, under which a way
matched only with a sector that was not invalid. The design takes the lowest matching way
instead (decision 1), and both models now check that rule. A line's tag is only written
on a miss, so no way below the one holding the line's sectors can take the line's tag, and the
lowest match is always the way with the sectors. Neither model finds a state against this, and
the assertion on matching ways never fires, so a lookup never finds sectors of its line in a way
other than the one it takes. The mutant ``match-any`` of the message model, which may take any
matching way, fails on that assertion in three steps.

The drain rule said that no probe may be in the pipeline. A probe that has left the compare
stage has marked its sectors pending, but its miss entry is only written one cycle later. If the
drain counts only the tag read and compare stages, it sees an empty miss table in that cycle. In
the pipeline model a probe for line A is accepted in cycle 1, allocates a way and marks both
sectors pending in cycle 2, and the invalidate that was waiting then clears both sectors. In
cycle 3 the miss table takes reads for two sectors that are now invalid, and their fill would
later write a line that no lookup owns.

Counterexamples as testbench cases
----------------------------------

Each mutant gave one counterexample. The cases below put it on the design, with four ways, to
be added to the named run of the testbench. Lines A, B, C, D and E are in set 5 with tags 1 to
5 (A is at ``0x2280``, B at ``0x4280``, C at ``0x6280``, D at ``0x8280`` and E at ``0xA280``),
and line Z has tag 0 in set 5 (``0x280``). Sector 1 of A is the 32 bytes at A + ``0x20``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Mutant
     - Trace in short
     - Stimulus
     - Expected
   * - ``forwarding`` (R3)
     - X (sector 1 of A) allocates way 0. Y (sector 0 of A) read the tags in the same cycle, so
       it misses and allocates way 1. Two entries hold A.
     - ``test=hazards``. Cold cache, half-warps for sector 1 and sector 0 of A in consecutive
       cycles, then both again.
     - One way holds A, and both reads carry IDs of one entry. Both return A's data. The second
       pass adds 2 to ``HIT_COUNT``.
   * - ``state-at-read`` (R1)
     - As for ``forwarding``, but Y reads the line state with the tags and sees way 0 empty.
     - ``test=hazards``. As above, and a stride-4 stream crossing a line every cycle into a set
       whose LRU way is fully valid.
     - As above. No sector is read twice and no lane gets data of the evicted line.
   * - ``retire-at-read`` (R2)
     - X (sector 1 of A) gets SLVERR and is read from the queue, where it waits for
       ``ret_ready``. Y (sector 1 of A) finds the error sector and, since X no longer counts,
       reads it again.
     - ``test=hazards``. SLVERR for sector 1 of A and ``ret_ready`` low for 20 cycles once X is
       at the head. Meanwhile Y for sector 1 of A, and misses to B, C, D and E.
     - X returns ``ret_error`` with zero data on its sector-1 lanes. Sector 1 of A is not read
       again and A is not evicted before X's beat. Y returns A's data.
   * - ``held-number``
     - X (sector 1 of A) gets SLVERR. Y (sector 1 of A) is held in compare behind X, takes its
       number on entry and then waits for that number to retire.
     - ``test=hazards``. SLVERR for sector 1 of A, and Y for the same sector while X waits at the
       head.
     - X returns the error. Y issues one new read of sector 1 of A after X's beat and returns
       the data of the second answer.
   * - ``probe-drain``
     - See Faults found.
     - Unit testbench of the tag pipe and miss table with ``ctl_invalidate`` in each of the five
       cycles after a probe is accepted. ``test=commit`` with an invalidate during a prefetching
       stream.
     - ``STATUS`` bit 0 stays high until the probe's reads are written and ``ERROR`` bit 3 stays
       clear. A later lookup of the probed line misses and returns its data.
   * - ``match-priority``
     - Both ways hold tag Z. X (sector 1 of Z) takes way 0. Y (sector 0 of Z) takes way 1, the
       LRU way. Two entries hold Z.
     - ``test=mbist``. March C- through the TAP, then half-warps for sector 1 and sector 0 of Z
       in consecutive cycles, then both again. The same after reset.
     - Both reads of Z go to way 0 and carry IDs of one entry, and both return Z's data. The
       second pass hits.
   * - ``invalidate-drain`` (R7)
     - A probe of A has a read at L2. The invalidate waits for the queue only and clears the
       line, and a second probe of A reads the sector again while the first read is out.
     - ``test=commit``. Prefetch on, L2 holds a probe's R beat for 50 cycles, and CMD bit 0 is
       written meanwhile.
     - The invalidate finishes only after the beat is written, and no ``l2_rid`` is unexpected.
       The next access to the probed line misses.
   * - ``error-retry``
     - X (both sectors of A) allocates and sector 1 comes back SLVERR. Y (sector 1 of A) finds
       the error sector and reads it again while X still waits for sector 0.
     - ``test=hazards``. X for both sectors of A, SLVERR for sector 1 at once and sector 0 held
       for 40 cycles. Y for sector 1 of A after the SLVERR.
     - X returns data on its sector-0 lanes and ``ret_error`` on its sector-1 lanes. Sector 1 of
       A is not read again until X's beat has left the head. Y returns A's data.
   * - ``pending-merge``
     - X and Y, both for sector 0 of A, one after the other. Y reads the pending sector again.
     - ``test=hazards``. Cold cache, two half-warps for sector 0 of A in consecutive cycles.
     - One AR for sector 0 of A, and both return its data.
   * - ``victim-pending``
     - A probe of A has a read at L2. X misses on B and evicts A's way while its entry is open.
     - ``test=hazards``. Prefetch on, the probe's read of A held for 50 cycles, and misses to B,
       C, D and E meanwhile.
     - A's way is not evicted while its read is at L2. The fourth miss stalls until A's fill and
       then returns its own data.
   * - ``probe-error``
     - X (sector 0 of A) misses and a probe of A waits with it. The read gets DECERR, and the
       probe reads sector 0 again while X still has to return the error.
     - ``test=strides``. DECERR for sector 0 of A while a probe of A is in flight.
     - X returns ``ret_error``. ``PREFETCH_COUNT`` does not count the probe, and sector 0 of A is
       not read again until X has returned.
   * - ``error-wait``
     - A lookup finds sector 0 of A in the error state and waits for it to become valid, which
       never happens.
     - ``test=strides``. SLVERR for sector 0 of A and its lookup returns. Then a new half-warp
       for sector 0 of A.
     - The new half-warp issues one AR and returns A's data.
   * - parity (decision 10)
     - A's way gets bad parity while its read is outstanding, and the next lookup of A takes a
       second way.
     - ``test=hazards``. ``+flip_macro`` and ``+flip_time_ns`` on A's way while its read is held,
       then a lookup of A.
     - A second AR for A's sector with another ID, and both lookups return A's data.
       ``PARITY_COUNT`` counts and ``ERROR`` bit 2 is set.
