Trial synthesis at two windows a port
=====================================

The first synthesis of the integrated RTL ran with ``WINDOWS_PER_PORT = 2``,
the plan's value, and the flow's first settings (five rounds of the ABC speed
script, Kogge-Stone adders, RVT flops, LVT and SLVT allowed).

.. code-block:: text

   synth: done in 298 s
   cells 98357
   flops 16943
   cell_area_um2 13043.6

The netlist held 9,364 buffers and 6,672 inverters, so about 89,000 logic
cells, against the 75,000 that the size check allows (1.5 times the planned
50,000). The flops alone were 21% over the plan's 14,000, and the window array
held 6,376 of them. The floorplan sized from it came to 293.65 x 144.72 um.

Decision
--------

``WINDOWS_PER_PORT`` was set to 1, the plan's size knob, in the top's default
and in ``SYNTH_PARAMETERS`` (flow settings). The next synthesis had 12,948
flops and 79,945 cells, of which 71,603 are logic cells.

Not checked
-----------

No run placed the two-window netlist after the change, so its timing at the
floorplan below is the only figure of that size.
