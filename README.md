# Rengo-IRE

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, built flat in IHP SG13G2.
It takes a victim radar's down-converted chirp at 140 MS/s, estimates each chirp (start time, start
frequency, slope), and synthesizes an FMCW or PMCW aggressor that a second-order tracking loop holds at
a programmed offset from the victim. Three echo channels add delayed, Doppler-rotated and gain-scaled
copies, and the sum leaves on a 32-bit DAC bus at one complex sample per cycle. A host reaches the
registers and tables over AHB-Lite. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![Routed layout of revision A in run 023, the database of release 1.1](runs/images/routed_023.png)

## Status

**Release 1.1 is declared, and it is not signed off.** It is run 023's database of both revisions, the clean
build: `make gds power-sources THREADS=8` in a fresh clone of commit 68d9fab built revision A from an empty
build folder to GDS in 1:00:41, and `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit f2a6c96, which
changes none of the stage inputs, built revision B by ECO and the views of both revisions, and ran both
sign-offs one after the other and the project's checks (1:37:45; every project check passed). The release commit is the one tagged
`release-1.1`; its stage scripts, constraints, RTL and sign-off configuration equal commit 68d9fab's, so
`make signoff` on it rebuilds run 023's databases. Release 1.0 (run 016, tag `release-1.0`) is superseded. The
release note (`doc/release.rst`) gives the same figures and the known weaknesses.

**The flow at the head of `main` is newer than release 1.1.** Since the release commit it gives the far sinks of
wide clock leaf nets their own buffers at the clock-tree stage (run 026, a development build from run 023's
placement): on that build folder, sign-off's clocks item passes in full, setup is -0.401 ns on 14 endpoints
(TNS -1.72), one capacitance pin remains in shift, and `make check-clock-tree` reads clk_smp 2.118 ns and 0.488
ns; DRC, power, IR drop, the bench and revision B were not run on it, and no clean build has been made with
it, so no figure in the table below comes from it.

Both verdicts are **SIGNOFF FAIL**. Revision A passes 26 checks and revision B 27, DRC, LVS, routing,
antennas, IR drop, equivalence and gate-level simulation among them, and for B the frozen items and the 4%
goal. In both, sign-off reports slack (setup at the slow corner in func) and electrical (two slew pins and two
capacitance pins) as open, and clocks as failed: clock-pin slew at the typical corner is 151.1 ps against 150 ps
at 2 of 6,107 pins. Every item that is not met is in `signoff/pending`; the clock-pin slew row was added after the
run, whose pending list did not yet hold it, which is why sign-off reports clocks as failed and not open.

**RTL freeze** is declared at commit dfb87f9 (RTL of a86b3c1). The only RTL change since is a
simulation-only model in the synchronizer wrapper for design review row 12; the synthesized netlist is
unchanged byte for byte. The outline is fixed in `flow/outline.toml` (die 2,234.4 x 1,398.6 um,
3,125,032 um2) and is a goal of the locked limits.

Every figure below is run 023's sign-off (commit f2a6c96, stage inputs of 68d9fab) unless the row names
another source.

| Target (specification) | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| clk_smp setup, func, slow / typical / fast | WNS >= 0 | -0.452 ns (89 endpoints, TNS -10.5) / +2.365 / +3.202 ns | -0.452 / +2.365 / +2.742 ns | run 023 sign-off |
| Setup, shift, slow / typical / fast | WNS >= 0 | +4.645 / +5.594 / +6.066 ns | same | run 023 sign-off |
| Hold, func and shift, slow / typical / fast | >= 0 | +0.408 / +0.222 / +0.109 ns, TNS 0 | +0.408 / +0.222 / +0.108 ns, TNS 0 | run 023 sign-off |
| hclk setup, slow corner | WNS >= 0 | +2.960 ns | unchanged | run 023, flow extraction |
| Sample input budget, func | A [0, 2.5] ns, B [0, 3.2] ns | met (no port path among the misses) | met: +2.16 ns slow, +0.26 ns fast hold | run 023 sign-off; B figures from the ECO's timing |
| DAC output budget, func | A [0, 2.9] ns, B [0, 3.6] ns | met (no port path among the misses) | met: +2.00 ns slow, +0.22 ns fast hold | as above |
| Clock insertion delay, clk_smp | <= 3.0 ns | 1.960 ns (met) | unchanged: no clock net changed by the ECO (frozen clock tree: 0 changes) | run 023, `make check-clock-tree` on sign-off's parasitics |
| Clock skew, clk_smp | <= 0.6 ns | 0.334 ns (met) | unchanged | as above |
| Clock insertion and skew, hclk | <= 3.0, <= 0.6 ns | met: 0.473 ns, 0.008 ns | unchanged | as above |
| Clock-pin slew, typical | <= 150 ps | 151.1 ps on 2 of 6,107 pins (failed) | same | run 023 sign-off |
| Slew and capacitance limits | none over | 2 slew pins at slow, 1 capacitance pin in func and 2 in shift (open) | same | run 023 sign-off |
| Antennas | none over | 0 | 0 | run 023 sign-off |
| DRC, LVS, routing, power grid | clean | pass | pass | run 023 sign-off |
| Static IR drop | <= 1.5% block share of 3% | 0.11% (1.19 mV) | 0.11% (1.19 mV) | run 023 sign-off |
| Power, bench workload | reported | 69.6 mW | 69.7 mW | run 023 sign-off |
| Frozen items, ECO size | clock tree, placement, pins, outline, logic; <= 4% | | pass; 33 cells added, 66 nets rerouted, 0 clock nets | run 023 sign-off and ECO log |
| Equivalence | proved | pass (with the synthesized netlist) | pass (with revision A's) | run 023 sign-off |
| Throughput at the ports | 1 sample per cycle | 1.0000 | bench on revision B's netlist passes | run 023 sign-off, bench `test=workload` |
| Loop latency | <= 26 cycles | 24 cycles | 24 cycles | run 023 sign-off, bench `test=workload` |
| Starting utilization, outline | 52%, 1.6:1 | 51.9%, 2,234.4 x 1,398.6 um | same | fixed at RTL freeze |
| Logic cells (plan corrected to about 54,000 at N = 3) | nearest of N = 3 to 6 | 53,832 at N = 3 | same | synthesis of run 016 (same RTL and script) |
| Rebuild to GDS from a clean checkout | | 1:00:41 at 8 threads | | run 023 |

What is closed: function (bench, gate-level simulation, coverage, mutants, equivalence, the RTL check),
crossings, design review row 12 (`test=reset_ahb_release`, seen to fail with the returned view bypassed),
placement, routing, DRC, LVS, the power grid and IR drop, antennas, constraints and exceptions, hold in both
modes at every corner, the clk_smp and hclk insertion delay and skew targets, the port budgets of both
revisions, revision B's frozen items and its 4% goal, the floorplan, scan and reset checks, the views, and
CI (`.ci/run` in a fresh clone of commit 654e30c with an empty HOME: 6 passed, 9 min 13 s; at db0dd7a, the release: 6 passed, 9 min 27 s).

What is open, in both revisions: setup at the slow corner in func (-0.452 ns, 89 endpoints), clock-pin slew
at two pins (1.1 ps over), and slew on two pins and capacitance on one pin in func and two in shift. Each is
listed in `signoff/pending` with its figure and cause.

Known weaknesses and what the runs found:

- The setup misses lie on two kinds of full-cycle path: the register read multiplexer (`u_regs.word_hit_q`
  to `u_regs.register_rdata_q`), whose gates of one drive strength (`sg13g2_a22oi_1`, `sg13g2_nand4_1`) drive
  nets between the bands, and the synchronous reset's fanout to the NCO, whose buffer tree runs from the
  southwest corner to the north row and back (6.8 ns of data path). Global route showed -0.023 ns; the
  detailed route lost 0.63 ns on these nets and the post-route stage won back 0.2 ns by sizing. A buffer beside
  each slow driver in the post-route stage (run 024, patch kept in `runs/patches/`) took the worst slack to
  -0.414 ns but the total from -10.5 to -11.6 ns, and left the reset path as it is. The reset path needs a
  buffer tree built from the synchronizer like a clock tree, or a registered copy of the reset in each unit,
  an RTL change after freeze.
- The capture banks' read registers share one clock leaf net from x = 1,149 to 2,092 um, which gives the two
  clock pins over the slew bound. Revision B freezes the tree, so the fix belongs in revision A's tree; it is
  in the flow since run 026 and still needs a clean build.
- The electrical misses are SRAM outputs at the fast corner and the read multiplexer's slow driver: the
  post-route stage reads them on the routed wires before it routes the nets it changes, and a net that it
  routes again can come out longer.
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
| `make signoff` | Everything from a clean checkout to GDS, revision B by ECO and the views of both revisions, then the two `signoff run`s one after the other and the project's own checks (the build to GDS took 1:00:41 at 8 threads in run 023); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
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
