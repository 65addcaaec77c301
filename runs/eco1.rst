ECO 1: scan_out gated by scan_en, ID version 2
===============================================

ECO 1 changes release 1.0 (flow ``65d20d7``, RTL ``2fd3284``) on its routed
database. Each ``scan_out`` passes through an AND2 with ``scan_en``, so it
reads 0 in functional mode, and the ``ID`` register reads ``32'h494e5602``.
The ECO 1 stage (``make eco1``) copies the RTL and the testbench into the
build, applies ``eco/id_version.patch`` and ``eco/id_version_test.patch``,
synthesizes the copy with the 1.0 script, and patches the 1.0 final
database. Its thirteenth form made release 1.1, commit ``dc55b97``.

The stage, its patches and its sign-off configuration are kept at
``dc55b97`` and are no longer on main, where release 1.2 carries both
changes in its RTL and its scan stitching. To run the stage, build release
1.1 from ``dc55b97`` (*Hollandite-INV*, Rebuilding releases 1.0 and 1.1).
Each figure below names the build that made it. The development runs of
the first eight forms worked on the final folder of the fourth whole
sign-off run (`Fourth route <fourth_route.rst>`_).

Functional patch
----------------

The patched RTL, synthesized with the 1.0 script and settings in the
development run, has 77,617 cells against 76,435, with the same 13,145 flops. ABC maps the whole flat
design at once, so the two netlists differ far beyond the ID, and
``eco/cone_patch.py`` compares them functionally. It cuts both at
registers, macros, ports and tie cells, writes one XOR of the old and the
new cone for each input that differs structurally, and lets ABC's SAT
sweeping reduce the XORs::

    cone_patch: 18259 of 29843 endpoints match gate for gate
    cone_patch: comparing 11584 endpoints in ABC, 62059 old and 63239 new gates
    cone_patch: 11582 proved equal, 2 changed: ring_access_rdata[0]$_DFFE_PP_/D, ring_access_rdata[1]$_DFFE_PP_/D
    cone_patch: 9 new cells (7 for the differences, 2 XOR), written to .../patch.tcl

The patch XORs each changed input with the difference of its old and new
cones, which ABC reduces to a read of address 0 in the access state (one
INV, four AND4, one AND5 and one AND3). The final netlist is then equal to
the resynthesized one by construction, which sign-off's ``equiv`` proves.

scan_out gates
--------------

Each gate (``eco1_scan_out_gate_<i>``, AND2x2) sits between the chain's
last flop and the ``scan_out`` port buffer, and takes ``scan_en`` from the
net of its buffer tree with a pin nearest the port buffer, at most three
gates a net (``ECO1_ENABLE_GATES``).

Placement and routing
---------------------

The 27 new cells are placed at the middle of their drivers and loads and
legalized with every 1.0 cell locked. 100 fillers under them are taken out,
the other 486,124 put back under their own names, and the 21 gaps filled
again. The largest move in legalization was 1.1 um.

The router keeps corner spacing and end-of-line rules among the nets it
routes, but not against the held nets' wires. Routing the changed nets
alone therefore took thirteen forms of the stage.

.. csv-table:: Forms of the routing
   :header: form, change, result, run
   :widths: 5 40 40 15

   1, incremental global route and ``detailed_route`` of the changed nets, "the router loaded every net, took 32.9 GB and 46 min on its first pass (708 violations), and was stopped", development
   2, "every kept net (89,283) made special, 74 changed nets routed", "four passes to 0 violations at 7.7 GB, then a crash in ``dbITerm::setAccessPoint``", development
   3, "stored pin access cleared, held nets' wires copied and put back", "parasitics fell from 161 to 15 MB, and ``routing`` found 349 markers in one tile, 276 of them shorts with held nets", development
   4, "each held net also drawn as special wires, fixed to the router", "132 violations to 3 in six passes, then no progress, and it was stopped", development
   5, "nets within 0.1 um of a new cell on M1 to M3 released (``ECO1_CLEARANCE``), 148 routed", "0 router violations, but sign-off failed ``drc`` and ``routing`` on corner spacing between rerouted and held nets", "first release build, ``2e054fc``"
   6, the router's checker run in the routing session, "4 markers found, none of the 34 that sign-off reports, and the form was taken out", development
   7, "the check in a session of its own, named held nets released in a second round", "``drc`` passed, but 32 released nets were left open without guides, and the form was taken out", development
   8, held nets' guides kept and given back when named, "DRT-0218 after DRT-0215 warnings on the released nets, and 34 GB", development
   9, "each round an OpenROAD session of its own, at most eight rounds", "rounds ended at the eighth (41, 16, 5, 1, 2, 3, 2, 0 held nets named), sign-off cut off by the host's shutdown, no verdict", "second release build, ``7e100b0``"
   10, "only nets near the routed nets held, stored pin access reused, check in 40 um tiles, neighbours released", "43, 17, 6, 2, 2, 4, 4, 3, 1, 2 held nets named, not ended by round 10, stopped in round 11, and neighbour release was taken out", "third release build, ``0676b2f``"
   11, "an obstruction at each marker (``ECO1_RESOLVE=obstacle``), a held net released only at a marker within 0.1 um of a routed pin", "eight rounds (42, 13, 5, 1, 2, 4, 2, 0), 189 nets rerouted, SIGNOFF PASS, first build of 1.1 (``4dbc05f``)", "third release build, ``6409658``"
   12, "release only at a marker on M1 or M2 within 10 nm of a routed pin (``ECO1_PIN_LAYERS``, ``ECO1_PIN_SPAN``)", "four rounds (42, 8, 2, 0) and SIGNOFF PASS on the third release build's layout, and it stopped in round 2 on the fourth's", "third release build (development), fourth release build, ``5b7735a``"
   13, "a round left with violations at an obstruction after 16 passes (``ECO1_ROUND_END_ITERATION``) tried again with that marker's held net released, at most two tries", "three rounds with one second try, SIGNOFF PASS, release 1.1; three rounds with two second tries on the next build", "fourth and fifth release builds, ``14402ea``"

