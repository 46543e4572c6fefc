# Rosella-INP

Rosella-INP is the impulse-noise erasure detector, convolutional
deinterleaver and Reed-Solomon erasure decoder of an eight-line VDSL2
line-card receiver. A metric monitor flags DMT symbols whose error energy or
low-margin tone count exceeds a multiple of the line's running average, ten
shared 1024x32 banks hold every line's deinterleaver in triangular storage,
bytes from flagged symbols are marked as erasures, and two Reed-Solomon lanes
correct errors and erasures together at one byte a cycle each. The block is
`rosella`, built in IHP SG13G2 at 103 MHz with 14 of the kit's SRAM macros.

![Routed block (release 1.1)](runs/release-1.1-routed.png)

The picture is the GDS of release 1.1 after its third ECO round: banks
along the north and south edges, bank 9 above the laser-fuse keep-out in
the southwest corner, the two flag-history macros in the middle band and
the two lane buffers in the east, under the TopMetal1 and TopMetal2 grid.

## Status

Main's RTL carries four mends made after freeze, from commit 6418800 on,
for faults that failing tests of the bench showed (run mend-1,
`runs/mend-1.rst`): a line enabled again with other settings now runs on
them, a started line hands out only its own codewords, a line keeps at
most eight codewords between hand-out and output, and the lanes decode
205.34 MB/s on the capacity run of the specification, section 4.8 (200.58
MB/s on the frozen RTL). Every bench run, coverage and mutants pass on it.

