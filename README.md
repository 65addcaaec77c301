# Hollandite-INV

Hollandite-INV is the ATS invalidation fan-out and completion aggregator of
one upstream port of a PCIe switch. It takes a host Invalidate Request,
matches its address range against the address windows of 32 downstream
ports, sends one Invalidate Request to each port that the range overlaps,
collects the ports' Invalidate Completions, and returns one completion to the
host once every target has answered and its earlier posted writes have
drained upstream. The block is one flat level, `hollandite_inv`, in ASAP7 at
900 MHz (SS, 0.63 V, 100 C), with 19 SRAM macros and three asynchronous
clocks (core_clk, ring_clk, tb_clk).

![Placed layout: standard cells grey, SRAMs green](runs/placed.png)

## Status

The figures below come from commit `1003d9d` (RTL, bench and flow), from the
runs named in the last column. The block is **not signed off**: the flow ends
at placement, and the clock tree, routing, GDS and the whole sign-off run are
the next stage. What stands open is listed in `signoff/pending` and below.

| target | limit | measured | run |
|---|---|---|---|
| issue rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload`, `signoff --only bench` |
| retire rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| last acknowledgement to completion | <= 8 cycles | 4 | bench `test=workload` |
| bench runs | all pass | 12 of 12 runs (17 of 17 items) | `signoff --only lock,design,bench` |
| mutants | >= 85% of 30, >= 70% of 20 in control | 93.3%, 95.0% (3 survivors, below) | `signoff --only mutants` |
| coverage | >= 90% of lines and branches | 99.6% lines, 99.1% branches | `signoff --only coverage` |
| synthesized size | <= 75,000 logic cells (cells = 50,000) | 77,930 cells: 70,638 logic, 7,271 buffers; 13,043 flops; 10,172 um2 | flow synth |
| placed cells | about 50,000 (requirements) | 76,620 (11,273 um2) | flow place (see Open) |
| starting utilization | 52% | 52.0%, core 272.05 x 133.92 um; 52.8% placed | flow floorplan, place |
| setup at SS, func, placed | WNS >= -55 ps at placement | WNS -4.1 ps, TNS -7.2 ps, 4 endpoints | flow place: ideal clocks, 5% derates (10% on SRAMs), 35 ps uncertainty |
| SLVT share | <= 28% of cells | 12.3% | flow place |
| constraints and taps | SIGNOFF PARTIAL with nothing failing | PARTIAL: lock, placement, sdc 22/22, constrained 19/19, exceptions 3/3 | `signoff --early` on the placed database |
| floorplan and scan targets | project check passes, and fails on its fault case | 87 passed; chains 16 x 786-787 on core_clk, 435 on ring_clk, 19 on tb_clk; fault case rejected | `make check-floorplan`, `make check-floorplan-fault` |
| protocol models | no error | 2.67M and 1.34M states, no error | `make model` |
| hold at SS and FF, insertion delay <= 350 ps, skew <= 80 ps, SRAM offsets <= 150 ps and within 20 ps of plan, hold buffers < 10%, IR drop <= 3% | | not run: no clock tree or routing yet | |

SRAM timing figures rest on the kit's typical-only SRAM views and are
estimates.

### Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table with every finding of both reviews of the plan and of the review of the
implementation changes, the two protocol models, the whole RTL at full size,
the self-checking testbench with its reference model, the constraints for
both modes, and the flow through placement with its checks, all run in CI.

Open:

- Size: the block places about 77,000 cells against the planned 50,000, with
  `WINDOWS_PER_PORT` already at its minimum of 1. The ITAG busy bits, the
  quarantine queue, the parked-queue pointers and stamps and the second merge
  lane account for most of the growth (`doc/plan.rst`, Size). The size check
  (75,000 logic cells) passes.
- Three mutants survive: the done decode of one tag nibble in
  `rtl/timeout.sv`, which only makes a timeout step later within its bound,
  and entries 3 and 5 of `rtl/collector_pending.sv`. Entry 5 cannot be
  reached, since at most five entries are ever held. No port-level test has
  been found for the other two yet.
- Review cases R3-1 to R3-3 are fixed in the RTL, but the bench has no
  dedicated case for them yet (two dead ports of 32 targets each, a workload
  on ports 0 to 7 only, a drained park under a one-group stream).
- Placed setup has 4 endpoints of up to 4.1 ps to recover.
- The 64x64 banks stand 0.032 um below the core's top edge so that their pins
  land on M4 tracks; the flow and the floorplan check count a gap under one
  row as flush.
- The power grid stage warns that some M4-M5 vias at SRAM edges were not
  made. The grid's IR drop and via DRC have not been checked yet.
- In shift mode the flow's own timer leaves registers behind clock gates
  untimed; the flow reports functional mode only, and sign-off times both.
- Everything after placement: scan shift simulation, clock trees, routing,
  GDS, the whole sign-off run and the project's own post-route scripts.

The block is hardened flat, so there is no hierarchy and no flat timing
across levels to check.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, packet formats, registers, ordering rules, resets |
| [doc/plan.rst](doc/plan.rst) | the specification: units, memories, clocks, floorplan, timing plan |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | the Murphi protocol models and what they found |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on an ASAP7 chip-design machine of
this kind: Yosys (with read_slang built in), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME`. The
sign-off is the machine's `signoff` command, configured in
`signoff/hollandite_inv.toml`, which includes the specification's locked
limits in `signoff/hollandite_inv.limits.toml`. Only `SIGNOFF PASS` from a
whole run counts as signed off. The protocol models need Debian's `rumur`,
which `.ci/run` installs.

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci THREADS=8

It runs `signoff run signoff/hollandite_inv.toml --only lock,design,bench`,
the flow through synthesis, floorplan, power grid, scan stitching and
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the project's floorplan and scan check
with its fault case. It ends with a line `ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model` | runs the two Murphi models (outside CI) |

`make picture` draws `runs/placed.png` with OpenROAD under `xvfb-run` and
ImageMagick's `convert`.

`build/` is a scratch folder. Make it a link to a folder outside the
checkout if you want results kept across clones.
