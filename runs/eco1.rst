ECO 1: scan_out gated by scan_en, ID version 2
===============================================

ECO 1 changes release 1.0 (flow ``65d20d7``, RTL ``2fd3284``) on its routed
database. Each ``scan_out`` now passes through an AND2 with ``scan_en``, so
it reads 0 in functional mode, and the ``ID`` register reads
``32'h494e5602``. The 1.0 RTL, constraints and flow scripts are unchanged:
``make eco1`` copies the RTL and the testbench into the build, applies
``eco/id_version.patch`` and ``eco/id_version_test.patch``, synthesizes the
copy with the 1.0 synthesis script, and patches the 1.0 final database.

The stage was developed on the final folder of the fourth whole sign-off run
(``fourth_route.rst``, a clean build of ``65d20d7``), in a build folder of its
own. Figures in this record come from that development run unless a section
says otherwise.

Functional patch
----------------

The patched RTL was synthesized with the 1.0 script and settings (``make
eco1-synth``): 77,617 cells against 76,435, with the same 13,145 flops. ABC
maps the whole flat design at once, so the two netlists differ far beyond the
ID: 11,584 of the 29,843 register, macro and port inputs have cones that no
longer match gate for gate.

``eco/cone_patch.py`` therefore compares the two netlists functionally. It
cuts both at registers, macros, ports and tie cells, writes one XOR of the
old and the new cone for each input that differs structurally, and lets ABC's
SAT sweeping reduce the XORs. 11,582 reduce to 0; two do not::

    cone_patch: 18259 of 29843 endpoints match gate for gate
    cone_patch: comparing 11584 endpoints in ABC, 62059 old and 63239 new gates
    cone_patch: 11582 proved equal, 2 changed: ring_access_rdata[0]$_DFFE_PP_/D, ring_access_rdata[1]$_DFFE_PP_/D
    cone_patch: 9 new cells (7 for the differences, 2 XOR), written to .../patch.tcl

A first attempt proved each of the 11,584 inputs with Yosys's
``equiv_simple``; it managed about 380 in 28 minutes and was stopped.

Copying the new cones of the two read-data bits would have brought in the
whole read multiplexer of both bits. Instead the patch XORs each changed
input with the difference of its old and new cones. ABC collapses that
difference to its BDD before mapping, so that only the inputs it really
depends on remain: a read of address 0 in the access state, 16 address bits,
two state bits and the write flag, mapped to one INV, four AND4, one AND5 and
one AND3. The same difference feeds both XORs. The final netlist is then
equal to the resynthesized one by construction, which sign-off's ``equiv``
proves.

scan_out gates
--------------

Each ``scan_out`` already had a BUFx4 port buffer. The gate
(``eco1_scan_out_gate_<i>``, AND2x2) sits between the chain's last flop and
that buffer, and takes ``scan_en`` from the net of its buffer tree with a pin
nearest the port buffer, at most three gates a net (``ECO1_ENABLE_GATES``).
The tree stays 17 to 33 um below the north edge where the ports are, so
eight nets of it now reach up to the gates.

Placement and routing
---------------------

The 27 new cells are placed at the middle of their drivers and loads and
legalized with every 1.0 cell locked. 100 fillers under them were taken out,
the other 486,124 put back under their own names, and the 21 gaps filled
again. The largest move in legalization was 1.1 um.

Routing took thirteen tries; the first build of release 1.1 was made with
the eleventh form, and release 1.1 as it stands with the thirteenth, the
stage.

1. ``global_route -start_incremental``, the changed nets' wires destroyed,
   ``global_route -end_incremental`` and ``detailed_route``. The router
   loaded every net, took 32.9 GB and spent 46 minutes on its first pass at
   four threads, ending it with 708 violations, so it would have re-routed
   much of the block. It was stopped. Its memory also pushed the host out of
   memory, and the kernel stopped the detailed routing of the release build
   that ran beside it.
2. Every net that keeps its wires (89,283) made special for the routing, so
   that the router routes only the 74 changed nets. Pin access took 1 min
   39 s and the routing converged in four passes (89, 21, 14, 0 violations)
   at 7.7 GB, but the router crashed writing back access points
   (``dbITerm::setAccessPoint``): the 1.0 cells carried stored access points
   and the new cells none. The stored pin access is now cleared first, so
   that the router computes it for all cells.
3. The router then finished, but dropped the wires of the special nets when
   it wrote back its result: the parasitics shrank from 161 to 15 MB. A copy
   of each held net's wires was kept and put back after the routing. That
   layout timed as 1.0 did, but sign-off's ``routing`` check found 349
   markers on the rerouted nets in one tile alone, 276 of them shorts with
   held nets: the router had not seen the regular wires of the special nets
   at all.