From the ninth form on, each round writes its layout, and a check session
reads it afresh and runs the router's checker in boxes around the routed
nets. Only markers that touch a routed net count. The rounds end when a
check names no held net. In the ninth and tenth forms each held net
released at a marker tended to land on the corner of the next held net,
which kept the rounds going. The obstructions of the eleventh form settle
such a marker in the round after it is found, and the twelfth and
thirteenth forms narrow the releases that still start chains.

The fifth form, on the first release build (``2e054fc``), routed to 0
violations and failed sign-off::

    ECO 1: routing 150 nets, 76 of them released from crossing a new cell, 89223 held with 1731760 shapes
    [INFO DRT-0199]   Number of violations = 264.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF FAIL hollandite_inv_eco1 (not signed off): 27 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, faults, record

``routing`` found 41 corner-spacing markers (12 on M2, 29 on M3), each
between a rerouted net and a held one, and the deck found 14 corner-to-corner
spacing errors (M2.S.6 4, M3.S.6 10) at the same places.

The eleventh form, on the third release build (``6409658``), counted
``ECO 1: rerouted 189``. Its sign-off, and the release run at ``4dbc05f``
(37 min), ended::

    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The twelfth form's development run on the same layout ended ``SIGNOFF PASS
hollandite_inv_eco1: 30 passed`` with 160 nets rerouted, but the own checks
of ECO 1 were not run on it, and no ``make signoff`` ran with that form.

Release builds
--------------

.. csv-table::
   :header: build, clone, 1.0 stages, 1.0 sign-off, ECO 1

   first (release build), "``6f27583``, signed off at ``981dd39``", "2 h 45 min, 88,281 cells", "PASS, 28 passed (``--record``)", "fifth form, FAIL: ``drc``, ``routing``"
   second, "``260dd6b``, signed off at ``7e100b0``", "3 h 02 min, 88,281 cells", "PASS, 29 passed, ``record`` 18 of 18", "ninth form, eight rounds, no verdict"
   third, "``c628163``, signed off at ``77313b8`` and ``6409658``", "3 h 21 min, 88,281 cells", "PASS, 29 passed (2,704 s)", "eleventh form, PASS, release run at ``4dbc05f``"
   fourth, "``d92d196``, ECO 1 at ``14402ea``", "2 h 24 min, 88,265 cells", "PASS, 29 passed (1,640 s)", "twelfth form stopped, thirteenth PASS, release run at ``dc55b97``"
   fifth, "``205ac2e``, one ``make signoff``", "2 h 40 min 10 s, 88,265 cells", "PASS, 29 passed (2,024 s)", "thirteenth form, PASS, release run held to ``dc55b97``"

Global route at eight threads gives one of two results from the same
inputs, 88,281 cells (first three builds) or 88,265 (fourth run, fourth
and fifth release builds). Only the fourth release build's final layout equals
release 1.0's record.

Fourth release build
--------------------

``make signoff THREADS=8`` started on a clean clone of ``d92d196`` with an
empty build folder, on a host with nothing else running. The 1.0 stages
took 2 h 24 min, and the final layout equals release 1.0's record (setup
+9.587 ps at SS, hold +10.786 ps at FF, 12,504.9 um2 of cells, 612,018 um of
wire, 142.661 mW). The ECO stage, the twelfth form, stopped after 1,188 s.
Its round 2 left two end-of-line violations on M2 between the rerouted net
``_010151_`` and the obstruction at its marker with the held net
``net7752``, which the router could not keep clear of in 64 passes, and
``make signoff`` ended ``failed: eco1`` after 2 h 52 min 32 s. The clone
was moved to ``14402ea`` (the thirteenth form, no input of the 1.0 stages
changed) and ``SIGNOFF_PARTS=eco1 make signoff THREADS=8`` ran on the same
build folder.

