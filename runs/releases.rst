Releases
========

Two releases of Hollandite-INV are signed off. Release 1.0 is the frozen
design, commit ``65d20d7`` (tag ``v1.0`` where tags are kept). Release 1.1
is 1.0 with ECO 1 made on the routed 1.0 layout, commit ``dc55b97`` (tag
``v1.1``). Each builds from its own commit. Release 1.2, the block rebuilt
with ECO 1 in its RTL, is being built on main (*Hollandite-INV*, Release
1.2).

Release 1.0
-----------

Sign-off
~~~~~~~~

The fourth whole sign-off run, ``make signoff THREADS=8`` on a clean clone
of commit ``65d20d7`` with an empty build folder, ended::

    SIGNOFF PASS hollandite_inv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every one of the project's own checks and fault cases passed.
``signoff/pending`` was empty. The release run at the same commit,
``signoff run signoff/hollandite_inv.toml --release``, ended::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its recorded figures within 2% of the run's. Every figure of the table
below comes from that run (RTL ``2fd3284``, flow ``65d20d7``), recorded in
`Fourth route <fourth_route.rst>`__ and, by ``--record``, in the
``hollandite_inv`` rows of ``runs/signoff.csv``, committed in ``4df8633``
and unchanged since.

The commits after ``65d20d7`` left the 1.0 RTL, constraints and flow scripts
as they were, so that ``make final`` rebuilt the 1.0 database through
release 1.1. Up to ``6f27583`` they changed records, documents and CI
(``b4d1df6`` runs the proofs, the fault cases and the early sign-off beside
the flow in ``tests/ci.sh``). ECO 1 then added ``eco/``, the ECO 1 sign-off
configuration, the hand-off SDC writer and its check, and the ``scan_out``
check of the four-state run, and it moved the sign-off settings that both
releases share into ``signoff/hollandite_inv_common.toml``. Later ECO 1
commits changed only ``eco/``, the ECO 1 configuration, records and
documents, CI once more (``6a41337`` runs the checks on the placed design
side by side) and the order of the steps of ``make signoff`` (``d92d196``
builds the ECO 1 patch beside the 1.0 stages and the 1.1 views beside the
ECO 1 sign-off).

RTL freeze
~~~~~~~~~~

The RTL was frozen at ``2fd3284``. After the freeze an RTL change needs a
reason from a report, a review or a failing test. The frozen netlist has
76,435 cells (13,145 flops) and 10,114.5 um2 of standard cells as
synthesized, 11,075.9 um2 with every flop counted at its scan twin, and
7,819.3 um2 of SRAM macros. At 52% starting utilization the core is
271.350 x 133.920 um and the die 275.670 x 138.240 um. The specification's
planned size is 77,000 cells, corrected from the trial synthesis at one
window a port (77,930 cells). The first estimate of 50,000 was made before
any RTL (*Hollandite-INV design*, Size).

Figures
~~~~~~~