Run trial-26 (`runs/trial-26.rst`) laid the mended RTL out with main's
default flow, release 1.1's, in one `make signoff SIGNOFF_ARGS=--record
THREADS=12` from an empty build folder at commit 7830257. Die, core and
all 286 pins equal release 1.1's. Sign-off gave **SIGNOFF PASS** (29
checks; setup +0.096 ns, hold +0.047 ns, drop 9.43 mV VDD and 9.26 mV
VSS), and every own check passed but `make power`, which failed on the
configured added power a bank: 3.96 mW, derived from the frozen RTL's
virus run, where the mended RTL's gives 3.94 mW. So that run exited 1
and is no release. The setting is 3.94 mW from commit f3f5006. The
release 1.2 run, the same command at f3f5006 from an empty build folder
(trial-27), has started; until it gives its verdict release 1.1 is the
signed-off release, and the figures below are release 1.1's unless
another run is named.

The clock plan (a designed clock network, a `scan_en` tree built by the
placement stage and decap cells ahead of the fill; specification, section
9.5, reviewed in `doc/design_review.rst`, section 3) is deferred and not
released. Its flow stays on main behind `CLOCK_PLAN=1`; without that
variable every stage builds release 1.1's flow. Runs trial-23 to trial-25
took it to route on the frozen RTL (trial-24 to its end, with no sign-off
verdict), and run mend-1 to the tree stage on the mended RTL; their
figures are in those records and in the runs table, and none of them is a
release. Those records call the clock plan "release 1.2", as it was meant
to be when they ran; release 1.2 is now the layout of the mended RTL.

Release 1.1 is one `make signoff SIGNOFF_ARGS=--record THREADS=12` from an
empty build folder at commit 67d3db2 (`runs/release-1.1.rst`): **SIGNOFF
PASS** with every own check passing in the same run, and `signoff run
--release` on that build folder at commit c88f3f3 (the recorded figures
only) gave **SIGNOFF PASS** under the release bars. Every figure below
is release 1.1's unless another run is named.

Release 1.0 (run trial-19, commit 9c6a061, signed off at 92090bf;
`runs/release-1.0.rst`) did not repeat: `make signoff THREADS=12` from a
clean checkout of the same flow gave **SIGNOFF FAIL** on electrical alone,
with lane 0's lane buffer read pin `B_DOUT[7]` at 64.93 fF against 64 fF
at the slow corner in all three modes, while every own check passed. The
net ran 278 um from the pin to the BIST collar, and the flow buffered a
macro pin only where an estimate showed it over a limit, so a small
routing difference in ECO round 2 decided the verdict.

Release 1.1's flow buffers every macro read pin by structure, sorts the
ECO's macro pin misses by name, checks the last ECO round's own
extraction against the slew, capacitance and fanout limits and stops
there on a miss, keeps strong clock cells apart along the rails they
share (clock gates exempt, each moved cell taking the free place of least
added wire), and repairs each ECO round to 0.2 ns of setup and 0.05 ns of
hold. Two `make signoff` runs from empty build folders (trial-21 and
trial-22) gave the same databases byte for byte through route, all three
ECO rounds and final, and release 1.1's tree and routed databases equal
those of a run at two and eight threads, and its three ECO rounds run
again at four threads gave the same databases.

Against release 1.0, worst setup rose from +0.123 to +0.199 ns and worst
hold from +0.033 to +0.035 ns, and sign-off's worst drop fell from 9.31 to
9.21 mV (VDD) and stayed at 9.10 mV (VSS). Setup in the scan capture mode
is lower at the slow and typical corners (+13.426 and +17.250 ns against
+13.508 and +17.308 ns), on a `scan_en` path whose capture clock now
arrives earlier; it is listed under Open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS +0.199 ns in func (release 1.0: +0.123), met in every mode | release 1.1 |
| Core clock, typical and fast; hold | 9.708 ns; met | setup met; hold met in every mode and corner, worst +0.035 ns (release 1.0: +0.033) | release 1.1 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.961 ns, hold +0.210 ns worst (propagated clocks) | trial-19 |
| Router markers, antenna nets | none | 0, 0 after each ECO round | release 1.1 |
| Routing, LVS | clean | clean, supply nets each in one piece | release 1.1 |
| DRC | clean | clean in every deck (density not checked; the SRAMs are the kit's black boxes) | release 1.1 |
| Equivalence to the RTL | proved | 52,826 of 52,843 compare points proved, 17 by random cycles | release 1.1 |
| Cells | about 100,000, at most 200,000 | 112,902 synthesized; size check passes (mended RTL: 115,632 synthesized, not laid out) | release 1.1; mend-1 |
| Decode rate, two lanes | at least 205 MB/s | 205.34 MB/s on the mended RTL, lowest of four mixes in random line order (minimum regions); 200.58 MB/s on the frozen RTL | bench `capacity`, mend-1 |
| Combined line rate | at least 60 MB/s | 67.41 MB/s | bench `workload` |
| Virus power, typical | at least 1.2 x workload | 134.71 mW against 86.96 mW, 1.549 | make power, release 1.1 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.78 a cycle, the rest added as 3.96 mW a bank | make power, release 1.1 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.21 mV VDD, 9.10 mV VSS (0.77%, 0.76%); own taps-only run 8.23 mV VDD, 8.60 mV VSS (0.69%, 0.72%) | release 1.1 |
| Clock pin slew, typical | at most 150 ps | met on every pin, worst clock slew 105.2 ps | release 1.1 |
| Strong clock cells on a shared rail | apart by 51 um (sg13g2_buf_16), 21 um (sg13g2_buf_8); gates exempt | 0 close pairs of 3,856 cells (release 1.0: 1,963) | release 1.1 |
| Macro pin slew and capacitance | Liberty limits | met on every pin; every read pin drives one buffer, at most 62.6 um away; the last ECO round's own extraction checked in every mode at both corners | release 1.1 |
| A buffer at each switching port | every port | met (269 port buffers) | release 1.1 |
| Macro clock advance | 0.45 to 0.75 ns | 0.516 to 0.676 ns, all 14 macros | release 1.1 |
| clk register skew, insertion | at most 0.97 ns, 4.0 ns | 0.854 ns, mean 3.492 ns (max 3.938) | release 1.1 |
| aclk against clk, register means | within 0.1 ns | -0.004 ns | release 1.1 |
| Read register within 150 um of the macro pins | every macro | 34.6 to 50.2 um, all 14 macros | release 1.1 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings, 52.01% utilization | release 1.1 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | release 1.1 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | release 1.1 |
| Scan chains | 8, lengths within 5% | 8 of 2,048-2,049 flip-flops, shift passes on the final netlist | release 1.1 |
| Four-state, no control output unknown after reset | RTL and netlists | pass on RTL, synthesized netlist and final netlist with the typical SDF (0 unknown, ID read back) | release 1.1 |
| Flag write latency | at most 8 cycles | at most 5 in the workload run on RTL and both netlists, 8 in the BIST run (probe check) | release 1.1 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | release 1.1 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | release 1.1 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 85.0% (the survivors are listed below) | release 1.1 |

Closed:

- Full-size RTL of every unit, frozen at a07e151.
- The self-checking testbench: all runs pass on the RTL, the synthesized
  netlist and the routed netlist (gatesim, MBIST included). Coverage and
  mutants pass.
- Reference model with self-tests (`python3 -m unittest discover -s tests/model`).
- Constraints for the `func`, `shift` and `capture` modes, with 0.1 ns of
  `clk` to `aclk` skew reserved in func and capture (case 6 of the second
  review); the sdc, exceptions and constrained checks pass.
- Release 1.1: one `make signoff` from an empty build folder, SIGNOFF PASS
  in every mode and corner with every own check passing in the same run,
  then SIGNOFF PASS under the release bars (`runs/release-1.1.rst`).
  Release 1.0 (trial-19) stays recorded with its rebuild result.
- Read pins: every macro read pin drives one buffer placed with its read
  register (480 pins), so no read net reaches the BIST collars across the
  block; the specification gives where each read bus is first registered
  (section 7.3), and the layout check holds every pin to it.
- The last ECO round is extracted and checked against the slew,
  capacitance and fanout limits in every mode at both corners, and the
  build stops there with the pin named; it fails on trial-19's second
  round and passes on trial-21's and release 1.1's last.
- The flow repeats: two runs of round 1 from one routed database gave
  the same database once the macro pin misses were sorted by name
  (`runs/det-1.rst`); trial-22, a second `make signoff` from an empty build
  folder, gave trial-21's databases byte for byte after route, after each
  of the three ECO rounds and at the end (`runs/trial-22.rst`); and release
  1.1's tree and routed databases equal those of the same stages run at
  two and eight threads, and its three ECO rounds run again at four
  threads equal its own at twelve (`runs/release-1.1.rst`).
- Strong clock cells keep a distance along any rail they share (51 um for
  sg13g2_buf_16, 21 um for sg13g2_buf_8, none for a pair with a clock
  gate, derived in section 10.4 of the specification from the rail and
  the cells' virus currents), at the tree stage and after every ECO
  round, each moved cell taking the free place that adds least wire; the
  layout check fails on a close pair (1,963 on trial-19's final database,
  none on release 1.1's). Against release 1.0, sign-off's worst drop fell
  from 9.31 to 9.21 mV (VDD) and stayed at 9.10 mV (VSS), since its
  Metal1 is the kit's; the own analysis's fell from 9.37 to 8.23 mV (VDD)
  and from 9.50 to 8.60 mV (VSS) (`runs/release-1.1.rst`, section 4).
- The setup loss of the first spread (trial-21: +0.062 ns) is traced to
  clock gates and their sg13g2_buf_16 roots moved apart (`runs/setup-1.rst`)
  and won back: gates exempt, least added wire, and ECO margins of 0.2 and
  0.05 ns give +0.199 ns of setup and +0.035 ns of hold in release 1.1.
- The cause of trial-19's 724 route-stage hold cells: the global router
  detoured one clock trunk net over Metal2, which made 1,286 registers
  0.19 ns late (`runs/hold-1.rst`). Release 1.1's route stage added 280.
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

Open (`tb/pending` is empty):

- Release 1.2, the mended RTL's layout, is not yet made: run trial-26
  passed sign-off but failed `make power` on a configuration figure now
  corrected (above). The mended RTL fills the fixed die to 52.57% at the
  floorplan (frozen RTL: 52.01%); the layout check holds the die to 52%
  on the frozen netlist and the netlist at the floorplan under the
  placement density. trial-26's final netlist holds 3,013 hold cells
  (release 1.1: 2,390), 1,567 of them on scan paths.
- The capacity figure, 205.34 MB/s, is 0.17% over the goal, on minimum
  regions; with regions that hold the extended reach the same traffic
  read 205.68 MB/s at the lowest mix (run mend-1, a case outside the bench). Lines of
  different N decode slower under the capacity run's load (129 to
  158 MB/s with N = 255 beside N = 52 on the frozen RTL, 7 to 25% of the
  lanes' cycles lost on the mended RTL, run mend-1, cases outside the bench),
  because short codewords wait in a lane behind a long one; the
  specification promises no bubble only for equal N (section 5.4).
- The mend that marks the head word of the input queue stale in its
  line's start cycle has no test: no run of the bench reaches that cycle
  (0 of 176 starts), and making one needs a credit hold that ends exactly
  then. The tests of the restart and of tiny codewords depend on the cycle
  in which a start meets the hand-out scan and on the draw of the stalls;
  both fail on the frozen RTL with the committed seeds. Whether a line is
  given the extended reach shows at the ports only in the decode rate.
- The bench takes 34.2 s as sign-off builds it, against sign-off's advice
  of 40 s for all runs together. `.ci/run` with an empty HOME passed at
  commit 185f212 in 38.5 minutes (mutants 504 s, global placement about
  15 minutes at eight threads), against CI's aim of 20 minutes. Four mutants of the mended RTL's draw
  survive, with the reasons in `runs/mend-1.rst`, section 4.
- The clock plan (`CLOCK_PLAN=1`) is deferred. On the frozen RTL,
  trial-24 met its insertion and skew targets and every item of the clock
  check on its final database (insertion 2.398 ns, skew 0.400 ns), but its
  1,261 final hold cells miss the target of 1,200 and `make power` read
  its clock group at 27.942 mW at the workload against a target of
  27.9 mW, a group that appears to include the decap cells' 0.133 mW of
  leakage (`runs/trial-24.rst`, sections 6 and 7). Sign-off, DRC, LVS and
  the drop with the decap cells, and the routed capture setup with its
  `scan_en` tree, were never judged. On the mended RTL its tree stage
  needs 1,342 delay cells on early leaves against 372 on the frozen RTL
  (run mend-1), for a cause not traced.
- Setup in the scan capture mode (release 1.1) is below release 1.0's at
  the slow and typical corners: +13.426 ns against +13.508 ns and +17.250 ns against
  +17.308 ns, so "no loss of setup or hold" holds in func and shift at
  every corner and for hold everywhere, but not in capture. The worst
  capture path in both runs is the `scan_en` input through the
  placement repair's sg13g2_buf_1 fanout tree (up to 1.5 ns of
  transition) to the `SCE` pin of lane 1's solver update gate; in
  release 1.1 the gate's clock arrives 0.074 ns earlier and the setup
  time is 0.030 ns longer (`runs/release-1.1.rst`, section 5). The spread
  did not lengthen it, and no stage repairs it, since the ECO times func,
  where `scan_en` is held. A fourth ECO round on a copy that sized the
  183 buffers on the paths from `scan_en` to the clock gates to
  sg13g2_buf_4 read +15.823 ns in capture and +0.185 / +0.035 ns in func
  on its own extraction (attempt 2, `runs/release-1.1.rst`, section 5);
  it is not in the flow or the release, so no `tb/pending` row was
  added. The placement stage of the clock plan now builds a `scan_en`
  tree with every pin within 0.5 ns, which read +16.276 ns of capture
  setup at the slow corner after the tree stage (run scan-en-1); it
  comes with the clock plan.
- The register skew is 0.854 ns against 0.631 ns in release 1.0 (limit
  0.97 ns), and the latest register 3.938 ns against 3.855 ns.
- The clock layer change (clock nets above the leaves on Metal4 and
  Metal5) is in the clock plan's flow; trial-23's route stage added 150
  hold cells with it. It is not in release 1.1's flow.
- Five mutants that survived release 1.0's sign-off draw change no
  behaviour that the specification defines at the ports, so no test can
  catch them; they stay as survivors with their reasons in
  `runs/mutants-1.rst`. Release 1.1's draw caught 93.3% of all and 85.0%
  in control; its survivors were not read one by one.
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

The scripts in the folders of `runs/` are those of runs whose records
name them: trials and ECO rounds on copies of a build folder that the
flow does not take up. Neither `make` nor CI runs them. Each runs from
the checkout of the commit given, on a build folder made by that commit's
`make signoff` (or the run named):

| Folder | Reads | Commit |
|---|---|---|
| `runs/trial-17/` | trial-17's build; a third ECO round with extra leaf delay | 1909dd9 |
| `runs/ir-1/` | trial-13's build (grid rebuilt with the grid script of 52fc9c1); trial-16 | 52fc9c1, d95ed26 |
| `runs/det-1/` | trial-19's routed database, ECO round 1 twice; then trial-21's | 9c6a061, 59e8c32 |
| `runs/hold-1/` | trial-19's route stage | 9c6a061 |
| `runs/spread-1/` | trial-19's databases | 9c6a061 |
| `runs/trial-21/` | trial-21's last ECO round, a fourth round with a higher margin | 9e87a1d |
| `runs/setup-1/` | trial-21's and trial-22's builds; tree and ECO attempts (`spread_wire.patch` applies to that commit's flow) | 1971206 |
| `runs/release-1.1/` | release 1.1's build; fourth ECO rounds sizing the `scan_en` buffers | c88f3f3 (flow of 67d3db2) |
| `runs/clock-1/` | a final build's clock tree levels, cells and trunk delay | ffe315b or later |
| `runs/trial-26/` | trial-26's build: pins against release 1.1's, routed lengths, layer values fitted to the extraction | 7830257 |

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
runs the project's own checks (scan shift, four-state, layout, clock,
hold cells by stage and cause, macro probes and `make power`) and then
sign-off in full, alone at `SIGNOFF_JOBS` jobs (8) with the machine's
memory logged each minute. Run trial-26 of the default flow took 6 hours
40 minutes to its verdict, with side runs beside its ECO rounds and
sign-off; the clock plan's run takes about seven hours. `CLOCK_PLAN=1` on any of them builds the deferred clock
plan in place of release 1.1's tree. `build/` is best made a link to a folder outside
the checkout; every stage reruns only when the content of its inputs
changes.
