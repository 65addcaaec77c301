Release 1.2 respin
==================

Release 1.2 rebuilds the block from its sources with ECO 1 in the RTL, in
release 1.0's outline and against the same limits. This record covers the
first 1.2 build, a development build of the working tree on top of
``d4cd052``, with ``THREADS=8``. Its stages up to global route ran in two
build folders, because the spare cells moved behind placement's repair while
the first build was at the clock tree. The figures below come from the
second folder unless a row says otherwise. Release 1.0's figures come from
its fifth release build (``205ac2e``, ``runs/releases.rst``).

Hold at its cause
-----------------

After 1.0's clock tree, 5,211 endpoints had less than 20 ps of hold slack at
FF, counted by ``flow/scripts/hold_classes.tcl`` on the fifth build's tree
database. Most were scan hops whose launching flop sat on a clock leaf that
fired earlier than the capturing flop's.

.. list-table:: Hold endpoints under 20 ps at FF after the tree, by class
   :header-rows: 1

   * - class
     - 1.0
     - 1.2, placement order
     - 1.2, restitched
   * - scan hop in one leaf
     - 139 (worst +17.5 ps)
     - 176 (+17.6 ps)
     - 303 (+17.6 ps)
   * - scan hop across leaves
     - 4,138 (-25.2 ps)
     - 4,002 (-51.1 ps)
     - 356 (-2.6 ps)
   * - flop to flop, functional
     - 210 (+1.6 ps)
     - 267 (+3.7 ps)
     - 237 (+4.4 ps)
   * - SRAM pins
     - 64 (+0.3 ps)
     - 84 (+7.3 ps)
     - 77 (+7.0 ps)
   * - ports
     - 660 (-33.6 ps)
     - 663 (-42.4 ps)
     - 660 (-42.4 ps)
   * - all
     - 5,211
     - 5,192
     - 1,633

Restitching after the tree visits each chain's leaves from the latest mean
arrival to the earliest. 1,488 of the 13,145 hops still cross leaves, each
from a later clock to an earlier one, and the stage log reads::

    Scan: restitched 18 chains by clock arrival, 1488 of 13145 hops cross leaves

The port paths carry the inputs' minimum delay of 0 ps from the functional
constraints, and no stitching changes them. They take hold cells, which give more delay for their area than
BUFx2: repair picked HB4xp67 (0.102 um2) for every hold cell of the build.

The margins by class come from release 1.0's fifth build, as the worst drop
of each endpoint's FF hold slack from the stage's estimate to the extracted
layout (*Hollandite-INV design*, section Hold repair). A margin set as a
false path between the flops, removed after the port pass, took the timer
above 40 GB in ``unset_path_exceptions`` and was killed by the kernel, so
the port and SRAM endpoints are repaired one at a time after the common pass
instead.

.. list-table:: Hold cells by class of the endpoint that they feed
   :header-rows: 1

   * - class
     - 1.0, repair after the tree
     - 1.2, repair after the tree
     - 1.2, after global route
   * - scan hop in one leaf
     - 146
     - 1
     - 1
   * - scan hop across leaves
     - 5,898
     - 168
     - 214
   * - functional
     - 243
     - 195
     - 295
   * - SRAM pins
     - 1
     - 0
     - 0
   * - ports
     - 2,390
     - 1,037
     - 1,048
   * - all, count and area
     - 8,678, 632.6 um2
     - 1,401, 143.0 um2
     - 1,558, 159.0 um2

Stages
------

.. list-table:: Stage figures at SS (setup) and FF (hold), functional mode
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
     - cell area
     - hold cells
   * - placement (ideal clocks)
     - -158.7 ps (1.0: -115.7)
     -
     - 78,722
     - 11,537.2 um2
     -
   * - repair after the tree
     - -10.2 ps (1.0: +11.6)
     - +13.0 ps
     - 82,595
     - 12,164.2 um2
     - 1,401
   * - global route
     - +9.8 ps (1.0: +10.2)
     - +15.1 ps (1.0: +20.0)
     - 83,238
     - 12,253.3 um2
     - 1,558

The first build went on from global route to the final layout:

.. list-table:: Routed stages of the first development build
   :header-rows: 1

   * - stage
     - figures
     - 1.0 (fifth release build)
   * - detailed route
     - 6,791 s (113 min), 30,445 markers after the first pass, 0 after the
       sixth, 661.9 mm of wire, 34.5 GB peak
     - 6,716 s, 29,531 markers after the first pass, 612.1 mm
   * - timing ECO (extracted)
     - 17 SRAM clock pairs tuned, worst offset error 24.9 ps to 3.8 ps; 43
       cells swapped; setup +5.0 ps at SS, hold +8.6 ps at FF
     - setup +7.3 ps, hold +11.7 ps
   * - flavour recovery
     - 11,356 cells one flavour slower (2,604 SLVT to LVT, 3,807 SLVT to
       RVT, 4,945 LVT to RVT) in 1,385 s; SLVT cells 11,212 to 4,801, SLVT
       area 11.7% to 6.1%; leakage at TT without the workload 2.618 to
       2.563 mW; setup +5.041 to +5.058 ps, hold unchanged; but four pins
       of one net over the 320 ps slew limit (352.6 ps), which the pass
       measured and did not guard
     - not run
   * - final (extracted)
     - setup +5.1 ps at SS, hold +8.6 ps at FF, shift setup +822.8 ps,
       83,238 cells, 12,253.3 um2, 1,558 hold cells
     - setup +7.3 ps, hold +11.3 ps, 88,265 cells, 12,504.9 um2, 9,094
       hold buffers

