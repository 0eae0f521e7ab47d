Protocol models of the bank
===========================

The bank's miss protocol is checked by two Murphi models before its RTL is
written.  Both models are built at the smallest size at which requests
collide: one set, two ways, three keys and two miss registers.
``model/bank_messages.m`` follows the messages between the top and one bank.
``model/bank_pipeline.m`` follows the bank cycle by cycle, with every table
that its compare stage reads and writes.

Running the models
------------------

Run ``make model``, or ``model/run.sh`` directly.  You need the ``rumur``
package and a C compiler.  The script generates each verifier, compiles it
with ``-O2 -mcx16``, runs it on four threads and keeps the logs in
``build/model/``.  ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` (seconds, 300 by
default) override the defaults.  The run fails if rumur is missing, if a check
fails, if a cover point is not reached or if a model does not finish in time.

=================  =======  ===================================  ========  ==========
Model              Entries  Queues                               States    Check time
=================  =======  ===================================  ========  ==========
``bank_messages``  3        ``lk_`` 2, ``ms_`` 1, ``fl_`` 2,     219,888   7 s
                            ``rs_`` 2
``bank_pipeline``  5        input queue 3, decoder 1             52,036    18 s
=================  =======  ===================================  ========  ==========

An entry is one vertex of one request.  The figures are from run V1.
Generating and compiling both verifiers adds about 20 s to the check times.

Message model
-------------

The top side holds the response entries, the crossbar's lookup credits, the
completions that the response assembly expects from each miss register, and
an invalidate-all waiting at the load port.  The bank holds two lines and two
miss registers and handles one message at a time.  The channels ``lk_``,
``ms_``, ``fl_`` and ``rs_`` are FIFOs of the depths above, with credits on
``lk_`` and ``ms_``.  The victim is any way without a pending fill, and the
fill server may broadcast invalidate-all between any two fill records.

A message that the receiver does not expect in its state is an error: a send
without a credit, a fill record for a free register or for another key, a hit
or miss for an entry that is not looking up, a completion that nobody waits
for, a primary miss naming a register whose completion is still owed, and a
secondary miss naming a register with no completion owed.

Pipeline model
--------------

Each rule is one clock cycle.  Its parameters are the inputs of that cycle (a
lookup, a fill record or invalidate-all, and whether the word written now is
stored with bad parity), and its body computes every register for the next
edge.

=====================  ==================================================
State                  Contents
=====================  ==================================================
tag SRAM               one word with the tags of both ways
vertex SRAMs           for each way, the key whose vertex it holds and
                       whether its parity is good
flops                  valid and pending bit of each way, the LRU way
miss registers         state (free, open, closed, written), key, victim
                       way, other-way tag
input queue            each lookup from capture until it leaves compare,
                       and the SRAM data read for the head
decoder                the fill record captured in the previous cycle
response assembly      each entry's state and the register it waits on
=====================  ==================================================

In every cycle the decoder's record is written, the head of the input queue is
compared, the next lookup reads the SRAMs and a register written in the
previous cycle sends its completion.  A fill write takes the read slot.  A
record may arrive for any live register in any later cycle and in any order,
which covers the 17-cycle miss path and every order that the fill server can
give.

Checks
------

Both models check the properties below.  The pipeline model adds those marked
with an asterisk.

==========  ==================================================================
Group       Property
==========  ==================================================================
ownership   A way is the victim of at most one open register, and is pending
            exactly when it is.  No two open registers hold one key.  A
            register is allocated again only after the response assembly has
            taken its completion.
data        Every hit and completion returns the vertex of its own key.  A key
            never matches both ways.  A request accepted after invalidate-all
            never hits a line installed before it and never joins a register
            that was live then.  Every valid line is tagged with the key of
            its vertex (*).  An open register's other-way tag equals the tag
            of the other way while that way is valid (*).  A parity error is
            counted once for each installed line (*).
order       A secondary miss reaches the response assembly before the
            completion of its register.  At most one result leaves on ``rs_``
            in a cycle (*).
deadlock    From every reachable state, a state in which every entry is idle
            can be reached, and no state is stuck.
==========  ==================================================================

Cover points make sure that the awkward cases are reached: a register
allocated in the write cycle of a fill, a join in the write cycle, a hit on a
line that is being replaced, a parity error on a way with a pending fill, both
kinds of stall, the fill of a closed register and invalidate-all beside a fill.

What the models leave out
-------------------------

* Other sets and banks.  The rule that a bank takes only the records whose
  register and key it holds is not exercised against other banks.
* Descriptor and displacement loads, and the L1's rules for reloading them.
  The models check the ordering of invalidate-all that those rules rely on.
* Core reset, the ring, the counters other than the parity count, and the
  order in which the response assembly sends complete slots.
* In the message model, parity errors, the LRU bit and all timing.  At most
  one invalidate-all waits at the load port.  Four entries take 2.9 million
  states and 145 s, so the model stays at three.
* In the pipeline model, the fill server and the decoder's depth, which are
  replaced by records that may arrive at any time after allocation.

Decisions for the specification
-------------------------------

The specification did not settle the points below.  The models use these
readings, and each one is needed by a check.

#. The top sends no lookup of a request accepted after invalidate-all until
   it has broadcast the invalidate-all record.  A bank applies that record in
   the cycle in which it is captured, ahead of a lookup captured in the same
   cycle.
#. Invalidate-all wins at its edge.  It clears a valid bit that a fill sets in
   the same cycle, and it closes a register allocated in the same cycle.
#. A closed register releases its victim way.  Its fill still takes its write
   cycle, with the write suppressed, updates no other-way tag and sends its
   completion.  A register closed before its miss request has been sent still
   sends it.
#. A completion leaves on ``rs_`` one cycle after its write cycle, in the
   result slot that the write cycle left empty.  The register can be
   allocated again from the following cycle.
#. A register takes secondary misses up to and including its write cycle.
#. The valid, pending and LRU bits and the miss registers are read in the
   compare cycle, not sampled with the tag read.
#. The victim is a way without a pending fill.  An empty way is taken first
   (invalid, or the way of this lookup's parity error), the LRU way first
   among equals, and otherwise the LRU way.  A parity-error way that already
   has a pending fill is not taken.
#. A parity error on a way that a fill writes in the same cycle leaves the new
   line valid.  The error is still counted.
#. A stall ends in the cycle in which a completion is sent.  The stalled
   lookup and the one behind it are both read again.  A lookup keeps its
   input-queue entry until it leaves compare, and ``lk_credit`` is returned
   then.
#. A hit makes its way most recently used.  A fill written in the same cycle
   wins.
#. No pending-reader bit is needed, because the vertex SRAMs are read in the
   tag-read cycle and a write never shares a cycle with a read.
#. The tag of an invalid way is never compared.  A register can carry an
   unknown other-way tag for an invalid way, and its fill writes it back.

The models and the RTL
----------------------

The bank's RTL follows these decisions, with the differences below.  They
were found by reading the RTL after the models had been run, and neither of
the first two has been checked in a model.  Both change only which way is
replaced or when a lookup waits, never which vertex a result carries, and the
bench passes on the RTL at both levels with them (run V2).

* A closed register keeps its victim way pending until its completion has
  been sent, where decision 3 releases the way at once.  No new register can
  take that way in the meantime, and a lookup whose set has both ways held
  this way stalls until a completion.
* A hit's LRU update lands in the cycle after its compare, where a fill
  written to the same set wins.  A hit compared in a fill's write cycle
  therefore wins over that fill, where decision 10 lets the fill win.
* The valid, pending and LRU bits are read in the tag-read cycle, and every
  update that lands before the compare is applied to them there.  This gives
  the values that decision 6 asks for.

Counterexamples
---------------

The first two rows are faults in the specification as written.  The others
were planted in scratch copies to show that each check fails when it should.
Steps are clock cycles in the pipeline model and rules fired in the message
model, after the start state and up to the first failed check, with three
entries.  The first two rows' traces are in the test cases folder.

.. list-table::
   :header-rows: 1
   :widths: 30 30 6 34

   * - Fault
     - Failed check
     - Steps
     - Bench test
   * - No rule holds back a lookup accepted after invalidate-all while the
       record waits behind loads (message model)
     - request after invalidate-all joins a fill in flight
     - 7
     - Miss on key K, invalidate-all queued behind a displacement load,
       request with K in the next cycle.  Two fills of K are counted.
   * - Parity error on a line whose way is already the victim of an open
       register, refilled into that way as the plan says
     - no two open registers for one way
     - 9
     - Y in way 0 with injected bad parity, a miss to A that evicts way 0,
       then Y before A's fill.  Y and A both return correct vertices and
       the parity count rises by one.
   * - Tag word formed when the record is captured (R1)
     - every valid line is tagged with the key of its vertex
     - 6
     - Fills to one set in consecutive cycles, then lookups of every key
       that was in the set.
   * - Register allocated in a fill's write cycle keeps its own read tag (R1)
     - an open register's other-way tag is current
     - 5
     - A miss to a third key compared in the write cycle of a fill to its
       set, then lookups of all three keys.
   * - Stalled lookup resumes from its old read data (R1)
     - an open register's other-way tag is current
     - 9
     - Both ways pending, a third key stalls and replays.  All three keys
       return correct vertices.
   * - Register free in its own write cycle (R11)
     - register reused before its completion was sent
     - 5
     - A secondary miss on a register reused at once.
   * - Parity error leaves the line valid and refills the LRU way (R5)
     - an open register's key is in no valid line
     - 7
     - Lookups of a line stored with bad parity.  One refill, and the count
       rises by one.
   * - Register stops taking joins in its write cycle
     - an open register's key is in no valid line
     - 5
     - A lookup of A compared in the write cycle of A's fill.  One fill is
       counted, and A then hits.
   * - Valid bits sampled with the tag read
     - parity error counted twice
     - 8
     - Two lookups in consecutive cycles of a line with bad parity.
   * - Closed register takes joins
     - lookup joins a register from before invalidate-all
     - 4
     - A request after invalidate-all whose key has a fill in flight.  A new
       fill is counted.
   * - Fill sets its valid bit over invalidate-all in the same cycle
     - hit on a line from before invalidate-all
     - 7
     - Invalidate-all in a fill's write cycle, then a lookup of that key.
       It misses.
   * - Closed register's fill gives up its write cycle
     - two results in one cycle
     - 6
     - Invalidate-all with fills in flight and lookups streaming.  Every
       response arrives.
   * - Results leave the bank out of order (message model)
     - secondary miss names a register with no completion owed
     - 9
     - A secondary miss right behind its primary miss, checked by an
       assertion on ``rs_`` in the response assembly.
   * - Stall ends only on a fill that is written
     - deadlock
     - 8
     - Invalidate-all while both registers are busy and a third key is
       stalled.  Every response arrives.
   * - Closed register never sends its miss request (message model)
     - every request can complete
     - 30
     - Invalidate-all in the cycle after a miss while the fill-server queue
       is full.  Every response arrives.

With the structural invariants removed, the three R1 faults go on to a lookup
that returns another key's vertex (12 to 21 steps), and the missing join puts
one key in both ways (9 steps).
