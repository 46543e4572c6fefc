# Rosella-INP

Rosella-INP is the impulse-noise erasure detector, convolutional
deinterleaver and Reed-Solomon erasure decoder of an eight-line VDSL2
line-card receiver. A metric monitor flags DMT symbols whose error energy or
low-margin tone count exceeds a multiple of the line's running average, ten
shared 1024x32 banks hold every line's deinterleaver in triangular storage,
bytes from flagged symbols are marked as erasures, and two Reed-Solomon lanes
correct errors and erasures together at one byte a cycle each. The block is
`rosella`, built in IHP SG13G2 at 103 MHz with 14 of the kit's SRAM macros.

![Routed block (run trial-19)](runs/trial-19-routed.png)

The picture is the GDS of run trial-19 after its third ECO round: banks
along the north and south edges, bank 9 above the laser-fuse keep-out in
the southwest corner, the two flag-history macros in the middle band and
the two lane buffers in the east, under the TopMetal1 and TopMetal2 grid.

## Status

Release 1.0 is run trial-19 of commit 9c6a061: `make signoff
SIGNOFF_ARGS=--record THREADS=12` from an empty build folder, which built
every stage, the views and sign-off in 3 hours 7 minutes
(`runs/trial-19.rst`, `runs/release-1.0.rst`, figures in
`runs/signoff.csv`). Its sign-off verdict is **SIGNOFF PASS** (28 checks
passed, DRC and LVS clean, setup and hold met in every mode and corner),
and every own check passed in the same run (scan shift, four-state on the
final netlist with its SDF, layout, clock, macro probes, `make power`).
`signoff run signoff/rosella.toml --release` on the same build
folder at commit 92090bf, which adds only the recorded figures, gave
**SIGNOFF PASS** with the release bars (30 checks passed, the lock and the
record included; 21 minutes), so **release 1.0 is signed off**. The figures below are trial-19's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS +0.123 ns in func, met in every mode | trial-19 |
| Core clock, typical and fast; hold | 9.708 ns; met | setup met; hold met in every mode and corner, worst +0.033 ns | trial-19 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.961 ns, hold +0.210 ns worst (propagated clocks) | trial-19 |
| Router markers, antenna nets | none | 0, 0 after each ECO round | trial-19 |
| Routing, LVS | clean | clean, supply nets each in one piece | trial-19 |
| DRC | clean | clean in every deck (density not checked; the SRAMs are the kit's black boxes) | trial-19 |
| Equivalence to the RTL | proved | 52,824 of 52,843 compare points proved, 19 by random cycles | trial-19 |
| Cells | about 100,000, at most 200,000 | 112,902 synthesized; size check passes | trial-19 |
| Decode rate, two lanes | at least 205 MB/s | 206.00 MB/s | bench `capacity` |
| Combined line rate | at least 60 MB/s | 67.41 MB/s | bench `workload` |
| Virus power, typical | at least 1.2 x workload | 134.61 mW against 86.85 mW, 1.550 | make power, trial-19 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.78 a cycle, the rest added as 3.96 mW a bank | make power, trial-19 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.31 mV VDD, 9.10 mV VSS (0.78%, 0.76%); own taps-only run 9.36 mV VDD, 9.50 mV VSS (0.78%, 0.79%) | trial-19 |
| Clock pin slew, typical | at most 150 ps | met on every pin, worst clock slew 101.5 ps | trial-19 |
| Macro pin slew and capacitance | Liberty limits | met on every pin | trial-19 |
| A buffer at each switching port | every port | met (269 port buffers) | trial-19 |
| Macro clock advance | 0.45 to 0.75 ns | 0.546 to 0.681 ns, all 14 macros | trial-19 |
| clk register skew, insertion | at most 0.97 ns, 4.0 ns | 0.631 ns, mean 3.510 ns (max 3.855) | trial-19 |
| aclk against clk, register means | within 0.1 ns | -0.028 ns | trial-19 |
| Read register within 150 um of the macro pins | every macro | 37.9 to 58.0 um, all 14 macros | trial-19 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings, 52.01% utilization | trial-19 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | trial-19 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | trial-19 |
| Scan chains | 8, lengths within 5% | 8 of 2,048-2,049 flip-flops, shift passes on the final netlist | trial-19 |
| Four-state, no control output unknown after reset | RTL and netlists | pass on RTL, synthesized netlist and final netlist with the typical SDF (0 unknown, ID read back) | trial-19 |
| Flag write latency | at most 8 cycles | at most 5 in the workload run on RTL and both netlists, 8 in the BIST run (probe check) | trial-19 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | trial-19 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | trial-19 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 80.0% (six survivors, listed below) | trial-19 |
| Mutants, after the release | 85% of 30, 70% of 20 in control | 93.3%, 85.0%; mutant 100 caught by the monitor run's counter check, five survivors change no specified behaviour | mutants-1 |

Closed:

- Full-size RTL of every unit, frozen at a07e151.
- The self-checking testbench: all runs pass on the RTL, the synthesized
  netlist and the routed netlist (gatesim, MBIST included). Coverage and
  mutants pass.
- Reference model with self-tests (`python3 -m unittest discover -s tests/model`).
- Constraints for the `func`, `shift` and `capture` modes, with 0.1 ns of
  `clk` to `aclk` skew reserved in func and capture (case 6 of the second
  review); the sdc, exceptions and constrained checks pass.
- Sign-off of trial-19: SIGNOFF PASS in every mode and corner, with every
  own check passing in the same run.
- DRC at the rail end straps (trial-17's overlap with a strap of the same
  rail) and the `clk` register skew (1.032 ns in trial-17, 0.631 ns now).
- The four-state check on the final netlist with the typical SDF, the read
  registers within 150 um of every macro's pins, and the rail end hot
  spots (worst own VDD drop 12.60 mV in trial-15, 9.36 mV now).
- Flow: floorplan with the fixed die, pins, grid, scan, timing-driven
  placement with read registers at the macro pins, port buffers, clock
  trees with a driver beside a slow clock gate, repair before and after
  global route, detailed route with antenna repair, three ECO rounds on
  extracted parasitics (macro pin buffers, clock pin split, early-leaf
  delay, aclk root balance), GDS, and the abstract, netlist, Liberty and
  SPEF at each corner and the SDC of each mode (views of trial-19, each
  corner's Liberty written in a session of its own).

Open (none of them fails a check; `signoff/pending` is empty):

- Six mutants survived the testbench in the release's sign-off draw (93.3%
  and 80.0% caught, above the 85% and 70% bars). After the release, the
  monitor run gained a check of the line counters with codewords of one
  line leaving on consecutive cycles, which catches the codeword-base
  mutant (control 85.0%, `runs/mutants-1.rst`). The other five (MBIST
  settle count, a flag copy's read enable during writes, the dropped
  request, the writable decode and a line-setup state match) change no
  behaviour that the specification defines at the ports, so no test can
  catch them; they stay as survivors with their reasons in that record.
  The new check passes on the RTL, and sign-off's netlist simulation
  (gatesim, 24 of 24) passes it on the synthesized netlist and on
  trial-19's final netlist from four starts each. The release commit
  92090bf does not hold the check.
- The worst cells of both drop maps lie on lane 0's logic between two
  feeds, where two or three sg13g2_buf_16 clock and delay buffers stand
  within 20 um of each other (9.36 mV VDD, 9.50 mV VSS, own run); these
  clusters were not spread.
- The route stage's hold repair added 724 cells in trial-19 against 265 in
  trial-17 (hold -0.432 ns at 619 endpoints after global route); the cause
  was not traced.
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
