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

![Placed layout](runs/placed.png)

STATUS_TABLE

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

`build/` is a scratch folder. Make it a link to a folder outside the
checkout if you want results kept across clones.
