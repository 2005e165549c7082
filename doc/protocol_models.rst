===============
Protocol Models
===============

The chain link protocol is checked by two Murphi models before the chain path
and Gram engine RTL. The message model (``protocol/link_messages.m``) holds a
short chain of chips exchanging partial-sum records and Gram frames on one
link. The cycle model (``protocol/gram_pipeline.m``) holds one Gram engine's
read-modify-write pipeline with both of its sources. ``make model`` generates
each verifier with Rumur, compiles it and runs it. It is not part of CI.

1. Message Model
================

1.1 Contents
------------

Every chip of the model has the partial-sum path (alignment buffer, pairing,
resynchronization), the receive buffer, the two transmit rings and the Gram
engine (rows, epoch, collector of upstream words, forwarding). Data is
abstract. A partial-sum word carries the slot and sample index of its record,
and a Gram row counts the chip's own contributions and the upstream operands
added into it, with the estimate set they came from. The radio writes one
record of the same slot and sample into every chip in the same step, and the
estimators deliver the same set to every chip, each at its own pace.

The sizes below are the smallest at which records of both kinds collide on a
link and a middle chip both receives and forwards.

=============================  ======  ========================================
Item                           Value   Note
=============================  ======  ========================================
Chips                          3       chip 0 is the chain head
Records per slot               2       index 0 carries the first flag
Words per partial-sum record   2       start of record on word 0
Gram bins                      2       one word a bin
Alignment buffer               3       records
Receive buffer                 2       words, overflow drops the word
Transmit rings                 2 / 1   words, partial sums / Gram
Slot and set tags              2 each  enough to tell adjacent slots and sets
Resets per run                 1       core, chain_rx or adc, at any step
=============================  ======  ========================================

``make model`` also runs three variants of the message model, each made
from the same source by changing the constants given in the following
table, so that each stays within the five-minute limit.

==========================  =================================  =========================================
Variant                     Constants changed                  Covers
==========================  =================================  =========================================
``link_messages_tx``        only ``TX_RESETS``                 the transmit reset, once at any step
``link_messages_overflow``  ``ALIGN_DEPTH`` 1                  a local record that finds the alignment
                                                               buffer full, with the three other resets
``link_messages_twice``     ``FAULTS`` 2, ``CHIPS`` 2, all     a second reset in a run, of any kind,
                            four resets                        on the head or the second chip
==========================  =================================  =========================================

A transmit reset empties both rings of its chip at once, except the second
word of a record whose first word has left, and resynchronizes the chip's
pairing. The last chip's link goes to the baseband unit, so its transmit
reset is not modelled.

1.2 Environment
---------------

The model relies on three timing properties of the chain, and the
specification must state each of them as a requirement:

1. An upstream record reaches each chip within 1 us of its sample, and the
   marker of an uplink slot, or the first sample of a skipped burst, comes
   at least 1.2 us after the last sample of the previous slot. In the model
   the next marker waits until no partial-sum word of the last slot is on a
   link or in a receive buffer.
2. Every Gram word of one estimate set is forwarded or dropped at every chip
   before the first beat of the next set reaches any chip.
3. A chip's estimator starts a set before the upstream frame of that set
   reaches the chip. The head needs a whole set (512 beats, 2.56 us) before it
   can forward, so an estimator start skew below about 2 us is sufficient.

1.3 Checks
----------

A word that the receiving state does not expect is an error. Every forwarded
partial-sum record must combine records of one slot and one sample index from
every chip up to the sender. Every forwarded Gram row must hold exactly one
own contribution and, at a non-head chip, exactly one upstream operand, all of
one set, and every bin of a frame must be of the same set. The verifier also
reports any state with no enabled rule (deadlock).

2. Cycle Model
==============

2.1 Contents
------------

The cycle model steps one core cycle per rule. In each cycle the estimator
offers a beat or not, and the last upstream word of a bin arrives or not. All
else is fixed by the pipeline. Rows count the beats and upstream operands
added into them. Two beats can overlap in the pipeline, one upstream operand
waits for its read and one forward read and clear runs at a time. The model
has 2 bins and 2 antennas a set. A run with 3 bins and 3 antennas also passes
(21,722 states).

2.2 Port Schedule
-----------------

Both Gram memories are read and written together as one 512-bit row, so one
port use a cycle is allowed. The schedule below is the one the model checks,
counted in core cycles from the cycle in which a beat is accepted.

