# Rengo-IRE

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, built flat in IHP SG13G2.
It takes a victim radar's down-converted chirp at 140 MS/s, estimates each chirp (start time, start
frequency, slope), and synthesizes an FMCW or PMCW aggressor that a second-order tracking loop holds at
a programmed offset from the victim. Three echo channels add delayed, Doppler-rotated and gain-scaled
copies, and the sum leaves on a 32-bit DAC bus at one complex sample per cycle. A host reaches the
registers and tables over AHB-Lite. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![Routed layout of revision A in run 029, signed off](runs/images/routed_029.png)

## Status

**Release 1.2 is signed off.** Both revisions are `SIGNOFF PASS`: revision A with 29 checks passed and
revision B, the top-level I/O ECO on it, with 30 (the frozen items and the 4% goal among them), and the
project's own checks pass. The release commit is tagged `release-1.2`. The figures come from run 029, a clean
build: a fresh clone with an empty build folder, built by `make gds power-sources THREADS=8` in three runs of
make while the post-route stage changed (each later run redid only the stages whose inputs changed, so every
stage in the folder is the one that the flow of commit 47ef92f builds from an empty folder; about 54 minutes
of stage time from synthesis to GDS), then `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit f04f2b1,
which changes no stage input: it built revision B by ECO and the views of both revisions, ran both sign-offs
one after the other and the project's checks, in 1:18:03, and exited 0. `signoff/pending` is empty. A single
`make gds power-sources THREADS=8` in a fresh clone of the release commit (run 031) then rebuilt the final
DEF and netlist byte for byte identical to run 029's in 51:50 (the GDS differs only in the time stamps of its
library and structure records).

What closed it (runs 027 to 030): placement estimates now use the fitted wire model at every corner
(`set_wire_rc -layers` without `-corner` had read the technology LEF, half the extracted capacitance); fanout
repair no longer uses `sg13g2_buf_1`, whose trees took 0.7 to 1.1 ns a stage on routed wires; the repair on
global-route parasitics has a setup margin of 0.3 ns for the detailed route's longer wires; and the post-route
stage reads the routed parasitics again after each sizing round, buffers SRAM outputs over 80% of their
capacitance limit at the pin, reads the shift mode's electrical limits, and puts a buffer beside the last
single-size drivers of the remaining misses.

Release 1.1 (run 023, tag `release-1.1`) and release 1.0 (run 016) are superseded; neither was signed off.

**RTL freeze** is declared at commit dfb87f9 (RTL of a86b3c1). The only RTL change since is a
simulation-only model in the synchronizer wrapper for design review row 12; the synthesized netlist is
unchanged byte for byte. The outline is fixed in `flow/outline.toml` (die 2,234.4 x 1,398.6 um,
3,125,032 um2) and is a goal of the locked limits.

Every figure below is run 029's sign-off (commit f04f2b1, stage inputs of 47ef92f) unless the row names
another source. Setup and hold totals (TNS) are 0 in every mode at every corner.

| Target (specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| clk_smp setup, func, slow / typical / fast | WNS >= 0 | +0.068 / +2.580 / +3.540 ns | +0.068 / +2.580 / +3.050 ns | run 029 sign-off |
| Setup, shift, slow / typical / fast | WNS >= 0 | +4.759 / +5.599 / +6.071 ns | same | run 029 sign-off |
| Hold, func and shift, slow / typical / fast | >= 0 | +0.390 / +0.229 / +0.109 ns | +0.390 / +0.229 / +0.109 ns | run 029 sign-off |
| hclk setup, slow corner | WNS >= 0 | +3.304 ns | unchanged | run 029, flow extraction |
| Sample input budget, func | A [0, 2.5] ns, B [0, 3.2] ns | met (sign-off slack and port items pass) | met: +2.09 ns slow, +0.26 ns fast hold | run 029 sign-off; B figures from the ECO's timing |
| DAC output budget, func | A [0, 2.9] ns, B [0, 3.6] ns | met (as above) | met: +2.20 ns slow, +0.23 ns fast hold | as above |
| Clock insertion delay, clk_smp | <= 3.0 ns | 2.066 ns (met) | unchanged: no clock net changed by the ECO | run 029, `make check-clock-tree` on sign-off's parasitics |
| Clock skew, clk_smp | <= 0.6 ns | 0.449 ns (met) | unchanged | as above |
| Clock insertion and skew, hclk | <= 3.0, <= 0.6 ns | met: 0.490 ns, 0.013 ns | unchanged | as above |
| Clock-pin slew, typical | <= 150 ps | 69.9 ps worst, 0 of 6,107 pins over | same, 0 over (same tree) | run 029 sign-off |
| Port-register clock skew | <= 0.5 ns (func) | 0.035 ns clk_smp, 0.007 ns hclk at slow | same, 0 over (same tree) | run 029 sign-off |
| Slew, capacitance and fanout limits | none over | 0 pins over (worst: slew 2.41 of 2.507 ns, SRAM output 61.9 of 64 fF) | 0 pins over (the same worst pins) | run 029 sign-off |
| Antennas | none over | 0 | 0 | run 029 sign-off |
| DRC, LVS, routing, power grid | clean | pass (DRC 1,845 s; 0 of 71,076 nets open) | pass (DRC 1,894 s; 0 of 71,109 nets open) | run 029 sign-off |
| Static IR drop | <= 1.5% block share of 3% | 0.116% VDD (1.25 mV), 0.089% VSS | 0.116% VDD, 0.089% VSS | run 029 sign-off |
| Power, bench workload | reported | 70.4 mW | 70.4 mW | run 029 sign-off |
| Frozen items, ECO size | clock tree, placement, pins, outline, logic; <= 4% | | pass: 0 changes to the clock tree, placement, pins, outline and logic; 0.047% of instances changed; 33 cells added, 66 nets rerouted, 0 clock nets | run 029 sign-off and ECO log |
| Equivalence | proved | pass (with the synthesized netlist) | pass (with revision A's) | run 029 sign-off |
| Throughput at the ports | 1 sample per cycle | 1.0000 | bench on revision B's netlist passes | run 029 sign-off, bench `test=workload` |
| Loop latency | <= 26 cycles | 24 cycles | 24 cycles | run 029 sign-off, bench `test=workload` |
| Starting utilization, outline | 52%, 1.6:1 | 51.9%, 2,234.4 x 1,398.6 um | same | fixed at RTL freeze |
| Logic cells (plan corrected to about 54,000 at N = 3) | nearest of N = 3 to 6 | 53,832 at N = 3 | same | synthesis of run 016 (same RTL and script) |
| Build to GDS at 8 threads | | 51:50 in one make from a fresh clone, the same database as run 029 | | run 031 |

What is closed: function (bench, gate-level simulation, coverage, mutants, equivalence, the RTL check),
crossings, design review row 12 (`test=reset_ahb_release`, seen to fail with the returned view bypassed),
placement, routing, DRC, LVS, the power grid and IR drop, antennas, constraints and exceptions, setup and hold
in both modes at every corner, slew, capacitance and fanout limits, the clock targets (insertion, skew,
clock-pin slew, port-register skew), the port budgets of both revisions, revision B's frozen items and its 4%
goal, the floorplan, scan and reset checks, the views, and CI (`.ci/run` in a fresh clone with an empty HOME:
at commit 14748b7: 6 passed, 7 min 58 s; at 7996776: 6 passed, 7 min 40 s).

What is open: no sign-off item and no project check; `signoff/pending` is empty in both revisions. The
weaknesses below stay, and the margins are small.

Known weaknesses and what the runs found:

- Margins are thin where the flow stopped: setup +0.068 ns at the slow corner (the capture bank 3 read path,
  through the buffer that the post-route stage put at the SRAM output), hold +0.109 ns at the fast corner,
  the worst SRAM output at 61.9 fF of 64, the worst slew at 2.41 ns of 2.507. A change that reroutes nets near
  these can cross a limit; revision B's ECO did not (see its row).
- The post-route stage reads the routed extraction after each sizing round, but a net that a new buffer split
  keeps its old extracted wire on the driver's pin until the final extraction, and new nets are timed on
  placement estimates, so the stage's own readings are not the result: after its last sizing round it read
  -0.246 ns, before the buffers beside the last slow drivers, and the extraction of its result +0.068 ns.
  Only the final extraction and sign-off are taken as results.
- Placement and global-route estimates still read long nets low: after routing, nets over 300 um had a median
  of 1.05 to 1.14 times, and a tenth over 1.3 times, their global-route capacitance (run 027). The 0.3 ns margin
  at global route and the post-route stage absorb it; the fit itself (run 012) was not redone on this floorplan.
- The clk_smp skew is 0.449 ns against 0.6 ns (the runs' aim was 0.55 ns); the far-group buffers of wide leaf
  nets raised the flow's skew figure by 0.16 ns when they came in (run 026).
- The estimator band holds the estimator's logic only during global placement; the floorplan check reads the
  held registers after global placement, not in the final layout, and does not count the nets that cross the
  middle row (about 435 in run 022, none per-sample) (design review row 24).
- The flow's own clock figures come from its extraction after the post-route stage and read within a few
  tens of ps of `make check-clock-tree` on sign-off's parasitics. The block is flat, so flat timing across a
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
| `make signoff` | Everything from a clean checkout to GDS, revision B by ECO and the views of both revisions, then the two `signoff run`s one after the other and the project's own checks (51:50 to GDS at 8 threads in run 031); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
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
