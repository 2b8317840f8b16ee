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

The picture is the routed layout of run 33 without the supply grid and fill
(`make picture`): the T band with both transmit paths at the top, macro
rows A and B under it with the 160 um middle channel between A1/B1 and
A2/B2, the M band, row C and the R band. The placement density of the same
run is in `runs/im2c_placed.png`, and its IR map in `runs/ir_map.png`.
Runs 30 and 33 had no congested global-route cell, so they have no
congestion map; run 29's, with its 211 cells in the 100 um channel, is
`runs/im2c_congestion_run29.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made. Run 33
is the current layout (runs/33_wrapper_reset.rst). It was built from an
empty build folder in a fresh clone by `make THREADS=8 SIGNOFF_JOBS=6
signoff`, from synthesis to the GDS, the views, the gate-level BIST and the
own checks. Synthesis to the clock tree ran at commit 4d7a8ce; make was then
stopped before global routing, the clone was brought to commit 0c62e63, and
make went on from global routing. No input of the earlier stages changed
between the two, so the build is the one that commit 0c62e63 gives. The
commits after it add the read-select multicycle (`constraints/read_select.sdc`,
read by the sign-off only, with its bench in `make signoff` and CI),
`signoff/pending`, `runs/` and documents; none of them is an input of a
flow stage.

What is closed since run 30:

- Recovery: every SRAM wrapper releases its falling-edge registers from a
  reset stage of its own beside them (design review C4). Recovery and
  removal pass at every corner.
- Antennas: a diode pass on the detailed routes, with an incremental route,
  cleared the 17 antenna nets that the router's layer choices made. The
  sign-off's antenna check passes.
- Electrical: with 40% slew and capacitance kept in hand at global route,
  no capacitance, slew or fanout pin fails.
- The register bank's read of the unit words: an AND-OR of one-hot selects
  (design review C12), with the select's paths timed over two cycles
  (`constraints/read_select.sdc`, checked at every port read by
  `tests/multicycle/run.sh`). The 47 endpoints of run 30 at -0.744 ns are
  down to 3 at -0.120 ns.
- Global routing had no overflow; repair at global route aimed 0.3 ns
  above zero and ended at -0.017 ns.

What is open:

- Routing and LVS: one net, `_09444_`, shorts a VDD strap of the
  correlator's accumulator SRAM 2.7 um inside its top edge. The global
  route's cell row straddles that edge and takes Metal4 drops there that the
  detailed router cannot fit. Run 30's shorts lay on the same edge. The
  Metal4 obstruction inside the SRAMs that run 33 added did not reach this
  cause (runs/33_wrapper_reset.rst).
- Setup -0.120 ns at the slow corner, 3 endpoints: the coefficient read from
  `g_rx[0]`'s LMS across the die into `u_reg.unit_word`.
- The own clock rule on the routed parasitics: skew 1.09 ns against 0.6 ns
  and insertion 3.15 ns against 3.0 ns. The extracted clock wires have 3 to
  5 times the resistance that the tree is built with (runs/30_channel.rst).
- Nets across rows A and B rose from 98 to 148 (limit 160), not yet broken
  down by net.

The figures below come from run 33 unless their source names another run.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, sign-off `bench` of run 33 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, sign-off `bench` of run 33 |
| receive spacing and latency at 10 and 12 taps | 16 and 4 cycles at most | 16 and 2 cycles (RTL) | `make check-taps`, runs/taps_10_12.rst |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,416 in the flow's synthesis, size check passes | sign-off run of run 33 |
| starting utilization | 53% of the frozen netlist | outline frozen at 53.0%; the current netlist starts at 53.61% of it | `make check-floorplan`, run 33 |
| outline | 5:1, frozen | 4271.40 x 854.28 um | sign-off run of run 33 |
| nets across rows A and B | 160 at most | 148 on the detailed placement | run 33, `make check-crossings` |
| global routing | no overflow | 0 congested cells after 10 passes and after repair | run 33 |
| detailed routing | no violations | 8 router markers on one net; 3 markers and 1 short (VDD with `_09444_`) in the sign-off's count; 0 antenna violations: **not met** | run 33 |
| setup and hold, routed | met at slow and fast | setup -0.120 ns slow (3 endpoints); recovery, removal and hold met at every corner. OpenRCX in the flow, without the read-select multicycle: -0.198 / +0.046 / -0.016 ns: **not met** | sign-off runs of run 33 |
| clock skew / insertion, clk, routed parasitics | 0.6 ns / 3.0 ns | 1.09 ns / 3.15 ns over all sinks: **not met** | run 33, `make check-clock` |
| clock slew | 150 ps | passes at every corner; port-register skew passes | sign-off run of run 33 |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over | sign-off run of run 33 |
| hold buffers | under 10% of cell area | 0.84% (668 cells) | run 33, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift | run 33, `make check-scan` |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.622%, VSS 0.623% (198.94 mW); sign-off `ir` passes | run 33, `make check-ir` |
| power virus | highest candidate | 156.64 mW by the timer (159.15 mW with the SRAMs' own figures), above 153.33 and 146.05 mW (routed, extracted wires) | run 33, `make check-power` |
| BIST group power | below the power virus | every group 8.0% or more below (routed, extracted wires) | run 33, `make check-power` |
| memory BIST on the routed netlist | every group passes, signatures as the model | all five groups pass without delays and with the routed delays of the slow and fast corners at 137 MHz, every signature as the model; a stuck cell of macro 5 fails group 2 alone | run 33, `make check-gls`, `make check-gls-bad`, runs/gls_bist.rst |
| hand-off views | built and checked | every view of doc/views.rst built; the abstract, the timing models of the three corners and the written SDC of the three modes pass their checks; the SPEF is one extraction copied for each corner, since the kit ships one set of extraction rules; the written SDC does not carry the read-select multicycle | run 33, `make views`, `make check-views` |
| DRC, LVS | clean | DRC (main rules) clean. LVS: one short of VDD with `_09444_`, from the router's short: **not met** | sign-off run of run 33 |

### Sign-off runs of run 33

`make THREADS=8 SIGNOFF_JOBS=6 signoff` ran in the fresh clone: synthesis
at 21:31 on 2026-12-21, the GDS at 23:34, and the sign-off command, the
gate-level BIST and the own checks side by side until 01:04 on 2026-12-22,
on a machine shared with other runs. Its sign-off command (`-j 6`) ended
SIGNOFF FAIL on run 30's pending rows: the antenna and electrical rows had
nothing left under them, and the record check found run 30's figures. Its
own checks passed except `check-clock` (the routed skew and insertion
above). The gate-level BIST passed 6 of 6 steps and its stuck-cell run 3
of 3.

With the read-select multicycle (commit 6c011fe) and the pending rows
brought to run 33 (commit 3482291), the command ran twice more on the same
build, one after the other, from a clone whose build folder was run 33's:
the record run at commit 6c011fe with those pending rows in place, the
release run at commit 3482291.

| run | verdict | checks |
|---|---|---|
| `signoff run signoff/im2c.toml --record -j 6`, 00:25 to 01:21 | **SIGNOFF OPEN** | 26 passed; open: routing, lvs, slack; not applicable: frozen, rebuilt, levels, faults, record (the figures went to `runs/signoff.csv`) |
| `signoff run signoff/im2c.toml --release -j 8`, 01:21 to 01:53 | **SIGNOFF FAIL** | 27 passed, the record check included (18 of 18 items against `runs/signoff.csv`); failed: routing, lvs, slack, since the release bars admit no open item |

The checks that passed are lock, design, size, bench, coverage, mutants,
placement, structure, antenna, crossings, grid, equiv, parasitics,
electrical, corners, macros, power, exceptions, constrained, clocks, sdc,
gatesim, ir, rtl, drc, goals and record. Release 1.0 is therefore not made.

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
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change. Finishing takes the routed database, or the ECO stage's with `ECO=1`. A fresh build to the GDS took 82 minutes at `THREADS=8` without the ECO stage in run 30, and about 120 in run 33 with its diode pass on the detailed routes |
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
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the read-select multicycle that the sign-off adds to `func` and `mbist` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and the layout picture |
