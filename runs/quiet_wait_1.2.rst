Quiet wait repair
=================

The first of the functional repairs of release 1.2 (*Functional repairs*,
section Faults and mends) made the issue unit end its quiet wait after a
core reset when the ticks since the reset reached ``QUIET_INTERVAL`` as it
stood. It covered software that writes the register within the first 256
ticks after the reset. This record gives the fault that remained, the mend,
its test and the rebuild of the block.

Fault
-----

The issue unit's wait ended when its flip counter, which also times the
ITAG quarantine, reached ``QUIET_INTERVAL``, and it then ended for good.
Until software writes the register it holds its reset value of 256, so at
tick 256 the wait ended. Software that programmed the block later, in the
documented order (*Hollandite-INV integration*, section Programming), got
no wait: the first request was sent as soon as ``WINDOWS_READY`` was set,
with ITAG 0, and the answers to the sends from before the reset met the
reused ITAGs and completed new requests that the port had not answered.

Mend
----

``rtl/issue.sv`` keeps a count of ticks since the core reset that saturates
at 65,535, the largest value of the register. No new send leaves, and
``STATUS[0]`` reads 1, while the count is below ``QUIET_INTERVAL`` as it
stands, so a value written at any time before ``WINDOWS_READY`` holds the
first send until the count reaches it. The quarantine's flip counter keeps a
first-period flag of its own and behaves as before. The interface, the
integration page and the plan state the same rule.

Test
----

``reset_quiet`` (in the run ``core_reset,reset_quiet``) now has two cases,
each with 32 requests to one port whose answers are in flight at a core
reset:

- case a: ``QUIET_INTERVAL`` = 500 ticks written at once after the reset
  (79 ticks after it), answers 300 ticks after each send;
- case b: ``TIMEOUT_INTERVAL`` = 4,000 and ``QUIET_INTERVAL`` = 2,000
  ticks, answers 1,000 ticks after each send, the block programmed in the
  documented order from 300 ticks after the reset (``WINDOWS_READY`` at
  371 ticks).

Each case checks that ``STATUS[0]`` reads 1 and nothing is sent 40 ticks
before Q, that the first send comes at Q, that all 32 new requests complete
after their own answers, that no old answer meets a new ITAG and that
``ACK_DROPPED`` counts the 32 old answers. The reference model now also
holds sends when a value above the ticks since the reset lands after the
wait has ended.

.. list-table:: The bench's runs, built as the sign-off bench check builds it
   :header-rows: 1
   :widths: 30 35 35

   * - build
     - RTL of ``bfec964``
     - mended RTL (``3ef0394``)
   * - ``WINDOWS_PER_PORT`` = 1
     - ``reset_quiet`` fails in case b with 35 errors: first send 371 ticks
       after the reset against Q = 2,000, 32 old answers met new ITAGs;
       case a passes
     - 12 of 12 runs pass (``core_reset,reset_quiet``: 13 checks, 0
       failures)
   * - ``WINDOWS_PER_PORT`` = 3 (``make bench-windows3``)
     - ``core_reset,reset_quiet`` fails in case b with 35 errors, the same
       as at 1; case a passes (only this run was run)
     - 12 of 12 runs pass

``.ci/run`` on a clean clone of ``9081b62`` (the mend with the documents)
passed 9 of 9 steps in 1,892 s, pinned to seven cores beside the rebuild.
Its mutants step caught 29 of 30 and 20 of 20 in control: the survivor is
the retry flag of the seventh held-write entry stuck at 1, which
*Hollandite-INV design review* lists, since the entry is never written.

Rebuild
-------

The block was rebuilt from its sources with ``make signoff THREADS=8
SIGNOFF_RECORD=1`` on a clean clone of ``3ef0394`` with an empty build
folder, pinned to eight cores. Later commits change only the documents, the
testbench's records, ``tb/pending`` and the power report by group, none of
them an input of a flow stage.

.. list-table:: Stages of the rebuild, functional mode, SS setup and FF hold
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 78,401 cells, 10,324.3 um2 (release build of ``1eff7b5``: 78,922,
       10,370.8 um2), 152 s
   * - floorplan
     - starting utilization 52.6% in the floorplan report
   * - placement
     - -138.5 ps ideal, 79,485 cells, 1,202 s
   * - clock tree
     - insertion 321.1 ps, skew 62.8 ps, 387 s
   * - repair after the tree
     - +1.8 ps, hold +13.1 ps, 1,044 hold cells, 83,132 cells, 383 s
   * - global route
     - +10.2 ps, hold +15.2 ps, shift +816.9 ps, 83,786 cells,
       12,334.0 um2, 1,221 hold cells, no overflow, 913 s
   * - detailed route
     - 6,459 s, 21,396 markers after the first pass, 0 at the end,
       34.4 GB peak
   * - timing ECO
     - +6.8 ps, hold +9.8 ps, 161 s
   * - flavour recovery
     - SLVT cells 12,276 to 5,007, SLVT area 12.7% to 6.2%, leakage 2.626
       to 2.563 mW, setup +6.818 to +6.992 ps, no slew or capacitance pin
       over its limit, 953 s
   * - final
     - +7.0 ps, hold +9.8 ps, shift setup +810.3 ps, ``scan_en`` setup
       +4,775.9 ps and hold +35.9 ps in shift

