# Rengo-IRE

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, built flat in IHP SG13G2.
It takes a victim radar's down-converted chirp at 140 MS/s, estimates each chirp (start time, start
frequency, slope), and synthesizes an FMCW or PMCW aggressor that a second-order tracking loop holds at
a programmed offset from the victim. Three echo channels add delayed, Doppler-rotated and gain-scaled
copies, and the sum leaves on a 32-bit DAC bus at one complex sample per cycle. A host reaches the
registers and tables over AHB-Lite. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![Routed layout of release 1.0 (run 016; the picture is run 015's, whose layout run 016 repeats)](runs/images/routed_015.png)

## Status

**Release 1.0 is declared, and it is not signed off.** It is run 016's database of both revisions, the
clean build: `make gds power-sources THREADS=8` in a fresh clone of commit 15b40b0 built revision A from an
empty build folder to GDS in 1:46:41, and `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit aadbe6a,
which changes none of revision A's stage inputs, built revision B by ECO and the views of both revisions, and
ran both sign-offs and the project's checks (revision B's sign-off, killed once when the machine ran out of
memory, was run again alone). The release commit is the one tagged `release-1.0`; its stage scripts,
constraints, RTL and sign-off configuration equal commit aadbe6a's, so `make signoff` on it rebuilds run 016's
databases. Since aadbe6a, the Makefile runs the two sign-offs one after the other, the pending list has been
updated, and a clock probe script that no stage uses (`flow/clock_probe.tcl`) has been added.
The release note (`doc/release.rst`) gives the same figures and the known weaknesses.

Both verdicts are **SIGNOFF FAIL**. Revision A passes 25 checks and revision B 26, DRC, LVS, IR drop,
equivalence and gate-level simulation among them, and for B the frozen items and the 4% goal. In both,
sign-off reports slack (setup at the slow corner) and electrical (slew and capacitance) as open, and clocks
(clock-pin slew at three pins) and antenna as failed; every item that is not met is in `signoff/pending`. The antenna check failed in run 016 only because that commit's
pending list still held run 010's antenna row; `signoff run ... --only antenna` on run 016's databases with the
current list passes for both revisions (run at commit c356652).

**RTL freeze** is declared at commit dfb87f9 (RTL of a86b3c1). The only RTL change since is a
simulation-only model in the synchronizer wrapper for design review row 12; the synthesized netlist is
unchanged byte for byte. The outline is fixed in `flow/outline.toml` (die 2,234.4 x 1,398.6 um,
3,125,032 um2) and is a goal of the locked limits.

Every figure below is run 016's sign-off (commit aadbe6a) unless the row names another source.

| Target (specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| clk_smp setup, func, slow / typical / fast | WNS >= 0 | -0.530 ns (54 endpoints, TNS -10.34) / +1.920 / +3.220 ns | -0.530 / +1.920 / +2.753 ns | run 016 sign-off |
| Setup, shift, slow / typical / fast | WNS >= 0 | +3.803 / +5.001 / +5.667 ns | same | run 016 sign-off |
| Hold, func and shift, slow / typical / fast | >= 0 | +0.384 / +0.209 / +0.096 ns, TNS 0 | same | run 016 sign-off |
| hclk setup, slow corner | WNS >= 0 | +2.950 ns | unchanged | run 016, flow extraction |
| Sample input budget, func | A [0, 2.5] ns, B [0, 3.2] ns | met (no port path among the misses) | met: +2.14 ns slow, +0.20 ns fast hold | run 016 sign-off; B figures from the ECO's timing |
| DAC output budget, func | A [0, 2.9] ns, B [0, 3.6] ns | met (no port path among the misses) | met: +1.97 ns slow, +0.21 ns fast hold | as above |
| Clock insertion delay, clk_smp | <= 3.0 ns | 3.656 ns (open) | unchanged: largest sink change 1.1 ps (`check-revb-latency`) | run 016, `make check-clock-tree` on sign-off's parasitics |
| Clock skew, clk_smp | <= 0.6 ns | 1.397 ns (open) | unchanged | as above |
| Clock insertion and skew, hclk | <= 3.0, <= 0.6 ns | met (0.514 ns, 0.010 ns in the flow's extraction) | unchanged | run 016 |
| Clock-pin slew, typical | <= 150 ps | 664.4 ps on 3 of 6,107 pins (open) | same | run 016 sign-off |
| Slew and capacitance limits | none over | 33 slew and 54 capacitance pins over at slow (open) | same | run 016 sign-off |
| Antennas | none over | 0 | 0 | run 016 sign-off |
| DRC, LVS, routing, power grid | clean | pass | pass | run 016 sign-off |
| Static IR drop | <= 1.5% block share of 3% | 0.19% (2.0 mV) | pass | run 016 sign-off |
| Power, bench workload | reported | 74.6 mW | 74.6 mW | run 016 sign-off |
| Frozen items, ECO size | clock tree, placement, pins, outline, logic; <= 4% | | pass; 33 cells added, 0 moved, 0 resized, 0 removed, 66 nets rerouted, 0 clock nets | run 016 sign-off |
| Equivalence | proved | pass (with the synthesized netlist) | pass (with revision A's) | run 016 sign-off |
| Throughput at the ports | 1 sample per cycle | 1.0000 | bench on revision B's netlist passes | run 016 sign-off, bench `test=workload` |
| Loop latency | <= 26 cycles | 24 cycles | 24 cycles | run 016 sign-off, bench `test=workload` |
| Starting utilization, outline | 52%, 1.6:1 | 51.9%, 2,234.4 x 1,398.6 um | same | fixed at RTL freeze |
| Logic cells (plan corrected to about 54,000 at N = 3) | nearest of N = 3 to 6 | 53,832 at N = 3 | same | synthesis of run 016 |
| Rebuild to GDS from a clean checkout | | 1:46:41 at 8 threads | | run 016 |

What is closed: function (bench, gate-level simulation, coverage, mutants, equivalence, the RTL check),
crossings, design review row 12 (`test=reset_ahb_release`, seen to fail with the returned view bypassed),
placement, routing, DRC, LVS, the power grid and IR drop, antennas, constraints and exceptions, hold in both
modes at every corner, the port budgets of both revisions, revision B's frozen items and its 4% goal, the
floorplan, scan and reset checks, the views, and CI (`.ci/run` in a fresh clone of commit 86c023e with an
empty HOME: 6 passed, 9 min 6 s).

What is open, in both revisions: setup at the slow corner in func (-0.530 ns), the clk_smp insertion delay
and skew targets (3.656 and 1.397 ns), clock-pin slew at three pins, and slew and capacitance on 33 and 54
pins. Each is listed in `signoff/pending` with its figure and cause.

Known weaknesses and what the runs after the release found:

- The setup misses of every run since run 011 are on the fit engine, whose registers the placer splits
  across the middle row of SRAMs: 95 of its 535 registers lie in the main band above DL2 and the rest in the
  estimator band below, and 377 signal nets join cells on both sides of that row with every pin east of the
  west opening, against two 20 um gaps between its macros (run 018). No vertical layer crosses an SRAM, so
  those nets are routed round the row. Run 021 (branch `estimator-region`, a development build after the
  release) holds the estimator's logic in the estimator band for global placement and uses the band trunks
  below: its global-route stage ended at +0.049 ns setup at the slow corner with no overflow, against
  -0.292 ns for run 016. Revision A's sign-off on it: clocks pass (clock-pin slew included), and
  `make check-clock-tree` reads clk_smp insertion 1.908 ns and skew 0.296 ns; setup -0.574 ns on 25
  endpoints (TNS -2.81) on a register-file write path; 26 slew and 23 capacitance pins; one clock leaf net
  left open by the post-route stage's reroute, so routing and LVS fail. It is not in the release flow.
- The clock tree builder balances one clk_smp tree over both logic bands, and two of its nets join them
  across the middle row (run 016). A trunk through the west opening with one tap for each band, built by the
  builder below the taps (run 017, commit 715d2e5), read 1.99 ns insertion and 0.23 ns skew on global-route
  parasitics against 3.48 and 1.13 for the single tree, but in the clean build (run 018) the global-route
  stage's setup repair stuck at -1.855 ns on the split fit engine and the stage stopped on congestion. It is
  not in the release flow.
- Post-route sizing of the electrical misses' drivers took the slew and capacitance misses from 33 and 54 to 4
  and 1 (run 019), but it resized registers, whose clock pins then left the kept clock wires: 14 clock leaf nets
  were open. It is not in the release flow; a version that buffers registers instead of resizing them is
  on branch `eco-sizing`; its run (020) stopped in the stage's antenna round on a router fault (GRT-0183) on
  another fit-engine net across DL2.
- The global-route stage names its congestion report inside braces, so the name is never substituted; a
  stage whose incremental route finds overflow stops on that name (ODB-0269, run 018) instead of writing the
  report.
- The flow's own clock figures come from its extraction after the post-route stage and read about 0.1 to
  0.2 ns above `make check-clock-tree` on sign-off's parasitics. The block is flat, so flat timing across a
  hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11
with pytest, and the IHP SG13G2 kit with its SRAMs at `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants; the model's tests and vector check; the bench's bad-input case (`make bench-cases`); the flow through global placement with its floorplan, scan and constraint checks; sign-off's early run on the placed database |
| `make place` | Synthesis, floorplan, power grid and placement into `build/rengo_ire/` |
| `make revb` | Revision B from revision A's final database into `build/rengo_ire/revb/` (database, DEF, netlist, GDS, SPEF by corner) |
| `make signoff` | Everything from a clean checkout to GDS, revision B by ECO and the views of both revisions, then the two `signoff run`s one after the other and the project's own checks (the build to GDS took 1:46:41 at 8 threads in run 016); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
| `make views` | The hand-off views of each revision (GDS, abstract, timing models and parasitics at three corners, netlist, constraints, pin order) into `build/rengo_ire/views/`, checked against the database |
| `make integration-doc VIEWS_LABEL="run NNN"` | Regenerates the pin, clock and scan tables of the integration notes from the views |
| `bash tests/run_bench.sh` | The twelve bench runs in Verilator, for quick use |
| `python3 model/gen_cases.py` | Regenerates the bench's vectors in `tests/cases/` from the reference model |

`build/` is best made a link to a folder outside the checkout. Stages rerun only when the content of
their inputs changes. `THREADS` sets the thread count (default 8); results repeat exactly only at one thread count.

## Layout of the repository

`rtl/` the RTL, one module per file; `tb/` the top-level testbench; `model/` the reference model and
vector generator; `tests/` the model's tests and the test inputs; `constraints/` the SDC for `func` and
`shift`; `flow/` the OpenROAD and Yosys stages and their settings; `scripts/` OpenDB and check
scripts; `signoff/` the sign-off configuration and its locked limits; `doc/` specification, interface,
integration notes, design review and release note; `runs/` the run table and records.