================  =====================  ======================================
Operation         Row read               Row write
================  =====================  ======================================
Local beat        cycle 4                cycle 6
Upstream bin      first free cycle       2 cycles after its read
Forward of a bin  first free cycle       2 cycles after its read (clear)
================  =====================  ======================================

A beat is accepted only in beat phase 0, so ``est_ready`` is high one cycle in
every five. Local reads and writes have the port first. An upstream or forward
read starts only when the port is free in that cycle and in its write cycle,
when its bin is not in flight (read and not yet written), and when no
accepted beat reads the same bin within its read-to-write window. The last
condition was added after the counterexample in section 5.

2.3 Checks
----------

No beat and no upstream bin may be lost or doubled in a forwarded bin. A beat
offered in beat phase 0 outside forwarding must be accepted, which holds the
rate at one beat every 5 cycles with both sources running. No local read may
wait, two port uses may never meet in one cycle, and an upstream operand must
be read before the next one is complete (bins at least 20 cycles apart). A
liveness property requires that frames keep leaving.

3. Decisions
============

The specification leaves the following open, and the models were written with the
choices below.

* A pairing of a first record with a non-first record keeps the side that
  holds the first record and discards on the other side until its next first
  record.
* A resynchronization flushes the whole alignment buffer. The upstream side
  then discards until a record with start of frame. The design flushes the
  whole buffer after a sample or receive reset, after a local record refused
  at a full buffer, and for a slot skipped by the marker rule. After a fault
  in the upstream stream it keeps the held records and discards those ahead
  of the next local first record, because that record flushes any whose
  partner was lost before the next upstream first record arrives.
* A record that cannot be paired for lack of room in the transmit ring waits.
  Pairing has no other stall.
* After a core reset the chip rejoins at the next slot marker, because software
  enables the uplink again in the meantime.
* A start of frame while an upstream frame is partly taken, or an upstream word
  after a complete frame, discards the set as rule 6 does (rule 7), and the
  start of frame itself is dropped. For a word without start of frame after a
  complete frame, the design keeps the set and the frame where the model
  discards them, and drops only the word.
* A beat that starts a new set while the last one is complete and unsent
  discards that set (rule 4) and drops nothing of the new set.
* The engine accepts beats only in a fixed beat phase, and the row read and
  write of a beat are fixed at 4 and 6 cycles after it is accepted.
* A transmit reset is one atomic step. Words offered for sending while it is
  asserted are lost in the design, and the model loses only what the rings
  hold at that step, because the gap it leaves on the link is of the same
  kind.

4. Results
==========

Both models pass. The times are on 2 threads of the project machine, with the
verifier compiled by ``cc -O2 -mcx16 -pthread``.

==========================  ============  =============  ========  ========  =======
Model                       States        Rules fired    Time      Memory    Result
==========================  ============  =============  ========  ========  =======
link_messages               26,025,769    119,721,197    176 s     3.2 GB    pass
link_messages_tx            7,386,903     33,145,885     44 s                pass
link_messages_overflow      8,937,257     41,257,223     59 s                pass
link_messages_twice         1,230,993     5,951,896      6 s                 pass
gram_pipeline               6,586         11,888         < 1 s     small     pass
==========================  ============  =============  ========  ========  =======

Every check was seen to fail. The counterexamples of section 5 came from the
rules as first written, and each later fix was taken out again once to
confirm that a counterexample comes back (P7 was found this way). The
exception is P1, whose removal the final model accepts, because P2 and P3 then
cover the same traces.

The memory of the three variants was not measured. The variants found no
counterexample. Their new branches were shown to be reached, each by a copy
whose branch raised an error (a transmit reset with a record half sent, and
a full alignment buffer), but no rule was taken out of them to see a check
fail. A run with three resets on two chips also passes (2,516,119 states,
14 s), while two resets of the first three kinds on three chips were cut by the
time limit after 37,250,000 states with 1.37 million still queued.

5. Counterexamples and Rules
============================

Each counterexample below led to the rule beside it. Every one must become a
bench case of the chain path or Gram engine.

====  =====================================================  ===================================================
Item  Counterexample (short trace)                           Rule
====  =====================================================  ===================================================
P1    The head sends word 0 of a record and chip 1 is core   The chain path leaves core reset resynchronizing.
      reset. Word 1 arrives with no word 0 held.
P2    The head sends word 0, a head core reset flushes its   A word 0 where word 1 is due, or a word 1 with no
      transmit ring and the head restarts at the next        word 0, is dropped and forces a resynchronization
      slot. Chip 1 receives the new word 0 while it holds    as an overflow does. The same applies to a
      the old one.                                           transmit reset upstream.
