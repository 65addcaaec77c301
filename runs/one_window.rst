One window a port
=================

With ``WINDOWS_PER_PORT = 1`` the flow ran twice on the RTL of the early
morning, as the tag engine was cut down between the runs.

.. list-table::
   :header-rows: 1

   * - placement
     - flops
     - placed cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ns)
   * - 01:17
     - 12,896
     - 76,420
     - 11,187
     - -71.4
     - -1.50
   * - 01:42
     - 12,948
     - 78,978
     - 11,506
     - -51.4
     - -33.6

The second run's summary and its failing endpoints, grouped by the units at
both ends (``top:`` names a register that carries a top-level wire's name):

.. code-block:: text

   synth: cells 79945, flops 12948, cell_area_um2 10349.6
   wns_ps -51.4
   tns_ps -33591.3
   failing core_clk endpoints: 1779
   u_issue -> top:itag_busy                 1011  worst -51.4  tns -23835.3
   u_collector -> u_timeout                  455  worst -30.5  tns  -5394.8
   u_issue -> u_issue                        118  worst -31.0  tns  -2025.3
   u_collector -> u_collector                 97  worst -31.7  tns  -1080.6

Diagnosis
---------

Most failing endpoints start at one register, ``u_issue.out_new[138]``,
which drives more than 60 loads through three buffers before its first gate
and then about 20 levels of AND-OR logic into the ITAG busy map. The collector
to timeout paths start at ``u_collector.init_bank`` and ``held_tag``.
Global routing of this placement (not part of the flow) found no overflow:

.. code-block:: text

   M2   43.50%   M3   33.22%   M4   25.73%   M5   6.73%   M6   10.03%   M7   0.62%
   Total         20.98%   0 / 0 / 0

Fix
---

The breakdown went to the RTL writers, who registered the ITAG draw into the
busy map and moved the timeout unit's decisions a cycle later. The synthesis
settings were compared at the same time (see the synthesis record).

Not checked
-----------

The 01:17 run's synthesis report was overwritten by the next run, so its
synthesized cell count was not kept.