.. csv-table:: Release 1.0, fourth whole sign-off run (``65d20d7``)
   :header: target, limit, measured, run

   bench runs, all pass, 12 of 12 runs (17 of 17 items), sign-off ``bench``
   issue rate, >= 1000 per 1000 cycles, 1000, bench ``test=workload``
   retire rate, >= 1000 per 1000 cycles, 1000, bench ``test=workload``
   last acknowledgement to completion, <= 8 cycles, 4, bench ``test=workload``
   mutants, ">= 85% of 30, >= 70% of 20 in control", "29 of 30, 20 of 20; the one survivor is unreachable (``make proofs``)", sign-off ``mutants``
   coverage, >= 90% of lines and branches, "99.32% of lines, 98.47% of branches", sign-off ``coverage`` (also in CI)
   bench on netlists, passes on the synthesized and final netlists, pass, sign-off ``gatesim``
   synthesized size, "<= 115,500 logic cells (cells = 77,000)", "69,340 logic cells as sign-off counts them (76,416 in all)", sign-off ``size``
   die area, "<= 38,110 um2", "38,108.6 um2 (275.670 x 138.240 um)", sign-off ``goals``
   "equivalence, structure, crossings", "proved, none unlisted", pass, "sign-off ``equiv``, ``structure``, ``crossings``"
   RTL against the final netlist, proved, pass, sign-off ``rtl``
   starting utilization, 52%, 52.09%, ``make layout-checks`` (utilization_start)
   final utilization, <= 70% (room for ECO), 56.34%, ``make layout-checks`` (utilization_final)
   placed cells, "about 77,000", "76,608 placed before the tree, 88,265 after routing", "flow ``place``, ``final``"
   "setup, every mode and corner", >= 0, "func: SS +9.6 ps, TT +235.9 ps, FF +307.2 ps; shift: SS +810.2 ps, TT +908.1 ps, FF +961.6 ps", sign-off ``slack``
   "hold, every mode and corner", >= 0, "both modes: SS +42.5 ps, TT +26.3 ps, FF +10.8 ps", sign-off ``slack``
   core_clk insertion delay, <= 350 ps, 309.6 ps at SS (192.2 at FF), ``make layout-checks`` (clock_tree)
   skew among unscheduled flops, <= 80 ps, 60.5 ps at SS (37.9 at FF), ``make layout-checks`` (clock_tree)
   SRAM clock offsets, "within 20 ps of plan, none beyond 150 ps", "at most 3.6 ps from plan, largest 93.2 ps (table *Scheduled offsets*)", ``make layout-checks`` (clock_offsets)
   Gray count bus skew, < 1111 ps, 39.0 ps, ``make layout-checks`` (gray_skew)
   SLVT share, <= 28% of cells, 13.28%, ``make layout-checks`` (slvt_share)
   hold buffers, < 10% of standard-cell area, 5.30%, ``make layout-checks`` (hold_buffer_area)
   "clocks at port registers, clock slew", sign-off limits, "pass; clock-pin slew 41.0 ps at TT", sign-off ``clocks``
   "slew, capacitance, fanout", Liberty and SDC limits, "pass; worst signal slew 271.8 ps at SS against 320", sign-off ``electrical``
   "constraints, exceptions", sign-off rules, pass, "sign-off ``sdc``, ``constrained``, ``exceptions``"
   "placement, macros, grid", "legal, on the grid", pass, "sign-off ``placement``, ``macros``, ``grid``"
   "routing, antennas", "no marker, no open or short", "pass, 0 router markers; the kit has no antenna rules", "sign-off ``routing``, ``antenna``"
   DRC, no class of error beyond a stock block's, pass, sign-off ``drc``
   LVS, every pin on its net, pass (traced; the kit has no LVS deck), sign-off ``lvs``
   power, reported, "142.7 mW at TT over ``test=workload``, 122.8 mW of it in the SRAMs at their Liberty power plus 2 mW each (an estimate)", sign-off ``power``
   static IR drop, <= 3%, "1.32% on VDD, 1.57% on VSS (an estimate: typical-only SRAM power)", sign-off ``ir``
   scan shift, every chain shifts its pattern, 18 of 18 chains; fault case fails, "``make scan-sim``, ``make scan-sim-fault``"
   "outputs after reset, four-state", no control output unknown, pass; fault case fails, "``make xprop-sim``, ``make xprop-sim-fault``"
   SS model against the block, within 3 ps at four ports, "pass, within 1.5 ps at the worst bits; fault cases fail (*Hollandite-INV integration*)", "``make handoff-check``, ``make handoff-check-fault``"
   floorplan and scan targets, project check passes, pass; fault case rejected, ``make check-floorplan`` (CI)

SRAM timing and power figures rest on the kit's typical-only SRAM views and
are estimates. The block is hardened flat, so there is no hierarchy and no
flat timing across levels to check.

In release 1.0 each ``scan_out`` carries the last flop of its chain in
functional mode, so 13 of them are unknown until that flop is written.
Release 1.1 gates them with ``scan_en``.

Release 1.1 (ECO 1)
-------------------

The change
~~~~~~~~~~

ECO 1 makes two changes on the routed 1.0 database, and nothing else:

- Each ``scan_out`` passes through an AND2 with ``scan_en``, so it reads 0
  in functional mode and the chain while shifting, as the RTL states.
- The ``ID`` register reads ``32'h494e5602`` (``32'h494e5601`` in 1.0),
  written as ``eco/id_version.patch``, which make applies to a copy of
  ``rtl/``, with the testbench's expected values in
  ``eco/id_version_test.patch``.

At ``dc55b97``, ``make eco1`` synthesizes the patched copy with the 1.0
script and derives the functional patch from the two netlists
(``eco/cone_patch.py``), a read of address 0 decoded by seven gates and an
XOR on each of the two read-data bits that change. It adds the 18 gates,
places the new cells with every 1.0 cell locked, routes only the changed
nets and those that crossed a new cell's site with every other net held,
and times both modes at SS and FF. The stage routes in rounds around
routing obstructions laid at the markers that a check finds between routed
and held nets (`ECO 1 <eco1.rst>`__, Placement and routing). ECO 1 is signed
off by ``signoff/hollandite_inv_eco1.toml``, with the same limits, a
``[frozen]`` table against the 1.0 database and its own targets.

Sign-off
~~~~~~~~

