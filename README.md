# Rengo-IRE

Rengo-IRE is the interference-radar emulator block of a radar test set ASIC, built flat in IHP SG13G2.
It takes a victim radar's down-converted chirp at 140 MS/s, estimates each chirp (start time, start
frequency, slope), and synthesizes an FMCW or PMCW aggressor that a second-order tracking loop holds at
a programmed offset from the victim. Three echo channels add delayed, Doppler-rotated and gain-scaled
copies (four in the derivative `rengo_ire_ch4`), and the sum leaves on a 32-bit DAC bus at one complex sample
per cycle. A host reaches the
registers and tables over AHB-Lite. The specification is in `doc/` (start with
`doc/specification.rst` and `doc/interface.rst`).

![Routed layout of revision A in run 044](runs/images/routed_044_a.png)

![Routed layout of the four-channel derivative in run 044](runs/images/routed_044_ch4.png)

## Status

**Release 1.4 (commit 2def496, run 044) is the latest release, and all three levels are signed off**:
revision A (`rengo_ire`), revision B (`rengo_ire_revb`) and the four-channel derivative (`rengo_ire_ch4`), each
`SIGNOFF PASS`. Its layouts come from commit 8288676, whose stage inputs 2def496 leaves unchanged (it adds the
bench test, the model fix and the document corrections). Run 044 began as one `make signoff
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder; because this machine builds about 1.6
times slower than run 043's, the three sign-offs were run as each level's `make level-signoff`, two levels
side by side, instead of one after the other (run record 044). Every project check passes (18 of 18), and
`signoff/pending` is empty. The commits after 2def496 change no RTL and no flow stage input: they add the run
record, the recorded figures in `runs/signoff.csv`, the pictures and the documents' figures, correct the
documents (status edges, capture and reset behaviour, and the `hresetn` minimum in both clocks), and add a
bench test with its bad-input case (below). The full sign-off was not run again after the bench test was added;
sign-off's lock, design, bench, coverage and mutant checks were, at both levels (section Closed and open).

The bench test added after the release, a line fit cut by `rst_smp_n`, runs at the end of `test=reset_smp`
(`+test=fit_reset` alone). It fits one chirp without a reset, then asserts `rst_smp_n` 20 to 25, 75 to 80
and 130 to 135 edges after a chirp end, while the fit runs, and checks that `STATUS` reads 0 in the first
transfer after the release and that the cut fit never reaches the snapshot (`RES_*` stay 0), then fits
one more chirp. `make bench-cases` runs it on a copy of the fit engine whose sequencer keeps its state
through `rst_smp_n` (`tests/cases/fit_state_not_reset.sed`) and requires it to fail.

Release 1.4 changes the RTL in one place: an `ARM` written in the same `APPLY` write as `COMMIT` now stays
pending for the next chirp start, as the interface document's section Shadow registers and apply gives
(release 1.3 dropped it). The reference model has the same fix, the bench checks the case in `test=host`
(and alone as `test=commit_arm`), and every level was laid out again from the RTL with release 1.3's flow.

### Releases

| Release | Commit | Run | Levels | Verdict |
|---|---|---|---|---|
| 1.4 | 2def496 (layouts from 8288676, the same stage inputs) | 044, from a clean checkout, the sign-offs by level | revisions A and B, four-channel derivative | SIGNOFF PASS for all three |
| 1.3 | 6d93255 | 043, one `make signoff` from a clean checkout | revisions A and B, four-channel derivative | SIGNOFF PASS for all three |
| 1.3 candidate (not declared) | aff609d, moved to 6bc574f before the sign-offs (no stage input changed) | 037 | revisions A and B, four-channel derivative | SIGNOFF FAIL for all three |
| 1.2 | 94de2b5 | 029 | revisions A and B | SIGNOFF PASS for both |
| 1.1 | e870093 | 023 | revisions A and B | not signed off |
| 1.0 | 6c72813 | 016 | revisions A and B | not signed off |

A release is named by its commit; the repository carries no release tags.

### Targets

Every figure below is run 044's sign-off (layouts of commit 8288676, bench of 2def496) unless the row names
another source. Setup and hold totals (TNS) are 0 in every mode at every corner.

| Target (specification) | Limit | Revision A | Revision B | Derivative |
|---|---|---|---|---|
| Sign-off verdict | PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed |
| clk_smp setup, func, slow / typical / fast | WNS >= 0 | +0.059 / +2.674 / +3.171 ns | +0.059 / +2.368 / +2.762 ns | +0.094 / +2.753 / +3.196 ns |
| Setup, shift, slow / typical / fast | WNS >= 0 | +4.584 / +5.591 / +6.065 ns | same as A | +4.562 / +5.482 / +5.990 ns |
| Hold, func, slow / typical / fast | >= 0 | +0.393 / +0.212 / +0.101 ns | +0.402 / +0.218 / +0.101 ns | +0.384 / +0.221 / +0.104 ns |
| Hold, shift, slow / typical / fast | >= 0 | +0.393 / +0.212 / +0.101 ns | same as A | +0.384 / +0.221 / +0.104 ns |
| Clock insertion delay, clk_smp (aim 2.85 ns; `make check-clock-tree`) | <= 3.0 ns | 2.019 ns | same tree as A | 2.305 ns |
| Clock skew, clk_smp (aim 0.55 ns) | <= 0.6 ns | 0.444 ns | same tree as A | 0.538 ns |
| Clock insertion and skew, hclk | <= 3.0, <= 0.6 ns | 0.479 / 0.015 ns | same tree as A | 0.490 ns, 0.009 ns |
| Clock-pin slew, typical | <= 150 ps | 60.2 ps | 60.2 ps | 68.4 ps |
| Revision B's clock change against A (check-revb-latency) | <= 5 ps | | 2.6 ps at slow | |
| Static IR drop | <= 1.5% block share of 3% | 0.229% | the same | 0.149% |
| DRC violations | 0 | 0 | pass, 0 violations (3,861 s) | 0 |
| Power, bench workload | reported | 69.7 mW | 69.7 mW | 78.1 mW |
| Loop latency | <= 26 cycles | 24 cycles | 24 cycles | 24 cycles |
| Throughput | 1 sample per cycle | 1.0000 | 1.0000 | 1.0000 |
| Coverage, lines / branches | >= 90% | 99.82 / 99.48% | as A | 99.82 / 99.48% |
| Mutants, all / control | >= 26 of 30, >= 14 of 20 | 100% / 100% | as A | 100% / 95% |
| Logic cells | ceiling 64,000 | 54569 | 54569 | 61691 |
| Die area | goal of each level | 3125031.8 um2 | 3125031.8 um2 | 3562656.0 um2 |
| Utilization as placed | reported | 56.9% | 56.9% | 56.9% |
| Wire length | reported | 3604936 um | 3.62 m, 480,315 vias | 3887403 um |
| Electrical (slew, capacitance, fanout) | none over | 0 over; worst 0.510 ns (0.595), 299.5 fF (300) | the same worst pins | 0 over; worst 0.580 ns (0.595), 294.8 fF (300) |
| Antennas, LVS, routing, grid | clean | pass | pass | pass |
| Frozen items, ECO size | clock tree, placement, pins, outline, logic; <= 4% | | pass, 0 changes to clock tree,
                                                                        placement, pins, outline and logic;
                                                                        33 cells added, 0.046% | |
| Scan chains (project check) | 8, balanced | 859 to 860 flops in chains 0 to 6, 90 in chain 7, each shifted in order | | 974 to 975 in chains 0 to 6, 90 in chain 7, each shifted in order |
| Read register to its SRAM pin, x + y (`make check-floorplan`) | at most 40 um | median 12.0 to 15.8 um, worst 15.8 um | | median 12.0 to 15.8 um, worst 15.8 um |
| Build | | revision A to GDS in 181 min at 8 threads, beside the derivative | | 218 min at 7 threads |

### What the RTL check proves

Sign-off's `rtl` check compares the final netlist with the RTL. Since run 035 synthesis keeps the multipliers in
Yosys's array form. In run 044 the check proves every output (67 of 67) at both levels with `scan_en` at 0, all
7,130 register next states of the derivative, and 6,290 of revision A's 6,291. The next state of revision A's
`u_loop.product_f_q[23]` was left to 64 random simulations of 20,000 cycles, which found no difference, so
revision A's check is not a full proof in this release (release 1.3, run 043: 6,291 of 6,291). Up to release
1.2 the netlist had Booth multipliers, and 140 of its 20,594 compare points rested on random simulation.

### Closed and open

Closed at every level of run 044: function (bench with the `ARM` and `COMMIT` test, gate-level simulation,
coverage, mutants, equivalence and the RTL check), crossings, placement, routing, DRC and LVS with the
decoupling fill, the power grid and IR drop, antennas, constraints and exceptions, setup and hold in both
modes at every corner, slew, capacitance and fanout limits, the clock insertion and skew targets, clock-pin
slew, the port budgets of both revisions, revision B's frozen items, its 4% goal and its clock latency
against revision A, the derivative's die-area goal, the floorplan, scan and reset checks, and the views (pin
order, antenna figures and supply pins checked against each database). CI (`.ci/run` in a fresh clone with
an empty HOME, the system's Python on the path): 6 passed in 13 min 5 s at commit 005438b (the line-fit
reset test and its bad-input case, on a faster machine), 6 passed in 20 min 24 s at commit b7ee086 (documents
only after the release), and 6 passed in 18 min 39 s at commit 2def496 (beside revision B's sign-off). At
commit 005438b sign-off's lock, design, bench, coverage and mutant checks (`signoff run --only
lock,design,bench,coverage,mutants`) pass at both levels, with coverage 99.82 / 99.48% and mutants 100 / 100%
in revision A and 100 / 95% in the derivative, as in run 044; sign-off's other checks were not run again,
since no RTL or flow stage input changed.

Open: nothing in `signoff/pending`, and no target missed. What is not shown:

- Revision A's RTL check is a full proof except for one register next state (above).
- The post-route check rounds' hold repair (run 041) did not act in runs 043 and 044, since no check found a
  hold miss; it is shown on run 038's database only, without the reroute after it.
- Sign-off does not check metal density ("density was not checked" in its DRC notes).
- Run 044 did not measure the SRAM read paths' slack on the flow's extraction or count the decoupling fill;
  the figures for those in the documents are run 043's.

### Known weaknesses

- Margins: setup +0.059 ns at the slow corner in revision A (the lag product's sums) and +0.094 ns in the
  derivative (the register file's word decode from the reset synchronizer); hold +0.101 ns at the fast
  corner in revision A and +0.104 ns in the derivative; the worst load 299.5 fF of 300 in revision A
  (`u_regs.res_start_freq_q[8]/Q`) and the worst slew 0.580 ns of 0.595 ns in the derivative; revision B's
  clock change against revision A 2.6 ps of 5 ps (run 043: 0.9 ps). The
  derivative's global route ended at +0.268 ns, under its 0.3 ns repair margin (run 036: the tracking loop's
  registers lie at the west opening while their multipliers lie about 700 um east).
- The post-route stage's reroute moves the wires of some clock nets beside the nets that it routes again
  (3 of 1,137 in revision A, 0 of 1,339 in the derivative in run 044); sign-off's clock, routing and LVS
  checks pass on them, and the stage lists them in `reports/7_clock_wires.txt`.
- A mutant survives at four channels: the reset value of channel 3's write address, bit 2 (control mutants 19
  of 20, bar 14). By reading the RTL no output can show it, since the fill mask mutes every word that was not
  written since the channel's restart; this was not proved, and no bench test catches it.
- Sign-off takes twelve bench runs at most, and both lists are full, so the `ARM` and `COMMIT` test runs at
  the end of `test=host` and the line-fit reset test at the end of `test=reset_smp`, rather than as runs of
  their own (`+test=commit_arm` and `+test=fit_reset` select them alone).
- When a bench run stops its background traffic, the bench leaves the last random sample on `smp_valid` and
  `smp_sync`, so a sync can stay asserted in every cycle after it. No run depends on it today; the `ARM` and
  `COMMIT` test drives the inputs to 0 itself.
- The wire model (run 039): on the derivative's routed layout the flow's layer table reads long nets within 1%
  of the extraction at the median at global route, a tenth over 20% low, and its via resistance is a tenth of
  the extraction's. The table was not changed.
- The estimator band holds its logic during global placement only; the floorplan check reads the held
  registers after global placement (design review row 24).
- The `hresetn` minimum in both clocks (interface document, section Resets) is derived in the specification,
  section Reset and handshake timing; the bench runs every reset at 140 and 100 MHz only, where 8 `hclk`
  cycles are the longer term.
- The flow's own clock figures come from its extraction and read later than `make check-clock-tree` on
  sign-off's parasitics (run 043, revision A: 2.172 ns against 2.068 ns).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11
with pytest, and the IHP SG13G2 kit with its SRAMs at `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants of revision A, and lock, design and bench of the derivative; the model's tests and the check of both vector sets; the bench's two bad-input cases (`make bench-cases`); revision A's flow through global placement with its floorplan, scan and constraint checks; sign-off's early run on revision A's placed database and on the derivative's synthesized netlist |
| `make place [LEVEL=rengo_ire_ch4]` | Synthesis, floorplan, power grid and placement of one level into `build/LEVEL/` (revision A, `rengo_ire`, unless `LEVEL` names the derivative) |
| `make revb` | Revision B from revision A's final database into `build/rengo_ire/revb/` (database, DEF, netlist, GDS, SPEF by corner) |
| `make signoff` | Every level from a clean checkout: revision A (with revision B by ECO) at 8 threads and the derivative at 7, side by side, to GDS and views, then the three `signoff run`s one after the other and each level's own checks; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` (4 h 39 min 8 s in run 043; run 044's builds took 3 h 39 min on a slower machine) |
| `make level-build [LEVEL=...]`, `make level-signoff [LEVEL=...]` | One level's build, or its sign-off runs and checks |
| `make views [LEVEL=...]` | The hand-off views of a level (GDS, abstract with antenna figures, timing models with supply pins and parasitics at three corners, netlist, constraints, pin order) into `build/LEVEL/views/`, checked against the database |
| `make integration-doc VIEWS_LABEL="run NNN"` | Regenerates the pin, clock and scan tables of the integration notes from the views |
| `bash tests/run_bench.sh` | The twelve bench runs in Verilator, for quick use; `DESIGN=designs/rengo_ire_ch4.json` runs the derivative's |
| `python3 model/gen_cases.py` | Regenerates both vector sets from the reference model: three channels in `tests/cases/`, four in `tests/cases/ch4/` |

`build/` is best made a link to a folder outside the checkout. Stages rerun only when the content of
their inputs changes. `THREADS` sets the thread count (8 for revision A, 7 for the derivative); results repeat
exactly only at one thread count.

## Layout of the repository

`rtl/` the RTL, one module per file; `tb/` the top-level testbench; `model/` the reference model and
vector generator; `tests/` the model's tests and the test inputs; `constraints/` the SDC for `func` and
`shift`; `flow/` the OpenROAD and Yosys stages, their settings and each level's outline and floorplan settings
(`flow/levels/`); `designs/` the derivative's design description; `scripts/` OpenDB and check
scripts; `signoff/` the sign-off configuration and its locked limits; `doc/` specification, interface,
integration notes, design review and release note; `runs/` the run table and records, with the flow changes
of development runs as patches in `runs/patches/`, outside the build and CI (its README names the commit that
each applies to).
