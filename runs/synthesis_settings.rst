Synthesis settings
==================

Five synthesis settings were tried on one copy of the RTL (12,975 flops, one
window a port), and three of them were placed with the same floorplan, grid
and placement settings. Logic cells are all cells less buffers and ties, as
the size check counts them (at most 75,000).

.. list-table::
   :header-rows: 1

   * - ABC mapping
     - synth cells
     - logic cells
     - buffers
     - cell area (um2)
     - placed WNS (ps)
     - placed TNS (ns)
   * - speed script, five rounds (the first setting)
     - 79,327
     - 72,118
     - 7,188
     - 10,281
     - -127.0
     - -138.4
   * - speed script, one round
     - 78,477
     - 71,006
     - 7,450
     - 10,174
     - -41.2
     - -4.5
   * - speed script, no buffering or sizing
     - 72,481
     - 72,118
     - 342
     - 9,774
     - -220.6
     - -110.5
   * - area script (``map -B 0.9``)
     - 82,941
     - 76,019
     - 6,901
     - 10,257
     - not placed
     -
   * - ripple adders instead of Kogge-Stone
     - 79,248
     - 71,481
     - 7,746
     - 10,252
     - not placed
     -

The five-round placement failed 3,093 endpoints, most of them from
``u_issue.out_new[138]`` into the ITAG busy map (-107 ps). With one round the
same paths missed by 0.4 ps and 522 endpoints failed, the worst a staging
memory read into ``u_cpl_tx`` (-41.2 ps). Without ABC's sizing every cell
stayed RVT, and ``repair_design`` does not resize for timing.

Decision
--------

The flow maps with one round of the speed script (``flow/scripts/abc.script``).
It also halves the synthesis time (119 s against 219 s). The settings move the
logic cell count by 2% at most, so the size is set by the RTL.

Not checked
-----------

Each setting was placed once. Placement alone moved the worst slack of one
netlist by several picoseconds between runs, so only the large differences
above are meaningful.