The recovery pass now undoes any swap that drives a pin over its slew or
capacitance limit, widening into the fan-in as the timing guard does, and
stops with an error if it leaves more such pins than it found. Run again on
a copy of the same ECO database, it undid one swap in its second sweep::

    Recovery:   4 pins over a slew or capacitance limit, undid 1 swaps within 0 fan-in levels

and left no pin over a limit, with the same slacks, 11,356 cells moved and
SLVT area 6.1% (1,268 s). The final stage's report on that layout lists no
slew violation, and the sign-off command's ``electrical`` and ``slack``
checks alone on it (``--only electrical,slack``, 8 min) passed 13 of 13 and
36 of 36, the worst slew 316.2 ps at SS on
``empty_requester_id[0]$_DFF_P_/D`` against 320 ps::

    SIGNOFF PARTIAL hollandite_inv (not signed off): 2 passed

Sign-off
--------

The sign-off command ran on the first build's final layout, the one with
the unguarded recovery (``tests/signoff.sh`` with ``SIGNOFF_RECORD=1``, 36
min, record written and not committed, since the release build renews it)::

    SIGNOFF FAIL hollandite_inv (not signed off): 27 passed; failed: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 4 pins over; worst _116791_/A 0.3526 ns (at most 0.32), place8381/A 0.3474 ns (at most 0.32)

``slack`` passed 36 of 36, ``goals`` 6 of 6, and ``drc``, ``lvs``,
``routing``, ``ir``, ``power``, ``equiv``, ``gatesim``, ``mutants`` and
``coverage`` passed. Every own check passed: scan shift of all 18 chains,
the four-state run with every ``scan_out`` at 0, the seven layout checks,
``handoff-check`` and ``handoff-sdc-check``. Of the fault cases, the scan,
four-state, scan-out, hand-off and power ones failed as they must. The
layout fault cases stopped at the SLVT one, whose damage script could not
swap the spare cells, which are marked do not touch. The script now skips
them, and the SLVT fault case then failed on both of its figures as it
must.

Before and after
----------------

.. list-table:: Release 1.0 (fifth release build) against 1.2 (first development build)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.2
   * - hold cells, count and area
     - 9,094 BUFx2, 663.0 um2
     - 1,558 HB4xp67, 159.0 um2
   * - hold cells by class (repair after the tree)
     - 5,898 scan across leaves, 2,390 ports, 243 functional, 146 scan in
       a leaf, 1 SRAM
     - 168 scan across leaves, 1,037 ports, 195 functional, 1 scan in a
       leaf, 0 SRAM
   * - standard cells, cell area
     - 88,265, 12,504.9 um2
     - 83,238, 12,253.3 um2 with 96 spare groups (140.0 um2)
   * - SLVT share of cells
     - 13.28%
     - 5.77% (13.5% before the recovery)
   * - setup, func, SS / TT / FF
     - +7.3 / +236.6 / +306.6 ps
     - +5.1 / +176.1 / +260.3 ps
   * - hold, func and shift, SS / TT / FF
     - +42.0 / +25.7 / +11.3 ps
     - +38.6 / +21.8 / +8.6 ps
   * - power at TT (sign-off, with 38 mW of SRAM allowance)
     - 142.66 mW
     - 142.64 mW
   * - power by kind (table sum)
     - leakage 2.683, internal 96.005, switching 5.974 mW
     - leakage 2.596, internal 96.035, switching 6.012 mW
   * - power by group (table sum)
     - registers 7.968, combinational 2.597, clock tree 9.220, hold
       0.116, spares 0, SRAMs 84.761 mW
     - registers 7.982, combinational 2.472, clock tree 9.406, hold
       0.021, spares 0.000, SRAMs 84.762 mW
   * - detailed route
     - 112 min, 29,531 first-pass markers
     - 113 min, 30,445 first-pass markers
   * - wire
     - 612.1 mm
     - 661.9 mm

What failed on the way:

- The first placement with spares put them before placement's repair, so
  the buffers of the south-east corner lay 69.6 um from any group; the
  groups now follow the repair.
- A hold margin set as a false path between the flops and removed again
  took the timer above 40 GB, and the kernel killed the stage.
- A placement run ended with exit status 1 and no message after writing its
  reports; it was not seen again.
- The unguarded recovery left four pins over the slew limit, the one
  sign-off failure.
- The SLVT layout fault case could not plant its fault on the spare cells.

