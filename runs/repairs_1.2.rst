Release 1.2 functional repairs
==============================

Release 1.2 as laid out at ``7e339e6`` was checked from its ports against
*Hollandite-INV interface*. Five faults of the RTL and one of the
constraints came out of that check. This record gives each cause, the mend,
the test that shows it, and the runs. The RTL, the testbench and the flow
changes landed together, and the block was then rebuilt from its sources
(section Rebuild).

Faults and mends
----------------

Quiet wait after a core reset. The issue unit ended its wait after a core
reset at the constant 256 ticks, so the ``QUIET_INTERVAL`` that software
writes after the reset never governed the first issue. Answers to sends from
before the reset then met reused ITAGs and completed new requests. This mend
ended the wait when the ticks since the reset reached ``QUIET_INTERVAL`` as
it stood, which covered only a value written within the first 256 ticks;
*Quiet wait repair* gives the rest of the fault and its mend.

Drains of held answers. The block judged "drained" from the live 12-bit
difference whenever it looked. A closed parked set lost a drain that came
while both replay candidates were held by the stop, an open set was judged
afresh when it closed, and an answer waiting in the intake was judged only at
stage 1. When ``pd_count`` then ran 2,048 or more past the stamp, the request
hung until the count wrapped. The intake entries and both parked sets now
keep their drain once seen.

Intake while the staging memory is full. ``cpl_in_ready`` came from the
intake's own two-entry queue whatever the stop said, so the block took up to
two answers while full and held them unjudged while the ITAG quarantine ran
on. A second answer to a reissued ITAG could then outlive its quarantine and
answer the next request on that ITAG. ``cpl_in_ready`` is now low whenever
the stop is high.

Issue rate. The held-write buffer's room flag counted entries that drained in
the same cycle and stopped allocation whenever three writes stayed held, so
one-target requests at one a cycle were sent at 984 to 997 a kilocycle. The
buffer now has seven entries and allows allocation while at most three stay
held through the cycle.

The cpl_tx input queue. Its assertion compared the count plus the cycle's
arrivals with the depth, which fires in a cycle that also spills two, and the
queue's worst case was not derived. The derivation (*Hollandite-INV design*,
section Staging memory) gives exactly eight, its depth, and a proof on the
RTL shows that no unread entry is overwritten. The assertion now checks that
directly. A stop at three entries was tried for a spare entry. With the
spill threshold left at four it stalled intake whenever ``cpl_out`` was held
(the full-intake test hung), and with the spill threshold at three as well
the workload's phase on ports 0 to 7 fell to 922 issues and retires a
kilocycle, so the stop stays at four.

``scan_en`` timing. Both modes held ``scan_en`` by case analysis and the flow
set a false path from it, so no run timed it. Shift mode now leaves it free,
so sign-off times its setup and hold against the 2.0 ns budget, and the flow
times its hold (only its setup is false in the functional sessions, with the
reason in ``flow/scripts/corners.tcl``). Timed against the functional clock
on the tree database of a trial build of ``7e339e6`` (``make cts``, flow of
that commit), its setup missed by up to 1,105.1 ps at 12,743 endpoints and
its hold by 43.7 ps (90 endpoints under 19 ps at FF), since the net had never
been buffered for timing. In functional operation ``scan_en`` is held low, so
the 610 ps functional budget left the integration page.

Tests
-----

