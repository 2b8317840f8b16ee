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

The picture is the routed layout of run 34 without the supply grid and fill
(`flow/picture.tcl`, as `make picture` runs it): the T band with both transmit paths at the top, macro
rows A and B under it with the 160 um middle channel between A1/B1 and
A2/B2, the M band, row C and the R band. The placement density of the same
run is in `runs/im2c_placed.png`, and its IR map in `runs/ir_map.png`.
Runs 30, 33 and 34 had no congested global-route cell, so they have no
congestion map; run 29's, with its 211 cells in the 100 um channel, is
`runs/im2c_congestion_run29.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run 34
is the current layout (runs/34_row_c_edge.rst). It was built from an empty
build folder in a fresh clone: `make THREADS=8 route` at commit 726bafd,
then, in the same clone, `make THREADS=8 gds` at commit 0334bdd and `make
THREADS=8 SIGNOFF_JOBS=6 signoff` at commit 6d3ca71 (the sign-off command
with `--record`, the views, the gate-level BIST and the own checks). The
commits between 726bafd and 6d3ca71 change no input of a stage up to
detailed routing, and make reran none: they add the read-select multicycle
to the views' SDC, the ECO stage's rules (the stage stays off), the
`--record` of `make signoff` and the pending rows. The commits after
6d3ca71 add records, documents, and a folder of its own for the failing
case of the IR check (commit 0feb351), whose tenfold maps had replaced the
maps that the views take; on run 34 the IR check was run again by hand
before the views were written (runs/ir_drop.rst).

What is closed since run 33:

- Routing and LVS: row C is lowered by one row so that its pin edge lies
  0.35 um above a global-route cell boundary (`ROW_C_EDGE_UM`,
  `GRT_CELL_UM`). Runs 30 and 33 shorted a net to an SRAM supply strap
  where the 7.2 um cell row straddled that edge. Detailed routing now
  ends with no violation after 6 passes, and with none after its two
  diode passes.
- Insertion delay of `clk` on the routed parasitics: 2.94 ns against
  3.0 ns (`make check-clock`).
- The views' SDC of func and mbist carries the read-select multicycle.

What is open:

- Setup -0.419 ns at the slow corner, 22 endpoints, all from
  `u_reg.unit_addr` into `g_rx[1].u_rx.u_lms.coef_rd_data`: the unit word
  address reaches the four receive paths through a placement buffer tree
  that puts a `buf_4` on 709 fF and `buf_2` stages on 270 and 249 fF, one
  of them driving loads 1,100 um away. The address feeds the next edge's
  coefficient read, so it has one cycle. Run 33 missed by 0.120 ns on the
  coefficient word itself; moving row C changed the placement around it.
  The ECO stage, run on run 34's routed database outside make, upsized 18
  cells; on its layout the sign-off's slack check (`--only slack`) passed
  setup at +0.058 ns and failed hold at the fast corner by 0.024 ns at 2
  endpoints, and the stage's own check rejected it on hold. The stage
  stays off (`ECO=0`) until a hold round closes that
  (runs/34_row_c_edge.rst).
- The own clock rule: skew 0.99 ns against 0.6 ns on the routed parasitics.
  The sinks spread from 2.32 ns (near the top edge in `g_tx[1]`) to
  3.15 ns (`g_tx[1].u_tx.u_hb` and the middle channel's
  `g_tx[1].u_tx.ref_data`, run 33's extracted layout).
- Release 1.0, which needs SIGNOFF PASS.

### Sign-off runs of run 34

`make THREADS=8 SIGNOFF_JOBS=6 signoff` ran in the fresh clone at commit
6d3ca71 from 04:56 to 05:56 on 2026-12-22, after the GDS of 04:48, on a
machine shared with an ECO trial. It ran the sign-off command (`-j 6`,
`--record`, until 05:33), the gate-level BIST (6 of 6 steps, 3,573 s), its
stuck-cell run (3 of 3) and the own checks, and named one failed step,
`check-clock` (the skew above). Before it, `signoff run --only slack` on
the same build (194 s) gave the setup miss that `signoff/pending` lists.
The release run started on the same build from the same clone at 05:54, once
the record run had written `runs/signoff.csv`, while the gate-level BIST
ended.

| run | verdict | checks |
|---|---|---|
| `signoff run signoff/im2c.toml -j 6 --record` (in `make signoff`), 04:56 to 05:33 | **SIGNOFF OPEN** | 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record (the 16 figures went to `runs/signoff.csv`) |
| `signoff run signoff/im2c.toml --release -j 8`, 05:54 to 06:19 | **SIGNOFF FAIL** | 29 passed, the record check included (18 of 18 items against `runs/signoff.csv`); failed: slack, since the release bars admit no open item |

The checks that passed are lock, design, bench, size, structure, placement,
coverage, antenna, crossings, equiv, grid, parasitics, electrical, corners,
macros, exceptions, constrained, clocks, sdc, power, routing, ir, gatesim,
mutants, rtl, lvs, drc, goals and record. Routing and LVS, open in run 33,
now pass. Release 1.0 is therefore not made.

The figures below come from run 34 unless their source names another run.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, sign-off `bench` of run 34 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, sign-off `bench` of run 34 |
| receive spacing and latency at 10 and 12 taps | 16 and 4 cycles at most | 16 and 2 cycles (RTL) | `make check-taps`, runs/taps_10_12.rst |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,416 in the flow's synthesis, size check passes | sign-off run of run 34 |
| starting utilization | 53% of the frozen netlist | outline frozen at 53.0%; the current netlist starts at 53.61% of it | `make check-floorplan`, run 34 |
| outline | 5:1, frozen | 4271.40 x 854.28 um | sign-off run of run 34 |
| nets across rows A and B | 160 at most | 132 on the detailed placement (148 in run 33) | run 34, `make check-crossings` |
| global routing | no overflow | 0 congested cells after 10 passes and after repair | run 34 |
| detailed routing | no violations | 0 router violations after 6 passes and after both diode passes; 0 antenna violations | run 34 |
| setup and hold, routed | met at slow and fast | setup -0.419 ns slow (22 endpoints); recovery, removal and hold met at every corner: **not met**. OpenRCX in the flow, without the read-select multicycle: -0.434 / +0.099 / -0.031 ns | sign-off runs of run 34 |
| clock skew / insertion, clk, routed parasitics | 0.6 ns / 3.0 ns | 0.99 ns / 2.94 ns over all sinks: skew **not met** | run 34, `make check-clock` |
| clock slew | 150 ps | 93 ps worst at the typical corner; port-register skew 0.274 ns (clk) and 0.045 ns (reg_clk) at the slow corner against 0.5 and 0.6 ns; sign-off `clocks` passes in every mode | sign-off run of run 34 |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over (sign-off `electrical`, 28 of 28 items) | sign-off run of run 34 |
| hold buffers | under 10% of cell area | 0.59% (463 cells) | run 34, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift | run 34, `make check-scan` |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.619%, VSS 0.632% (198.36 mW); sign-off `ir` passes | run 34, `make check-ir` |
| power virus | highest candidate | 156.18 mW by the timer (158.68 mW with the SRAMs' own figures), above 152.88 and 145.71 mW (routed, extracted wires) | run 34, `make check-power` |
| BIST group power | below the power virus | every group 7.9% or more below (routed, extracted wires) | run 34, `make check-power` |
| memory BIST on the routed netlist | every group passes, signatures as the model | all five groups pass without delays and with the routed delays of the slow and fast corners at 137 MHz, every signature as the model; a stuck cell of macro 5 fails group 2 alone | run 34, `make check-gls`, `make check-gls-bad`, runs/gls_bist.rst |
| hand-off views | built and checked | every view of doc/views.rst built; the abstract, the timing models of the three corners and the written SDC of the three modes pass their checks, and the written SDC of func and mbist carries the read-select multicycle; the SPEF is one extraction copied for each corner, since the kit ships one set of extraction rules; the IR maps are those at 1.25 times, from the IR check run again after its failing case (runs/ir_drop.rst) | run 34, `make views`, `make check-views` |
| DRC, LVS | clean | DRC (main rules, 590 KLayout rules) clean. LVS clean: 213,094 instances, 82,345 nets and 445 ports compared, no open or short; the SRAMs are compared at their edges | sign-off run of run 34 |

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
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change. Finishing takes the routed database, or the ECO stage's with `ECO=1`. A fresh build to the GDS took 82 minutes at `THREADS=8` without the ECO stage in run 30, about 120 in run 33 and about 125 in run 34 (synthesis at 02:43, GDS at 04:48), with the diode passes on the detailed routes |
| `make check-eco-bad` | the ECO stage's before-and-after check on worse figures, which must fail it |
| `make check-crossings` | nets across macro rows A and B on the detailed placement, limit 160. `make check-crossings-bad` must fail at a limit of 20 |
| `make congestion-map` | the congested global-route cells over the macros, `runs/im2c_congestion.png`; it fails when global routing left no congestion report |
| `make check-stacks` | every Metal1 rail meets a stack to TopMetal1 at least every 140 um. `make check-stacks-bad` must fail at 60 um |
| `make check-clock` | skew, insertion and hold-buffer area on the routed database with its extracted parasitics. `make check-clock-bad` must fail at a skew limit of 0.1 ns |
| `make views`, `make check-views` | the hand-off views of doc/views.rst and their checks, each with a `-bad` target |
| `make signoff` | the GDS, then side by side the sign-off command (`SIGNOFF_JOBS` cores), the gate-level BIST with and without a stuck cell, and the project's own checks with the views; it names every step that failed. The sign-off command writes its figures to `runs/signoff.csv` (`--record`; `SIGNOFF_RECORD=` leaves that out). 60 minutes after the GDS in run 34 |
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
