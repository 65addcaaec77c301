Third route: clock leaves, slew margins and re-planned offsets
==============================================================

The second whole sign-off run (``second_route.rst``) left two misses, slew on
nine signal pins at SS and on ten clock pins at TT, and met setup at SS only
after a metal-free ECO (-12.5 to +5.8 ps). This run folds every fix into the
stages that ``make final`` runs, so that one ``make signoff THREADS=8`` from a
clean checkout builds the database that sign-off reads. The ``slew-eco``
stage of 09ffccc, which patched the routed database, is removed.

Clock-pin slew (clocks)
-----------------------

The ten pins over 60 ps at TT belonged to the 21 ``empty_requester_id`` and
``empty_host_itag`` registers on the gated clock ``u_scoreboard.head_clock``.
Placement put 125 of the gate's 146 registers at x = 41 to 160 um and these
21 by the east edge. The tree builder's log shows how the gated tree was
built::

    [INFO CTS-0027] Generating H-Tree topology for net u_scoreboard.head_clock.
    [INFO CTS-0023]  Original sink region: [(55447, 74660), (216259, 110300)].
    [INFO CTS-0034]     Segment length (rounded): 30.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The H-tree divides the whole region, so its 16 leaves sit by the near
group, and the far group was shared among four of them at about 60 um.

Two fixes were tried on the placement of the second run (``make cts``,
development runs in the build folder):