.. csv-table:: Rounds of the thirteenth form
   :header: round, nets routed, "obstructions, markers at pins (held nets released)", router violations, held nets named

   1, 148 (74 crossing a new cell), none, 0, 32
   "2, first try", 156, "26, 8", "2 to the 16th pass, at the obstruction of ``_010151_`` and ``net7752``", n/a
   "2, second try", 157, "25, 9 (``net7752`` released)", 0, 3
   3, 158, "27, 1", 0, 0

The stage took 2,010 s and counted 27 cells added, none removed, resized or
moved, and 158 nets rerouted. The four markers of its last check are
single-net markers of the rerouted net ``_043852_``. The verdicts::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 6 of 6 unchanged (ports, placement, clock tree, pins, pin
order, outline), and ``goals`` read 27 cells added, 0 removed, 0 resized,
0 moved and 156 nets rerouted as sign-off counts them (at most 284).
``equiv`` and ``rtl`` proved the patch, ``routing`` found 0 violations, and
``drc`` and ``lvs`` passed. Every own check of ECO 1 passed with its fault
cases, among them ``handoff-check`` (within 1.5 ps) and
``handoff-sdc-check`` (20 of 20 figures within 1 ps) on the 1.1 views.

.. csv-table:: Slack in ps, sign-off ``slack`` of this build
   :header: check, "1.0, SS / TT / FF", "ECO 1, SS / TT / FF"

   func setup, +9.6 / +235.9 / +307.2, +9.6 / +252.9 / +316.0
   func hold, +42.5 / +26.3 / +10.8, +41.6 / +25.8 / +10.9
   shift setup, +810.2 / +908.1 / +961.6, +810.2 / +908.1 / +961.6
   shift hold, +42.5 / +26.3 / +10.8, +41.6 / +25.8 / +10.9

The second part took 59 min 23 s (the ECO stage 33 min 30 s, then the ECO 1
sign-off, 26 min, beside the 1.1 views and own checks). At ``dc55b97``,
which adds the ECO 1 rows that ``--record`` wrote, ``signoff run
signoff/hollandite_inv_eco1.toml --release -j 12`` ran on the same build
folder for 22 min::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore commit ``dc55b97``.

Fifth release build
-------------------

``make signoff THREADS=8`` ran on a clean clone of ``205ac2e`` (the
thirteenth form, as at ``dc55b97``) with an empty build folder in one run,
3 h 57 min 41 s (14,261 s), and ended ``failed: none``. The 1.0 stages took
9,610 s (detailed route 6,716 s). From power grid, placement and tree
databases equal byte for byte to the fourth release build's, the repair
stage's detailed placement mirrored 30,062 instances instead of 30,063, and
the final layout has +7.3 ps of setup at SS, +11.3 ps of hold at FF,
612,051 um of wire and 142.66 mW.

The ECO stage took 2,805 s. Round 2 met the obstruction of ``_010151_`` and
``net7752`` again, and round 3 that of ``net8262`` and ``_043682_``. Each
passed on its second try, and the check after round 3 named no held net.
The stage counted 27 cells added, none removed, resized or moved, and 159
nets rerouted (157 as sign-off counts them). The twelve markers of its last
check are single-net markers of ``_042349_``, ``_043852_`` and
``_042959_``. The 1.0 sign-off took 2,024 s and the ECO 1 sign-off 1,845 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. csv-table:: Slack in ps, sign-off ``slack`` of this build
   :header: check, "1.0, SS / TT / FF", "ECO 1, SS / TT / FF"

   func setup, +7.3 / +236.6 / +306.6, +7.2 / +252.4 / +315.8
   func hold, +42.0 / +25.7 / +11.3, +41.9 / +26.2 / +11.3
   shift setup, +810.2 / +908.1 / +961.6, +810.2 / +908.1 / +961.6
   shift hold, +42.0 / +25.7 / +11.3, +41.9 / +26.2 / +11.3

The ECO 1 rows that ``--record`` wrote in the clone are not committed. With
the committed rows put back, the release run held to ``dc55b97``'s record
took 25 min 3 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

A clean checkout of the thirteenth form therefore builds, in one ``make
signoff``, a release 1.1 that passes sign-off within 2% of its recorded
figures, though its layout is not the recorded one. The weaknesses that
remain in the stage are listed in `Releases <releases.rst>`_, Weaknesses of
the ECO 1 stage.