4. Each held net then also got a special wire with one box for every shape
   of its regular wires (from odb's wire path iterator), which the router
   takes as fixed shapes. The routing went from 132 violations to 3 in six
   passes and then stayed at 3, which was read as held wires over the pins
   of new cells placed where fillers had been. It was stopped.
5. A net whose wires on M1 to M3 come within 0.1 um of a new cell
   (``ECO1_CLEARANCE``, ``ECO1_CLEAR_LEVELS``) is now released and routed
   again with the changed nets: 74 nets, for 148 routed in all. The special
   wires are removed after the routing, and the copies of the regular wires
   put back. The router ended with 0 violations, but sign-off's ``routing``
   check failed: 10 corner-spacing markers on M2, 21 on M3 and 3 end-of-line
   keep-outs on M4, each between a rerouted net and a held one. The router
   keeps those rules among the nets it routes, not against fixed shapes.
6. After the routing the stage checked a box around each routed net (2 um
   margin, overlapping boxes merged) with the router's checker,
   ``drt::check_drc``, in the same session, to release each held net named
   in a marker and route it again. The check found 4 markers on routed nets
   (single-net end-of-line and spacing markers at one box's edge) and none
   of the 34 that sign-off's check reports: in the session that routed,
   the checker works on the router's own view, in which the held nets are
   fixed shapes. This form was taken out again.
7. The stage now writes the routed database and runs the same check in an
   OpenROAD session of its own (``eco/eco1_check.tcl``), where every net
   is a regular net again. On the development build the first round's
   check found 42 markers on routed nets, naming 32 held nets. These were
   released and routed in a second round (180 nets in all, 0 router
   violations), whose check named no held net. It left 8 single-net
   markers on two routed nets at one spot (61.7 and 62.7 um, 67.85 um),
   which the in-session check had reported too and sign-off's ``routing``
   check had not counted on the fifth form. The stage took 1,466 s at eight
   threads, with the same slack as before. Sign-off on that layout then
   passed ``drc`` (the corner-spacing errors were gone) and the rules of
   ``routing``, but ``routing`` found 32 nets open: the held nets released
   after the first check had lost their guides when they were held, and the
   incremental global route gave them none, so the second round left them
   unrouted without a router violation. This form was taken out too, and
   the stage is the fifth form again.
8. The stage then kept each held net's guides and gave them back when the
   check named the net. The second round stopped at once with DRT-0218
   (guide not connected) on the released nets, after DRT-0215 warnings
   that their pins were not covered by a guide, though the guides did
   cover them. Guides laid along each released net's old wires stopped the
   same way. The cause is the router's: it builds its view of the design
   on its first call and only updates it on the next, so a net that was
   special in the first round is still special to it, without pins, in the
   second. (The 1.0 guides kept in memory also took the session to 34 GB,
   and the host out of memory beside the release build's routing.)
9. Each round now runs in an OpenROAD session of its own
   (``eco/eco1_rounds.sh`` runs ``eco/eco1_round.tcl``; the procedures they
   share are in ``eco/eco1_lib.tcl``). The first session patches, places and
   routes round 1 and writes the layout. A check session reads it afresh,
   sets aside the wires of every net that comes nowhere near a box around
   the routed nets, runs the router's checker on each box and names the
   held nets in markers with a routed net. A route session then releases
   those nets with guides along their old wires (the gcells of each old
   wire, via and pin, widened by one gcell) and routes them with the nets
   routed so far, every other net held. Check and route alternate until a
   check names no held net, at most eight rounds
   (``ECO1_ROUTE_ROUNDS``); a last session fills the layout, writes it and
   times it. On the development build round 1 routed 148 nets and its
   check named 32 held nets (42 markers); round 2 routed 180 nets with no
   router violation and its check named 9 (18 markers); round 3 routed
   189. Its check was stopped by the kernel for lack of memory when the
   release build's sign-off started beside it, so that run ended there.
   A check session holds about 22 GB, so it cannot run beside a detailed
   routing of the whole block. On the second release build (below) the
   rounds ended at the eighth, the last one allowed.

10. The tenth form keeps the rounds and makes each cheaper. A route
    session holds as fixed shapes only the nets whose wires come within
    three gcells of a guide of a net to route (``ECO1_HOLD_GCELLS``): 16,000
    to 25,000 nets with 418,000 to 627,000 shapes, against 89,000 nets and
    1.7 million shapes. The wires of every other net are set aside with its
    guides, so that the router neither loads nor routes them, and put back
    after it. Whether a net comes near is tried first on the box of its pins
    widened by ten gcells (``ECO1_DETOUR_GCELLS``), and on its wires'
    shapes only where that box reaches; the check session sets aside the
    wires of the nets far from its boxes the same way. Round 1 still clears
    the stored pin access and computes it for every cell (4 min 42 s at
    eight threads); later rounds route with the access that round 1 stored
    (``detailed_route -no_pin_access``), which took a route session from
    about 10 minutes to between 6.6 and 9.5. Computing the access again in a
    later round crashed the router as it wrote the access points back, as in
    the second try. The router's first two passes still take about three minutes each
    however few nets it routes. The check runs the router's checker in
    tiles of at most 40 um (``ECO1_CHECK_TILE``) that overlap by the check
    margin, counting a marker seen in two tiles once: on round 6 of the
    third release build one box over most of the core took the check
    session to 43 GB, and 18 tiles found the same eight markers and named
    the same nets at 10.8 GB, in 341 s against 178 s. A check may also
    release the held neighbours of the nets it names (within
    ``ECO1_NEIGHBOUR_SPAN_UM`` of a marker, on its layer, clock nets
    excepted) when it names fewer than ``ECO1_NEIGHBOUR_BELOW``; set to six
    on the third release build, that named more nets in the next rounds,
    not fewer (below), so the stage leaves it at 0. The stage allows twelve
    rounds. Each session notes in its log how far into the session each
    step ended. The procedures were first run on a routed copy of the
    platform's small example design (held and set-aside wires put back
    unchanged, a round with stored access, a check), then on the third
    release build.

11. The eleventh form, the stage as it stands, leaves the held nets that a
    check names as they are (``ECO1_RESOLVE=obstacle``). The router keeps
    corner spacing and end-of-line keep-outs among the nets that it routes,
    but not against the held nets' wires, which it reads as fixed shapes, so
    a held net released at a marker tended to land on the corner of the next
    held net (the chains of the ninth and tenth forms). Each marker that
    names a held net now becomes a routing obstruction on the marker's layer
    over the marker's box (at least 2 nm on a side, ``ECO1_OBSTACLE_MIN``).
    Before each later round the obstructions of every check so far are laid,
    and the round routes the nets routed so far again around them; the
    router keeps its ordinary spacing to an obstruction, so the routed net
    moves off the spot. The obstructions are taken out before the layout is
    written, and the count of rerouted nets does not grow after round 1.
    Releasing the named nets is still available (``ECO1_RESOLVE=release``).
    It was first run on the round-10 layout of the tenth form's development
    run on the third release build, whose check (run again with this form,
    264 s) named two held nets, ``net7258`` and ``_072571_``, each at a corner
    of ``net10913``. Round 11 routed the 242 nets of that run with the two
    obstructions (6, 6, 6 and 0 violations over its passes, 537 s), and its
    check (293 s) found only the four single-net markers of ``net2300`` and
    named no held net.

    The first run of this form from the start (the third release build's
    final database, in the release clone, see Third release build) showed
    two faults, both mended in the stage as it stands. Round 1's check found
    49 markers naming 43 held nets, among them three shorts on M6 between the
    clock net ``clkoffset_u_cpl_tx_u_cpl_stage0_u_macro_link`` (released in
    round 1 for crossing a new cell) and the held net ``net20222``. That net
    runs 13 um below the box of its pins, so the test of whether a net comes
    near the routed nets, which looked at its pins' box widened by ten gcells
    (``ECO1_DETOUR_GCELLS``), had set its wires aside, and the router laid the
    clock net over them; the tenth form's runs had the same shorts and
    released ``net20222`` in round 2. The test now looks at the box of the
    net's wires (25 s more for all 89,000 nets a session). Round 2 then did
    not end: 148 violations after its first pass, 13 after the eighth (a
    copy stopped there), each an obstruction against the via and stub of a
    routed net's stored pin access, which the later rounds keep. A marker
    within 0.1 um of a pin of a routed net that it names (``ECO1_PIN_SPAN``)
    therefore releases the held net, with guides along its old wires, as
    the tenth form did; every other marker becomes an obstruction.

The checks find markers between held nets too (corner spacing on M2 and M3
all over the 1.0 layout); only those that touch a routed net count. Four
single-net markers on one routed net of the scan-enable tree, ``net2300``
(three end-of-line keep-outs and one end-of-line spacing), stayed through
every round; they name no held net, so they start no round, and sign-off's
``routing`` check did not count them (below).

The fifth form, for comparison, took 1,028 s for the stage at four threads
on a loaded host, including the incremental global route::

    ECO 1: routing 148 nets, 74 of them released from crossing a new cell, 89209 held with 1733706 shapes
    [INFO DRT-0199]   Number of violations = 270.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.
    ECO 1: wires of 89209 held nets put back
    ECO 1: added 27
    ECO 1: removed 0
    ECO 1: resized 0
    ECO 1: moved 0
    ECO 1: rerouted 148

Timing
------

The stage times both modes at SS and FF on its own extraction. Slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 final stage
     - ECO 1 stage
   * - func setup SS / FF
     - +9.6 / +308.6
     - +9.6 / +314.4
   * - func hold SS / FF
     - +45.1 / +11.6
     - +45.2 / +11.6
   * - shift setup SS / FF
     - +810.2 / +961.6
     - +810.2 / +961.6
   * - shift hold SS / FF
     - +45.1 / +14.8
     - +45.2 / +14.8

Release build
-------------

The release build started as ``make final THREADS=8`` on a clean clone of
``6f27583`` with an empty build folder (11:52), pinned to eight cores. Its
detailed routing was stopped by the kernel for lack of memory at 13:09, when
the first ECO try ran beside it; make then resumed from that stage (13:46).
Stage times: synthesis 135 s, floorplan 13, power grid 84, placement 970,
tree 270, repair 477, global route 937, detailed route 6,665 (111 min), ECO
168, final 175: 2 h 45 min in all, without the stopped routing.

Placement and the tree repeated the fourth run exactly, but global route did
not: 88,281 cells against 88,265, setup +10.5 against +10.2 ps at SS, and
30,112 markers after the router's first pass against 29,769. The layout is
therefore close to the fourth run's, not equal to it.

``make signoff THREADS=8`` then ran on the same clone, moved to ``981dd39``
(no input of the 1.0 stages changed, so make rebuilt none of them). Release
1.0 passed again, 16:31::

    SIGNOFF PASS hollandite_inv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run was started with ``--record``, so it wrote its figures rather than
comparing them: setup at SS +6.4 ps (the fourth run read +9.6), hold at FF
+10.6 ps (+10.8), power 142.6 mW, wire length 611,793 um. Every 1.0 check of
the project and every fault case passed as well (scan shift, four-state
reset, the six layout checks, the model compare). ``tests/signoff.sh`` now
holds 1.0 to its record instead.

ECO 1 ran on this build as the fifth form, twice. The first time (from
``981dd39``) its sign-off passed ``lock``, ``size``, ``structure``, ``equiv``,
``design``, ``placement``, ``coverage``, ``frozen``, ``crossings``,
``grid``, ``lvs``, ``electrical``, ``parasitics``, ``slack``, ``corners``,
``bench``, ``rtl`` and ``power`` before it was stopped to free memory for the
sixth try. The second time it ran with ``SIGNOFF_PARTS=eco1`` from
``2e054fc``, 17:14: the ECO stage took 786 s at eight threads, with CI
running beside it, and gave::

    ECO 1: routing 150 nets, 76 of them released from crossing a new cell, 89223 held with 1731760 shapes
    [INFO DRT-0199]   Number of violations = 264.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    ECO 1: added 27
    ECO 1: removed 0
    ECO 1: resized 0
    ECO 1: moved 0
    ECO 1: rerouted 150

Slack in ps from the stages' own reports on this build:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 final stage
     - ECO 1 stage
   * - func setup SS / FF
     - +6.4 / +305.4
     - +6.4 / +315.9
   * - func hold SS / FF
     - +45.4 / +10.3
     - +45.4 / +10.6
   * - shift setup SS / FF
     - +809.9 / +961.6
     - +809.9 / +961.6
   * - shift hold SS / FF
     - +45.4 / +14.7
     - +45.4 / +14.7

Its sign-off ended::

    SIGNOFF FAIL hollandite_inv_eco1 (not signed off): 27 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, faults, record

``routing`` found 41 corner-spacing markers (12 on M2, 29 on M3), each between
a rerouted net and a held one, and the deck found 14 corner-to-corner
spacing errors (M2.S.6 4, M3.S.6 10) in the 79 windows it ran, at the same
places. Only the routing row stood in ``signoff/pending`` during the run; the
``drc`` row was added after it. Every other check passed: ``equiv``,
``rtl``, ``frozen`` (27 cells added, none removed, resized or moved, 148 nets
rerouted, against goals of 27, 0, 0, 0 and 184), ``bench`` 17 of 17,
``gatesim``, ``mutants`` (96.7%, 100% in control), ``coverage`` (99.32% of
lines, 98.47% of branches), ``slack``, ``electrical``, ``clocks``, ``lvs``,
``power`` (142.6 mW) and ``ir`` (1.57%). Slack from sign-off, ps:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0, SS / TT / FF
     - ECO 1, SS / TT / FF
   * - func setup
     - +6.4 / +234.6 / +306.5
     - +6.4 / +250.9 / +314.6
   * - func hold
     - +42.5 / +27.5 / +10.6
     - +43.7 / +26.1 / +10.6
   * - shift setup
     - +809.9 / +908.1 / +961.6
     - +809.9 / +908.1 / +961.6
   * - shift hold
     - +42.5 / +27.5 / +10.6
     - +43.7 / +26.1 / +10.6

Every own check of ECO 1 passed: the scan shift of all 18 chains (300 s),
the four-state run with every ``scan_out`` at 0 and its bypass fault case,
the layout checks (SLVT 13.27%, hold buffers 5.31%, utilization 56.35%,
insertion 309.5 ps, skew 59.8 ps, offsets within 5.4 ps of plan against 2.8
for 1.0, Gray skew 39.8 ps), ``make handoff-check`` (8 of 8 within 3 ps) and
``make handoff-sdc-check`` (20 of 20, every difference 0.00 ps) with its
three fault cases. The ECO 1 part of ``make signoff`` took 1 h 09 min
(17:14 to 18:23), of which 21 minutes for the ECO stage with its synthesis
and views.

The ECO 1 rows that ``--record`` wrote into ``runs/signoff.csv`` were not
committed, since the run did not pass. The release run of 1.1 was not made.

Second release build
--------------------

``make final THREADS=8`` ran on a clean clone of ``260dd6b`` with an empty
build folder (19:48). Its detailed routing was stopped by hand four minutes
in (20:49), when the host ran out of memory beside a development run of the
ECO, and make resumed from that stage (20:50). Stage times: synthesis 161 s,
floorplan 20, power grid 98, placement 1,096, tree 258, repair 508, global
route 984, detailed route 7,098 (118 min), ECO 188, apply 12, final 232,
shift reports and GDS 261: 3 h 02 min of stages, 3 h 09 min from start to
end. The layout repeated the first release build exactly: 88,281 cells,
30,112 markers after the router's first pass, setup +6.4 ps at SS.

``make signoff THREADS=8`` then ran on the same clone, moved to ``7e100b0``
(no input of the 1.0 stages changed, so make rebuilt none of them), from
23:15, in one go. Release 1.0, held to its record this time::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 18 of 18 figures. Every 1.0 own check and fault case
passed: scan shift (480 s), four-state reset, SLVT 13.28%, hold buffers
5.32%, utilization 52.09% at the start and 56.35% at the end, insertion
309.5 ps, skew 59.8 ps, offsets within 2.8 ps of plan, Gray skew 39.8 ps,
``make handoff-check`` 8 of 8, and the four fault cases.

The ECO stage, the ninth form, beside it: synthesis of the patched copy
222 s, the first session 797 s, the rounds 6,385 s (eight rounds of a route
and a check, about 14 minutes a round, 10 of them to route), shift report
119 s. The rounds, from ``changes.rpt`` and the logs:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router violations, first pass to last
     - markers on routed nets after it
     - held nets named
   * - 1
     - 150 (76 crossing a new cell)
     - 264 to 0
     - 45
     - 41
   * - 2
     - 191
     - 74 to 0
     - 21
     - 16
   * - 3
     - 207
     - 24 to 0
     - 9
     - 5
   * - 4
     - 212
     - 6 to 0
     - 5
     - 1
   * - 5
     - 213
     - 5 to 0
     - 6
     - 2
   * - 6
     - 215
     - 6 to 0
     - 7
     - 3
   * - 7
     - 218
     - 7 to 0
     - 6
     - 2
   * - 8
     - 220
     - 6 to 0
     - 4
     - 0

From round 4 on, the named nets came from one spot: each net released
there was routed into a corner-spacing conflict with its next held
neighbour (``net6062``, ``net5724``, ``_045712_``, ``_009539_``, then
``_009522_`` and ``_009538_``), and the chain ended in round 8, the last one
that ``ECO1_ROUTE_ROUNDS`` allows. The four markers left after round 8 are
the single-net markers of ``net2300``. The stage counted 27 cells added, 0
removed, resized or moved, and 220 nets rerouted: 74 changed, 76 crossing a
new cell, 70 named by the checks. Slack from the stage's reports, ps:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 final stage
     - ECO 1 stage
   * - func setup SS / FF
     - +6.4 / +305.4
     - +6.4 / +315.9
   * - func hold SS / FF
     - +45.4 / +10.3
     - +45.4 / +10.6
   * - shift setup SS / FF
     - +809.9 / +961.6
     - +809.9 / +961.6
   * - shift hold SS / FF
     - +45.4 / +14.7
     - +45.4 / +14.7

The sign-off of ECO 1 (``--record``) started at 01:34, after the stage. By
02:09 it had passed ``lock``, ``size``, ``structure``, ``crossings``,
``equiv``, ``design``, ``bench`` (17 of 17), ``frozen`` (6 of 6),
``coverage``, ``rtl``, ``grid``, ``lvs``, ``parasitics``, ``electrical``,
``slack``, ``corners``, ``power``, ``placement``, ``macros``, ``ir``,
``gatesim``, ``constrained``, ``clocks``, ``exceptions`` and ``sdc``, and
the own checks on the ECO layout had passed: scan shift of 18 chains
(330 s), the four-state reset run with every ``scan_out`` at 0, SLVT
13.27%, hold buffers 5.31%, utilization 56.35%, insertion 309.5 ps, skew
59.8 ps, offsets within 5.4 ps of plan, Gray skew 39.8 ps,
``make handoff-check`` 8 of 8. ``drc``, ``routing``, ``mutants``,
``goals`` and ``record`` were still running, and ``handoff-sdc-check`` and
the fault cases had not ended, when the host was shut down at about 02:17.
That run has no verdict, and its build folder was lost with the host.

Third release build
-------------------

The host that ran the second release build was replaced, and its build
folder went with it. ``make signoff THREADS=8`` started on a clean clone of
``c628163`` (the ninth form, twelve rounds allowed) with an empty build
folder at 02:27. Stage times: synthesis 169 s, floorplan 17, power grid
122, placement 1,274, tree 367, repair 604, global route 1,174, detailed
route 7,608 (127 min), ECO 198, apply 13, final 226, shift reports and GDS
276: 3 h 21 min of stages, to 05:49. Placement, the tree and repair ran
beside development runs of CI's steps on this build's placed database. The
layout repeated the first two release builds exactly: 88,281 cells, 30,112
markers after the router's first pass, setup +6.4 ps and hold +45.4 ps at
SS, +305.4 and +10.3 ps at FF.

``make signoff`` was then stopped as its 1.0 sign-off and ECO stage began:
the 1.0 sign-off of the second release build had passed on the same layout,
and the session's time went to the tenth form of the ECO stage instead,
run on this build's final database in a development tree
(``make eco1`` with ``ECO1_FROM`` at the release build's final folder, and
the rounds on a copy of its first round's layout). That run's figures
follow; they are not a release run.

The tenth form on this build: synthesis of the patched copy and the
functional patch took about four minutes, and the first session 789 s (101 s
to the start of round 1, 32 s to sort held and set-aside nets, pin access
4 min 42 s, routing 5 min 53 s). The rounds then ran on a
copy of round 1's layout, with neighbours released (below six named nets)
through round 7; the run was stopped there and resumed at round 8 from
round 7's layout with the four nets that round 7's check named and without
their neighbours (``ECO1_NEIGHBOUR_BELOW`` 0), as the stage now stands.
Rounds 1 to 7 checked one or two boxes whole, rounds 8 on in 18 tiles. A
second chain from the same first session, which computed the pin access in
every round, was stopped by the kernel for lack of memory in its first
check (27 GB) beside this chain's; this chain's whole-box check of round 6
reached 43 GB, which is why the check now runs in tiles.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router violations, first pass to last
     - route session, s
     - check session, s
     - markers on routed nets
     - held nets named (neighbours)
   * - 1
     - 150 (76 crossing a new cell)
     - 265 to 0
     - 789 (first session)
     - 178
     - 49
     - 43
   * - 2
     - 193
     - 74 to 0
     - 396
     - 163
     - 22
     - 17
   * - 3
     - 210
     - 33 to 0
     - 417
     - 186
     - 10
     - 6
   * - 4
     - 216
     - 9 to 0
     - 435
     - 196
     - 6
     - 2 (3)
   * - 5
     - 221
     - 23 to 0
     - 403
     - 201
     - 6
     - 2 (3)
   * - 6
     - 226
     - 22 to 0
     - 476
     - 219
     - 8
     - 4 (4)
   * - 7
     - 234
     - 24 to 0
     - 498
     - 198
     - 8
     - 4 (7, not released)
   * - 8
     - 238
     - 7 to 0
     - 508
     - 281
     - 7
     - 3
   * - 9
     - 241
     - 11 to 0
     - 497
     - 284
     - 5
     - 1
   * - 10
     - 242
     - 18 to 0
     - 567
     - 331
     - 6
     - 2

Four of each round's markers are the single-net markers of ``net2300``, as
on the second release build. Two of the chains that kept the rounds going
started at released neighbours: ``_044957_`` (round 6) led to ``net5722``,
then ``net10915``, ``net10913``, ``net7258`` and ``_072571_``, and ``net2150``
(round 6) to ``net20271``. Releasing neighbours was therefore taken out of
the stage (``ECO1_NEIGHBOUR_BELOW`` 0). Round 11 was running when this
record was written, and the run was then stopped, so it finished no layout
and has no sign-off;
242 nets had been rerouted by round 10, within the goal of 284. A round took
10 to 15 minutes here, against about 14 on the second release build, but
the run took more of them.

The chain was the open problem at the end of that session: each net
released at a marker was routed again and landed on the corner of another
held net. The eleventh form (item 11) answers it with obstructions.

12. The twelfth form, the stage since ``5b7735a``, releases a held net
    only for a marker on M1 or M2 within 10 nm of a routed net's pin
    (``ECO1_PIN_LAYERS``, ``ECO1_PIN_SPAN``); every other marker, on M3 at a
    pin too, becomes an obstruction. The three markers that the first
    eleventh-form run could not route around were all on M2 within 5 nm of
    a pin, and on the release build every held net named from round 4 on
    had been released at a pin and started the next link of a chain (below).
    Its figures are under Twelfth form.

13. The thirteenth form, the stage since ``14402ea``, stops the router of
    each later round after 16 passes (``ECO1_ROUND_END_ITERATION``). Where
    violations remain and some lie within 0.05 um of an obstruction, the
    round is tried again from the same layout with those obstructions taken
    out and their markers' held nets released along their old wires (at
    most two tries; violations at no obstruction, or left after the second
    try, stop the stage). The twelfth form stopped in round 2 on the fourth
    release build's 1.0 layout, with two end-of-line violations on M2
    between the rerouted net ``_010151_`` and the obstruction at its marker
    with the held net ``net7752``, a marker not within 10 nm of a routed
    net's pin (Fourth release build). Its figures are under Fourth release
    build.

Third release build, continued
------------------------------

The same clone, with its build folder of 1.0 stages, was moved to
``77313b8`` (the first eleventh form; no input of the 1.0 stages changed,
so make rebuilt none of them) and ``make signoff THREADS=8`` started again
at 09:25. Release 1.0, held to its record::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.0 sign-off took 2,704 s (``routing`` 2,495 s of it, ``drc`` 2,503 s,
``mutants`` 2,686 s, each counted from the run's start); ``record`` passed
18 of 18 figures (setup at SS +6.4 ps, hold at FF +10.6 ps, power
142.64 mW). Every 1.0 own check and fault case passed: scan shift 337 s,
four-state reset 45 s, SLVT, hold buffers, utilization, clock tree
(124 s), offsets (139 s), Gray skew (90 s), ``make handoff-check``
(280 s), and the fault cases of the scan run (364 s), the reset run, the
layout checks (387 s) and the model compare (208 s). The ECO stage beside
it was stopped by hand in its second round, which could not end (item 11),
so this ``make signoff`` ended ``failed: eco1`` after 45 min 07 s.

The clone was then moved to ``6409658`` (the eleventh form as it stands)
and ``SIGNOFF_PARTS=eco1 make signoff THREADS=8`` started at 10:37, so that
this second part signs off ECO 1 alone. The ECO stage with the 1.1 views
took 6,840 s (1 h 54 min): the patched copy's synthesis and the functional
patch were up to date from the first part, the first session took 781 s,
the rounds 5,506 s, the shift report 106 s, the GDS 21 s and the views
424 s. The rounds, from the logs:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - obstructions, markers at pins (held nets released)
     - router violations, pass by pass
     - route session, s
     - check session, s
     - markers on routed nets
     - held nets named
   * - 1
     - 150 (76 crossing a new cell)
     - none
     - 265, 27, 13, 0
     - 775 (first session)
     - 261
     - 46
     - 42
   * - 2
     - 174
     - 18, 24
     - 79, 57, 57, 3, 3, 0
     - 428
     - 229
     - 18
     - 13
   * - 3
     - 181
     - 24, 8
     - 48, 18, 18, 0
     - 422
     - 256
     - 9
     - 5
   * - 4
     - 182
     - 28, 1
     - 13, 12, 12, 0
     - 376
     - 236
     - 5
     - 1
   * - 5
     - 183
     - 28, 1
     - 6, 0
     - 446
     - 298
     - 6
     - 2
   * - 6
     - 185
     - 28, 2
     - 6, 0
     - 538
     - 279
     - 8
     - 4
   * - 7
     - 188
     - 29, 3
     - 10, 3, 3, 0
     - 409
     - 279
     - 6
     - 2
   * - 8
     - 189
     - 30, 1
     - 4, 3, 3, 0
     - 453
     - 277
     - 4
     - 0

The check after round 8 named no held net; its four markers are the
single-net markers of ``net2300``. Every held net named from round 4 on
was released at a pin, one spot of the layout again (``net6062``,
``net5724``, ``_045712_`` and its neighbours), where each released net's
pin access lands on the corner of the next held net. The obstructions
settled every other marker in the round after it was found. The stage
counted::

    ECO 1: added 27
    ECO 1: removed 0
    ECO 1: resized 0
    ECO 1: moved 0
    ECO 1: rerouted 189

and timed the ECO layout at setup +6.4 / +315.9 ps and hold +45.3 /
+10.6 ps in functional mode (SS / FF), setup +809.9 / +961.6 ps and hold
+45.3 / +14.7 ps in shift mode.

Once the stage had ended, the ECO 1 sign-off ran with ``--record``
(2,564 s, ``routing`` 2,420 s and ``drc`` 2,065 s of it) beside the own
checks of ECO 1::

    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to ports, placement, clock tree, pins, pin
order or outline against the 1.0 final database; ``goals`` read 27 cells
added, none removed, resized or moved, and 187 nets rerouted (the stage
counted 189 nets released and routed; sign-off counts the nets whose wires
differ), against 27, 0, 0, 0 and 284. ``drc`` and ``routing`` passed, the
checks that the fifth form had failed. ``bench`` passed 17 of 17, ``mutants``
96.7% (100% in control), ``coverage`` 99.32% of lines and 98.47% of
branches, ``power`` 142.64 mW and ``ir`` 1.57% (estimates, typical-only
SRAM views). Every own check of ECO 1 passed: scan shift of 18 chains
(383 s), the four-state reset run with every ``scan_out`` at 0 (44 s) and
its fault case (41 s), SLVT share, hold buffers, utilization, clock tree
(117 s), offsets (113 s), Gray skew (87 s), ``make handoff-check`` (138 s),
``make handoff-sdc-check`` (571 s) and its fault cases (388 s). This part
of ``make signoff`` took 2 h 36 min 45 s and ended ``failed: none``.

Slack from the two sign-off runs of this build, ps:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 (``77313b8``), SS / TT / FF
     - ECO 1 (``6409658``), SS / TT / FF
   * - func setup
     - +6.4 / +234.6 / +306.5
     - +6.4 / +252.0 / +314.7
   * - func hold
     - +42.5 / +27.5 / +10.6
     - +42.8 / +27.2 / +10.6
   * - shift setup
     - +809.9 / +908.1 / +961.6
     - +809.9 / +908.1 / +961.6
   * - shift hold
     - +42.5 / +27.5 / +10.6
     - +42.8 / +27.2 / +10.6

``make signoff`` in one go would take the 1.0 stages (3 h 21 min on this
build), then the ECO stage with the views (1 h 54 min) beside the 1.0
sign-off and checks (45 min), then the ECO 1 sign-off and checks (43 min):
about 6 h 00 min, against the five hours aimed at. The three parts above
ran on one build folder at three commits, and no single ``make signoff``
has run from an empty build folder to its end since the ECO routes in
rounds.

Release run
-----------

The clone was moved to ``4dbc05f``, which adds the ECO 1 rows that
``--record`` wrote to ``runs/signoff.csv`` and changes nothing else but
records, and ``signoff run signoff/hollandite_inv_eco1.toml --release -j
12`` ran on the same build folder, 13:17 to 13:54 (37 min)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 was therefore commit ``4dbc05f``, until the fourth release
build replaced it (Fourth release build).

Twelfth form
------------

The twelfth form ran on the third release build's final database in a
development tree (``make eco1`` with ``ECO1_FROM`` at the release build's
final folder, 11:44 to 12:35, beside the release build's own ECO stage).
That run also stopped the router of each later round after 16 iterations
and, where violations at obstructions remained, would have tried the round
again with their held nets released; no round needed it, each ending with
0 violations within six passes, so the stage as committed (the router's
usual 64 iterations, no second try) gives the same layout. Its rounds:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - obstructions, markers at pins (held nets released)
     - router violations, pass by pass
     - markers on routed nets
     - held nets named
   * - 1
     - 150 (76 crossing a new cell)
     - none
     - 265, 27, 13, 0
     - 46
     - 42
   * - 2
     - 159
     - 33, 9
     - 121, 102, 102, 1, 1, 0
     - 12
     - 8
   * - 3
     - 162
     - 38, 3
     - 16, 15, 15, 0
     - 6
     - 2
   * - 4
     - 162
     - 40, 0
     - 6, 6, 6, 0
     - 4
     - 0

The first session took 967 s on the loaded host, the rounds 2,526 s
(42 min, against 5,506 s for the eleventh form's eight), the shift report
127 s. The stage counted 27 cells added, none removed, resized or moved,
and 162 nets rerouted. A whole sign-off run of that layout in the
development tree (not a release run) ended::

    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 18 of 18 within 2% of release 1.1's rows, 160 nets
rerouted as sign-off counts them, and slack, ps (SS / TT / FF): func setup
+6.4 / +251.2 / +314.7, hold +42.8 / +26.4 / +10.6; shift setup +809.9 /
+908.1 / +961.6, hold +42.8 / +26.4 / +10.6. The own checks of ECO 1 were
not run on it. No ``make signoff`` has run with this form.

Fourth release build
--------------------

``make signoff THREADS=8`` started on a clean clone of ``d92d196`` (the
twelfth form; make builds the ECO 1 netlist patch beside the 1.0 stages,
and the 1.1 views beside the ECO 1 sign-off) with an empty build folder at
14:33:30, on a host with nothing else running. Stage times: synthesis
165 s (the patched copy's synthesis, 168 s, and the cone patch ran beside
the floorplan and power grid), floorplan 16, power grid 117, placement
1,032, tree 227, repair 414, global route 829, detailed route 5,432
(91 min), ECO 136, apply 9, final 143, shift reports and GDS 192: 2 h 24 min
of stages, to 16:58, against 2 h 45 min to 3 h 21 min on the three earlier
release builds, each of which had other runs beside it.

Global route gave 88,265 cells and +10.2 ps of setup at SS, as on the
fourth run (``65d20d7``, release 1.0) and not as on the three earlier
release builds (88,281 cells, +10.5 ps), so the router's result at eight
threads is one of two. The final layout equals release 1.0's record: setup
+9.587 ps at SS, hold +10.786 ps at FF, 12,504.9 um2 of cells, 612,018 um
of wire and 142.661 mW, each the figure in ``runs/signoff.csv``. Its 1.0
sign-off (1,640 s) ended::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` 18 of 18 within 2%, and every own check of 1.0 passed with
its fault case (scan shift 195 s, four-state run 26 s, the six layout
checks, ``handoff-check`` 177 s). Slack, ps (SS / TT / FF): func setup
+9.6 / +235.9 / +307.2, hold +42.5 / +26.3 / +10.8; shift setup +810.2 /
+908.1 / +961.6, hold as func.

The ECO stage, run beside the 1.0 sign-off, stopped after 1,188 s: its
round 2 left two end-of-line violations on M2 between the rerouted net
``_010151_`` and the obstruction at its marker with the held net
``net7752``, which the router could not keep clear of in 64 passes. That
``make signoff`` ended ``failed: eco1`` after 2 h 52 min 32 s. The stage
was given a second try of such a round (item 13 above, ``14402ea``), the
clone was moved to that commit (no input of the 1.0 stages changed, so make
rebuilt none of them), and ``SIGNOFF_PARTS=eco1 make signoff THREADS=8``
started at 17:25 on the same build folder.

The ECO stage (thirteenth form) took 2,010 s: first session 478 s (148
nets routed, 74 of them released from crossing a new cell, 0 violations),
rounds 1,446 s, shift report 72 s, GDS 13 s. Its rounds:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - obstructions, markers at pins (held nets released)
     - router violations, pass by pass
     - markers on routed nets
     - held nets named
   * - 1
     - 148 (74 crossing a new cell)
     - none
     - 0 at the end of the first session
     - 38
     - 32
   * - 2, first try
     - 156
     - 26, 8
     - 110, 101, 100, 9, 9, 2 and 2 to the 16th pass: two at the
       obstruction of ``_010151_`` and ``net7752``
     - n/a
     - n/a
   * - 2, second try
     - 157
     - 25, 9 (``net7752`` released)
     - 115, 98, 97, 7, 7, 0
     - 7
     - 3
   * - 3
     - 158
     - 27, 1
     - 6, 6, 6, 0
     - 4
     - 0

The stage counted 27 cells added, none removed, resized or moved, and 158
nets rerouted; it timed the layout at +9.6 ps of setup and +45.2 ps of hold
at SS, +314.3 and +11.6 ps at FF. The four markers of the last check on
routed nets are single-net markers (metal spacing and end-of-line on M2) of
the rerouted net ``_043852_``, like those of ``net2300`` on the earlier
builds; sign-off's ``routing`` and ``drc`` pass. The 1.1 views then
took 148 s, two at a time, beside the ECO 1 sign-off, which ended (1,552 s,
with ``--record``)::

    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` 6 of 6 unchanged (ports, placement, clock tree, pins, pin order,
outline); ``goals``: 27 cells added, 0 removed, 0 resized, 0 moved, 156 nets
rerouted as sign-off counts them (at most 284); ``equiv`` and ``rtl``
proved; ``bench`` 17 of 17; ``mutants`` 96.7% (100% in control);
``coverage`` 99.32% of lines, 98.47% of branches; ``routing`` 0 violations,
``drc`` and ``lvs`` pass; power 142.7 mW and IR drop 1.57% on VSS (1.32% on
VDD), estimates on the typical-only SRAM views. Every own check of ECO 1
passed with its fault cases: scan shift of all 18 chains (175 s), the
four-state run with every ``scan_out`` at 0 (26 s) and its fault case with
three gates bypassed, SLVT 13.27%, hold buffers 5.30%, utilization 56.35%,
insertion 309.6 ps, skew 60.4 ps, offsets within 7.4 ps of plan (largest
93.2 ps), Gray skew 39.0 ps, ``handoff-check`` (within 1.5 ps) and
``handoff-sdc-check`` (20 of 20 figures within 1 ps) with their fault
cases. ``SIGNOFF_PARTS=eco1 make signoff`` ended ``failed: none`` after
59 min 23 s.

Slack in ps, 1.0 and ECO 1 of this build (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0, SS / TT / FF
     - ECO 1, SS / TT / FF
   * - func setup
     - +9.6 / +235.9 / +307.2
     - +9.6 / +252.9 / +316.0
   * - func hold
     - +42.5 / +26.3 / +10.8
     - +41.6 / +25.8 / +10.9
   * - shift setup
     - +810.2 / +908.1 / +961.6
     - +810.2 / +908.1 / +961.6
   * - shift hold
     - +42.5 / +26.3 / +10.8
     - +41.6 / +25.8 / +10.9

Time. The two parts ran on one build folder from empty: the first
``make signoff`` 2 h 52 min 32 s (2 h 24 min of 1.0 stages, then the 1.0
sign-off and own checks, 28 min, beside the ECO stage that stopped), the
second 59 min 23 s (the ECO stage 33 min 30 s, then the ECO 1 sign-off,
26 min, beside the 1.1 views and the ECO 1 own checks). In one run the
ECO stage starts with the 1.0 sign-off, so the whole would be the 1.0
stages, the longer of the ECO stage and the 1.0 sign-off group, and the
ECO 1 part after it: 2 h 24 min + 33 min 30 s + 26 min, about 3 h 24 min
on this host, under the five hours aimed at. No single ``make signoff``
has run from an empty build folder to its end with the thirteenth form.

The clone was moved to ``dc55b97``, which adds the ECO 1 rows that
``--record`` wrote to ``runs/signoff.csv`` and this record, and changes
nothing else, and ``signoff run signoff/hollandite_inv_eco1.toml --release
-j 12`` ran on the same build folder, 18:31:53 to 18:53:51 (22 min)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore commit ``dc55b97``. It replaces the first build of
1.1 (``4dbc05f``): that one started from the other of global route's two
results (88,281 cells), not from release 1.0's layout, and was built in
three parts.
