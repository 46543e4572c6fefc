# Rosella-INP

Rosella-INP is the impulse-noise erasure detector, convolutional
deinterleaver and Reed-Solomon erasure decoder of an eight-line VDSL2
line-card receiver. A metric monitor flags DMT symbols whose error energy or
low-margin tone count exceeds a multiple of the line's running average, ten
shared 1024x32 banks hold every line's deinterleaver in triangular storage,
bytes from flagged symbols are marked as erasures, and two Reed-Solomon lanes
correct errors and erasures together at one byte a cycle each. The block is
`rosella`, built in IHP SG13G2 at 103 MHz with 14 of the kit's SRAM macros.

![Routed block (release 1.2)](runs/release-1.2-routed.png)

The picture is the GDS of release 1.2 after its third ECO round: banks
along the north and south edges, bank 9 above the laser-fuse keep-out in
the southwest corner, the two flag-history macros in the middle band and
the two lane buffers in the east, under the TopMetal1 and TopMetal2 grid.

## Status

Main carries RTL changed after release 1.2 and not yet released (runs
mend-2, mend-3 and mend-4, `runs/mend-2.rst`, `runs/mend-3.rst`,
`runs/mend-4.rst`): the capacity run of the specification, section 4.8,
failed on lines whose neighbouring columns started a multiple of ten words
apart (144.58 MB/s), on lines of different N (156.46 MB/s), on lines with R
under 16 whose short codewords follow long ones (177.69 MB/s), and on four
lines of 2R + 20 bytes beside four at N = 255 (197.02 MB/s), and on main
every window of it reads 205.89 MB/s or more. A word's bank is now a
tabled skew of its row, each lane buffer is a ring that holds the data and
the finished syndrome sets of its codewords, the search runs at two
positions a cycle and the output at two bytes a cycle, the hand-out serves
the line nearest its credit limit first, and a line may write G = max(N,
128) bytes beyond its oldest unread codeword, so that lines of short
codewords keep a stock of complete ones (the minimum region of short lines
grows with it). This RTL is not signed off (runs trial-33 and
trial-34, below); release 1.3 is its release. Main also puts the two lane
buffers in the east corners beyond the bank strips, with their pins facing
the lanes' logic, builds the tree of the clock gates with clusters of
at most 300 um, buffers the tree's wires every 300 um (run clock-2), and
repairs setup in the last ECO round by sizing alone (runs setup-2 and
setup-3). Run trial-31 (`runs/trial-31.rst`, commit 5dd1832, the RTL
before the last setup-path change) lays that floorplan out through route
with every lane cell on the pin side of its buffer, a global route without
overflow, setup met (0.000 ns) and hold +0.050 ns, and 0 router markers;
its first ECO round repaired to +0.121 ns with 285 early leaves delayed
(trial-29: 3,120).