The sign-off command ran on the final layout, held to nothing and renewing
``runs/signoff.csv`` (2,392 s)::

    SIGNOFF OPEN hollandite_inv (not signed off): 27 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    goals: 143.01 (at most 142.66)

``goals`` is open, not failed, because ``tb/pending`` lists it: power is
143.01 mW at TT over ``test=workload`` (an estimate, on the typical-only
SRAM views), 0.35 mW over the project's goal. ``crossings`` passed 12 of 12
with the reset entries in both modes. The mutants check caught 29 of 30 and
20 of 20 in control, the survivor being the seventh held-write entry's retry
flag (1 set aside), and coverage was 99.34% of lines and 98.53% of branches.

.. list-table:: Sign-off figures against the release build of ``1eff7b5``
   :header-rows: 1

   * - figure
     - release build (``1eff7b5``)
     - rebuild (``3ef0394``)
   * - setup func SS / TT / FF
     - +6.3 / +215.9 / +297.5 ps
     - +7.0 / +226.9 / +295.4 ps
   * - hold SS / TT / FF, each mode
     - +41.5 / +23.9 / +8.6 ps
     - +45.5 / +24.7 / +9.8 ps
   * - shift setup SS / TT / FF
     - +797.8 / +904.9 / +964.5 ps
     - +810.3 / +914.5 / +970.1 ps
   * - cells, cell area
     - 83,637, 12,320.3 um2
     - 83,786, 12,334.0 um2
   * - hold cells
     - 1,271, 129.7 um2
     - 1,221, 124.6 um2
   * - worst slew at SS
     - 284.2 ps
     - 314.4 ps (limit 320 ps)
   * - wire length
     - 632.9 mm
     - 667.8 mm
   * - power at TT (an estimate)
     - 142.79 mW
     - 143.01 mW
   * - IR drop VDD / VSS (an estimate)
     - 1.32 / 1.57%
     - 1.32 / 1.57%

Every own check of ``tests/signoff.sh`` and every fault case passed except
the starting utilization, 52.68% against 51.5 to 52.5%, which ``tb/pending``
lists: SLVT 5.98% of cells, 1,221 hold cells in 124.6 um2 (1.01%), insertion
delay 318.6 ps, skew 74.5 ps (limit 80 ps), SRAM offsets within 3.4 ps of
plan and 93.4 ps at most, Gray skew 71.1 ps, 96 spare groups whole, final
utilization 55.87%, the scan shift and four-state runs, the hand-off views,
the model compare and the constraint compare.

Power by group. In this run ``make power-groups`` stopped on a buffer that
``repair_design`` names ``max_length5686``, which no rule of the report
knew, and the step still counted as passed, since the report's output went
through ``tee`` and its status was lost. The target now fails when the
report stops (it did, on this run's table), and the rule for
``repair_design``'s buffers takes the ``max_length`` name. On the same table
it then gave:

.. list-table:: Power by group, mW, TT over ``test=workload`` (an estimate)
   :header-rows: 1

   * - group
     - cells
     - leakage
     - internal
     - switching
     - total
   * - registers
     - 13,214
     - 0.0037
     - 7.9384
     - 0.1077
     - 8.0498
   * - combinational
     - 65,742
     - 0.0528
     - 0.9860
     - 1.7632
     - 2.8020
   * - clock tree
     - 2,265
     - 0.0902
     - 5.0383
     - 4.2545
     - 9.3830
   * - hold buffers
     - 1,221
     - 0.0000
     - 0.0071
     - 0.0061
     - 0.0132
   * - spare cells
     - 1,344
     - 0.0001
     - 0.0000
     - 0.0000
     - 0.0001
   * - SRAMs
     - 19
     - 2.4491
     - 82.2889
     - 0.0278
     - 84.7659

Sign-off adds 38.0 mW of ``power.macro_mw`` to the SRAMs, 143.01 mW in all.

Not run: the release run (``--release`` allows nothing open, and ``goals``
stays open), a second build of ``3ef0394`` for the digest compare, and the
RTL of ``bfec964`` at ``WINDOWS_PER_PORT`` = 3 in runs other than
``core_reset,reset_quiet``.