Not run: a whole build from a clean clone, the release run, a second whole
build for the digest compare, and a whole sign-off of the layout with the
guarded recovery, of which only ``electrical`` and ``slack`` ran. The guard
holds slew to the limit and keeps no margin under it, so the worst pin sits
3.8 ps under 320 ps.

Placement starts 43 ps further from closure than 1.0's, on the resynthesized
netlist. The worst path after the tree runs from ``u_collector.ack_port[0]``
through six levels of repair buffers into the drain comparator
(``u_collector.s2_drained``), the same comparator that bound 1.0. Global
route's repair closed it to +9.8 ps, with no overflow and 815 mm of wire
(1.0: 758 mm). The 57 mm more are mostly the restitched scan hops that cross
leaves, which can run the height of a chain's strip.

Power by group
--------------

Power at TT over ``test=workload``, from the sign-off run's instance table
(``make power-groups``). Release 1.0's figures come from its fifth release
build. Sign-off adds 2 mW for each SRAM (38 mW) to the table's sum, so
``power_mw`` is the total below plus 38 mW.

.. list-table:: Release 1.0, mW
   :header-rows: 1

   * - group
     - cells
     - leakage
     - internal
     - switching
     - total
   * - registers
     - 13,145
     - 0.0037
     - 7.8751
     - 0.0895
     - 7.9683
   * - combinational
     - 63,762
     - 0.1358
     - 0.9025
     - 1.5583
     - 2.5966
   * - clock tree
     - 2,264
     - 0.0932
     - 4.8600
     - 4.2671
     - 9.2202
   * - hold buffers
     - 9,094
     - 0.0011
     - 0.0787
     - 0.0360
     - 0.1158
   * - spare cells
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SRAMs
     - 19
     - 2.4491
     - 82.2886
     - 0.0229
     - 84.7606
   * - total
     -
     - 2.6829
     - 96.0048
     - 5.9739
     - 104.6615

The flavour recovery pass was tried on release 1.0's ECO database at four
threads. It moved 12,023 cells one flavour slower (2,872 SLVT to LVT, 4,240
SLVT to RVT, 4,911 LVT to RVT), cut the standard cells' leakage at TT from
0.173 to 0.112 mW without the workload's activity, and took the SLVT share
of cell area from 12.05% to 5.87%. Func setup at SS went from +7.312 to
+7.366 ps and hold at FF from +11.697 to +12.282 ps. It ran 22 min.

A flow that repeats
-------------------

Two builds of release 1.0 at ``THREADS=8`` gave byte-equal placement and tree
databases, and then layouts that differed in a few mirrored cells after the
repair stage: 30,062 mirrored instances in the fifth release build, 30,063 in
two runs of the same stage from its tree database (``205ac2e`` scripts). A
DEF written after each command of the repair stage was equal up to and
including ``detailed_placement``. Only ``optimize_mirroring`` differed.

Run alone on one saved database, ``optimize_mirroring`` mirrored 30,062
instances in every plain session, at one thread or eight and with address
randomization off (``setarch x86_64 -R``). Changing only glibc's allocator
settings gave 30,061, 30,062 or 30,063:

.. list-table:: Mirroring from one saved database, each in a session of its own
   :header-rows: 1

   * - session
     - mirrored
   * - plain, three runs
     - 30,062
   * - ``setarch x86_64 -R``
     - 30,062
   * - ``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096``
     - 30,063
   * - ``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``
     - 30,061

The command keeps nets in a hash map keyed by their address, sorts them by
wire length with an unstable sort, and keeps any mirror that leaves the
wire length unchanged, so the order in which it visits nets of equal length
decides which cells it mirrors. In the repair session the addresses follow
everything that the repairs allocated before. The mirroring now runs in a
session that has only read the repaired database (``flow/scripts/mirror.tcl``
after the tree, ``flow/scripts/place_mirror.tcl`` after placement). Three
runs of the repair stage so split, from one tree database, gave byte-equal
databases, and two global-route runs after them did too. Global route
repeated command for command from equal input, and both of its cell counts
(88,265 and 88,281) came from the two layouts that the repair stage handed
it. The result is fixed for this OpenROAD build and allocator, and another
build or ``GLIBC_TUNABLES`` setting gives another result that repeats in turn.

``make stage-digests`` writes each stage's database out as DEF and lists its
SHA-256, and ``make compare-digests OTHER=file`` compares two builds stage by
stage, failing on any difference (``make compare-digests-fault`` shows it
failing on a changed placement). Two whole builds of one commit have not yet
been compared through detailed routing.

The first development build placed with the mirroring still in the
placement session, and a second build of the same netlist and settings
(``54840e1``'s flow) placed with it split off. Their placement DEFs differ
in one line, the orientation of one repair buffer (``place7532``, FS against
S). The DEFs after the tree, after its repair (in-session against split
mirroring) and after global route were equal:

.. list-table:: Stage DEF digests of the two development builds
   :header-rows: 1

   * - stage
     - compared
   * - floorplan, grid
     - equal
   * - placement
     - different in one cell's orientation
   * - tree, repair after the tree, global route
     - equal
