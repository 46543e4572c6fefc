# Rosella-INP

Rosella-INP is the impulse-noise erasure detector, convolutional
deinterleaver and Reed-Solomon erasure decoder of an eight-line VDSL2
line-card receiver. A metric monitor flags DMT symbols whose error energy or
low-margin tone count exceeds a multiple of the line's running average, ten
shared 1024x32 banks hold every line's deinterleaver in triangular storage,
bytes from flagged symbols are marked as erasures, and two Reed-Solomon lanes
correct errors and erasures together at one byte a cycle each. The block is
`rosella`, built in IHP SG13G2 at 103 MHz with 14 of the kit's SRAM macros.

![Routed block (run trial-21)](runs/trial-21-routed.png)

The picture is the GDS of run trial-21 after its third ECO round: banks
along the north and south edges, bank 9 above the laser-fuse keep-out in
the southwest corner, the two flag-history macros in the middle band and
the two lane buffers in the east, under the TopMetal1 and TopMetal2 grid.

## Status

Release 1.0 is run trial-19 of commit 9c6a061 (`runs/release-1.0.rst`),
signed off with **SIGNOFF PASS** under the release bars at commit 92090bf.
It does not repeat: `make signoff THREADS=12` from a clean checkout of the
same flow gave **SIGNOFF FAIL** on electrical alone, with lane 0's lane
buffer read pin `B_DOUT[7]` at 64.93 fF against 64 fF at the slow corner
in all three modes, while every own check passed (record in
`runs/release-1.0.rst`). The net ran 278 um from the pin to the BIST
collar, and the flow buffered a macro pin only where an estimate showed
it over a limit.

The flow since then (commits eb603da to 9e87a1d) gives every macro read
pin one buffer with its read register, keeps strong clock cells apart
along the rails they share, checks the last ECO round's own extraction
against the slew, capacitance and fanout limits and stops there on a
miss, and sorts the ECO's macro pin misses by name, which makes an ECO
round repeat (`runs/det-1.rst`). Run trial-21 built it (`runs/trial-21.rst`):
`make signoff SIGNOFF_ARGS=--record THREADS=12` from an empty build folder
at commit 59e8c32 stopped at the new check on a fanout that counted
antenna diodes, and `make signoff` at 9e87a1d, which counts fanout as
sign-off does, went on from the check on the same build folder. Its
sign-off verdict is **SIGNOFF PASS** (29 checks passed, DRC and LVS clean,
setup and hold met in every mode and corner), and every own check passed
in the same run. Setup at the slow corner is +0.062 ns against release
1.0's +0.123 ns, and hold +0.031 ns against +0.033 ns: a loss that was
not won back. Its figures are recorded in `runs/signoff.csv` at commit
a75df1f, and `signoff run --release` on the same build folder at that
commit gave **SIGNOFF PASS** with the release bars (30 checks passed).
Because that is not one `make signoff` from an empty build folder,
release 1.1 was not made from it.

Run trial-22 (`runs/trial-22.rst`) was to be release 1.1: `make signoff
SIGNOFF_ARGS=--record THREADS=12` from an empty build folder at commit
1971206. Its databases after route, after each of the three ECO rounds and
at the end equal trial-21's byte for byte (the GDS differs in its header's
date only), so the flow now repeats through the whole ECO stage, and every
own check passed. Its sign-off, though, was killed by the kernel's
out-of-memory killer while side runs of run setup-1 used 20 GB beside it,
so trial-22 has **no sign-off verdict** and **release 1.1 is not made**.
Release 1.0 stays the released block. The figures below are trial-21's
where the run is named so; trial-22's databases are the same.