P3    (a) Chip 1 gets an adc reset while upstream s/0 sits   (a) An upstream record that reaches pairing with
      in its receive buffer. The resync stops the upstream   the alignment buffer empty is dropped and the
      side at s/0 and the next slot's local s+1/0 pairs      upstream side resynchronizes. It never waits.
      with it. (b) The head makes s/0 and s/1 and a head     (b) A local first record written while the
      core reset flushes them. Chip 1 still holds its own    alignment buffer holds records flushes them first.
      s/0 and s/1, and the head's s+1/0 pairs with s/0.      Both rest on the least slot gap of section 1.2.
P4    Chip 1 holds its complete own set n and a chain_rx     An upstream start of frame that arrives while the
      reset discards the set. The head's frame n, still in   chip's own set has not started drops the frame.
      its transmit ring, is taken with the epoch unknown
      and forwarded later with chip 1's set n+1.
P5    A head core reset cuts frame n after bin 0 and sets    An upstream start of frame that finds the own set
      the head's epoch to 0. Chip 1 moves to epoch 1 with    started and no upstream frame held is taken and
      set n+1 and then discards its complete own set n+1     its epoch adopted, keeping the own beats. The
      because the head's frame n+1 carries epoch 0. Frame    epoch bit stays on the link as a check only.
      n+1 is then forwarded with set n+2.
P6    A core reset of the head after one beat of a set.      After a discard that cuts the own set in progress,
      The next beat lands in row 0 and the head forwards     own beats are dropped up to and including the next
      a frame with the wrong bins.                           ``est_last``. For a core reset the design instead
                                                             requires that the reset is not released inside a
                                                             set (integration notes), so the first beat after
                                                             it starts at bin 0. The model keeps the stricter
                                                             rule for core reset and does not check this one.
P7    Chip 1 starts forwarding and a chain_rx reset          A chain_rx reset discards the set only when an
      discards the set. The rest of the frame leaves with    upstream frame is partly taken, so never while
      empty rows.                                            forwarding, when it touches neither rows nor
                                                             epoch.
C1    A beat on bin 0 is accepted at cycle 0. The last       An upstream or forward read waits while an accepted
      word of upstream bin 0 arrives at cycle 2 and its      beat would read the same bin within its
      read starts at cycle 3. At cycle 4 the beat's read     read-to-write window. Starting these reads only in
      finds bin 0 in flight.                                 the beat-acceptance phase is equivalent.
====  =====================================================  ===================================================

The cycle model also shows the margin of the upstream operand register. With
bins complete 8 cycles apart the next operand overwrites one still waiting,
and from 9 cycles it passes, against the 20 cycles that the link gives.

6. Omissions
============

The message model was cut down to finish within five minutes. Its first form,
with software enabling the uplink at any later time after a core reset and
with two resets a run, ran past 300 s with 3 chips. The following are left
out:

* Software keeping a chip's uplink disabled for more than the current slot.
* A second reset in a run with three chips, so a second reset is never seen
  at a middle chip that both receives and forwards. Two resets are checked
  only with the head and one more chip.
* The transmit reset together with the other resets in one run of three
  chips, and a transmit reset of some length. Each variant holds one kind of
  run, so a transmit reset and an alignment-buffer overflow never meet.
* Alignment-buffer overflow with the model's own sizes. With the flush of P3
  the buffer never holds more than one slot, so overflow is checked only
  with a buffer of one record, smaller than the slot.
* Liveness. A progress property (frames and records keep reaching the last
  chip once resets stop) was proved too slowly even for 2 chips, so the
  message model checks for deadlock states only.
* Counters, the ``CHAIN_HEAD`` change, the register interface and the
  lane-sum chain. Counts are implied by each drop.
* More than one word a Gram bin. A word lost inside a bin is therefore not
  modelled, and a lost bin shows as bad data, which the rules detect only
  through start of frame.
* The clock-domain crossings of the link buffers. Every crossing is a single
  atomic step.

The cycle model leaves out the estimate multipliers' arithmetic, the Gram
receive ring and the transmit ring's stall during forwarding. It takes one
upstream operand a bin as complete when its last word arrives.

7. Running
==========

The fragment installs Rumur from the Debian package when ``rumur`` is not on
the path (``apt-get update && apt-get install -y rumur``) and builds into
``build/protocol``. A variant's source is written there, and the target stops
when one of its constants is not found exactly once. Each verifier must
print ``No error found`` and exit 0 within 300 s, or the target fails and
prints the short trace. The five runs take about 5.5 minutes in all.