Each test was run on the RTL of ``7e339e6`` and on the mended RTL, built as
the sign-off bench check builds it. The bench runs at most twelve runs, so
the new tests follow older ones in four of them, each from its own bring-up.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - test (run)
     - on ``7e339e6``
     - mended
   * - ``reset_quiet`` (``core_reset,reset_quiet``)
     - first issue 256 ticks after the reset against Q = 500, 32 old answers
       met new ITAGs, 32 of 32 requests completed before their own answer
     - pass
   * - ``held_drain`` (``drain,held_drain``)
     - case a: 6 of 12 requests hung, case b: 8 of 8, case c: 6 of 6 pairs
     - pass
   * - ``full_intake`` (``backpressure,full_intake,tx_queue``)
     - 1 answer taken while full, request B completed before its own
       answer with the timed-out bit clear, 2 answers taken in 892 cycles
       offered while full, ``ACK_DROPPED`` 1 against 2
     - pass
   * - ``issue_rate`` (``targets,issue_rate``)
     - 993, 997, 997 and 989 sends in the four 1,000-cycle windows
     - 1,000 in every window, seeds 1 to 8
   * - ``tx_queue`` (``backpressure,full_intake,tx_queue``)
     - stopped by the old assertion (queue 8, one more arriving, a spill of
       two in the same cycle)
     - pass, every completion exactly once

``make proofs`` adds the cpl_tx queue proof (no unread entry overwritten,
eight entries reachable, failing with one more stage behind the stop) and
moves the held-write proof to the seventh entry, with its cover (six entries)
and its looser-spacing fault case.

The reference model's step allowance for the ``exhaust`` run changed with
the repairs. The new allocation order gave a silent target tag 0x20 instead
of 0x14, and with T = 40 ticks the timeout unit, which takes due tags lowest
first, reached its first reissue 611 ticks after the send, past the model's
bound of 459. The interface gives no bound when T is below two ticks for each
target that the unit visits in an interval, and the model now checks only
progress there (within 32 intervals). Its text "the steps come later but in
order" was not true of the RTL and now says that due tags are taken lowest
tag first.

Rebuild
-------

The block was rebuilt with ``make signoff THREADS=8 SIGNOFF_RECORD=1`` on a
clean clone with an empty build folder, started at ``0938465``. At global
route the stage's shift report read -3,841.7 ps: the shift constraints bound
``scan_en`` to the ring_clk registers and ``scan_out[16]`` by the
core-to-ring crossing bound of 1,111 ps, which its 2.0 ns budget alone
exceeds. ``1eff7b5`` bounds those paths by the 10 ns shift period. On the
same database the report then read +796.2 ps (``scan_en`` setup +4,503.8 ps,
hold +43.0 ps at FF). The clone was moved forward and make reran from the
repair stage. Later commits change only the testbench, documents and the
sign-off configuration.

.. list-table:: Stages of the release build, functional mode, SS setup and FF hold
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 78,922 cells, 10,370.8 um2 (first 1.2 build: 77,617, 10,222.8 um2), 118 s
   * - placement
     - -156.9 ps ideal, 79,648 cells, starting utilization 52.7%, 970 s
   * - repair after the tree
     - +11.2 ps, hold +14.0 ps, 1,133 hold cells, 250 s
   * - global route
     - +10.1 ps, hold +15.0 ps, 83,637 cells, 12,320.3 um2, 1,271 hold
       cells, no overflow, 502 s
   * - detailed route
     - 5,723 s, 30,383 markers after the first pass, 0 at the end, 632.9 mm,
       33.7 GB peak
   * - timing ECO
     - +6.2 ps, hold +8.6 ps, 143 s
   * - flavour recovery
     - 12,260 cells one flavour slower, SLVT area 12.5% to 6.0%, leakage
       2.629 to 2.565 mW, setup +6.197 to +6.274 ps, no slew or capacitance
       pin over its limit, 907 s
   * - final
     - +6.3 ps, hold +8.6 ps, shift setup +797.8 ps, ``scan_en`` setup
       +4,541.1 ps and hold +40.8 ps in shift

The sign-off command ran on the final layout (1,995 s)::

    SIGNOFF FAIL hollandite_inv (not signed off): 26 passed; failed: crossings, goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail power_mw: 142.79 (at most 142.66)
    fail unlisted/shift: 3 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
      u_core_rst_sync.reset_sync_stage1 (core_clk), ring_rst_n ..., tb_rst_n ...

