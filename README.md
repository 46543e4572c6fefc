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
passed, DRC and LVS clean, setup and hold met in every mode and corner),
but the block is **not signed off**: the project's four-state check failed
on its final netlist (a zero-delay race, since the kit's cell models have
no delays), and `signoff run --release` has not been run.

The newest run, trial-17 of commit 1909dd9 (`runs/trial-17.rst`), is the
same `make signoff` from an empty build folder with the rail end straps,
the read registers at the macro pins, the ECO without sg13g2_buf_1 and the
four-state check on the final netlist with its typical SDF. It took 3 hours
45 minutes and gave **SIGNOFF FAIL** on DRC alone (27 checks passed): one
rail end strap overlapped a grid strap of its own rail, and the two via
stacks under the overlap broke the via width and spacing rules at 48 rail
rows (x = 925.5 um). Every own check passed but the clock check, whose
`clk` register skew read 1.032 ns against 0.97 ns. The figures below are
trial-17's, with trial-15's where trial-17 missed.

The commits after 1909dd9 change three things found in trial-17, none
yet run end to end: the grid keeps a rail end strap clear of its own
rail's straps (run alone on trial-17's scan database: no overlapping via
arrays); the tree stage gives a clock gate that drives a long output net
a sg13g2_buf_8 beside it (lane 0's count gate, moved 223 um by the tree
builder and legalization, set the latest register arrival); and the ECO
gives an early leaf as many delay cells as it needs in one round, where it
gave one a round. Commit d4f0b50 holds them; run trial-18 took it through
global route (no overflow, setup met after repair, one gate driver), and
the ECO change, run by hand as trial-17's third round, met the skew target
(0.915 ns).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS +0.004 ns in func, met in every mode | trial-17 |
| Core clock, typical and fast; hold | 9.708 ns; met | setup met; hold met in every mode and corner, worst +0.026 ns | trial-17 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.823 ns, hold +0.143 ns worst (propagated clocks) | trial-17 |
| Router markers, antenna nets | none | 0, 0 after each ECO round | trial-17 |
| Routing, LVS | clean | clean, supply nets each in one piece | trial-17 |
| DRC | clean | **fails**: 15 TopVia2 spacing and 48/96 Via1 to Via4 width/spacing markers at one rail end strap (trial-17); clean in every deck in trial-15 (density not checked) | trial-17, trial-15 |
| Equivalence to the RTL | proved | 52,829 of 52,843 compare points proved, 14 by random cycles | trial-17 |
| Cells | about 100,000, at most 200,000 | 112,902 synthesized; size check passes | trial-17 |
| Decode rate, two lanes | at least 205 MB/s | 206.00 MB/s | bench `capacity` |
| Combined line rate | at least 60 MB/s | 67.41 MB/s | bench `workload` |
| Virus power, typical | at least 1.2 x workload | 136.63 mW against 88.22 mW, 1.549 | make power, trial-17 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.78 a cycle, the rest added as 3.96 mW a bank | make power, trial-17 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.41 mV VDD, 9.19 mV VSS (0.78%, 0.77%); own taps-only run 9.41 mV VDD, 9.68 mV VSS (0.78%, 0.81%; trial-15: 12.60 and 10.01 mV) | trial-17 |
| Clock pin slew, typical | at most 150 ps | met on every pin, worst clock slew 96.5 ps | trial-17 |
| Macro pin slew and capacitance | Liberty limits | met on every pin | trial-17 |
| A buffer at each switching port | every port | met (269 port buffers) | trial-17 |
| Macro clock advance | 0.45 to 0.75 ns | 0.554 to 0.690 ns, all 14 macros | trial-17 |
| clk register skew, insertion | at most 0.97 ns, 4.0 ns | **1.032 ns (not met)**, mean 3.600 ns; trial-15: 0.879 ns | trial-17 |
| aclk against clk, register means | within 0.1 ns | -0.041 ns | trial-17 |
| Read register within 150 um of the macro pins | every macro | 37.9 to 58.0 um, all 14 macros | trial-17 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings, 52.01% utilization | trial-17 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | trial-17 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | trial-17 |
| Scan chains | 8, lengths within 5% | 8 of 2,048-2,049 flip-flops, shift passes on the final netlist | trial-17 |
| Four-state, no control output unknown after reset | RTL and netlists | pass on RTL, synthesized netlist and final netlist with the typical SDF (0 unknown, ID read back) | trial-17 |
| Flag write latency | at most 8 cycles | at most 5 in the workload run on RTL and both netlists, 8 in the BIST run (probe check) | trial-17 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | trial-17 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | trial-17 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 85.0%; the five survivors change no specified behaviour (`runs/mutants-1.rst`) | mutants-1 |

Closed:

- Full-size RTL of every unit, frozen at a07e151.
- The self-checking testbench: all runs pass on the RTL, the synthesized
  netlist and the routed netlist (gatesim, MBIST included). Coverage and
  mutants pass.
- Reference model with self-tests (`python3 -m unittest discover -s tests/model`).
- Constraints for the `func`, `shift` and `capture` modes, with 0.1 ns of
  `clk` to `aclk` skew reserved in func and capture (case 6 of the second
  review); the sdc, exceptions and constrained checks pass.
- Sign-off of trial-15 (Release 1.0): SIGNOFF PASS in every mode and
  corner. trial-17 passes every sign-off check but DRC.
- The four-state check on the final netlist, with the typical SDF, passes
  in a `make signoff` (trial-17).
- Read registers within 150 um of every macro's pins (trial-17).
- Rail end hot spots: the worst own VDD drop fell from 12.60 to 9.41 mV
  (trial-15 against trial-17), with no cell of the worst 0.1% beyond the
  last feed of its rail (`runs/trial-17.rst`, section 6).
- Scan shift, layout check (63 of 63), macro probes and `make power` pass
  on trial-17.
- Flow: floorplan with the fixed die, pins, grid, scan, timing-driven
  placement with read registers at the macro pins, port buffers, clock
  trees, repair before and after global route, detailed route with antenna
  repair, three ECO rounds on extracted parasitics (macro pin buffers,
  clock pin split, aclk root balance), GDS, and the abstract, netlist,
  Liberty and SPEF at each corner and the SDC of each mode (views of
  trial-17).

Open (listed in `signoff/pending`):

- DRC: the rail end strap overlap of trial-17. The grid change after it
  has been run alone on the grid stage, not through routing and the decks.
- `clk` register skew 1.032 ns against 0.97 ns (own clock check, trial-17).
  The tree stage and ECO changes after it have not been routed end to
  end; the ECO change, run by hand as trial-17's third round on its
  second-round database, gave 0.915 ns on its extraction with setup and
  hold still met (+0.004 and +0.017 ns) (`runs/trial-17.rst`, section 7).
- The worst cells of both drop maps now lie on lane 0's logic between two
  feeds, where clock and delay buffers cluster (9.41 mV VDD, 9.68 mV VSS,
  own run); these clusters were not spread.
- The block is therefore not signed off and `signoff run --release` has
  not been run. The next step is one `make signoff` from an empty build
  folder at the newest commit (about four hours).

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
