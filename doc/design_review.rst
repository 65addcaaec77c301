Hollandite-INV design review
============================

The plan was reviewed before design work by reviewers who had no part in it,
and then fixed (DR-1 to DR-16). The changed plan was reviewed again in the
same way (R2-1 to R2-5). The rules that settle each case are part of
*Hollandite-INV design* and *Hollandite-INV interface*.

A second table lists the changes of architecture made during design work
(A), the faults that the protocol models found (M for the message model, MF
for the merge pipeline model), the size that the trial synthesis found (S)
and the findings of an independent review of these changes (R3). The traces
of the model findings are in *Protocol models*, section Findings.

Testbench runs are named by their plusarg, and ``make model`` runs the two
Murphi models. A row stays open until the run that covers it passes. The
bench results are those of all twelve runs on the current RTL. In the
sign-off draw on the current RTL one mutant can survive the bench: the retry
flag of the seventh held-write entry (``u_collector.u_pending``) stuck at 1.
No run can catch it, since ``make proofs`` shows that the entry is never
written. The sign-off command replaces such a mutant only when its own proof
settles within its time limit. In the first release build of the repaired
RTL it did (30 of 30). On the host of the repeat build it did not, and the
mutant counted as a survivor (29 of 30) in a mutants run alone and in two CI
runs, and it survived again in the sign-off run of the rebuild with the
quiet-wait mend and in CI on that RTL (29 of 30, with the command's note "1
set aside"). The entry is never written because the timeout unit offers no
operation in the three cycles after the collector accepts one (proved on
``rtl/timeout.sv`` alone), and the scoreboard allocates only with
``init_ready`` high (proved on the top level, below). With only the next
cycle kept free, the same proof fails and the seventh entry fills, as it
must. The sixth entry is reachable, and the ``exhaust`` run fills it with
drops that carry the timed-out flag. The done decode of the timeout unit
(``u_timeout.done_hit``) and the tag guard of an abandoned pass
(``u_timeout.finish``) are caught by ``test=timeout`` (check ``stale tags``)
and ``test=exhaust`` (check ``R3-5``).

The allocation rule is proved by ``tests/formal/init_ready.sby``, which
``make proofs`` runs. It reads the whole block, cuts every unit other than the
scoreboard and the collector to free values, and proves that the collector
never sees ``init_valid`` high while its ``init_ready`` is low. On a copy of
the RTL whose scoreboard allocates without ``init_ready``
(``tests/cases/init_ready_mutant.patch``) the same proof fails on that
assertion, and ``make proof-faults`` requires it to.

Check ``stale tags`` covers one line of the done decode. ``test=timeout`` now
also runs check ``done decode`` on every line of both decodes, ``done0`` from
the merge lanes and ``done1`` from the replay lane. Every tag is finished
through each path, two at a time, and the requests that take the two tags
next are held in the output queue across the tick at which the finished tags
would have fallen due. A line stuck at 0 leaves the finished tag's age
running, so the held target is reissued as soon as it leaves. In two further
rounds for each path, 240 tags wait for a reissue while 16 tags of their
groups and low nibbles finish (tags 17k first, then tags whose low nibble is
one above the high nibble). A line that also fires for another tag stops an
age, and that reissue never comes. ``make bench-faults`` builds the bench on a
copy whose done decode takes one faulted line from plusargs
(``tests/cases/done_decode_faults.py``) and requires each of its 12 cases to
fail on check ``done decode``. ``make bench-faults-sweep`` runs 172 cases and
requires every one to fail on some check, since some faults that stop an age
are caught earlier in the test.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - command
     - result
   * - bench, twelve runs
     - ``signoff run signoff/hollandite_inv.toml --only design,bench,coverage,mutants -j 4``
     - pass, 18.5 s of simulation, ``test=timeout`` 283,789 cycles
   * - mutants
     - the same run
     - 29 of 30, 20 of 20 in control logic
   * - coverage
     - the same run
     - 99.32% of lines, 98.47% of branches
   * - allocation proof
     - ``make proofs``
     - pass by k-induction
   * - allocation proof on the patched scoreboard
     - ``make proof-faults``
     - fails on its assertion
   * - done decode cases
     - ``make bench-faults``
     - 12 of 12 fail on ``done decode``
   * - done decode sweep
     - ``make bench-faults-sweep``
     - 172 cases, 137 fail on ``done decode`` and 35 (inputs stuck at 1)
       on earlier checks, none pass

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - finding
     - case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A request that overlaps no enabled window took a tag but had nothing
       to send, so nothing emptied its mask. The host got no
       completion, and after 256 such requests ``req_in_ready`` stayed low.
     - high
     - A request with an empty mask takes no tag and goes straight to
       cpl_tx. Every way of emptying a mask, timeout drops included, passes
       through the merge.
     - ``test=targets``
     - fixed, bench passes
   * - DR-2
     - A device sent posted writes peer to peer before answering. The stamp
       counted them and ``pd_count`` never would, so the acknowledgement
       stayed parked, and the gap grew until the wrapping compare took every
       stamp as drained.
     - high
     - The stamp and ``pd_count`` both count only the port's posted
       requests bound upstream.
     - ``test=drain``
     - fixed, bench passes
   * - DR-3
     - A port answered one ITAG with CC = 2. The first completion cleared
       the target, the host's completion left early, and the second could
       clear the target of a later request that had drawn the same ITAG.
     - high
     - The ITAG map entry keeps expected and received counts. Only the last
       completion answers the target and frees the ITAG.
     - ``test=cc``
     - fixed, bench passes
   * - DR-4
     - The FIFO slot stored the range end and had no room for the
       PASID-present and global bits, so a request with PASID 0 and one
       without a PASID went out alike.
     - medium
     - The range end is computed after the FIFO read, and the freed bits
       carry the flags.
     - ``test=targets``
     - fixed, bench passes
   * - DR-5
     - With a quarter of the acknowledgements arriving before their drain,
       each parked one read the ITAG map twice and wrote its stamp into the
       bank that the issue unit writes in each cycle. Retirement fell to about
       800 per 1,000 cycles.
     - high
     - The drain compare is made at the ``cpl_in`` register. Undrained
       acknowledgements wait in flops, in an open and a closed set for each
       port with its newest stamp, and replays go ahead of new
       acknowledgements.
     - ``test=workload``, ``make model`` (inv_merge)
     - fixed, bench passes
   * - DR-6
     - The timeout unit found a silent target but had no record of the ITAG
       it was sent with, and a (tag, port) table of 40,960 bits fits no
       macro.
     - high
     - The timeout unit searches the port's 16 ITAG map words in idle read
       cycles. The log records port, tag and ITAG.
     - ``test=timeout``
     - fixed, bench passes
   * - DR-7
     - A late answer to the first send of a reissued target arrived after
       the target had been answered and the ITAG drawn again for a new
       request, and it cleared the new request's target.
     - high
     - ITAGs are drawn round-robin, reissued and dropped ITAGs are
       quarantined, and answers to free or quarantined ITAGs are dropped
       and counted.
     - ``test=timeout``, ``make model`` (inv_messages)
     - fixed, bench passes
   * - DR-8
     - After a core reset alone the ITAG map still showed entries as
       outstanding (and gate simulation fills memories with ones), so an
       answer from before the reset cleared a target of a new request.
     - high
     - Whether an ITAG is outstanding is kept in flops that reset. The issue
       unit sends no new request while the ticks since a core reset are below
       ``QUIET_INTERVAL`` as it stands, whenever software writes it.
     - ``test=core_reset``, also in gate simulation from all-ones memories;
       ``test=reset_quiet`` with the register written at once and 300 ticks
       after the reset
     - fixed, bench passes
   * - DR-9
     - A timeout drop read a mask word before a merge and wrote it back
       after it. The merge's answer was undone, and the port that had
       answered was later reported as silent.
     - high
     - Drops enter the merge pipeline as synthetic acknowledgements.
     - ``test=timeout``, ``make model`` (inv_merge)
     - fixed, bench passes
   * - DR-10
     - A timebase reset alone stepped the Gray count back to zero, so every
       outstanding tag looked thousands of ticks old and was reissued at
       once. A torn sample could also stamp a tag with any time.
     - high
     - The core-side count advances only on a single Gray step and holds
       while the timebase is in reset.
     - ``test=side_resets``
     - fixed, bench passes
   * - DR-11
     - A port that never answers kept each reported ITAG until software
       released it. After 32 requests it had no ITAG left, and because issue
       runs in request order, issue stopped for all ports.
     - medium
     - Reported ITAGs return to the free map after the quarantine.
     - ``test=exhaust``
     - fixed, bench passes
   * - DR-12
     - The standard-cell area was understated. About 14,000 scan flops take
       5,100 um2 alone, the planned 225 x 113 um outline started at 61%, and
       a shadow copy of the windows doubled their flops.
     - high
     - The outline, about 247 x 123 um, is set from the trial synthesis,
       and windows are written through one staging register.
     - trial synthesis
     - fixed, trial synthesis run
   * - DR-13
     - Four ITAG map macros stand 134 um and four mask banks 112 um in a core
       about 123 um tall. The retry banks had no place, and the staging
       macros sat far from the ``cpl_out`` pins.
     - high
     - Each merge memory stands as a facing pair of columns of two, around
       its own merge datapath. The retry banks are placed, and ``cpl_out``
       sits at the east end beside the staging macros.
     - trial floorplan and its floorplan check
     - fixed, floorplan check passes
   * - DR-14
     - Allocation and the merge both write the mask and retry banks, which
       have one write port each. With single-target requests at one a cycle
       they meet in one bank whenever their tags share tag[1:0].
     - high
     - Initial words go through a small write buffer that writes into idle
       banks and is bypassed into the reads.
     - ``test=workload``
     - fixed, bench passes
   * - DR-15
     - At one allocation a cycle both single-port descriptor memories were
       written in each cycle, so the timeout unit could not read a silent
       port's tag. Bank 0 also could not hold address, size and PASID (73 bits).
     - high
     - A coarse age for each tag in flops picks the due tags, and the
       memories are read only for them and for reissues. The PASID moves to
       bank 1.
     - ``test=timeout``
     - fixed, bench passes
   * - DR-16
     - A cell limit of 100,000 let the netlist reach 150,000 logic cells,
       three times the plan, and still pass the size check.
     - medium
     - The limit is 50,000 cells, so the size check allows 75,000 logic
       cells. No goal is set on the clock latency figure, because it does
       not separate scheduled from unscheduled clock pins. A script of the
       project measures insertion delay and skew.
     - trial synthesis
     - fixed, trial synthesis inside the size check
   * - R2-1
     - A parked target, answered but with its posted writes not yet
       drained, was dropped after the full timeout time like a silent one.
       The host's completion could then leave ahead of the device's writes.
     - high
     - A parked target is never reissued or dropped. It is logged once as a
       late drain four intervals after its first send, and its ITAG stays
       outstanding until the replay.
     - ``test=drain``, ``make model`` (inv_messages)
     - fixed, bench passes
   * - R2-2
     - A core reset alone clears the windows. Requests taken after it matched
       no window and completed at once, though no port had invalidated
       anything.
     - high
     - ``CTRL.WINDOWS_READY``, cleared by a core reset, gates the request
       FIFO's read until software has rewritten the windows.
     - ``test=core_reset``
     - fixed, bench passes
   * - R2-3
     - A quarantine of one interval, counted on a common boundary, released
       an ITAG that entered just before the boundary a few ticks later. An
       answer to its last send could still arrive and clear the target of
       the next request that drew it.
     - high
     - The quarantine starts when the target is answered or dropped and
       lasts between Q and 2Q plus a few ticks, and Q must exceed the
       slowest answer.
     - ``test=timeout``, ``make model`` (inv_messages)
     - fixed, bench passes
   * - R2-4
     - With CC = 2 and the drain not yet come, both completions parked as
       the same ITAG bit without a map read. One was lost, the received
       count stayed below 2, and the request did not complete.
     - high
     - Each completion is counted in the ITAG map on arrival. Only the last
       one waits for the drain, and it is parked after its map read.
     - ``test=cc``, ``make model`` (inv_merge)
     - fixed, bench passes
   * - R2-5
     - The age ran from allocation. A target waiting at the head of issue
       for an ITAG of a busy port reached the interval before it was sent,
       and the timeout unit reissued or dropped a target that had no ITAG.
     - high
     - The age starts when the last target has been sent, tags with unsent
       targets are left out of the scan, and only targets with no
       acknowledgement at all are reissued.
     - ``test=timeout``
     - fixed, bench passes

Changes during design work
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - finding
     - case
     - severity
     - fix
     - covered by
     - status
   * - A-1
     - The parked sets of the plan, two 32-bit sets a port in flops with
       their stamps, came to about 14,000 cells, and a replay had to read
       the ITAG map again to find its tag.
     - medium
     - Each port keeps a park queue whose slots (tag and ITAG) lie in spare
       bits of the ITAG map. Only the pointers and two stamps a port are
       flops. A parked flag in the map entry marks the ITAG.
     - ``test=drain``, ``test=workload``, ``make model`` (inv_merge), trial
       synthesis
     - fixed, bench passes
   * - A-2
     - With a quarter of the ports parking, replays took merge slots from
       new acknowledgements, and one merge lane could not retire one
       acknowledgement a cycle.
     - high
     - A primary lane and a replay lane merge in parallel and never use one
       mask bank in the same cycle. Writes clear one bit through the write
       mask, and the previous cycle's merges are forwarded into the reads.
     - ``test=workload``, ``make model`` (inv_merge)
     - fixed, bench passes
   * - A-3
     - The initial words of a new tag and a merge write meet in one mask
       bank, which has one write port.
     - high
     - The initial words are written first, in the cycle after allocation.
       A merge write that meets them waits in a seven-entry held-write buffer,
       which both lanes check beside their reads.
     - ``test=workload``, ``make model`` (inv_merge)
     - fixed, bench passes
   * - A-4
     - Two bits per ITAG for the free map and the two quarantine epochs,
       with the draw, two release paths and the epoch flip, came to about
       16,000 cells.
     - medium
     - One busy bit per ITAG and a quarantine queue of 64 entries in the
       order of entry, released at the second flip after entry. A slot is
       reserved at a target's first reissue or drop, and the timeout unit
       waits while the queue is full.
     - ``test=timeout``, ``test=exhaust``, ``make model`` (inv_messages)
     - fixed, bench passes
   * - A-5
     - An issue timestamp written when the last target is sent needs a
       write into the single-port descriptor memories, which allocation
       uses in each cycle.
     - medium
     - Each tag has a 3-bit age of a shared tick every ceil(T/4) ticks and
       is due at the fifth tick. The timestamp is not stored.
     - ``test=timeout``, ``test=side_resets``
     - fixed, bench passes
   * - M-1
     - A port answers with CC = 2, and its target is reissued with the same
       ITAG. One completion of the first send and one of the reissue reach
       the count, and the host's completion leaves before either send is
       fully answered.
     - high
     - None in logic, because the answers to two sends of one ITAG cannot
       be told apart. ``TIMEOUT_INTERVAL`` must exceed the slowest answer,
       like ``QUIET_INTERVAL``, so that a target is reissued only when its
       send or its whole answer was lost.
     - ``make model`` (inv_messages), ``test=cc``
     - fixed, bench passes
   * - M-2
     - A port answers with CC = 2, and the second completion is lost. The
       target is neither silent nor answered, so it is never reissued or
       dropped, and its tag and ITAG stay in use.
     - high
     - A partly counted target is not reissued. It is dropped and logged at
       the fourth step like a silent target, and its ITAG is quarantined.
     - ``test=cc``, ``make model`` (inv_messages)
     - fixed, bench passes
   * - M-3
     - A doubled answer arrives while the ITAG's answering acknowledgement
       is parked. Counted again, it could answer the target ahead of the
       drain or leave a replay that meets the ITAG after its reuse.
     - high
     - An acknowledgement to a parked ITAG is dropped and counted.
     - ``test=drain``, ``test=cc``, ``make model`` (inv_messages)
     - fixed, bench passes
   * - S-1
     - The trial synthesis at two windows a port gave 98,357 cells, 16,943
       flops and 13,044 um2 of cells, against the planned 39,000 cells and
       the 75,000 logic cells that the size check allows.
     - high
     - ``WINDOWS_PER_PORT`` is 1, and the tag engine is cut down (A-1,
       A-4). The specification's planned size is corrected to 77,000 cells
       from the trial synthesis at one window a port (77,930 cells).
     - trial synthesis, sign-off ``size`` (69,340 logic cells against at
       most 75,000 at the old planned size)
     - closed
   * - MF-1
     - A count update for a CC = 2 ITAG left the map buffer at the edge of a
       map read. The read returned the old word and the buffer no longer
       held the update, so the second completion was taken as the first.
     - high
     - Every map read sees the writes of its own edge. A buffer entry that
       drains at the read edge is still found by the lookup.
     - ``make model`` (inv_merge), ``test=cc``
     - fixed, bench passes
   * - MF-2
     - A drop that lost the race to an answer reached the map read at the
       edge where the freed ITAG was drawn again. The old word still named
       the tag, so the new owner's ITAG was quarantined and a finished tag
       was merged.
     - high
     - An issue write to the same ITAG cancels the read in flight, and the
       tag is checked again in stage 2.
     - wider inv_merge run, not in ``make model``; ``test=timeout``
     - fixed, bench passes
   * - MF-3
     - With a buffer for initial mask words, an initial word that drained at
       the edge of the merge's read was missed by that read.
     - high
     - Does not arise: the initial words are written in the cycle after
       allocation, ahead of every other writer.
     - ``make model`` (inv_merge), ``test=workload``
     - fixed, bench passes
   * - MF-4
     - A merge to a tag whose initial word still waited in that buffer left
       the initial word there, and it later drained over the merged word.
     - high
     - Does not arise for the same reason, and held merge writes of a tag's
       earlier use are discarded when the new tag's initial word is written.
     - ``make model`` (inv_merge), ``test=workload``
     - fixed, bench passes
   * - MF-5
     - A count of a CC = 2 ITAG was still buffered when the last completion
       freed the ITAG and the issue unit drew it again. The stale count
       then drained over the new owner's entry.
     - high
     - An issue write to an ITAG discards a buffered entry of that ITAG.
     - ``make model`` (inv_merge), ``test=cc``
     - fixed, bench passes
   * - MF-6
     - First completions with CC = 2 to two ITAGs of one map bank, while the
       issue unit writes that bank in each cycle, filled the map buffer, and
       the plan had no stall for it.
     - high
     - The issue unit waits while the map buffer is nearly full, as new
       acknowledgements already did.
     - ``make model`` (inv_merge), ``test=cc``
     - fixed, bench passes
   * - MF-7
     - An acknowledgement held back by ``cpl_in_ready`` low, inside the
       block or outside it, could outlast the quarantine of its ITAG and
       then count for the ITAG's next owner.
     - medium
     - Ticks that come while ``cpl_in_ready`` was low do not advance the
       quarantine.
     - wider inv_merge run, not in ``make model``; ``test=backpressure``
       in part (random readiness with held acknowledgements)
     - fixed, bench passes
   * - R3-1
     - Two ports go silent with 32 targets each. Their first reissues reserve
       all 64 quarantine slots, and every later operation needed room, even
       one whose target already held a slot. No reissue or drop could pass
       again, the dead ports kept their ITAGs, and issue stopped at the next
       request to them.
     - high
     - Only an operation that takes a new reservation needs room, and it is
       turned back and retried without it. A full queue delays first
       reissues, which the specification states.
     - ``test=exhaust``, CHECK R3-1: with ports 12 and 13 silent on all
       their ITAGs, a lost answer on port 14 is reissued once places come
       back and is answered, 120 requests to other ports complete before the
       first drop, all 64 silent targets and a partly answered one are
       dropped with the timed-out bit, and 18 requests queued behind the
       next requests to the silent ports complete
     - fixed (with R3-5), bench passes
   * - R3-2
     - With traffic only on ports 0 to 7, all ITAG map traffic falls in one
       bank. The issue unit writes it every cycle and each park adds two
       map updates, so the map buffer fills, ``cpl_in_ready`` falls, and
       issue and retirement drop to about 667 and 800 per 1,000 cycles.
     - high
     - The ITAG map is banked by ITAG bits, so the entries and park slots of
       every port cover all four banks.
     - ``test=workload``, CHECK R3-2: a second phase on ports 0 to 7, with
       ports 0 and 4 parking, issues and retires 1,000 in a 1,000-cycle
       window
     - fixed, bench passes
   * - R3-3
     - Under a steady stream of acknowledgements to one map bank, the
       primary lane won every read. A drained replay in that bank, or the
       timeout search of a silent port in it, waited as long as the stream
       lasted.
     - medium
     - A replay or search read refused for four cycles holds the intake for
       one cycle.
     - ``test=drain``, CHECK R3-3: under a stream that puts an
       acknowledgement into map bank 3 in at least 90% of cycles, 16 parked
       answers released together complete within 152 cycles of the drain,
       and a lost send in that bank is reissued within T + T/4 + 4 ticks
     - fixed, bench passes
   * - R3-4
     - At one window a port the trial synthesis gives 76,708 cells (about
       69,600 logic cells and 7,100 buffers), 12,896 flops and 9,994 um2 of
       cells. That is inside the size check but about 1.5 times the planned
       size, and the planned 247 x 123 um outline cannot hold it.
     - low
     - The outline is set from the trial synthesis and frozen at RTL
       freeze (die 275.670 x 138.240 um at 52% starting utilization). The
       specification's planned size is corrected to 77,000 cells on the
       basis of the trial synthesis, with the function unchanged.
     - trial synthesis, sign-off ``size`` and the goal ``die_area_um2``
     - closed
   * - R3-5
     - The bench case of R3-1 found a deadlock. A first reissue turned back
       by a full quarantine held the timeout unit in its operation state, so
       no tag whose targets already held places was stepped again. Their
       drops never came and the quarantine never emptied.
     - high
     - A turned-back first-reissue pass stops and is retried at its next due
       time, and the ports still to do are held in one register set. A
       turned-back drop pass writes interval 5 and repeats. Assertions check
       that the unit never waits in its operation state.
     - ``test=exhaust``, CHECK R3-1 (five lines, the split pass of a
       two-target request included)
     - fixed, bench passes
