# Rosella-INP

Rosella-INP is the impulse-noise erasure detector, convolutional
deinterleaver and Reed-Solomon erasure decoder of an eight-line VDSL2
line-card receiver. A metric monitor flags DMT symbols whose error energy or
low-margin tone count exceeds a multiple of the line's running average, ten
shared 1024x32 banks hold every line's deinterleaver in triangular storage,
bytes from flagged symbols are marked as erasures, and two Reed-Solomon lanes
correct errors and erasures together at one byte a cycle each. The block is
`rosella`, built in IHP SG13G2 at 103 MHz with 14 of the kit's SRAM macros.

![Routed block (run trial-15)](runs/trial-15-routed.png)

The picture is the GDS of run trial-15 after its third ECO round: banks
along the north and south edges, bank 9 above the laser-fuse keep-out in
the southwest corner, the two flag-history macros in the middle band and
the two lane buffers in the east, under the TopMetal1 and TopMetal2 grid.

## Status

Release 1.0 is run trial-15 of commit 0feb81c: `make signoff
SIGNOFF_ARGS=--record THREADS=12` from an empty build folder, which built
every stage, the views and sign-off in 3 hours 51 minutes
(`runs/trial-15.rst`, `runs/release-1.0.rst`, recorded in
`runs/signoff.csv`). Its sign-off verdict is **SIGNOFF PASS** (28 checks
passed, DRC and LVS clean, setup and hold met in every mode and corner).

The design is nevertheless **not signed off**, because one of the
project's own checks failed in the same run: the four-state check read
the ID register as 0 after reset on the final netlist. The kit's cell
models have zero delays, so that run was a race between the registers
behind the clock trees. The check now runs the final netlist with the
typical SDF of the final database, which exposed a fault of its bench
(the read request was dropped 1 ns after the `aclk` pin edge, before
`aclk` reaches the AXI input registers); with the bench fixed, it passes on
trial-15's final netlist when run by hand (`runs/checks-1.rst`, section 5).
No `make signoff` has run it yet, so it stays listed in `signoff/pending`,
and `signoff run --release` has not been run.

Other commits after 0feb81c change the flow and have not run end to end:
d95ed26 adds TopMetal1 straps with via stacks over rail ends that lie far
from the grid's stacks (`runs/ir-1.rst`: on trial-13's database the worst
drop fell from 11.13 to 8.35 mV on VDD and from 9.98 to 8.73 mV on VSS),
and 1b0b260 places the macro read registers at their pins
(`runs/read-1.rst`: 35 to 42 um from the pins, against 230 to 540 um for
the flag copies and lane buffers before). Both were run through global
route with no overflow and setup met after repair; the figures below are
those of trial-15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS +0.065 ns in func, met in every mode | trial-15 |
| Core clock, typical and fast; hold | 9.708 ns; met | setup met; hold met in every mode and corner, worst +0.031 ns | trial-15 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.874 ns, hold +0.153 ns worst (propagated clocks) | trial-15 |
| Router markers, antenna nets | none | 0, 0 after each ECO round | trial-15 |
| Routing, LVS | clean | clean, supply nets each in one piece | trial-15 |
| DRC | clean | clean in every deck (density not checked) | trial-15 |
| Equivalence to the RTL | proved | 52,829 of 52,843 compare points proved, 14 by random cycles | trial-15 |
| Cells | about 100,000, at most 200,000 | 112,902 synthesized; size check passes | trial-15 |
| Decode rate, two lanes | at least 205 MB/s | 206.00 MB/s | bench `capacity` |
| Combined line rate | at least 60 MB/s | 67.41 MB/s | bench `workload` |
| Virus power, typical | at least 1.2 x workload | 134.44 mW against 87.01 mW, 1.545 | make power, trial-15 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.78 a cycle, the rest added as 3.96 mW a bank | make power, trial-15 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.35 mV VDD, 9.10 mV VSS (0.78%, 0.76%); own taps-only run 12.60 mV VDD (1.05%), 10.00 mV VSS (0.83%) | trial-15 |
| Clock pin slew, typical | at most 150 ps | met on every pin, worst clock slew 94.2 ps | trial-15 |
| Macro pin slew and capacitance | Liberty limits | met on every pin | trial-15 |
| A buffer at each switching port | every port | met (269 port buffers) | trial-15 |
| Macro clock advance | 0.45 to 0.75 ns | 0.50 to 0.66 ns, all 14 macros | trial-15 |
| clk register skew, insertion | at most 0.97 ns, 4.0 ns | 0.879 ns, mean 3.562 ns | trial-15 |
| aclk against clk, register means | within 0.1 ns | -0.008 ns | trial-15 |
| Read register within 150 um of the macro pins | every macro | banks 111 to 156 um; flag copies 230 and 428 um, lane buffers 484 and 540 um (not met; 35 to 42 um in read-1, not routed) | trial-15 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings, 52.01% utilization | trial-15 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | trial-15 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | trial-15 |
| Scan chains | 8, lengths within 5% | 8 of 2,048-2,049 flip-flops, shift passes on the final netlist | trial-15 |
| Four-state, no control output unknown after reset | RTL and netlists | RTL and synthesized netlist pass; final netlist failed in the run (ID read 0, a zero-delay race), passes with SDF and the fixed bench by hand | trial-15 |
| Flag write latency | at most 8 cycles | at most 5 in the workload run on RTL and both netlists, 8 in the BIST run (probe check) | trial-15 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | trial-15 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | trial-15 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 80.0% | trial-15 |

