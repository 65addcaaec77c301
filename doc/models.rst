Protocol models
===============

Two Murphi models check the invalidation protocol before and beside the RTL.
The message model (``model/inv_messages.m``) holds the block, the devices
behind two downstream ports and the host, each step taken whole. The merge
model (``model/inv_merge.m``) holds the collector cycle by cycle, with its
SRAM tables, write buffers and bypasses. Both are checked with rumur at the
smallest size at which requests collide. What the models found is stated in
the interface specification, and every counterexample is a testbench case.

Running the models
------------------

You run both with ``make model``. It needs the Debian package ``rumur``
(version 2025.02.02 was used) and a C compiler, and it installs nothing. The
target writes the generated C, the verifiers and their logs to
``/var/cache/hollandite/model``, compiles with ``cc -O2 -mcx16 -pthread``,
runs each verifier with 4 threads and a limit of 300 s, and prints the state
count and every cover. A run fails on an error, a crash, a time-out, a cover
that is never reached or a missing tool.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``inv_messages``
     - 2,665,568
     - 16,508,200
     - 113 s
     - no error, 8 covers reached
   * - ``inv_merge``
     - 1,337,984
     - 8,096,920
     - 52 s
     - no error, 15 covers reached

A counterexample is printed as a list of rules from the start state, each
with the variables it changed. In the merge model one rule is one core_clk
edge.

Message model
-------------

The block takes a request into a free tag, sends its targets lowest port
first with an ITAG drawn round-robin, and waits at the head of the line when
the port has no free ITAG. Each port answers a send with CC completions. A
completion is counted in the ITAG map, and the one that brings the count to
CC answers the target if its stamp has drained, or is parked until
``pd_count`` passes the stamp. A timeout reissues a silent target with its
ITAG or drops it after the last reissue, and drops a partly counted target at
the same step. Reissued and dropped ITAGs are quarantined. A core reset may
come at any time. It clears the block while answers are still on their way,
and no issue follows until the quiet wait is over.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - block
   * - tags
     - 2
     - 256
   * - ports
     - 2, port 0 with CC 1 and port 1 with CC 2
     - 32
   * - ITAGs a port
     - 2
     - 32
   * - reissues before the drop
     - 1
     - 3
   * - stamps
     - 2 bits, at most one posted write undrained
     - 12 bits

The model has no clock. The two timing rules of the interface specification
(Timeouts) are guards instead. Because ``TIMEOUT_INTERVAL`` exceeds the
slowest answer, a timeout step fires only when no completion of the tag's
pending targets is still to come. Because ``QUIET_INTERVAL`` exceeds the
slowest answer, a quarantine and the quiet wait end only when no completion
for that ITAG, or for any ITAG after a reset, is still to come. Stamps are
held relative to ``pd_count``, so every drain shifts them and the compare
wraps. Completions of one port reach the block in order, so the last one
carries the newest stamp. A device may lose the rest of any answer.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a completion that the block counts, parks or takes as the answer must
       come from a send to the ITAG's current target
   * - data
     - a target is answered only when one of its sends has had all its CC
       completions, and only once
   * - order
     - the answering completion has drained, a parked target is never
       dropped, and the host completion leaves only when no target is
       unsent or pending
   * - no leaks
     - from every reachable state, with resets stopped, the block can return
       to idle: no tag in use, every ITAG free and nothing in flight
       (rumur liveness)

Left out: the request FIFO, the windows and ``WINDOWS_READY``, requests with
an empty target mask, the staging memory and ``cpl_out`` back-pressure, the
log, the counters and the timed-out bit, ITAG vectors with more than one bit,
and the tick windows of the timeout and the quarantine.

Merge model
-----------

The collector is a pipeline of three stages. Every SRAM read in the model
returns the contents before the writes of the same edge.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - contents
     - work
   * - cpl_in register
     - port, ITAG, stamp
     - compares the stamp with the registered ``pd_count``
   * - map read
     - an acknowledgement, a replay or a drop, with the ITAG map word read
       at the edge it entered
     - takes the ITAG state and the parked bit from flops and the counts
       from the map word, the count buffer or the forwarding registers, then
       drops, counts into the count buffer, parks into the port's open set
       or passes the answer on, freeing or quarantining the ITAG
   * - merge
     - tag, port and the mask word read at the edge it entered
     - takes the word from the allocation buffer, the previous merge or the
       forwarding register, clears the port's bit, writes the bank and
       signals done when the word becomes empty