The fourth release build ran ``make signoff THREADS=8`` from a clean clone
of ``d92d196`` with an empty build folder. It rebuilt release 1.0 exactly
(88,265 cells and each figure of its record) in 2 h 24 min of stages and
signed it off again. Its ECO stage, the twelfth form, stopped in round 2 at
an obstruction that the router could not keep clear of. The clone was moved
to ``14402ea``, which adds the second try of such a round (no input of the
1.0 stages changed, so make rebuilt none of them), and ``SIGNOFF_PARTS=eco1
make signoff THREADS=8`` built ECO 1 and signed it off. The two verdicts::

    SIGNOFF PASS hollandite_inv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hollandite_inv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of each passed, with its fault cases. The release run at
commit ``dc55b97``, which adds the rows that ``--record`` wrote for ECO 1 to
``runs/signoff.csv``, ended::

    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 18 of 18 figures within 2%, in 22 min. Release 1.1 is
commit ``dc55b97``. Its ``eco/`` is that of ``14402ea``, and the commits
between changed only records and documents. The slack of both sign-offs of
this build, and the stage's rounds, are in `ECO 1 <eco1.rst>`__, Fourth
release build.

The first build of 1.1, released at ``4dbc05f`` (tag ``v1.1-first``) with
the eleventh form on the third release build, is replaced. Its 1.0 layout
came from the other of the two results that global route gives at eight
threads (88,281 cells, not release 1.0's 88,265), and it was built in three
parts. Its figures stay in `ECO 1 <eco1.rst>`__.

.. csv-table:: ECO targets
   :header: ECO target, goal, fourth release build (thirteenth form), "fifth release build (one run, same form)"

   cells added, "27 (18 gates, 9 for the ID)", 27, 27
   "cells removed, resized, moved", 0, "0, 0, 0", "0, 0, 0"
   nets rerouted, "at most 284 (84 changed, at most 100 crossing new cells, at most 100 named by the checks)", "158 (74 changed, 74 crossing new cells, 10 released at pins); 156 as sign-off counts them", "159 by the stage's count; 157 as sign-off counts them"

Other figures of the ECO 1 sign-off of the fourth release build: 88,292
cells placed (88,265 in 1.0), 12,507.5 um2 of standard cells, utilization
56.35%, wire length 612,513 um (612,018), power 142.66 mW and IR drop 1.57%
(estimates on the typical-only SRAM views), ``frozen`` 6 of 6 unchanged
(ports, placement, clock tree, pins, pin order, outline), ``goals`` with 27
cells added, none removed, resized or moved, and 156 nets rerouted,
``bench`` 17 of 17, ``mutants`` 96.7% (100% in control), and ``coverage``
99.32% of lines and 98.47% of branches. The own checks of ECO 1 on its
layout were the scan shift of all 18 chains (175 s), the four-state reset
run with every ``scan_out`` at 0 and its fault case with three gates
bypassed, SLVT share 13.27%, hold buffers 5.30%, utilization 56.35%,
insertion 309.6 ps, skew 60.4 ps, offsets within 7.4 ps of plan, Gray skew
39.0 ps, and ``make handoff-check`` and ``make handoff-sdc-check`` with
their fault cases.

The ECO stage took 33 min 30 s (first session 8 min, three rounds with one
second try 24 min), and the 1.1 views 148 s beside the ECO 1 sign-off.

One run of ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth release build ran ``make signoff THREADS=8`` on a clean clone of
``205ac2e`` (the thirteenth form, as at ``dc55b97``) with an empty build
folder from 19:45:25 to 23:43:06, 3 h 57 min 41 s, and it ended ``failed:
none``. It spent 2 h 40 min in the 1.0 stages (detailed routing 112 min),
then ran the 1.0 sign-off (2,024 s) and own checks beside the ECO stage
(2,805 s, round 1, then rounds 2 and 3, each with its second try), then the
ECO 1 sign-off (1,845 s, ``--record``) beside the 1.1 views and the ECO 1
own checks. Both sign-offs passed, with ``record`` 18 of 18 for 1.0, and
every own check of each passed with its fault cases.

Its layout is not the fourth release build's. From equal placement and tree
databases the repair stage's detailed placement mirrored one instance
fewer, and global and detailed route then went their own ways (setup
+7.3 ps at SS against +9.6). The ECO 1 rows that ``--record`` wrote in the
clone are not committed, since release 1.1 keeps the record of
``dc55b97``. The release run on this build, held to that record, ended::

    SIGNOFF PASS hollandite_inv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 18 of 18 within 2% (25 min). The verdicts, slack and stage
figures of this build are in `ECO 1 <eco1.rst>`__, Fifth release build.

What was closed at 1.1
~~~~~~~~~~~~~~~~~~~~~~

The specification (*Hollandite-INV interface*, *Hollandite-INV design*),
the review table with every finding (S-1 and R3-4 closed on the corrected
planned size), the two protocol models, the whole RTL at full size, the
self-checking testbench, the constraints for both modes, and the flow from
synthesis to GDS were closed. The flow stitches scan by placement, builds
clock trees with long leaves split by distance and the SRAM clock pins hung
back at their offsets, and repairs slew with a 25% margin and a fanout cap
of 48 at placement, after the tree and at global route. It repairs timing
and hold at SS and FF with a 20 ps hold margin, runs a flavour-swap pass
and a second slew and hold round at global route, and routes globally and
in detail with no violation. A metal-free ECO tunes the SRAM clock offsets
by flavour on the extracted layout and keeps hold, and the last stage
writes fill, netlists, parasitics and GDS. Each stage that repairs reports
both modes at SS and FF. The whole sign-off passes. ``make handoff`` builds
the hand-off views, and the SS model matches the block at the worst bits of
each bus. ``make proofs`` proves that the scoreboard allocates only with
``init_ready`` high, and ``test=timeout`` checks every line of both done
decodes. ``make faults`` shows each failing on a faulted copy. The
project's own post-route checks and the scan and reset simulations pass on
the final layout, and each fails on its fault case.

For ECO 1, the patched sources, the functional patch proved by ``equiv``,
the ``scan_out`` gates, placement with the 1.0 cells locked, routing of the
changed nets alone in rounds around obstructions, the plain hand-off SDC
with its check, the whole sign-off of ECO 1 with every own check, the
release run of 1.1, and one whole ``make signoff`` from an empty build
folder on a clean clone (fifth release build) were closed.

Weaknesses of the ECO 1 stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These concern only the ECO 1 stage, which release 1.2 no longer has. They
stay open for a rebuild of 1.1.

- ``make signoff`` is timed at 3 h 57 min 41 s in one run (fifth release
  build, ``205ac2e``, with nothing else on the host). That is under the five
  hours aimed at but 34 min over the 3 h 24 min estimated from the fourth
  release build's two parts. Detailed routing took 112 min (91 before), and
  the ECO stage 46 min 44 s (33 min 30 s), since both its later rounds
  needed their second try. Both vary with the layout that detailed routing
  gives.
- The ECO stage's rounds depend on the 1.0 layout they start from. The
  twelfth form passed on the 88,281-cell layout and stopped on the
  88,265-cell one. The thirteenth form has run on two layouts, the fourth
  and the fifth release builds', and passed on both (one and two second
  tries). The router could still leave violations after a second try on
  another layout, and the stage would then stop.