The setup loss against release 1.0 is traced (`runs/setup-1.rst`): the
spread took clock gates and the sg13g2_buf_16 roots that they drive apart
(gate output nets of 42 um median against 14 um), which made gated trees
up to 0.3 ns late and cost 0.28 ns of setup at the tree stage. Three attempts ran to the last ECO round's own
extraction, which reads the last round as sign-off does: a fourth ECO
round with 0.15 ns of setup margin (+0.101 / +0.031 ns), the three ECO
rounds with setup and hold margins of 0.2 and 0.05 ns (+0.236 / +0.050
ns, above release 1.0 on both), and the spread exempting clock gates and
taking the place that adds least wire (+0.116 / +0.030 ns, latest
register 3.922 ns against 4.115). None is in the flow or judged by
sign-off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS +0.062 ns in func (trial-19: +0.123), met in every mode | trial-21 |
| Core clock, typical and fast; hold | 9.708 ns; met | setup met; hold met in every mode and corner, worst +0.031 ns (trial-19: +0.033) | trial-21 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.961 ns, hold +0.210 ns worst (propagated clocks) | trial-19 |
| Router markers, antenna nets | none | 0, 0 after each ECO round | trial-21 |
| Routing, LVS | clean | clean, supply nets each in one piece | trial-21 |
| DRC | clean | clean in every deck (density not checked; the SRAMs are the kit's black boxes) | trial-21 |
| Equivalence to the RTL | proved | 52,829 of 52,843 compare points proved, 14 by random cycles | trial-21 |
| Cells | about 100,000, at most 200,000 | 112,902 synthesized; size check passes | trial-21 |
| Decode rate, two lanes | at least 205 MB/s | 206.00 MB/s | bench `capacity` |
| Combined line rate | at least 60 MB/s | 67.41 MB/s | bench `workload` |
| Virus power, typical | at least 1.2 x workload | 134.93 mW against 87.17 mW, 1.548 | make power, trial-21 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.78 a cycle, the rest added as 3.96 mW a bank | make power, trial-21 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.24 mV VDD, 9.11 mV VSS (0.77%, 0.76%); own taps-only run 8.31 mV VDD, 8.57 mV VSS (0.69%, 0.71%) | trial-21 |
| Clock pin slew, typical | at most 150 ps | met on every pin, worst clock slew 103.0 ps | trial-21 |
| Strong clock cells on a shared rail | apart by 51 um (sg13g2_buf_16), 21 um (sg13g2_buf_8) | 0 close pairs of 3,855 cells (trial-19: 2,371) | trial-21 |
| Macro pin slew and capacitance | Liberty limits | met on every pin; every read pin drives one buffer, at most 62.6 um away; the last ECO round's own extraction checked in every mode at both corners | trial-21 |
| A buffer at each switching port | every port | met (269 port buffers) | trial-21 |
| Macro clock advance | 0.45 to 0.75 ns | 0.530 to 0.674 ns, all 14 macros | trial-21 |
| clk register skew, insertion | at most 0.97 ns, 4.0 ns | 0.926 ns, mean 3.553 ns (max 4.126) | trial-21 |
| aclk against clk, register means | within 0.1 ns | -0.037 ns | trial-21 |
| Read register within 150 um of the macro pins | every macro | 34.6 to 42.5 um, all 14 macros | trial-21 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings, 52.01% utilization | trial-21 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | trial-21 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | trial-21 |
| Scan chains | 8, lengths within 5% | 8 of 2,048-2,049 flip-flops, shift passes on the final netlist | trial-21 |
| Four-state, no control output unknown after reset | RTL and netlists | pass on RTL, synthesized netlist and final netlist with the typical SDF (0 unknown, ID read back) | trial-21 |
| Flag write latency | at most 8 cycles | at most 5 in the workload run on RTL and both netlists, 8 in the BIST run (probe check) | trial-21 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | trial-21 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | trial-21 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 85.0% (the survivors are listed below) | trial-21 |

Closed:

- Full-size RTL of every unit, frozen at a07e151.
- The self-checking testbench: all runs pass on the RTL, the synthesized
  netlist and the routed netlist (gatesim, MBIST included). Coverage and
  mutants pass.
- Reference model with self-tests (`python3 -m unittest discover -s tests/model`).
- Constraints for the `func`, `shift` and `capture` modes, with 0.1 ns of
  `clk` to `aclk` skew reserved in func and capture (case 6 of the second
  review); the sdc, exceptions and constrained checks pass.
- Sign-off of trial-19 (release 1.0) and of trial-21: SIGNOFF PASS in
  every mode and corner, with every own check passing in the same run.
- Read pins: every macro read pin drives one buffer placed with its read
  register (480 pins), so no read net reaches the BIST collars across the
  block; the specification gives where each read bus is first registered
  (section 7.3), and the layout check holds every pin to it.
- The last ECO round is extracted and checked against the slew,
  capacitance and fanout limits in every mode at both corners, and the
  build stops there with the pin named; it fails on trial-19's second
  round and passes on trial-21's last.
- The flow repeats: two runs of round 1 from one routed database gave
  the same database once the macro pin misses were sorted by name, as
  they did with address randomization off (`runs/det-1.rst`), and
  trial-22, a second `make signoff` from an empty build folder, gave
  trial-21's databases byte for byte after route, after each of the three
  ECO rounds and at the end (`runs/trial-22.rst`).
- Strong clock cells keep a distance along any rail they share (51 um for
  sg13g2_buf_16, 21 um for sg13g2_buf_8, derived in section 10.4 of the
  specification from the rail and the cells' virus currents), at the tree
  stage and after every ECO round; the layout check fails on a close pair
  (2,371 on trial-19's final database, none on trial-21's). The own
  analysis's worst drop fell from 9.37 to 8.31 mV (VDD) and from 9.50 to
  8.57 mV (VSS); sign-off's moved from 9.31 to 9.24 mV (VDD) and stayed at
  9.1 mV (VSS), since its Metal1 is the kit's (`runs/spread-1.rst`,
  `runs/trial-21.rst`).
- The cause of trial-19's 724 route-stage hold cells: the global router
  detoured one clock trunk net over Metal2, which made 1,286 registers
  0.19 ns late (`runs/hold-1.rst`).
- DRC at the rail end straps, the `clk` register skew, the four-state
  check on the final netlist with the typical SDF, the read registers
  within 150 um of every macro's pins, and the rail end hot spots.
- Flow: floorplan with the fixed die, pins, grid, scan, timing-driven
  placement with read registers and read pin buffers at the macro pins,
  port buffers, clock trees with a driver beside a slow clock gate and
  strong cells spread, repair before and after global route, detailed
  route with antenna repair, three ECO rounds on extracted parasitics
  (macro pin buffers, clock pin split, early-leaf delay, aclk root
  balance, spread of the cells they size or add) and the check of the
  last one, GDS, and the abstract, netlist, Liberty and SPEF at each
  corner and the SDC of each mode (each corner's Liberty written in a
  session of its own).

Open (none of them fails a check; `signoff/pending` is empty):

- Release 1.1: trial-21 resumed a filled build folder, and trial-22's
  sign-off was killed for memory, so neither is a release. The next
  release run is one `make signoff SIGNOFF_ARGS=--record THREADS=12` from
  an empty build folder with nothing else running beside it (sign-off
  and the own checks held about 26 GB of the 47 GB when it was killed),
  then `signoff run --release`.
- Setup and hold against release 1.0: +0.062 ns against +0.123 ns at the
  slow corner in func, and +0.031 ns against +0.033 ns at the fast corner,
  in trial-21 and trial-22. The cause is traced to the spread moving clock
  gates and their roots apart (`runs/setup-1.rst`). Attempt 2 (ECO margins
  0.2 / 0.05 ns) won both back on the ECO stage's own extraction, and
  attempt 3 (gates exempt, least added wire; `runs/setup-1/spread_wire.patch`
  with the matching layout check) most of the setup and the tree's
  lateness; neither has run through sign-off, together or alone, so the
  flow keeps its margins and spread until a release run carries them.
  Since an attempt won the loss back, it stands here and not in
  `signoff/pending`.
- The register skew rose from 0.631 to 0.926 ns (limit 0.97 ns) and the
  latest register to 4.126 ns with the spread; attempt 3 took the latest
  register to 3.922 ns at the last ECO round.
- The clock layer change that takes the route-stage hold repair back to
  about 210 cells on both earlier trees (clock nets on Metal4 and Metal5)
  was tried to global route only and is not in the flow; trial-21's route
  stage added 294.
- Section 10.4 of the specification states the rule that the flow runs
  (the larger distance of a pair, gates included); the gate exemption of
  attempt 3 follows from the same derivation but is not written there yet.
- Five mutants that survived release 1.0's sign-off draw change no
  behaviour that the specification defines at the ports, so no test can
  catch them; they stay as survivors with their reasons in
  `runs/mutants-1.rst`. Trial-21's draw caught 93.3% of all and 85.0% in
  control; its survivors were not read one by one.
- The project's own IR analysis takes Metal1 from the platform's RC
  settings, ten times the kit's resistance, so its figures are
  pessimistic; sign-off's are the kit's.
- The DRC deck's density rules were not run, and the kit's SRAMs are
  black boxes to DRC and LVS.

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