The reset crossings appear in shift mode now that ``scan_en`` is free there,
and their entries named only ``func``. With ``shift`` added, ``signoff run
--only crossings`` on the same layout passed 12 of 12. Power rose 0.15 mW over
the first 1.2 build (clock tree 9.25 mW, registers 8.03 mW, combinational
2.73 mW, from ``make power-groups``), and the starting utilization
(52.79% against 51.5 to 52.5%) is the one own check that failed. Both stand
in ``tb/pending``. Every other own check and fault case passed, among them
insertion delay 306.3 ps, skew 52.1 ps, offsets within 6.1 ps of plan, Gray
skew 43.9 ps, 1,271 hold cells in 129.7 um2, SLVT 5.53% and the hand-off
model and constraint compares.

.. list-table:: Before and after the repairs
   :header-rows: 1

   * - figure
     - first 1.2 build (``f5232e5``)
     - release build
   * - setup SS / hold FF
     - +5.1 / +8.6 ps
     - +6.3 / +8.6 ps
   * - shift setup SS
     - +822.8 ps, ``scan_en`` held
     - +797.8 ps, ``scan_en`` timed
   * - cells, cell area
     - 83,238, 12,253.3 um2
     - 83,637, 12,320.3 um2
   * - hold cells
     - 1,558, 159.0 um2
     - 1,271, 129.7 um2
   * - power
     - 142.64 mW
     - 142.79 mW
   * - worst slew
     - 352.6 ps (unguarded recovery)
     - 284.2 ps
   * - bench, mutants
     - 12 runs, 29 of 30 and 20 of 20
     - 12 runs with the five new tests, 30 of 30 and 20 of 20

Repeat build
------------

The release build's commit was built again on another host, from a clean
clone of ``c233bf5`` (the same RTL and flow as the release build) with an
empty build folder: ``make signoff THREADS=8 SIGNOFF_RECORD=1``. A second
clone of the same commit ran ``make groute THREADS=8`` beside it on other
cores. The repeat build's stage reports gave the release build's figures at
every stage it reached:

.. list-table:: Repeat build against the release build
   :header-rows: 1

   * - stage
     - figures of both builds
   * - synthesis
     - 78,922 cells, 13,197 flops, 10,370.8 um2
   * - floorplan
     - starting utilization 52.7% in the floorplan report
   * - repair after the tree
     - +11.2 ps, hold +14.0 ps, 1,133 hold cells, 83,262 cells
   * - global route
     - +10.1 ps, hold +15.0 ps, shift +796.2 ps, 83,637 cells,
       12,320.3 um2, 1,271 hold cells
   * - detailed route, first pass
     - 30,383 markers

``make stage-digests`` on both clones of ``c233bf5`` and ``make
compare-digests`` gave::

    floorplan equal
    pdn equal
    place equal
    cts equal
    resize equal
    groute equal

Detailed routing ran far slower on this host: the first pass took 57 min
and the second 77 min (4,566 markers left), where the whole stage had taken
95 min on the release build's host. The build had not reached sign-off when
this record was written, and the second clone did not route, so neither the
whole sign-off nor the digest compare of detailed routing was run.

The sign-off draw's mutant on the seventh held-write entry survived on this
host (29 of 30) in both CI runs and in ``signoff run --only mutants`` run
alone, since the command's own proof that it changes no output did not
settle in time. In the release build's run it was replaced (30 of 30).

``make bench-windows3`` runs the twelve bench runs with the block built at
``WINDOWS_PER_PORT`` = 3. The reference model had assumed one window a port,
which gave the errors of ``targets`` and ``random`` at 3. With the model
taking the count from the bench, all twelve pass at 3 and still pass at 1,
and a copy whose windows 1 and 2 miss the last megabyte of their range fails
``targets``.

Not run: the whole sign-off with the crossing entries changed, the release
run, the digest compare of detailed routing, and any measurement of the
parked-group bound.
