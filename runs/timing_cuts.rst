Timing cuts in the timeout and issue units
==========================================

Two runs on consecutive RTL states, both with one window a port and one round
of the ABC speed script.

.. list-table::
   :header-rows: 1

   * - RTL
     - synth cells (logic)
     - flops
     - placed cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - 29d47cc
     - 78,501 (70,713)
     - 12,989
     - 78,267
     - 11,437
     - -71.6
     - -5.43
     - 418
   * - a6f01f7
     - 78,090 (70,558)
     - 13,012
     - 77,768
     - 11,375
     - -76.9
     - -35.97
     - 1,147

On 29d47cc the worst paths ran from the timeout unit's done and log registers
into its own reissue and search state (-71.0 ps in the first placement) and
from the collector into the timeout unit's ages (371 endpoints). The RTL
writers registered the done in the pick cycle and moved the end of a timeout
pass a cycle later. On a6f01f7 those paths pass, and nearly every failing
endpoint starts at one register:

.. code-block:: text

   failing core_clk endpoints: 1147
   u_issue -> top:itag_busy                  954  worst -76.9  tns -28452.3
   u_issue -> u_issue                        173  worst -67.7  tns  -7228.6
   u_issue -> top:inv_out_data                 5  worst -44.6  tns   -143.6

   Startpoint: u_issue.out_new[138]$_DFFE_PP_
   Endpoint: itag_busy[159]$_SDFF_PN0_
      94.8    94.8 ^ u_issue.out_new[138]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      38.9   291.8 ^ place10147/Y (BUFx10_ASAP7_75t_L)      fanout 75
     158.4   450.2 ^ place10146/Y (BUFx3_ASAP7_75t_L)       fanout 40
            1102.5 ^ itag_busy[159]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
     -76.9   slack (VIOLATED)

The register reaches its first gate through five buffers, 450 ps into the
1,111 ps cycle, and then passes about 20 levels of AND-OR logic. Duplicating
it, or registering its decode, is the RTL fix that the breakdown points to.

Between the two runs the scan stitcher was changed to split the core flops
into 16 chains that differ by at most one flop (784 and 785 on a6f01f7). A
clean checkout had failed the floorplan check with chains of 775 to 784.

Not checked
-----------

The a6f01f7 placement came from a second make in the same build folder, so
the stage times of that run were not recorded. It overwrote the 29d47cc
database, of which only the reports above were kept.