.. list-table:: Clock tree stage, placement parasitics
   :header-rows: 1

   * - tree
     - core_clk skew
     - insertion
     - farthest register clock pin
     - worst clock-pin slew (SS / TT / FF)
   * - second run's tree (``clock_tree.rst``)
     - 50.6 ps
     - 314 ps
     - not measured
     - not measured
   * - a clone of each clock gate for each 50 um cluster of its sinks
       (68 clones)
     - 98.6 ps
     - 325.3 ps
     - 109.5 um (a clone's clock pin)
     - 76.5 / 70.6 / 69.0 ps
   * - a copy of the leaf buffer by each distant group (35 um, groups of
       20 um), registers and gates
     - 76.5 ps
     - 330.6 ps
     - 36.3 um
     - 48.2 / 42.5 / 40.7 ps
   * - the same for register clock pins only (the flow)
     - 57.5 ps
     - 323.3 ps
     - 36.3 um
     - 48.2 / 42.5 / 40.7 ps

Cloning the gates gave each clone a small tree of its own, and the builder
balanced those coarsely against the rest: the clone groups of
``g_window[14]`` came at 227 ps and those of ``g_window[0]`` at 325 ps, and one
clone's clock pin hung 110 um from its tree leaf. Copying leaf buffers keeps
every branch at its depth. Copying the buffers that drive gate clock pins
moved whole gated branches (``g_window[28]`` came 50 ps early), so only
register clock pins are split. The flow splits 23 nets and adds 24 buffers,
five of them by the ``empty_*`` registers.

Signal slew (electrical)
------------------------

The nine pins were on ``u_collector.init_write_word[10]`` and ``[5]`` and on
``_102906_``. Their scan hops are short (1.0 and 0.7 um at placement). The
longest hops in the design are the scan-in ports' buffers to the first flop
of their chain (up to 168 um) and the tb_clk chain (72 um), which repair
buffers. The cause is the estimate. The global route of the second run was
repeated on its database and its slews compared, pin by pin, with those of its
extracted parasitics (development run):

.. list-table:: Extracted against global-route slew, SS, same pins
   :header-rows: 1

   * - slew at global route
     - pins
     - highest ratio
     - highest extracted slew
   * - 150 to 200 ps
     - 1,722
     - 1.70
     - 292.9 ps
   * - 200 to 230 ps
     - 1,055
     - 1.51
     - 301.2 ps
   * - 230 to 260 ps
     - 117
     - 1.19
     - 286.5 ps
   * - 260 to 290 ps
     - 46
     - 1.22
     - 331.3 ps
   * - 290 to 330 ps
     - 13
     - 1.10
     - 335.1 ps

Every repair_design ran without a margin, and none ran between the tree and
global route. The flow now repairs at placement, after the tree and at global
route with a slew margin of 20% (256 ps), so that a pin at the margin with the
highest ratio seen above 230 ps (1.22) extracts under 320 ps. Capacitance had
no miss and keeps a margin of 10%.

Setup at global route
---------------------

With the new tree and margins, repair at global route reached +10.1 ps, and
the report after legalizing the repairs and routing their nets again read
-17.7 ps. A flavour-swap pass now follows the incremental route, since a swap
moves no cell and no route. On the same database global route then read
+10.2 ps.

The worst setup path before the second run's ECO was the ITAG map write
(``map_write_port[1]`` to ``u_collector.u_itag_map0.u_macro``, -12.7 ps at
global route). It has 16 logic levels from the write port's compare to a
BUFx24 that drives 63 fF of mask pins in four banks. Its launching flop's
clock came 30 ps after the mean, and the SRAM's write clock 60 ps before it.
The logic is frozen RTL, so the fix is in the offset.

Offsets
-------

The offset table now has one row for each SRAM, with the setup and hold slack
of the paths into it (write) and out of it (read). Measured on the second
run's layout (``make layout-checks``), the ITAG map's writes had 6.1 to
13.0 ps of setup against 86.6 ps or more on its reads, the staging banks'
write hold was 4.7 ps and the request FIFO's 16.0 ps, each with more than
30 ps of write setup, and the merge banks' writes had 22.4 ps against 143 ps
or more on their reads. The plan moved to 50 ps (merge banks), 40 ps (ITAG
map) and 90 ps (request FIFO and staging banks); ``doc/plan.rst`` gives the
reasons. At the tree stage every SRAM came within 16 ps of the new plan.

Routing time
------------

Iteration 0 of the second run's detailed route was repeated on its global
route with the violation report kept (``detailed_route -droute_end_iter 0``,
6 threads, 38 minutes, development run). It reproduced the run's counts
exactly. Of its markers:

- The 8,522 end-of-line keep-out markers on M2 (11,295 in the router's count)
  are all between two signal nets. None touches VDD or VSS.
- Their x positions modulo the M5 strap pitch (2.16 um) are spread evenly, so
  the straps' via stacks do not place them.
- They crowd the lower middle of the core (x = 80 to 140 um, y = 0 to
  50 um), up to 303 in a 20 x 10 um window against under 100 elsewhere. The
  cells there fill 50 to 56% of the area, no more than elsewhere, but they
  are the ITAG busy bits and their draw logic (704 of the 825 scan flops in
  that window), with pin-dense AO221, OAI22 and OA22 cells.
- 3,094 of the 3,499 spacing markers on M3 are against the supply, at the M3
  pads of the M2-to-M5 via stacks.

A sparser M5 (every 4.32 um) would halve the via stacks. A design-time drop
estimate on the second run's database, with its grid rebuilt by ``pdngen``
and each instance given its power from that run's ``power`` folder, read
10.5 mV against 6.6 mV for the grid as it is (sign-off read 9.2 mV there, so
about 14.7 mV or 2.1% is expected). It would pass, but it does not touch the
M2 markers, so the grid stays. Those call for less M2 demand in the ITAG busy
array, by a higher M2 adjustment or by spreading that logic. A global route
with adjustments of 0.5 on M2 and 0.4 on M3 (0.25 above) on the database of
the development runs above moved demand up without overflow (development
run, ``build/flow/groute_adj``):

.. list-table:: Global-route demand by layer
   :header-rows: 1

   * - adjustments
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - wire
     - setup SS / hold FF
   * - 0.25 on every layer (the flow, this run)
     - 294,124
     - 386,054
     - 146,800
     - 117,304
     - 67,352
     - 14,503
     - 746,708 um
     - +10.3 / +8.3 ps
   * - 0.5 on M2, 0.4 on M3 (development database)
     - 228,923
     - 336,773
     - 193,319
     - 160,480
     - 85,202
     - 27,296
     - 753,380 um
     - +10.1 / +7.6 ps

Whether that shortens detailed routing needs a detailed-route pass of its
own (38 minutes and 29 GB for iteration 0), which could not run beside this
run's router. Routing is unchanged here, and its time stays open.

The whole run
-------------

The run was ``make signoff THREADS=8`` on a clean clone of bc40365 with an
empty build folder, on cores 0 to 7 (20:26 to 23:56). The flow took 2 h 40 min
to the hand-off views, 106 minutes of it in detailed routing, against 123 for
the second run on a busier machine::

    iteration 0   35,648 violations   30 min
    iteration 1    6,555              32 min
    iteration 2    4,990              25 min
    iteration 3      160              14 min
    iteration 4        0               1 min

Extracted, the routed layout missed setup at SS on eight endpoints by up to
55.8 ps (``u_collector.s2_outstanding``, the same endpoint as in the second
run), against +10.3 ps at global route. The ECO swapped 52 flavours and met
setup with +5.1 ps. The sign-off command then gave::

    SIGNOFF FAIL hollandite_inv (not signed off): 26 passed; failed: slack, electrical

.. list-table:: Worst slack, sign-off, in ps
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +5.1
     - +235.9
     - +302.2
     - +11.7
     - +4.5
     - -0.2
   * - shift
     - +811.5
     - +907.3
     - +959.3
     - +11.7
     - +4.5
     - -0.2

.. list-table:: Before and after, sign-off
   :header-rows: 1

   * - figure
     - second run (4051ea2)
     - this run (bc40365)
   * - clock-pin slew at TT (limit 60 ps)
     - 65.8 ps, 10 pins over
     - 49.1 ps, none over
   * - signal slew (limit 320 ps)
     - 9 pins over at SS, up to 335.1 ps
     - 3 pins over at SS (324.3 ps), 14 at FF (330.9 ps)
   * - setup at SS, func
     - +5.8 ps
     - +5.1 ps
   * - hold at FF, both modes
     - +5.6 ps
     - -0.2 ps (one endpoint)
   * - core_clk insertion and skew at SS
     - 306.9 ps, 59.2 ps
     - 305.4 ps, 57.2 ps
   * - largest offset error, largest offset
     - 15.6 ps, 95.6 ps
     - 21.4 ps, 111.4 ps
   * - IR drop VDD / VSS (estimate)
     - 1.32% / 1.57%
     - 1.32% / 1.57%
   * - cells after routing, wire
     - 85,037, 604,695 um
     - 85,142, 604,614 um

The flow's extraction of the same layout read the worst clock-pin slew as
53.9 ps at SS, 49.1 ps at TT and 47.9 ps at FF, with the farthest register
clock pin 36.3 um from its buffer (development run on the final database).
The clock class is closed.

Three misses are left, each in ``signoff/pending``:

- Signal slew. The 14 pins at FF are the loads of ``net7324``, a BUFx10 with
  69 loads over 37 um. Its output edge is 52 ps at SS and 17 ps at FF, but
  its far loads see 311 ps and 331 ps, so the wire dominates, and the
  estimate before routing missed it. The ECO had swapped the buffer from LVT
  to SLVT for setup; the second run's LVT buffer gave 274.8 ps at FF. A
  slew pass tried in the ECO on this run's routed database (development
  run, not kept) undid that swap and still left the loads at 333 ps, so the
  net needs its load split before routing. The 3 pins at SS are the two
  loads of an AOI221x1 (RVT) 31 um away, whose extracted slew ran 27% over
  the estimate, beyond the ratio that set the margin. In the same trial the
  driver's LVT flavour brought them under 305 ps.
- Hold at FF misses by 0.2 ps on ``scan_in[2]`` to the first flop of its
  chain. Hold repair at global route stopped at +8.3 ps against its 15 ps
  margin after legalization, and the routed wire took the rest.
- The completion staging bank 0 came 111.4 ps early against a plan of 90
  (the own check allows 20 ps). Its tap link is 204 um long, and routing
  added 22 ps over the tree stage's estimate. Its write setup is the design's
  worst setup path (+5.1 ps).

The project's other own checks pass (``tests/signoff.sh``): scan shift
through 18 of 18 chains, no unknown control output after reset, SLVT
13.72%, hold buffers 3.89%, utilization 52.09% at the start and 55.58% at
the end, Gray bus skew 43.7 ps. The hand-off views were built by the same
run.
