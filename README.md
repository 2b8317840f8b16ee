# im2c: transmit-leakage IM2 canceller

`im2c` removes the second-order intermodulation that transmit leakage leaves
in the four receive paths of a 2T4R FDD LTE transceiver (5 MHz channels).
Each of the two transmit paths squares its envelope, shapes it with an 8-tap
programmable leakage FIR and decimates it by four through two half-band
stages. Each receive path delays its selected reference, filters it with a
sign-error LMS FIR of 8 complex taps and subtracts the estimate from its
sample, 2 cycles from input to output. A background correlator finds the
leakage delay, coefficients are saved and restored per LNA gain state, and a
shared March C- generator tests the 13 SRAMs in five groups. The block is
implemented flat in IHP SG13G2 at 137 MHz.

![routed design](runs/im2c_routed.png)

The picture is the routed layout of run 35 without the supply grid and fill
(`flow/picture.tcl`, as `make picture` runs it): the T band with both transmit paths at the top, macro
rows A and B under it with the 160 um middle channel between A1/B1 and
A2/B2, the M band, row C and the R band. The placement density of the same
run is in `runs/im2c_placed.png`, and its IR map in `runs/ir_map.png`.
Runs 30, 33 and 34 had no congested global-route cell, so they have no
congestion map; run 35's two cells are in `runs/im2c_congestion_run35.png`
(`make congestion-map`), and run 29's, with its 211 cells in the 100 um
channel, is `runs/im2c_congestion_run29.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run 35
is the current layout (runs/35_unit_address.rst). It was built from an
empty build folder in a fresh clone: `make THREADS=8 gds` at commit
cb9a43f (14:04 to 15:18 on 2026-12-22), then, in the same clone, `make
THREADS=8 SIGNOFF_JOBS=6 signoff` at commit 76c8ec7 (the sign-off command
with `--record`, the views, the gate-level BIST and the own checks, 16:14
to 16:41). The commits between cb9a43f and 76c8ec7 change no input of a
stage up to the GDS, and make reran none: they change how the clock check
measures skew, the ECO stage's rules (the stage stays off, `ECO=0`), the
pending rows and the design review. The commits after 76c8ec7 add records
and documents.

What is closed since run 34:

- The coefficient read paths: the register bank keeps one tap-number copy
  per receive path and one accumulator-address copy in place of the one
  word-address copy whose buffer tree missed setup by 0.419 ns at 22
  endpoints (design review C13). No coefficient or accumulator endpoint
  fails on run 35.

What is open:

- Setup -0.258 ns at the slow corner in func and mbist, 2 endpoints:
  - `g_tx[1].u_tx.u_reset_stage.stage_reg` into the enable of the clock
    gate `g_tx[1].u_tx.u_gate_back.u_cell` (-0.258 ns). The gate runs the
    clock during reset (`enable | ~rst_n`), so the transmit path's reset
    reaches it, from the T band through a passage across rows A and B
    whose exit `buf_2` drives 483 fF; the gate's clock pin lies near the
    root of the tree, 1.54 ns before the launch register's.
  - `g_tx[0].u_tx.bist_en_reg` into the half-cycle path to
    `g_tx[0].u_tx.u_mem_hb1.bist_men_q_reg` (-0.088 ns), through a
    `nor3_1` with a 0.89 ns slew.
  The ECO stage repaired both on its own timing (3, then 4 cells upsized), and its
  check rejected the result twice, since after its route fast-corner hold
  read -0.028 ns on a path whose data net it had not touched: its routes
  changed the capacitance of 1,898 nets, 127 of them clock nets, for 45
  that it meant to change (runs/35_unit_address.rst).
- The own clock rule: skew 0.98 ns against 0.6 ns on the routed parasitics
  (insertion 2.99 ns). The sinks spread from 2.06 ns (the `g_tx[0]` tap's
  tree) to 2.99 ns (`g_rx[0].u_rx.u_lms` leaves along the bottom edge at the
  west end), against 0.37 ns on the tree's own estimate.
- Global route ends with 2 congested cells (overflow 3) beside `g_rx[1]`'s
  coefficient store; detailed routing ends clean.
- Two trials after run 35 (36a, 36b) kept the middle channel's own nets
  (its taps and reference registers) in the channel instead of sending 22
  of them through the west column or the east end. In 36b the transmit
  reset path passed, but setup failed elsewhere (-0.324 ns at 6 endpoints,
  the correlator's run control and the same BIST enable path), so the flow
  stays as run 35 built it (runs/35_unit_address.rst).
- Release 1.0, which needs SIGNOFF PASS.

### Sign-off runs of run 35

`make THREADS=8 SIGNOFF_JOBS=6 signoff` ran in the fresh clone at commit
76c8ec7 from 16:14 to 16:41 on 2026-12-22, after the GDS of 15:18. It ran
the sign-off command (`-j 6`, `--record`, until 16:31), the gate-level BIST
(6 of 6 steps, 1,630 s), its stuck-cell run (3 of 3, 1,585 s) and the own
checks, and named one failed step, `check-clock` (the skew above). Before
it, `signoff run --only slack -j 12` on the same build (87 s) gave the
setup miss that `signoff/pending` lists. The release run followed on the
same build from the same clone, once the record run had written
`runs/signoff.csv`.

| run | verdict | checks |
|---|---|---|
| `signoff run signoff/im2c.toml -j 6 --record` (in `make signoff`), 16:14 to 16:31 | **SIGNOFF OPEN** | 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record (the 16 figures went to `runs/signoff.csv`) |
| `signoff run signoff/im2c.toml --release -j 8`, 16:42 to 16:55 | **SIGNOFF FAIL** | 29 passed, the record check included (18 of 18 items against `runs/signoff.csv`); failed: slack, since the release bars admit no open item |

The checks that passed are lock, design, bench, size, structure, placement,
coverage, antenna, crossings, equiv, grid, parasitics, electrical, corners,
macros, exceptions, constrained, clocks, sdc, power, routing, ir, gatesim,
mutants, rtl, lvs, drc and goals. Release 1.0 is therefore not made.

The figures below come from run 35 (layout of commit cb9a43f, checks of commit 76c8ec7) unless their source names another run.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, sign-off `bench` of run 35 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, sign-off `bench` of run 35 |
| receive spacing and latency at 10 and 12 taps | 16 and 4 cycles at most | 16 and 2 cycles (RTL) | `make check-taps`, runs/taps_10_12.rst |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,737 in the flow's synthesis (66,724 by the sign-off's count), size check passes | sign-off run of run 35 |
| starting utilization | 53% of the frozen netlist | outline frozen at 53.0%; the current netlist starts at 53.71% of it (55.39% placed) | `make check-floorplan`, run 35 |
| outline | 5:1, frozen | 4271.40 x 854.28 um | sign-off run of run 35 |
| nets across rows A and B | 160 at most | 135 on the detailed placement (132 in run 34) | run 35, `make check-crossings` |
| global routing | no overflow | 2 congested cells after repair (overflow 1 on Metal3 and 1 on Metal5 in each, beside `g_rx[1]`'s coefficient store): **not met** | run 35, `reports/congestion.rpt` |
| detailed routing | no violations | 0 router violations after 8 passes and after both diode passes; 0 antenna violations | run 35 |
| setup and hold, routed | met at slow and fast | setup -0.258 ns slow (2 endpoints); recovery, removal and hold met at every corner (hold +0.018 ns, fast): **not met**. OpenRCX in the flow, without the read-select multicycle: +0.064 / +0.158 / -0.024 ns | sign-off runs of run 35 |
| clock skew / insertion, clk, routed parasitics | 0.6 ns / 3.0 ns | 0.98 ns / 2.99 ns over all sinks at the slow corner without the OCV derate (1.23 / 3.14 ns with it, the measure up to run 34): skew **not met** | run 35, `make check-clock` |
| clock slew | 150 ps | 84 ps worst at the typical corner; port-register skew 0.313 ns (clk) and 0.028 ns (reg_clk) at the slow corner against 0.5 and 0.6 ns; sign-off `clocks` passes in every mode | sign-off run of run 35 |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over (sign-off `electrical`, 28 of 28 items) | sign-off run of run 35 |
| hold buffers | under 10% of cell area | 0.66% (524 cells) | run 35, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift | run 35, `make check-scan` |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.634%, VSS 0.651% (197.67 mW); sign-off `ir` passes (0.467% at the power-virus power, bar 1.6%) | run 35, `make check-ir` |
| power virus | highest candidate | 155.63 mW by the timer (158.13 mW with the SRAMs' own figures), above 152.32 and 145.15 mW (routed, extracted wires) | run 35, `make check-power` |
| BIST group power | below the power virus | every group 8.0% or more below (routed, extracted wires) | run 35, `make check-power` |
| memory BIST on the routed netlist | every group passes, signatures as the model | all five groups pass without delays and with the routed delays of the slow and fast corners at 137 MHz, every signature as the model; a stuck cell of macro 5 fails group 2 alone | run 35, `make check-gls`, `make check-gls-bad`, runs/gls_bist.rst |
| hand-off views | built and checked | every view of doc/views.rst built; the abstract, the timing models of the three corners and the written SDC of the three modes pass their checks, and the written SDC of func and mbist carries the read-select multicycle; the SPEF is one extraction copied for each corner, since the kit ships one set of extraction rules; the IR maps are those at 1.25 times (the failing case writes its own to `build/ir/bad`) | run 35, `make views`, `make check-views` |
| DRC, LVS | clean | DRC (main rules, 590 KLayout rules) clean. LVS clean: 213,160 instances, 82,890 nets and 445 ports compared, no open or short; the SRAMs are compared at their edges | sign-off run of run 35 |

The cell count is about twice the 32,000-cell estimate, mostly because
flops and multipliers in this kit are larger than the estimate assumed.
`TAPS` is therefore 8, the length that comes nearest the estimate.

## Running it

You need the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy and pytest, and the `signoff` command, which is the project's
sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset check, read-select multicycle check, register port across a core reset, sign-off on the sources (design, bench, mutants, coverage), the testbench at 10 and 12 taps, the flow to global placement, early sign-off on it, and the floorplan and scan rules |
| `tests/multicycle/run.sh` | every unit word read through the port in Icarus, checking at each read that the register bank's read select stood for the three edges before it (the two-cycle paths of `constraints/read_select.sdc`); a run that moves the select mid-read must fail |
| `make check-port` | the register port held through a core reset, with the core synchronizer a cycle late, over 675 clock ratios, phases and release times (10 to 20 ns of `reg_clk`). `make check-port-bad` runs a port that counts edges after the reset, which must hang |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator, about 3 s |
| `make check-taps` | `power_virus`, `cancel` and `registers` with `TAPS` at 10 and 12, about a minute (runs/taps_10_12.rst). `make check-taps-bad` must fail it on a 15-cycle spacing limit |
| `make check-gls FINAL=folder` | memory BIST on the routed netlist in a flow folder, without delays and with the routed delays of the slow and fast corners, about an hour with the three Icarus steps side by side (runs/gls_bist.rst). `make check-gls-bad` holds one SRAM cell stuck and must fail group 2 alone |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change. Finishing takes the routed database, or the ECO stage's with `ECO=1`. A fresh build to the GDS took 82 minutes at `THREADS=8` without the ECO stage in run 30, about 120 in run 33, about 125 in run 34 and 74 in run 35 (14:04 to 15:18), with the diode passes on the detailed routes |
| `make check-eco-bad` | the ECO stage's before-and-after check on worse figures, which must fail it. The check fails a slack that was met and turns negative, a missed one that gets worse by more than a picosecond, and any count that rises |
| `make check-crossings` | nets across macro rows A and B on the detailed placement, limit 160. `make check-crossings-bad` must fail at a limit of 20 |
| `make congestion-map` | the congested global-route cells over the macros, `runs/im2c_congestion.png`; it fails when global routing left no congestion report |
| `make check-stacks` | every Metal1 rail meets a stack to TopMetal1 at least every 140 um. `make check-stacks-bad` must fail at 60 um |
| `make check-clock` | skew, insertion and hold-buffer area on the routed database with its extracted parasitics. Skew and insertion are the latency spread and the longest latency at the slow corner without the SDC's 5% OCV derate; the derated spread is printed for information (before run 35 the check judged that one). `make check-clock-bad` must fail at a skew limit of 0.1 ns |
| `make views`, `make check-views` | the hand-off views of doc/views.rst and their checks, each with a `-bad` target |
| `make signoff` | the GDS, then side by side the sign-off command (`SIGNOFF_JOBS` cores), the gate-level BIST with and without a stuck cell, and the project's own checks with the views; it names every step that failed. The sign-off command writes its figures to `runs/signoff.csv` (`--record`; `SIGNOFF_RECORD=` leaves that out). 60 minutes after the GDS in run 34, 27 in run 35 |
| `make picture` | the picture of the routed layout, `runs/im2c_routed.png` |
| `make check-power` | power virus and BIST group power on the final database and its parasitics (`tests/power/run.sh`): about 8 minutes to build the netlist simulator, 4 to 6 for the nine windows (runs/power_virus.rst) |
| `make check-vcd-codes` | the VCD code rename that both scripts apply before `read_vcd`, on two cases that fail without it |
| `make check-ir` | static IR drop of both rails at 1.25 times the power-virus power, with the maps and the power-virus activity (`tests/ir/run.sh`), about 12 minutes with the simulator built. `make check-ir-bad` must fail at ten times that power, and writes its maps to `build/ir/bad` |
| `signoff run signoff/im2c.toml` | the full sign-off |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact Python model and the vector generator |
| `tb/`, `tests/` | the testbench, vectors, model self-test, four-state check |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the read-select multicycle that the sign-off adds to `func` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and the layout picture |
