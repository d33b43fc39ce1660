# Rengo-IRE

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, built flat in IHP SG13G2.
It takes a victim radar's down-converted chirp at 140 MS/s, estimates each chirp (start time, start
frequency, slope), and synthesizes an FMCW or PMCW aggressor that a second-order tracking loop holds at
a programmed offset from the victim. Three echo channels add delayed, Doppler-rotated and gain-scaled
copies, and the sum leaves on a 32-bit DAC bus at one complex sample per cycle. A host reaches the
registers and tables over AHB-Lite. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![Routed layout, run 010](runs/images/routed.png)

## Status

The block is **not signed off**. Run 010 is `make signoff` from a clean checkout of commit dfb87f9, the
whole flow to GDS followed by the whole `signoff run` (with `--record`) and the project's own checks. Its
verdict is SIGNOFF FAIL (exit 1). Every failing item stands in `signoff/pending` with its figure and cause.

Revision B (the DAC bus on the north edge, `make revb`) is an ECO on revision A's final database with its
own sign-off configuration, `signoff/rengo_ire_revb.toml`. On run 010's database it adds 33 port buffers and
moves no cell, and its port budgets are met (DAC output +2.00 ns at 3.6 ns, sample input +1.93 ns at 3.2 ns,
slow corner). It is not signed off either: besides revision A's open items, the clock trunk that the ECO
routes again moves clk_smp sink latencies by up to 153 ps and leaves 12 hold misses of -0.028 ns at the fast
corner (run 014).

**RTL freeze** is declared at commit dfb87f9: the RTL is that of commit a86b3c1, unchanged since, and the
outline is fixed in `flow/outline.toml` (die 2,234.4 x 1,398.6 um, 3,125,032 um2). RTL changes from here
need a reason from a report, a review or a failing test.

Figures are from run 010 (commit dfb87f9, RTL of a86b3c1) unless the table says otherwise; the bench
figures come from the same run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| clk_smp setup, slow corner, routed | WNS >= 0 | -1.028 ns, 38 endpoints (open) | 010 |
| hclk setup, slow corner, routed | WNS >= 0 | +3.030 ns (flow extraction, sign-off reports the worst clock only) | 010 |
| Hold, func and shift, fast corner | >= 0 | func +0.005 ns, shift +0.005 ns | 010 |
| Clock insertion delay, clk_smp | <= 3.0 ns | 2.977 ns (met, `make check-clock-tree`) | 010 |
| Clock skew, clk_smp | <= 0.6 ns | 0.643 ns (open, `make check-clock-tree`) | 010 |
| Clock insertion and skew, hclk | <= 3.0, <= 0.6 ns | 0.483 ns, 0.010 ns | 010 |
| Clock-pin slew, typical | <= 150 ps | 72.0 ps | 010 |
| Static IR drop per rail | <= 3% | 0.17% (1.8 mV) | 010 |
| DRC, LVS, antennas, router | clean | DRC 0, LVS clean, router 0; antennas: 1 net over (open) | 010 |
| Throughput at the ports | 1 sample per cycle | 1.0000 | 010, bench `test=workload` |
| Loop latency | <= 26 cycles | 24 cycles | 010, bench `test=workload` |
| Starting utilization | 52% | 51.9% | 010 (outline fixed at RTL freeze) |
| Outline | 1.6:1 | 2,234.4 x 1,398.6 um (1.598:1) | 010 |
| Logic cells (plan about 32,000) | nearest of N = 3 to 6 | 53,626 at N = 3 | 003 |
| Power, workload | | 74.1 mW | 010 |
| `make signoff` from a clean checkout | | 1:56:32 at 8 threads | 010 |

What is closed: function (bench, gate-level simulation, coverage, mutants, equivalence), crossings, the
layout checks (placement, routing, DRC, LVS, power grid, IR drop), constraints, port skew, clock-pin
slew and the fanout of the clock tree, hold in both modes at every corner, clk_smp insertion delay (2.977
ns, target 3.0), the floorplan, scan and reset checks, and the figures' record (`runs/signoff.csv`). What is
open: setup at the slow corner, one antenna on an SRAM clock net, slew and capacitance on 18 and 30 pins, the clk_smp skew target, and the items in `signoff/pending`.

Known weaknesses: nets that cross the SRAM spine are routed round its ends, and neither placement nor the
global-route estimate sees that; the setup misses all lie on such nets. The post-route repair stage
(`flow/eco.tcl`) routes the clock trunk again, since the router breaks trunk wires that it did not route
itself, and that moves the clocks after its own repair: in run 010 the flow's clk_smp skew went from 0.624
to 0.675 ns across that stage, while setup stayed at -1.03 ns and hold was mended. The post-route antenna
miss (ratio 721 on a capture-SRAM clock net at Metal3) was not seen by the flow's own check. The bridge's returned view of
`hresetn` (design review row 12) is tested by `test=reset_ahb_release`, which releases `hresetn` 300 times with
a read in the first cycle while every synchronizer takes each change up to two edges late at random. The locked limits now time `hresetn` with the AHB-Lite inputs at 4.5 ns, as the constraints
do, and hold the fixed outline as a goal on the die area. The block is flat, so flat timing across a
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
| `make signoff` | Everything from a clean checkout to GDS, revision B by ECO and the views of both revisions, then `signoff run` and the project's own checks (1:56:32 at 8 threads in run 010); `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |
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
