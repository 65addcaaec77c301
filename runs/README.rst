Runs
====

Each row is one run of the flow on the RTL named, with the settings that the
flow held at the time. Slack is at the slow corner (SS, 0.63 V, 100 C) in
functional mode, with 5% derates (10% on the SRAMs) and the 35 ps setup
uncertainty: with ideal clocks up to placement, and with the built tree after
it. Hold is the worst hold slack at the fast corner (FF). Rows that reach
global route use its parasitics, rows that reach the final stage use the
extracted ones. Rows marked func / shift give both modes, from the stage
reports up to global route and from sign-off for the final row. Cells and
area count standard cells without taps and fillers; utilization counts
cells, taps and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - trial synthesis, two windows a port
     - working tree, 00:24
     - placement
     - -232.5
     - -308.7
     - n/a
     - n/a
     - n/a
     - 99,954
     - 14,790
     - 53.6%
   * - one window a port
     - working tree, 01:17
     - placement
     - -71.4
     - -1.50
     - n/a
     - n/a
     - n/a
     - 76,420
     - 11,187
     - 53.1%
   * - one window a port
     - working tree, 01:42
     - placement
     - -51.4
     - -33.6
     - n/a
     - none (global route)
     - n/a
     - 78,978
     - 11,506
     - 53.0%
   * - synthesis settings, five ABC rounds
     - frozen copy, 02:00
     - placement
     - -127.0
     - -138.4
     - n/a
     - n/a
     - n/a
     - 80,584
     - 11,518
     - 53.2%
   * - synthesis settings, one ABC round
     - frozen copy, 02:00
     - placement
     - -41.2
     - -4.49
     - n/a
     - n/a
     - n/a
     - 78,471
     - 11,401
     - 53.2%
   * - synthesis settings, no ABC sizing
     - frozen copy, 02:00
     - placement
     - -220.6
     - -110.5
     - n/a
     - n/a
     - n/a
     - 80,224
     - 11,559
     - 54.8%
   * - timing cuts
     - 29d47cc
     - placement
     - -71.6
     - -5.43
     - n/a
     - n/a
     - n/a
     - 78,267
     - 11,437
     - 53.1%
   * - timing cuts
     - a6f01f7
     - placement
     - -76.9
     - -35.97
     - n/a
     - n/a
     - n/a
     - 77,768
     - 11,375
     - 53.1%
   * - final placement
     - 1003d9d
     - placement
     - -4.1
     - -0.007
     - n/a
     - n/a
     - n/a
     - 76,620
     - 11,273
     - 52.8%
   * - timeout fix
     - 2fd3284
     - placement
     - +31.7
     - 0
     - n/a
     - n/a
     - n/a
     - 74,790
     - 11,207
     - 52.8%
   * - clock tree, SRAM offsets 80 ps
     - 2fd3284, flow 51a387b
     - global route (detailed route stopped)
     - -40.9
     - -0.248
     - +10.6
     - none
     - n/a
     - 83,156
     - 12,102
     - 55.2%
   * - SRAM offsets 60, 40 and 80 ps
     - 2fd3284, flow 322bb17
     - global route
     - -5.0
     - -0.010
     - +5.8
     - none
     - n/a
     - 83,290
     - 12,112
     - 55.3%
   * - same run, routed
     - 2fd3284, flow 322bb17
     - final, extracted
     - -16.8
     - -0.045
     - +7.8
     - none
     - 0 (router)
     - 83,290
     - 12,112
     - 55.3%
   * - metal-free ECO, 19 threshold swaps
     - 2fd3284, flow f32cc75
     - final, extracted
     - +5.7
     - 0
     - +7.7
     - none
     - 0 (router); deck: see first_route.rst
     - 83,290
     - 12,112
     - 55.3%

   * - second route: names kept, ties, mesh grid
     - 2fd3284, flow a919027
     - placement
     - -12.1
     - -0.012
     - n/a
     - n/a
     - n/a
     - 76,266
     - 11,283
     - 53.0%
   * - same run
     - 2fd3284, flow a919027
     - global route
     - -12.7
     - -0.165
     - +9.0
     - none
     - n/a
     - 85,037
     - 12,213
     - 55.5%
   * - same run, routed, ECO of 32 threshold swaps
     - 2fd3284, flow a919027
     - final, extracted
     - +5.8
     - 0
     - +5.7
     - none
     - 0 (router); deck: see second_route.rst
     - 85,037
     - 12,213
     - 55.5%
   * - leaf split, 20% slew margin, offsets re-planned (development, on the
       second route's placement)
     - 2fd3284, flow bc40365
     - after the tree
     - +10.4
     - 0
     - +9.5
     - n/a
     - n/a
     - 84,705
     - 12,190
     - 55.5%
   * - same, global route before the flavour-swap pass
     - 2fd3284, flow bc40365
     - global route
     - -17.7
     - -0.026
     - +9.4
     - none
     - n/a
     - 85,095
     - 12,223
     - 55.6%
   * - same, with the flavour-swap pass
     - 2fd3284, flow bc40365
     - global route
     - +10.2
     - 0
     - +9.4
     - none
     - n/a
     - 85,095
     - 12,223
     - 55.6%
   * - third route, clean checkout (slack: func / shift)
     - 2fd3284, flow bc40365
     - after the tree
     - +10.4 / +776.2
     - 0
     - +9.5 / +11.9
     - n/a
     - n/a
     - 84,718
     - 12,191
     - 55.5%
   * - same run
     - 2fd3284, flow bc40365
     - global route
     - +10.3 / +768.0
     - 0
     - +8.3 / +8.2
     - none
     - n/a
     - 85,142
     - 12,228
     - 55.6%
   * - same run, routed, ECO of 52 threshold swaps (sign-off)
     - 2fd3284, flow bc40365
     - final, extracted
     - +5.1 / +811.5
     - 0
     - -0.2 / -0.2
     - none
     - 0 (router), deck passes
     - 85,142
     - 12,228
     - 55.6%
   * - fourth route, clean checkout (slack: func / shift)
     - 2fd3284, flow 65d20d7
     - placement (ideal clocks)
     - -115.7
     - -13.4
     - n/a
     - n/a
     - n/a
     - 76,608
     - 11,333
     - 53.1%
   * - same run
     - 2fd3284, flow 65d20d7
     - after the tree
     - +11.6 / +776.2
     - 0
     - +13.8 / +17.5
     - n/a
     - n/a
     - 87,506
     - 12,421
     - 56.1%
   * - same run
     - 2fd3284, flow 65d20d7
     - global route
     - +10.2 / +770.7
     - 0
     - +20.0 / +19.5
     - none
     - n/a
     - 88,265
     - 12,505
     - 56.3%
   * - same run, routed, ECO of 23 offset-pair swaps (sign-off, SIGNOFF PASS)
     - 2fd3284, flow 65d20d7
     - final, extracted
     - +9.6 / +810.2
     - 0
     - +10.8 / +10.8
     - none
     - 0 (router), deck passes
     - 88,265
     - 12,505
     - 56.3%
   * - ECO 1 on the fourth route's final database (development run)
     - 2fd3284 with ``eco/``, flow 35cc08f
     - ECO 1 stage, extracted
     - +9.6 / +810.2
     - 0
     - +11.6 / +14.8
     - none
     - 0 (router)
     - 88,292
     - 12,508
     - 56.4%
   * - release build, 1.0 signed off again (SIGNOFF PASS)
     - 2fd3284, flow 65d20d7 (clone moved to 981dd39)
     - final, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +10.6
     - none
     - 0 (router), deck passes
     - 88,281
     - 12,506
     - 56.3%
   * - same build, ECO 1 (sign-off FAIL: drc, routing)
     - 2fd3284 with ``eco/``, flow 2e054fc
     - ECO 1 stage, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +10.6
     - none
     - 41 corner-spacing markers; deck 14
     - 88,308
     - 12,508
     - 56.4%
   * - second release build, 1.0 signed off, held to its record (SIGNOFF PASS)
     - 2fd3284, flow 65d20d7 (clone of 260dd6b, moved to 7e100b0)
     - final, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +10.6
     - none
     - 0 (router), deck passes
     - 88,281
     - 12,506
     - 56.3%
   * - same build, ECO 1 in eight routing rounds (sign-off cut off by the host's shutdown, no verdict)
     - 2fd3284 with ``eco/``, flow 7e100b0
     - ECO 1 stage, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +14.7
     - none
     - 0 (router); 4 single-net markers of the check on ``net2300``
     - 88,308
     - 12,508
     - 56.4%
   * - third release build, 1.0 stages (sign-off not run: stopped for the tenth form of ECO 1)
     - 2fd3284, flow 65d20d7 (clone of c628163)
     - final, extracted
     - +6.4 / +809.9
     - 0
     - +10.3 / +14.7
     - none
     - 0 (router)
     - 88,281
     - 12,506
     - 56.3%
   * - same build, ECO 1 tenth form (development run, stopped in round 11, no layout finished)
     - 2fd3284 with ``eco/``, flow 0676b2f
     - ECO 1 routing rounds
     - n/a
     - n/a
     - n/a
     - none
     - 0 (router) each round; 2 held nets named after round 10
     - 88,308
     - n/a
     - n/a
   * - same build, 1.0 signed off again, held to its record (SIGNOFF PASS)
     - 2fd3284, flow 65d20d7 (clone of c628163, moved to 77313b8)
     - final, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +10.6
     - none
     - 0 (router), deck passes
     - 88,281
     - 12,506
     - 56.3%
   * - same build, ECO 1 eleventh form in eight rounds, first build of release 1.1 (SIGNOFF PASS; replaced by the fourth release build's)
     - 2fd3284 with ``eco/``, flow 6409658
     - ECO 1 stage, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +10.6
     - none
     - 0 (router), deck passes; 4 single-net markers of the check on ``net2300``
     - 88,308
     - 12,508
     - 56.4%
   * - same build, ECO 1 twelfth form in four rounds (development run, SIGNOFF PASS, not a release)
     - 2fd3284 with ``eco/``, development tree of 6409658 with the twelfth form's change
     - ECO 1 stage, extracted
     - +6.4 / +809.9
     - 0
     - +10.6 / +10.6
     - none
     - 0 (router), deck passes; 4 single-net markers of the check on ``net2300``
     - 88,308
     - 12,508
     - 56.4%
   * - fourth release build, 1.0 rebuilt equal to its record and signed off, held to it (SIGNOFF PASS)
     - 2fd3284, flow 65d20d7 (clone of d92d196)
     - final, extracted
     - +9.6 / +810.2
     - 0
     - +10.8 / +10.8
     - none
     - 0 (router), deck passes
     - 88,265
     - 12,505
     - 56.3%
   * - same build, ECO 1 twelfth form (stopped in round 2: two violations at an obstruction)
     - 2fd3284 with ``eco/``, flow d92d196
     - ECO 1 routing rounds
     - n/a
     - n/a
     - n/a
     - none
     - 2 (router) in round 2
     - 88,292
     - n/a
     - n/a
   * - same build, ECO 1 thirteenth form in three rounds, release 1.1 (SIGNOFF PASS)
     - 2fd3284 with ``eco/``, flow 14402ea
     - ECO 1 stage, extracted
     - +9.6 / +810.2
     - 0
     - +10.9 / +10.9
     - none
     - 0 (router), deck passes; 4 single-net markers of the check on ``_043852_``
     - 88,292
     - 12,507
     - 56.4%
   * - fifth release build, ``make signoff`` in one run: 1.0 rebuilt (another layout) and signed off, held to its record (SIGNOFF PASS)
     - 2fd3284, flow 65d20d7 (clone of 205ac2e)
     - final, extracted
     - +7.3 / +810.2
     - 0
     - +11.3 / +11.3
     - none
     - 0 (router), deck passes
     - 88,265
     - 12,505
     - 56.3%
   * - same run, ECO 1 thirteenth form in three rounds, two of them with a second try (SIGNOFF PASS)
     - 2fd3284 with ``eco/``, flow 205ac2e
     - ECO 1 stage, extracted
     - +7.2 / +810.2
     - 0
     - +11.3 / +11.3
     - none
     - 0 (router), deck passes; 12 single-net markers of the check on three rerouted nets
     - 88,292
     - 12,507
     - 56.4%
   * - release 1.2, first development build (two build folders), placement
     - 2fd3284 with ECO 1, flow d4cd052
     - placement
     - -158.7
     - -18.7
     -
     -
     -
     - 78,722
     - 11,537
     - 53.7%
   * - same build, global route
     - 2fd3284 with ECO 1, flow d4cd052
     - global route
     - +9.8 / +820.1
     - 0
     - +15.1 / +14.8
     - none
     -
     - 83,238
     - 12,253
     - 55.7%
   * - same build, final, recovery without the slew guard (SIGNOFF FAIL: electrical, 4 pins over 320 ps)
     - 2fd3284 with ECO 1, flow f5232e5
     - final, extracted
     - +5.1 / +822.8
     - 0
     - +8.6 / +8.6
     - none
     - 0 (router), deck passes
     - 83,238
     - 12,253
     - 55.7%
   * - release 1.2 release build with the functional repairs, final (SIGNOFF FAIL: crossings, goals)
     - 0938465, flow 1eff7b5
     - final, extracted
     - +6.3 / +797.8
     - 0
     - +8.6 / +8.6
     - none
     - 0 (router), deck passes
     - 83,637
     - 12,320
     - 55.8%
   * - release 1.2 rebuild with the quiet-wait mend, final (SIGNOFF OPEN: goals, listed)
     - 3ef0394
     - final, extracted
     - +7.0 / +810.3
     - 0
     - +9.8 / +9.8
     - none
     - 0 (router), deck passes
     - 83,786
     - 12,334
     - 55.9%

The records, each named by its title:

- `Trial synthesis at two windows a port <trial_synthesis.rst>`_, which set
  ``WINDOWS_PER_PORT`` to 1.
- `First placement <first_placement.rst>`_, the ITAG map loop.
- `One window a port <one_window.rst>`_, the first placements at one window
  a port.
- `Synthesis settings <synthesis_settings.rst>`_, the ABC settings compared
  on one RTL copy.
- `Timing cuts in the timeout and issue units <timing_cuts.rst>`_.
- `Final placement <final_placement.rst>`_, with the floorplan check and the
  early sign-off.
- `Clock tree and scheduled offsets <clock_tree.rst>`_.
- `First routed layout <first_route.rst>`_ and `Second routed layout
  <second_route.rst>`_, with their sign-off runs.
- `Third route <third_route.rst>`_, the third whole sign-off run, the first
  from a clean checkout.
- `Fourth route <fourth_route.rst>`_, the fourth whole sign-off run, which
  made release 1.0.
- `ECO 1 <eco1.rst>`_, the forms of the ECO 1 stage and the five release
  builds, the fourth of which made release 1.1.
- `Releases <releases.rst>`_, the sign-off records of releases 1.0 and 1.1.
- `Release 1.2 respin <respin_1.2.rst>`_, hold at its cause, spare cells,
  flavour recovery, power by group and the repeatable flow.
- `Functional repairs <repairs_1.2.rst>`_, the faults found by checking 1.2
  from its ports, their mends and tests, and the release builds of the
  repaired 1.2.
- `Quiet wait repair <quiet_wait_1.2.rst>`_, the quiet wait after a core
  reset when software writes ``QUIET_INTERVAL`` late, its test and the
  rebuild of 1.2 with the mend.
- `Timing ECO stage on a rebuild of 1.2 <eco_stage_1.2.rst>`_, the stop of
  the timing ECO stage on a layout that misses setup once extracted, and
  the mended stage on the same layout.

``placed.png`` shows the placement of the rebuild with the quiet-wait mend
(``3ef0394``), spare groups included, standard cells in grey and the SRAMs
in green. ``routed.png`` shows the final layout of the same build, with its
signal and clock wires. Both were drawn from that build's databases with
``flow/scripts/picture.tcl``, with the commands of ``make picture``.