The map read takes a replay first, then a drop from the timeout unit, then
the acknowledgement in the cpl_in register, which waits while the map read is
taken. A closed set is replayed once ``pd_count`` passes its stamp, and an
open set becomes the closed set when the closed set is empty. The issue unit
sends the lowest unsent target of the current request and writes the map
word in the same edge, which keeps the count buffer from that map bank.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
   * - tags
     - 2, both in one mask bank so that they collide
   * - port 0
     - CC 1, one ITAG, no posted writes
   * - port 1
     - CC 2, two ITAGs, posted writes and stamps of 2 bits
   * - count buffer
     - one entry
   * - allocation buffer
     - one entry a tag

Each edge takes at most one event from outside: a request, an
acknowledgement, the loss of an answer, a drop request, the end of a
quarantine, a posted write, a drain, a send by the issue unit to another port
of the map bank, or a merge of another tag into the mask bank. The last two
stand for the traffic of the tags and ports that the model leaves out. A drop
is requested only when every completion of the target has reached the block,
but it can still meet one of them in the pipeline. A quarantine ends only
after every acknowledgement to its ITAG has passed the map read.

The model keeps a reference copy of the message model's state, which it
changes at once when an operation enters the map read. The decision of the
map read and the result of the merge must match the reference. After every
edge, the mask word of a tag with nothing in flight (from the allocation
buffer while its entry waits, else from the bank) must equal the set of its
unanswered targets, and done must come once, from the merge that empties it.
rumur's liveness pass is too slow at this size, so no leaks are checked by a
recovery run from every state instead: drain, lose what is left to answer,
drop, end quarantines and let the pipeline run, for up to 40 edges, after
which the block must be idle. A counterexample that ends in the rule
``recovery`` failed inside that run.

Left out: the unrolling of ITAG vectors, the completion staging and
``cpl_out``, the timeout unit's scan and the retry words, reissues, and
more than one mask bank.

Findings
--------

.. list-table:: Counterexamples and decisions
   :header-rows: 1

   * - finding
     - trace
     - what was decided
   * - a reissue with the same ITAG mixes the completions of two sends
     - request to port 1 (CC 2), send, timeout reissues, the first
       completion of the first send, the first completion of the reissue:
       the count reaches 2 and the host completion leaves while neither send
       has been fully answered
     - ``TIMEOUT_INTERVAL`` must exceed the slowest answer, like
       ``QUIET_INTERVAL``, so a target is reissued only when its earlier
       answer has been lost (interface specification, Timeouts)
   * - a partly counted target is never reissued and never dropped
     - port 1 sends the first of two completions and loses the second: the
       tag and the ITAG are held for ever
     - it is dropped and logged at the step where a silent target would be,
       and its ITAG is quarantined (Timeouts)
   * - a second answer to an ITAG whose answer is parked
     - the model had to choose. If the second answer were taken, the later
       replay could meet an ITAG drawn again
     - it is dropped and counted, and the ITAG stays outstanding until the
       replay (Where requests meet)
   * - a doubled CC 1 answer
     - the first copy answers and frees the ITAG, the port's other ITAG is
       outstanding, a new request draws the freed one, and the copy answers
       the new request
     - none. This is a device fault, and round-robin drawing does not stop
       it, as the specification already says
   * - a count drained at the edge of a map read is lost
     - two CC 2 completions a cycle apart: the first count drains as the
       second reads the map, and the second is taken as the first
     - every map read forwards the count written at its edge
   * - a drop read at the edge of a send reads the previous owner
     - a drop that lost the race to the answer reaches the map read at the
       edge the freed ITAG is drawn again: the old word's tag matches, the
       new owner's ITAG is quarantined and a finished tag is merged
     - every map read forwards the issue unit's write of its edge
   * - an initial mask word drained at the edge of a merge read is lost
     - the word waits while another tag merges, then drains as the merge of
       its own tag reads the bank
     - every merge read forwards the allocation entry written at its edge
   * - a stale initial word drains over a merged word
     - the merge of a tag bypasses the word from the allocation buffer and
       writes the bank while the entry still waits
     - a merge write clears the allocation entry of its tag
   * - a count of the previous owner drains over a new map word
     - the last CC 2 completion frees the ITAG while its count still waits
       for the bank, and the issue unit draws the ITAG again
     - the issue unit's map write clears a count entry for the same ITAG
   * - the count buffer overflows
     - first completions to both ITAGs of port 1 while the issue unit writes
       their bank every cycle
     - the waiting entry drains ahead of the issue unit, which waits one
       cycle, when a second entry is due
   * - a quarantine ends while an answer to its ITAG waits in cpl_in
     - a replay holds the cpl_in register, the quarantine ends, the ITAG is
       drawn again, and the old answer is counted for the new owner
     - the quarantine's clock pauses while ``cpl_in_ready`` is low, so an
       answer held back at ``cpl_in`` cannot outlive it (interface
       specification, Timeouts). The model assumes this rule: the quarantine
       outlasts every answer up to its map read