Closed:

- Full-size RTL of every unit, frozen at a07e151.
- The self-checking testbench: all runs pass on the RTL, the synthesized
  netlist and the routed netlist (gatesim, MBIST included). Coverage and
  mutants pass.
- Reference model with self-tests (`python3 -m unittest discover -s tests/model`).
- Constraints for the `func`, `shift` and `capture` modes, with 0.1 ns of
  `clk` to `aclk` skew reserved in func and capture (case 6 of the second
  review); the sdc, exceptions and constrained checks pass.
- Sign-off of trial-15: SIGNOFF PASS in every mode and corner, with
  setup, hold, clock slew, macro pin limits, port buffers, equivalence,
  crossings, grid, routing, antenna, IR, DRC and LVS.
- The project's clock check (macro advance, skew, insertion, aclk against
  clk), scan shift, layout check (63 of 63), macro probes and `make power`
  pass on trial-15.
- Flow: floorplan with the fixed die, pins, grid, scan, timing-driven
  placement, port buffers, clock trees, repair before and after global
  route, detailed route with antenna repair, three ECO rounds on extracted
  parasitics (macro pin buffers, clock pin split, aclk root balance), GDS,
  and the abstract, netlist, Liberty and SPEF at each corner and the SDC
  of each mode (views of trial-15).

Open:

- Four-state check on the final netlist (listed in `signoff/pending`):
  failed in trial-15's run; the SDF run and the bench fix pass on its
  final netlist by hand, and must pass in a `make signoff`.
- Read registers: the flag copies' and lane buffers' read data is captured
  230 to 540 um from the pins in trial-15, against the specification's
  150 um (banks 111 to 156 um), with their paths met. Commit 1b0b260
  places them at the pins; it has not been routed.
- IR hot spots: rail ends far from the grid's via stacks make small
  clusters up to 12.6 mV (own run, trial-15) against a median near 6 mV.
  Commit d95ed26 adds straps over them (`runs/ir-1.rst`); it has not been
  routed, so no before-and-after table of slack exists yet.
- The ECO's repair judges the nets it changes on wire-load models: in
  trial-15 one path read -0.37 and -0.36 ns on the extractions of rounds 2
  and 3 while each round's estimate read it met, and the last round's
  sizing closed it (+0.065 ns at sign-off). The ECO now leaves
  sg13g2_buf_1 out of its repair; one round of it run by hand on
  trial-15's routed database read +0.048 ns setup and -0.012 ns hold on
  extraction, against -0.370 and -0.018 ns for trial-15's round 1
  (`runs/trial-15.rst`, section 3).
- Release 1.0 is therefore not signed off; `signoff run --release` has not
  been run. The next step is one `make signoff` from an empty build folder
  at the newest commit, which runs the SDF four-state check, the rail end
  straps, the read register placement and the ECO change together (about
  four hours).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `rosella` |
| `tb/`, `tests/cases/`, `tests/gen_cases.py` | Testbench, generated cases and their generator |
| `model/`, `tests/model/` | Python reference model and its self-tests |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/`, `scripts/` | Yosys synthesis, OpenROAD stages, OpenDB scripts |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Runs table and run records |

## Building and testing

The project needs the installed `signoff` command (sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT` with the ORFS platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow through
global placement, early sign-off on the placed database and the layout
check. `make bench` runs the testbench alone, `make place` the flow through
the trial global route. `make signoff` builds every stage and the views,
runs sign-off in full and then the project's own checks (scan shift,
four-state, layout, clock, macro probes and `make power`). `build/` is best made a link to a folder outside
the checkout; every stage reruns only when the content of its inputs
changes.
