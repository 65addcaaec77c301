Timing ECO stage on a rebuild of 1.2
====================================

``make signoff`` of ``36b227b`` stopped in the timing ECO stage
(``flow/scripts/eco.tcl``, ``Makefile`` line 164) on two hosts. This record
gives the rebuild that showed the cause and the run of the mended stage on
the same routed database.

Rebuild
-------

A clean clone of ``36b227b`` with an empty build folder ran the flow at
``THREADS=8`` (a second clone at ``THREADS=4`` through global route). Both
gave the recorded figures of every stage through global route: placement
-138.5 ps and 79,485 cells; repair after the tree +1.8 ps, hold +13.1 ps;
global route +10.2 ps, hold +15.2 ps, 83,786 cells, 12,334.0 um2, shift
+816.9 ps.

Detailed routing at ``THREADS=8`` did not repeat the rebuild of ``3ef0394``
(`Quiet wait repair <quiet_wait_1.2.rst>`_), though its input database
gave the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - this rebuild
     - rebuild of ``3ef0394``
   * - markers after each pass
     - 21,639, 4,954, 3,600, 93, 2, 1, 1, 0
     - 21,396 after the first, 0 at the end
   * - time
     - 17,971 s
     - 6,459 s
   * - peak memory
     - 35.2 GB
     - 34.4 GB
   * - wire
     - 667.9 mm
     - not compared

ECO of ``36b227b``
------------------

Extracted, this layout missed setup at SS: ``repair_timing``, with the 5 ps
margin, found 7 violating endpoints and a worst slack of -40.843 ps
(``reissue_check_tag[0]``). ``make eco THREADS=4`` tuned 17 SRAM clock
pairs (worst offset error 25.5 ps, then 2.9 ps), and the flavour repair
then made 13 swaps, after which its table read -0.658 ps. The closing pass
of ``repair_timing`` ("last gasp") then sized one cell up, which no
sequence asks for, and the stage's own check stopped it::

    [INFO RSZ-0051] Resized 14 instances: 1 up, 0 up match, 0 down, 13 VT
    ECO: round 0, the hold guard undid 0 swaps
    [ERROR FLW-0082] the ECO changed the footprint of _121298_
    make: *** [Makefile:164: build/flow/eco/hollandite_inv.odb] Error 1

This is the error that the two hosts' runs report at that line. Their
layouts and logs were not read here. The recorded builds before did not
stop in this stage; whether their repair reached the closing pass was not
looked up.

Mended stage
------------

``91e65cb`` gives ``repair_timing`` ``-skip_last_gasp``. ``make eco
THREADS=4`` on the same routed database (391 s, apply 21 s)::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
    ECO: round 0, the hold guard undid 0 swaps
    ECO: swapped the flavour of 43 cells
    ECO: applied 43 swaps

The 43 are 23 repair swaps and 20 of the SRAM clock pairs' buffers. The
stage's report: setup +6.4 ps at SS and +296.1 ps at FF, hold +46.6 ps at
SS and +11.4 ps at FF, no negative slack, 83,786 cells, 12,334.0 um2,
1,221 hold cells. The hold guard found no swapped cell on a path under its
5 ps.

The recovery stage then ran on it (``make recover THREADS=8``, 2,074 s):
setup at SS +6.418 to +6.463 ps, hold at FF +11.393 ps, SLVT cells 12,287
to 4,933 (SLVT area 12.7% to 6.2%), no slew or capacitance violation.

The mended stage with a 40 ps setup margin and a 30 ps hold guard, as a
probe on the same database (``make run-tcl``), made 282 repair swaps and
ended at +28.5 ps at SS and +11.4 ps hold at FF; its guard found no
swapped cell on a path under 30 ps, so it undid none.

Not run on this layout when this record was written: the final and
sign-off stages, and an undo of the hold guard on a routed layout.
