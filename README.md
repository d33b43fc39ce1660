# Rengo-IRE

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, built flat in IHP SG13G2.
It takes a victim radar's down-converted chirp at 140 MS/s, estimates each chirp (start time, start
frequency, slope), and synthesizes an FMCW or PMCW aggressor that a second-order tracking loop holds at
a programmed offset from the victim. Three echo channels add delayed, Doppler-rotated and gain-scaled
copies, and the sum leaves on a 32-bit DAC bus at one complex sample per cycle. A host reaches the
registers and tables over AHB-Lite. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![Routed layout, run 015](runs/images/routed_015.png)

## Status

The block is **not signed off**, and release 1.0 is not declared. Run 016 is the clean build:
`make gds power-sources` in a fresh clone of commit 15b40b0 rebuilt revision A from an empty build folder to
GDS in 1:46:41 at 8 threads, and `make signoff` at commit aadbe6a (which changes none of revision A's stage
inputs) built revision B by ECO and the views of both revisions and ran both sign-offs with `--record` and the
project's checks. Revision B's sign-off was killed once when the machine ran out of memory and was run again
alone; `make signoff` now runs the two one after the other. Both verdicts are SIGNOFF FAIL: slack and
electrical open, clock-pin slew failed, and the antenna check failed only because that commit's pending list
still held run 010's antenna row (no antenna miss remains). Revision A passes 25 checks and revision B 26,
DRC, LVS, IR drop, equivalence, gate-level simulation and, for B, the frozen items among them. Run 015, a
development build of the same scripts stage by stage, gave the same figures. Every open item is in
`signoff/pending`.

**RTL freeze** is declared at commit dfb87f9 (RTL of a86b3c1). The only RTL change since is a
simulation-only model in the synchronizer wrapper for design review row 12; the synthesized netlist is
unchanged byte for byte. The outline is fixed in `flow/outline.toml` (die 2,234.4 x 1,398.6 um,
3,125,032 um2) and is a goal of the locked limits.

| Target (specification) | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| clk_smp setup, slow corner, routed | WNS >= 0 | -0.530 ns, 54 endpoints, TNS -10.34 (sign-off, open) | same paths, unchanged by the ECO | 015 |
| hclk setup, slow corner, routed | WNS >= 0 | +2.950 ns (flow extraction) | unchanged | 015 |
| Hold, func and shift, three corners | >= 0 | 0 misses (sign-off) | | 015 |
| Sample input budget, func | A [0, 2.5] ns, B [0, 3.2] ns | met (no port path among the misses) | +2.14 ns slow, +0.20 ns fast hold (ECO's timing) | 015 |
| DAC output budget, func | A [0, 2.9] ns, B [0, 3.6] ns | met (no port path among the misses) | +1.97 ns slow, +0.21 ns fast hold (ECO's timing) | 015 |
| Clock insertion delay, clk_smp | <= 3.0 ns | 3.656 ns (`make check-clock-tree`, open) | unchanged: largest sink change 1.1 ps (`check-revb-latency`) | 016 |
| Clock skew, clk_smp | <= 0.6 ns | 1.397 ns (`make check-clock-tree`, open) | unchanged | 016 |
| Clock insertion and skew, hclk | <= 3.0, <= 0.6 ns | 0.514 ns, 0.010 ns | unchanged | 015 |
| Clock-pin slew, typical | <= 150 ps | 664.4 ps on 3 of 6,107 pins (open) | same | 015 sign-off |
| Antennas | none over | 0 (sign-off) | 0 (sign-off) | 015 |
| DRC, LVS, routing, power grid, IR drop | clean, <= 1.5% block share | all pass (sign-off) | LVS, routing, grid and IR pass | 015 |
| Slew and capacitance limits | none over | 33 slew and 54 capacitance pins over at slow (open) | same | 015 sign-off |
| Frozen items, ECO size | clock tree, placement, pins, outline, logic; <= 4% | | frozen and the 4% goal pass; 33 cells added, 0 moved, 66 nets rerouted, 0 clock nets | 016 |
| Equivalence with the synthesized netlist | proved | pass | pass (against revision A's) | 015 |
| Throughput at the ports | 1 sample per cycle | 1.0000 | bench on revision B's netlist passes | 010, bench `test=workload` |
| Loop latency | <= 26 cycles | 24 cycles | | 010, bench `test=workload` |
| Starting utilization, outline | 52%, 1.6:1 | 51.9%, 2,234.4 x 1,398.6 um | same | fixed at RTL freeze |
| Logic cells (plan corrected to about 54,000 at N = 3) | nearest of N = 3 to 6 | 53,832 at N = 3 | | synthesis of run 016 |
| Rebuild to GDS from a clean checkout | | 1:46:41 at 8 threads | | 016 |

What is closed: function (bench, gate-level simulation, coverage, mutants, equivalence, the RTL check),
crossings, design review row 12 (`test=reset_ahb_release`, seen to fail with the returned view bypassed),
placement, routing, LVS, the power grid and IR drop, antennas in both revisions, constraints and exceptions,
hold in both modes, the port budgets of both revisions, revision B's frozen items (no clock net changed),
the floorplan, scan and reset checks, and CI (`.ci/run` in a fresh clone with an empty HOME: 6 passed,
10 min 1 s). What is open: setup at the slow corner, the clk_smp insertion delay and skew targets, clock-pin
slew at three pins, and slew and capacitance on 33 and 54 pins, in both revisions.

Known weaknesses: the clock tree builder balances one clk_smp tree over both logic bands without seeing that
no vertical layer crosses the middle row of SRAMs, so branches that join the bands are routed round the
macros (runs 012, 013, 015); this decides the clock targets and the worst setup paths. A tree for each band,
tried three ways, did not build a usable tree (run 013). The flow's own clock figures are from its
extraction after the post-route stage, which read 0.1 to 0.2 ns above `make check-clock-tree` on sign-off's
parasitics in run 010. One fit-engine net keeps 3.97 ns of slew through both repair rounds. The generated
tables of the integration notes still come from run 010's database and say so. The block is flat, so flat
timing across a hierarchy does not apply.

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
| `make signoff` | Everything from a clean checkout to GDS, revision B by ECO and the views of both revisions, then both `signoff run`s side by side and the project's own checks (the build to GDS took 1:46:41 at 8 threads in run 016); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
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