The last finding and the one of the drop read at a send came from a wider
merge run, with two ITAGs and posted writes on both ports and drops free to
meet answers still outside the block (traces after 4,257,615 and 46,384,457
states). The configuration of ``make model`` does not reach either of them,
so it keeps the forwarding of the issue write without a cover for it.

The decisions above are the model's. The RTL meets the same rules in its own
way, as *Hollandite-INV design* describes under Merge lanes and held writes
and ITAG map and completion counts. It writes the initial mask word in the
cycle after allocation, ahead of every other writer of the bank, so the
allocation-buffer cases do not arise there. It meets the count-buffer
overflow by holding the issue unit while the map buffer is nearly full.

Checks on bad input
-------------------

Each variant below is the model with one rule changed, run once. None is kept
in the repository.

.. list-table:: Message model variants
   :header-rows: 1

   * - change
     - result
   * - a timeout fires while completions are still to come (answers slower
       than ``TIMEOUT_INTERVAL``)
     - fails with the mixed-count trace after 740 states
   * - as above on port 0 only, port 1 kept to the rule
     - no error, 6,780,632 states in 309 s, so the quarantine alone protects
       CC 1 ports against slow answers
   * - slow answers with CC 1, and a quarantine that may end with answers in
       flight
     - ownership fails after 14,862 states: send ITAG 0, send ITAG 1, two
       timeouts drop the first target, the quarantine ends, a new request
       draws ITAG 0, and the late answer is taken for it
   * - no quiet wait after a core reset
     - ownership fails after 569 states: send, reset, new request to the
       same port, the answer from before the reset is taken for it
   * - a partly counted target is not dropped
     - liveness fails after 2,439,520 states
   * - a device may double its last completion
     - ownership fails after 5,967 states with the doubled-answer trace
   * - a parked target may be dropped
     - order fails after 517 states

.. list-table:: Merge model variants
   :header-rows: 1

   * - change
     - result
   * - no bypass from the previous merge
     - done does not match after 1,986 states (the answer of port 1 and the
       drop of port 0 of one tag merge back to back)
   * - no forwarding of the count drained at the read edge
     - map read decision does not match after 1,180 states
   * - no forwarding of the allocation entry drained at the read edge
     - read of an unwritten mask word after 23,872 states
   * - a merge write leaves the allocation entry
     - mask word differs from the unanswered targets after 50,513 states
   * - the issue write leaves the count entry
     - map read decision does not match after 72,354 states
   * - no priority for the count buffer
     - count buffer overflow after 2,840 states
   * - the drop ignores the parked bit
     - map read decision does not match after 1,533 states

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - CC 2 after a reissue
     - first send lost, reissue answered by two completions
     - one completion, after the second
   * - partial count then silence
     - first of two completions only
     - drop at the fourth interval, log kind 0, ``TIMEOUTS`` and bit 96 set,
       a later answer to the ITAG counted in ``ACK_DROPPED``
   * - late answer after a drop
     - answer to a dropped target during its quarantine, a new request to
       the port
     - ``ACK_DROPPED`` counts, the new request waits for its own answer
   * - reset with an answer in flight
     - ``core_rst_n`` pulse, ``WINDOWS_READY``, request to the same port, the
       old answer during the quiet wait
     - no issue for Q ticks, ``ACK_DROPPED`` counts
   * - doubled answer
     - second copy while the ITAG is free, and after it is drawn again
     - dropped and counted, or taken by the new request
   * - parked answer
     - stamp ahead of ``pd_count`` for more than four intervals, a second
       answer meanwhile
     - no reissue or drop, one log of kind 1, completion after the drain,
       the second answer dropped and counted
   * - CC 2 completions back to back
     - two completions of one ITAG in consecutive cycles while the issue
       unit sends to other ports of the same map bank
     - one completion, after the second
   * - redraw after a CC 2 answer
     - last completion of a CC 2 ITAG while sends to its bank keep the count
       buffer full, then a request that draws the ITAG again
     - the new request needs both of its own completions
   * - allocation under merge load
     - a new request while acknowledgements of other tags in its mask bank
       arrive every cycle, then its own answers
     - each request completes once, after its last target
   * - drop against an answer
     - answer in the cycle before, in and after a drop of the same target,
       then a request that draws the ITAG again
     - as in Where requests meet, and the new request is not touched