- The router's checker, run by the ECO stage after its last round, reports
  single-net markers on rerouted nets, four (metal spacing and end-of-line
  on M2) on ``_043852_`` of release 1.1, and twelve on ``_042349_``,
  ``_043852_`` and ``_042959_`` on the fifth release build. They name no
  held net, and sign-off's ``routing`` (0 violations) and ``drc`` pass.

Build and CI times
------------------

The 1.0 stages took 2 h 24 min and 2 h 40 min of stage time on 8 threads
on the fourth and fifth release builds, with nothing else running, and up to
3 h 21 min (third release build) with other runs beside them. Detailed
routing took 91 to 127 minutes and 34 GB of it.

CI, ``make ci THREADS=8``, took 25.0 minutes on a clean clone of
``b4d1df6`` (9 passed), 21 of them in the flow through placement. The
landing run of the last release-1.1 commits took 1,848 s (30.8 minutes).
The checks on the placed design then ran side by side, each make told that
the placed database is up to date (``make -o``), so that none visits the
stage stamps that another reads. On the placed database of the third release
build they took 14 s (floorplan check), 15 s (its fault case), 2 s
(netlist), 366 s (scan and reset runs, four at once) and 149 s (early
sign-off), so CI spent about six minutes after placement. More threads
would not shorten placement much. Sampled every ten seconds for its first
five minutes, it kept one core busy from the 85th second on.

.. csv-table:: ``.ci/run`` on clean clones, ten steps with the ECO 1 function checks
   :header: clone, result, whole run, flow through placement, after placement, beside the flow

   "``4ef7b9e``, free host", 10 of 10, "1,708 s (28.5 minutes)", "1,433 s", "scan and reset runs 272 s beside the early sign-off (135 s) and the floorplan check and its fault case (10 s each)", "function checks 402 s, ECO 1 function checks 138 s, fault cases 155 s, proofs 54 s"
   "``4779a04``, nothing else running", 10 of 10, "1,264 s (21.1 minutes)", "1,067 s", "scan and reset runs 196 s beside the early sign-off (93 s)", "function checks 276 s, ECO 1 function checks 82 s, fault cases 93 s, proofs 35 s"
   "``ed7bdfc``, run on its own after the fifth release build", 10 of 10, "1,308 s (21.8 minutes)", "1,109 s", "scan and reset runs 197 s beside the early sign-off (102 s)", ""

On a quiet host CI took near 20 minutes, and the flow through placement
alone 18 to 24.
