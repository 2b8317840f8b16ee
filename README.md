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

The picture is the routed layout of run 30 without the supply grid and fill
(`make picture`): the T band with both transmit paths at the top, macro
rows A and B under it with the 160 um middle channel between A1/B1 and
A2/B2, the M band, row C and the R band. The placement density of the same
run is in `runs/im2c_placed.png`. Run 30's global route had no congested
cell, so it has no congestion map; run 29's, with its 211 cells in the
100 um channel, is `runs/im2c_congestion_run29.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run 30
is the current layout (runs/30_channel.rst). It was built from an empty
build folder in a fresh clone at commit c0962de by `make THREADS=8
SIGNOFF_JOBS=6 signoff`, from synthesis to the GDS, the views, the
gate-level BIST and the own checks. The commits after it change the
testbench (mutant 100), the ECO stage (out of the default chain), the
tree's clock wire estimate (at its default of 1 it sets the values that the
tree used before), a setup margin for repair at global route (0 by
default), `signoff/pending`, `runs/` and documents. The flow was
not rebuilt at the final commit. Every miss stands in `signoff/pending`
with its figure.

What is closed since run 29:

- Global routing has no overflow: the middle channel is 160 um wide
  (0 congested cells, against 211 in run 29), and the router's Metal4
  shorts at the SRAM edges beside the channel are gone.
- The BIST half-cycle paths meet timing: every receive path and the
  correlator take the broadcast's second stage beside their macros.
- Clock slew passes at every corner. The nine registers that hung on branch
  nets of the tree have leaf buffers of their own.
- Slew passes everywhere, and capacitance misses fell from 41 to 9 pins,
  with 25% margin kept in repair at global route.
- Antenna violations after detailed routing fell from 25 to 7.
- The tree's double-width rule stays on all 54 trunk nets.
- Mutant 100 is caught again (30 of 30 and 20 of 20), by an exact check of
  the acknowledge edge after a short core reset (runs/mutants.rst).

What is open:

- Routing: 4 router violations, 2 shorts with VSS (`net21686` beside the
  correlator's SRAM, `net19000` in the T band). They also make the one LVS
  short.
- 7 antenna violations after detailed routing.
- Setup -0.744 ns at the slow corner (47 endpoints, a register read from
  `g_rx[0]`'s LMS into the register bank) and recovery -0.592 ns (27
  endpoints, `g_tx[0]`'s reset into the falling-edge registers of its second
  half-band SRAM's wrapper).
- Electrical: 9 capacitance pins at the slow corner, worst
  `u_txreg.rd_word[0]_reg/Q` at 341.3 fF against 300 fF.
- The own clock rule on the routed parasitics: skew 1.03 ns against 0.6 ns
  (insertion 2.98 ns, within 3.0 ns). The sinks at the west end come 0.3 to
  0.4 ns later than the tree's estimate.
- The ECO stage, now timing on the sign-off's corner parasitics, took
  setup from -0.827 to -0.670 ns once extracted, but its routes raised the
  router violations from 3 to 13, and its check rejected the layout
  (runs/30_channel.rst).
- A setup margin of 0.3 ns and a 40% slew and capacitance margin in
  repair at global route (run 32, not the current layout) took the
  sign-off's setup to -0.185 ns at 3 endpoints and cleared every
  capacitance pin. But its recovery miss grew to -0.882 ns, and it left 12
  antenna violations and 4 router violations.
- A clock wire resistance three times Metal4's in the tree's estimates
  (run 31) brought most regions to their estimate but left the middle of
  the T band 0.25 ns early, and the routed skew rose to 1.15 ns. The
  default stays at the plain estimate.

The figures below come from run 30 unless their source names another run.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, sign-off `bench` of run 30 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, sign-off `bench` of run 30 |
| receive spacing and latency at 10 and 12 taps | 16 and 4 cycles at most | 16 and 2 cycles (RTL) | `make check-taps`, runs/taps_10_12.rst |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,823 in the flow's synthesis (66,810 in the sign-off's), size check passes | sign-off run of run 30 |
| starting utilization | 53% of the frozen netlist | outline frozen at 53.0%; the current netlist starts at 53.69% of it | `make check-floorplan`, run 30 |
| outline | 5:1, frozen | 4271.40 x 854.28 um, die area goal passes | sign-off run of run 30 |
| nets across rows A and B | 160 at most | 98 on the detailed placement | run 30, `make check-crossings` |
| global routing | no overflow | 0 congested cells after 10 passes and after repair | run 30 |
| detailed routing | no violations | 3 after five passes (4 in the sign-off's count, 2 shorts), 7 antenna violations: **not met** | run 30 |
| setup and hold, routed | met at slow and fast | setup -0.744 ns slow (47 endpoints); recovery -0.592 ns (27 endpoints); hold met at every corner (+0.0003 ns worst, fast). OpenRCX in the flow: -0.419 / +0.175 / -0.048 ns: **not met** | sign-off run of run 30 |
| clock skew / insertion, clk, routed parasitics | 0.6 ns / 3.0 ns | 1.03 ns / 2.98 ns over all sinks: skew **not met** | run 30, `make check-clock` |
| clock slew | 150 ps | passes at every corner; port-register skew passes | sign-off run of run 30 |
| hold buffers | under 10% of cell area | 0.70% (551 cells) | run 30, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift | run 30, `make check-scan` |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.599%, VSS 0.603% (196.84 mW); sign-off `ir` passes | run 30, `make check-ir`, runs/ir_drop.rst |
| power virus | highest candidate | 154.96 mW by the timer (157.47 mW with the SRAMs' own figures), above 151.71 and 144.63 mW (routed, extracted wires) | run 30, `make check-power` |
| BIST group power | below the power virus | every group 8.0% or more below (routed, extracted wires) | run 30, `make check-power` |
| memory BIST on the routed netlist | every group passes, signatures as the model | all five groups pass without delays and with the routed delays of the slow and fast corners at 137 MHz, every signature as the model; a stuck cell of macro 5 fails group 2 alone | run 30, `make check-gls`, `make check-gls-bad`, runs/gls_bist.rst |
| hand-off views | built and checked | every view of doc/views.rst built; the abstract, timing models and written SDC checks pass; the SPEF is one extraction copied for each corner, since the kit ships one set of extraction rules | run 30, `make views`, `make check-views` |
| DRC, LVS | clean | DRC (main rules) clean. LVS: one short of VSS with `net19000` and `net21686` from the router's two shorts: **not met** | sign-off run of run 30 |

### Sign-off runs of run 30

`make THREADS=8 SIGNOFF_JOBS=6 signoff` ran in the fresh clone at commit
c0962de from 15:59 to 18:37 on 2026-12-21: synthesis to the GDS in 82
minutes, then the sign-off command, the gate-level BIST and the own checks
side by side for 76 minutes, with three other flow runs on the machine. Its
sign-off command (`-j 6`) ended SIGNOFF FAIL, because the pending rows were
still run 29's (the clocks row had nothing left under it) and the record
check found run 29's figures. Its own checks passed except `check-clock`
(the routed skew above). The gate-level BIST passed 6 of 6 steps and its
stuck-cell run 3 of 3.

With the pending rows brought to run 30 (commit 1e582c1), the command ran
twice more on the same build, one after the other:

| run | verdict | checks |
|---|---|---|
| `signoff run signoff/im2c.toml --record -j 6`, 18:33 to 19:15 | **SIGNOFF OPEN** | 24 passed; open: routing, antenna, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record (the figures went to `runs/signoff.csv`) |
| `signoff run signoff/im2c.toml --release -j 8 --out build/signoff-work/release`, 19:16 to 19:40 | **SIGNOFF FAIL** | 25 passed, the record check included (its figures lie within 2% of `runs/signoff.csv`); failed: routing, antenna, lvs, slack, electrical, since the release bars admit no open item |

The checks that passed are lock, design, size, bench, coverage, mutants,
placement, structure, grid, equiv, crossings, macros, parasitics, corners,
exceptions, constrained, sdc, power, ir, rtl, gatesim, drc, clocks and
goals. Release 1.0 is therefore not made.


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
| `make ci` | the test command: model self-test, four-state reset check, register port across a core reset, sign-off on the sources (design, bench, mutants, coverage), the testbench at 10 and 12 taps, the flow to global placement, early sign-off on it, and the floorplan and scan rules |
| `make check-port` | the register port held through a core reset, with the core synchronizer a cycle late, over 675 clock ratios, phases and release times (10 to 20 ns of `reg_clk`). `make check-port-bad` runs a port that counts edges after the reset, which must hang |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator, about 3 s |
| `make check-taps` | `power_virus`, `cancel` and `registers` with `TAPS` at 10 and 12, about a minute (runs/taps_10_12.rst). `make check-taps-bad` must fail it on a 15-cycle spacing limit |
| `make check-gls FINAL=folder` | memory BIST on the routed netlist in a flow folder, without delays and with the routed delays of the slow and fast corners, about an hour with the three Icarus steps side by side (runs/gls_bist.rst). `make check-gls-bad` holds one SRAM cell stuck and must fail group 2 alone |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change. Finishing takes the routed database, or the ECO stage's with `ECO=1`. A fresh build to the GDS took 82 minutes at `THREADS=8` without the ECO stage (run 30) |
| `make check-eco-bad` | the ECO stage's before-and-after check on worse figures, which must fail it |
| `make check-crossings` | nets across macro rows A and B on the detailed placement, limit 160. `make check-crossings-bad` must fail at a limit of 20 |
| `make congestion-map` | the congested global-route cells over the macros, `runs/im2c_congestion.png`; it fails when global routing left no congestion report |
| `make check-stacks` | every Metal1 rail meets a stack to TopMetal1 at least every 140 um. `make check-stacks-bad` must fail at 60 um |
| `make check-clock` | skew, insertion and hold-buffer area on the routed database with its extracted parasitics. `make check-clock-bad` must fail at a skew limit of 0.1 ns |
| `make views`, `make check-views` | the hand-off views of doc/views.rst and their checks, each with a `-bad` target |
| `make signoff` | the GDS, then side by side the sign-off command (`SIGNOFF_JOBS` cores), the gate-level BIST with and without a stuck cell, and the project's own checks with the views; it names every step that failed. About 80 minutes after the GDS |
| `make picture` | the picture of the routed layout, `runs/im2c_routed.png` |
| `make check-power` | power virus and BIST group power on the final database and its parasitics (`tests/power/run.sh`): about 8 minutes to build the netlist simulator, 4 to 6 for the nine windows (runs/power_virus.rst) |
| `make check-vcd-codes` | the VCD code rename that both scripts apply before `read_vcd`, on two cases that fail without it |
| `make check-ir` | static IR drop of both rails at 1.25 times the power-virus power, with the maps and the power-virus activity (`tests/ir/run.sh`), about 12 minutes with the simulator built |
| `signoff run signoff/im2c.toml` | the full sign-off |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact Python model and the vector generator |
| `tb/`, `tests/` | the testbench, vectors, model self-test, four-state check |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and the layout picture |
