# Rosella-INP

Rosella-INP is the impulse-noise erasure detector, convolutional
deinterleaver and Reed-Solomon erasure decoder of an eight-line VDSL2
line-card receiver. A metric monitor flags DMT symbols whose error energy or
low-margin tone count exceeds a multiple of the line's running average, ten
shared 1024x32 banks hold every line's deinterleaver in triangular storage,
bytes from flagged symbols are marked as erasures, and two Reed-Solomon lanes
correct errors and erasures together at one byte a cycle each. The block is
`rosella`, built in IHP SG13G2 at 103 MHz with 14 of the kit's SRAM macros.

![Routed block (run trial-11)](runs/trial-11-routed.png)

The picture is the GDS of run trial-11 after its ECO: banks along the north
and south edges, bank 9 above the laser-fuse keep-out in the southwest
corner, the two flag-history macros in the middle band and the two lane
buffers in the east, under the TopMetal1 and TopMetal2 grid.

## Status

The design is **not signed off**. The RTL is frozen (specification, section
1.4). The flow runs from synthesis through repair after global route,
detailed route and an ECO on extracted parasitics to a GDS with no router
marker, and sign-off has run in full on it in every mode and corner (run
signoff-3, `runs/signoff-3.rst`). Routing, DRC, LVS, equivalence to the RTL,
hold in every mode and corner, setup at the typical and fast corners and
static IR drop now pass. Figures come from run trial-11, whose stage inputs
are those of commit 39288d7, and the runs named (runs/runs.rst). The recorded sign-off CSV,
`runs/signoff.csv`, is still that of run signoff-2 on trial-6r.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS -3.345 ns (896 endpoints) in func | signoff-3 |
| Core clock, routed, typical and fast | 9.708 ns | setup met, hold met in every mode | signoff-3 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.71 ns, hold +0.11 ns worst | trial-11 |
| Router markers, antenna nets | none | 0, 0 after the ECO | trial-11 |
| Routing, LVS | clean | clean, supply nets each in one piece | signoff-3 |
| DRC | clean | clean in every deck (density not checked) | signoff-3 |
| Equivalence to the RTL | proved | 16,808 of 16,822 next states proved, 14 by random cycles | signoff-3 |
| Cells | about 100,000, at most 200,000 | size check passes | signoff-3 |
| Decode rate, two lanes | at least 205 MB/s | 206.00 MB/s | bench `capacity` |
| Combined line rate | at least 60 MB/s | 67.41 MB/s | bench `workload` |
| Virus power, typical | at least 1.2 x workload | 137.43 mW against 88.33 mW, 1.556 | make power, trial-11 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.78 a cycle, the rest added as 3.96 mW a bank | make power, trial-11 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.44 mV VDD, 9.27 mV VSS (0.79%, 0.77%); own taps-only run 14.2 mV VDD (1.18%), 9.0 mV VSS | signoff-3, make power |
| Clock pin slew, typical | at most 150 ps | 167.01 ps, 6 of 16,481 pins over | signoff-3 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings, 52.01% utilization | trial-11 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | trial-11 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | trial-11 |
| Scan chains | 8, lengths within 5% | 8 of 2,048-2,049 flip-flops, shift passes on the final netlist | trial-11 |
| Flag write latency | at most 8 cycles | at most 5 on RTL and both netlists (probe check) | trial-11 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | trial-11 |
| Coverage | 90% of lines and branches | passes | signoff-3 |
| Mutants | 85% of 30, 70% of 20 in control | passes | signoff-3 |

Closed:

- Full-size RTL of every unit, frozen at a07e151.
- The self-checking testbench: all twelve runs pass on the RTL, the
  synthesized netlist and the routed netlist (gatesim, MBIST included).
  Coverage and mutants pass.
- Reference model with self-tests (`python3 -m unittest discover -s tests/model`).
- Constraints for the `func`, `shift` and `capture` modes, with 0.1 ns of
  `clk` to `aclk` skew reserved in func and capture (case 6 of the second
  review); the sdc, exceptions and constrained checks pass.
- Equivalence to the RTL (`rtl`): synthesis keeps register arrays word by
  word, so every register has its partner (runs/trial-11.rst).
- Supply grid: the Metal5 short and the stacked tap vias are gone; routing,
  DRC, LVS, grid and IR pass (signoff-3).
- Flow: floorplan with the fixed die, pins, grid, scan, placement, clock
  trees, repair after global route, detailed route with antenna repair,
  ECO on extracted parasitics, GDS, and the abstract, netlist, Liberty and
  SPEF at each corner and the SDC of each mode (views of trial-11).
- Own checks in `make signoff`: scan shift (passes on the final netlist),
  four-state reset (passes on the RTL, the synthesized and the final netlist), layout
  (63 of 63 on the final database), macro probes (flag latency and BIST
  failure, passing on the RTL, synth.v and final.v), `make power` (passes:
  ratio, per-rail drop maps in build/rosella/power, pictures in runs/).

Open (each is listed in `signoff/pending`):

- Setup at the slow corner in func: -3.345 ns on 896 endpoints, worst on
  the storage bank-address registers. The ECO removed chained rebuffer cells
  and sized cells on nets whose parasitics it could only estimate, and its
  own figure (-0.257 ns) missed sign-off's by 3 ns. Commit 2b62836 drops
  the chain removal from the ECO, scales the extraction per corner as the
  views do (which reproduces sign-off's -3.34 ns) and adds a second ECO
  round; run by hand on trial-11's ECO database, that round took sign-off's
  setup to -1.139 ns on 232 endpoints, slew misses to 13 and capacitance
  misses to 50 (runs/eco-round2.rst). The make flow at HEAD therefore differs
  from trial-11 from the extraction on, and has not been run end to end.
- Route stage: setup repair at global route still strings rebuffer chains
  (55 cells on a monitor path in trial-11), which the incremental reroute
  then exposes.
- Electrical: 144 slew and 81 capacitance misses at the slow corner, the
  worst on buffers that the ECO added.
- Clock pin slew: 6 pins at up to 167 ps at the typical corner, in lane 0's
  syndrome array.
- Clock check: with extracted parasitics six macros are advanced outside
  0.45 to 0.75 ns (0.19 to 1.08 ns), and the clk register skew is 0.985 ns
  against 0.97 ns.
- Sign-off's record check fails until `runs/signoff.csv` is recorded
  again (it holds signoff-2's figures).
- IR hot spots: the drop maps show no hot spot near the limit, and no
  added straps or spread clock buffers were tried.
- `runs/signoff.csv` has not been recorded from a run of the current
  database, and release 1.0 has not been made.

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