Run trial-33 (`runs/trial-33.rst`) is `make signoff
SIGNOFF_ARGS=--record THREADS=14` from an empty build folder at commit
c41f3a8, main's RTL and flow: the three ECO rounds converge (the last
repairs to +0.215 ns with 7 changed cells), the ECO check passes in every
mode at both corners, and every own check passes but the clock check,
whose `clk` register insertion has a mean of 4.186 ns against at most
4.0 ns (skew 0.897 ns, within 0.97). Sign-off gives **SIGNOFF FAIL** on
`slack` alone (28 checks pass, DRC and LVS among them): one endpoint,
`u_storage.probe_last_symbol[9]`, misses setup in func at the slow corner
by 0.0067 ns, on a path with seven `sg13g2_buf_1` rebuffer cells in
series from the route stage; hold is met (+0.032 ns). So main's `make
signoff` does not pass, and release 1.3 is not made. `runs/signoff.csv`
holds trial-33's figures, written by its `--record`.

Run trial-34 (`runs/trial-34.rst`) is the same `make signoff` at commit
0963165, whose flow buffers the tree's wires every 300 um and repairs
setup in every ECO round by sizing alone. Every own check passes, the
clock check among them (`clk` insertion mean 3.630 ns, skew 0.870 ns),
and the ECO check passes; the own extraction of the last ECO round reads
-0.0088 ns of setup on the same endpoint, whose path is mostly of cells
that the library has in one size only. The run was stopped before
sign-off, so it has no sign-off verdict.

Release 1.2 is the signed-off release: the RTL changed after freeze laid
out with release 1.1's flow, in one `make signoff SIGNOFF_ARGS=--record
THREADS=12` from an empty build folder at commit f3f5006
(`runs/release-1.2.rst`): **SIGNOFF PASS** with every own check passing in
the same run, and `signoff run --release` on that build folder at commit
c446e8a (the recorded figures only) gave **SIGNOFF PASS** under the
release bars. Every figure below is release 1.2's unless another run is
named.

Its RTL carries four mends made after freeze, from commit 6418800 on, for
faults that failing tests of the bench showed (run mend-1,
`runs/mend-1.rst`): a line enabled again with other settings now runs on
them, a started line hands out only its own codewords, a line keeps at
most eight codewords between hand-out and output, and the lanes decode
205.34 MB/s on the capacity run of the specification, section 4.8 (200.58
MB/s on the frozen RTL). Die, core and all 286 pins equal release 1.1's.
Against release 1.1, setup fell from +0.199 to +0.096 ns and hold rose
from +0.035 to +0.047 ns; the final netlist holds 3,013 hold cells
against 2,390. Run trial-26, the same flow at commit 7830257, gave the
same sign-off verdict but failed `make power` on the configured added
power a bank (3.96 mW, from the frozen RTL's virus run, against 3.94 mW
from the mended one), which commit f3f5006 corrected
(`runs/trial-26.rst`); release 1.2's databases equal trial-26's
byte for byte from synthesis to the final database.

The clock plan (a designed clock network, a `scan_en` tree built by the
placement stage and decap cells ahead of the fill; specification, section
9.5, reviewed in `doc/design_review.rst`, section 3) is deferred and not
released. Its flow stays on main behind `CLOCK_PLAN=1`; without that
variable every stage builds release 1.1's flow. Runs trial-23 to trial-25
took it to route on the frozen RTL (trial-24 to its end, with no sign-off
verdict), and run mend-1 to the tree stage on the mended RTL; their
figures are in those records and in the runs table, and none of them is a
release. Those records call the clock plan "release 1.2", as it was meant
to be when they ran; release 1.2 is the layout of the mended RTL.

Release 1.1 is one `make signoff SIGNOFF_ARGS=--record THREADS=12` from an
empty build folder at commit 67d3db2 (`runs/release-1.1.rst`): **SIGNOFF
PASS** with every own check passing in the same run, and `signoff run
--release` on that build folder at commit c88f3f3 gave **SIGNOFF PASS**
under the release bars. It carries the frozen RTL.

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

In release 1.1, against release 1.0, worst setup rose from +0.123 to
+0.199 ns and worst hold from +0.033 to +0.035 ns, and sign-off's worst
drop fell from 9.31 to 9.21 mV (VDD) and stayed at 9.10 mV (VSS); setup
in the scan capture mode was lower at the slow and typical corners
(+13.426 and +17.250 ns against +13.508 and +17.308 ns). Release 1.2 reads
+13.578 and +17.355 ns in capture, above both, and +0.096 ns in func,
below both (`runs/release-1.2.rst`, section 4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, routed, slow corner | 9.708 ns | setup WNS +0.096 ns in func (release 1.1: +0.199), met in every mode | release 1.2 |
| Core clock, typical and fast; hold | 9.708 ns; met | setup met; hold met in every mode and corner, worst +0.047 ns (release 1.1: +0.035) | release 1.2 |
| clk to aclk paths with the 0.1 ns reserve | met | setup +2.961 ns, hold +0.210 ns worst (propagated clocks) | trial-19 |
| Router markers, antenna nets | none | 0, 0 after each ECO round | release 1.2 |
| Routing, LVS | clean | clean, supply nets each in one piece | release 1.2 |
| DRC | clean | clean in every deck (density not checked; the SRAMs are the kit's black boxes) | release 1.2 |
| Equivalence to the RTL | proved | 53,583 of 53,611 compare points proved, 28 by random cycles | release 1.2 |
| Cells | about 100,000, at most 200,000 | 115,618 synthesized; size check passes (frozen RTL: 112,902); main's RTL 130,405 | release 1.2; trial-32 |
| Decode rate, two lanes | at least 205 MB/s | 205.89 MB/s on main, lowest of thirteen phases in random line order (minimum regions), among them neighbouring columns in one bank, lines of different N, short codewords at R under 16 behind long ones and four lines of 2R + 20 bytes beside N = 255; release 1.2's RTL: 205.34 MB/s on the four phases it had, 144.58 MB/s on the next five; commit 4503746: 177.69 MB/s on the next three; commit c9f9e71: 197.02 MB/s on the last | bench `capacity`, mend-4 |
| Combined line rate | at least 60 MB/s | 68.21 MB/s on main (release 1.2: 67.41) | bench `workload`, mend-4 |
| Virus power, typical | at least 1.2 x workload | 139.72 mW against 90.14 mW, 1.550 | make power, release 1.2 |
| Bank accesses in the virus run | 10 a cycle (planned shortfall) | 3.819 a cycle, the rest added as 3.94 mW a bank; main's RTL 4.038 a cycle, set at 3.80 mW a bank | make power, release 1.2; bench `virus`, mend-4 |
| Static IR drop at virus power | 1.6% each rail | sign-off 9.43 mV VDD, 9.25 mV VSS (0.79%, 0.77%); own taps-only run 8.88 mV VDD, 8.28 mV VSS (0.74%, 0.69%) | release 1.2 |
| Clock pin slew, typical | at most 150 ps | met on every pin, worst clock slew 105.8 ps | release 1.2 |
| Strong clock cells on a shared rail | apart by 51 um (sg13g2_buf_16), 21 um (sg13g2_buf_8); gates exempt | 0 close pairs of 3,934 cells (release 1.0: 1,963) | release 1.2 |
| Macro pin slew and capacitance | Liberty limits | met on every pin; every read pin drives one buffer, at most 66.5 um away; the last ECO round's own extraction checked in every mode at both corners | release 1.2 |
| A buffer at each switching port | every port | met (268 port buffers) | release 1.2 |
| Macro clock advance | 0.45 to 0.75 ns | 0.543 to 0.675 ns, all 14 macros | release 1.2 |
| clk register skew, insertion | at most 0.97 ns; mean at most 4.0 ns | 0.773 ns, mean 3.655 ns (max 4.189) | release 1.2 |
| aclk against clk, register means | within 0.1 ns | -0.029 ns | release 1.2 |
| Read register within 150 um of the macro pins | every macro | 34.6 to 42.5 um, all 14 macros | release 1.2 |
| Outline at RTL freeze | 3385.44 x 2116.80 um | fixed in the settings; 52.01% utilization on the frozen netlist, 52.57% on the mended one | release 1.2 |
| Keep-out, southwest | 18% x 22% | 18.0% x 22.1%, no cells or supply metal | release 1.2 |
| Taps per rail | 3 north, 3 south | 3 and 3, each on its own strap with one TopVia2 array | release 1.2 |
| Scan chains | 8, lengths within 5% | 8 of 2,080-2,081 flip-flops, shift passes on the final netlist | release 1.2 |
| Four-state, no control output unknown after reset | RTL and netlists | pass on RTL, synthesized netlist and final netlist with the typical SDF (0 unknown, ID read back) | release 1.2 |
| Flag write latency | at most 8 cycles | at most 5 in the workload run on RTL and both netlists, 8 in the BIST run (probe check) | release 1.2 |
| BIST failure report | failing macro named | bank 6 named alone with a stuck bit, RTL and both netlists | release 1.2 |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches | release 1.2 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (the survivors are listed below) | release 1.2 |

Closed:

- Full-size RTL of every unit, frozen at a07e151, and changed after freeze
  for four faults that failing tests showed (run mend-1), each mend with
  its test.
- Release 1.2: the mended RTL laid out in one `make signoff` from an empty
  build folder, SIGNOFF PASS in every mode and corner with every own check
  passing in the same run, then SIGNOFF PASS under the release bars
  (`runs/release-1.2.rst`).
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

- Setup margin: release 1.2 ends at +0.096 ns in func at the slow
  corner (release 1.1: +0.199 ns). Its second and third ECO rounds ended
  their repair below 0 ns (-0.096 and -0.233 ns before their reroutes),
  and the last reroute moved setup by +0.33 ns; the verdict repeats
  because the flow repeats byte for byte at twelve threads, not because
  of margin. The worst path, from `u_storage.oldest_sequence[1]` to
  `u_storage.work[14]`, starts with a 0.66 ns hold cell that the hold
  repair put on a branch of the register's output
  (`runs/release-1.2.rst`, section 4).
- Hold cells: the final netlist holds 3,013 (release 1.1: 2,390), 1,567
  on scan paths; the clock plan that would cut them is deferred.
- The mended RTL fills the fixed die to 52.57% at the floorplan (frozen
  RTL: 52.01%); the layout check holds the die to 52% on the frozen
  netlist and the netlist at the floorplan under the placement density.
- Release 1.3 is not made, so release 1.2 (commit f3f5006) is the last
  finished layout and carries the capacity faults that runs mend-2, mend-3
  and mend-4 mended (specification, section 4.8: 144.58 MB/s with
  neighbouring columns in one bank, 156.46 MB/s with lines of different N,
  and on later commits 177.69 and 197.02 MB/s with short codewords behind
  or beside long ones). Main's `make signoff` does not pass:
  - Setup: one endpoint, `u_storage.probe_line[1]` to
    `u_storage.probe_last_symbol[9]` (func, slow corner), misses. Trial-33
    (commit c41f3a8) missed it at sign-off by 0.0067 ns, after its last
    ECO round had repaired it to +0.215 ns with six pin swaps that it read
    on wire-load models (run setup-2). Trial-34 (commit 0963165), which
    repaired setup by sizing alone in every ECO round, reads -0.0088 ns
    there on its own last extraction, sign-off not run. Main's flow now
    keeps every move but buffering in rounds 1 and 2 and sizes alone in
    the last: the last round so, after trial-33's rounds, read +0.103 ns
    (run setup-2), and round 1 so, on trial-34's route, left -0.00 ns for
    round 2 against -0.075 ns (run setup-3, rounds 2 and 3 not finished).
    No full run has judged main's flow. No step of the flow judges setup
    on the last round's extraction; sign-off does.
  `runs/signoff.csv` holds trial-33's figures (not a signed-off
  layout), so that the record check compares main with main's design.
- The capacity run's figure, 205.89 MB/s, is a window of 12,000 bytes a
  line that counts whole codewords, so it reads about 1 MB/s either side of
  the lanes' rate; outside the bench, 32 random layouts with R drawn for
  each line read 205.63 to 206.73 MB/s and 24 layouts of four short lines
  beside four at N = 255 read 205.35 to 206.72 MB/s (specification,
  section 4.8; run mend-4). The bench runs two lanes only: the one-lane
  build is not in it.
- The mend that marks the head word of the input queue stale in its
  line's start cycle has no test: no run of the bench reaches that cycle
  (0 of 176 starts), and making one needs a credit hold that ends exactly
  then. The tests of the restart and of tiny codewords depend on the cycle
  in which a start meets the hand-out scan and on the draw of the stalls;
  both fail on the frozen RTL with the committed seeds. Whether a line is
  given the extended reach shows at the ports only in the decode rate.
- The bench's runs take 53 to 59 s as sign-off builds them (mend-4), against
  sign-off's advice of 40 s for all runs together; the capacity run's
  thirteen phases take about half. Sign-off's lock, design, bench, coverage
  (99.5% of lines, 98.0% of branches) and mutant checks (93.3%, 90.0% in
  control, 1,029 s) pass at commit d5acc97. `.ci/run` with an empty HOME
  last passed at commit 32b997e in 24 minutes, against CI's aim of 20
  minutes. Four mutants of the draw survive, the four of run mend-1, with
  the reasons in `runs/mend-1.rst`, section 4.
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
- The `scan_en` fanout built by the placement repair (sg13g2_buf_1 trees,
  up to 1.5 ns of transition) sets the worst capture path; release 1.1's
  capture setup fell below release 1.0's on it (`runs/release-1.1.rst`,
  section 5), release 1.2's is above both. No stage times capture, since
  the ECO times func, where `scan_en` is held; the repair after global
  route and each ECO round free it for one `repair_design`, so that its
  tree meets the Liberty limits that capture judges (run trial-33: 18
  buffers at the route stage, no miss at the ECO check). The placement stage of the
  clock plan builds a `scan_en` tree with every pin within 0.5 ns (run
  scan-en-1); it comes with the clock plan.
- The `clk` register skew is 0.773 ns (release 1.1: 0.854, release 1.0:
  0.631; limit 0.97 ns), and the latest register 4.189 ns against 3.938
  and 3.855 ns; the mean, 3.655 ns, is under its 4.0 ns limit.
- The clock layer change (clock nets above the leaves on Metal4 and
  Metal5) is in the clock plan's flow; trial-23's route stage added 150
  hold cells with it. It is not in release 1.1's flow.
- Five mutants that survived release 1.0's sign-off draw change no
  behaviour that the specification defines at the ports, so no test can
  catch them; they stay as survivors with their reasons in
  `runs/mutants-1.rst`. Release 1.1's draw caught 93.3% of all and 85.0%
  in control; its survivors were not read one by one. Release 1.2's draw
  caught 93.3% and 90.0%; its four survivors (survivors 9, 19, 100 and
  104 of sign-off's draw) are the four of run mend-1, with their reasons
  in `runs/mend-1.rst`, section 4.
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
| `runs/mend-4/` | no build: writes capacity case files for the bench binary of the commit (layouts outside the bench) | b00b8d8 |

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
memory logged each minute. Release 1.2's run took 5 hours 27 minutes to its
verdict with nothing beside it; the clock plan's run takes about seven
hours. `CLOCK_PLAN=1` on any of them builds the deferred clock
plan in place of release 1.1's tree. `build/` is best made a link to a folder outside
the checkout; every stage reruns only when the content of its inputs
changes.
