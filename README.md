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

The picture is the routed layout of run 39 without the supply grid and fill
(`flow/picture.tcl`, as `make picture` runs it): the T band with both transmit paths at the top, macro
rows A and B under it with the 160 um middle channel between A1/B1 and
A2/B2, the M band, row C and the R band. The placement density (run 38's
placement, which run 39 keeps) is in `runs/im2c_placed.png`, and the IR map
of run 39 in `runs/ir_map.png`. Run 39's 14 congested global-route cells are in
`runs/im2c_congestion_run39.png` (`make congestion-map`); run 38's 15 are in
`runs/im2c_congestion_run38.png`, run 35's two in
`runs/im2c_congestion_run35.png`, and run 29's, with its 211 cells in
the 100 um channel, in `runs/im2c_congestion_run29.png`.

## Status

The design is **not signed off**: the sign-off command gives **SIGNOFF
OPEN** with one item open, setup at one endpoint, and release 1.0 has not
been made. Run 39 is the current layout (runs/39_buffer_chains.rst). It was
built in a fresh clone with an empty build folder by `make THREADS=8
SIGNOFF_JOBS=6 signoff` at commit e2143c2 (from 02:22 on 2026-12-23),
stopped during its own checks after the GDS (routing done at 03:43) and
continued at commit 199b6e8, which turned the ECO stage on (ECO from 03:50, GDS at 04:09), and at commit
3bdb33d, which turns it off again (finishing from the routed database and
GDS 04:39 to 04:41, then the sign-off command from 04:41 to 04:56, the
gate-level BIST and the own checks). The commits after e2143c2 change no
input of a stage before the ECO stage. The same layout, built in a copy of
run 38's build folder at commit e2143c2, has the same routed netlist and
DEF (MD5 303cb8359cb9 and 0d5e5c8947d9).

What is closed since run 38:

- Setup repair's buffer chains: the global-route stage now removes the
  middle of each serial chain of three or more of its buffers (77 buffers in
  4 chains on run 39, the longest 47), and run 38's miss at
  `g_rx[0].u_rx.u_history.wr_addr[2]_reg` is gone.
- Hold: +0.045 ns at every corner and mode (run 38: -0.008 ns). Hold
  repair at global route aims at 0.1 ns, with the scan data inputs out of
  setup there as in the sign-off's func mode.
- Antennas: none left after the third diode pass on the detailed routes
  (run 38: 1 net after two).

What is open:

- Setup -0.069 ns at the slow corner in func and mbist, 1 endpoint:
  `u_corr.busy_reg` through the BIST controller's next-state logic into
  `g_tx[1].u_tx.hold_reg/D`, a path that crosses rows A and B in one cycle
  (listed in `signoff/pending`). The ECO stage met it (+0.267 ns at the
  sign-off) but its route left 41 clock nets open, which the sign-off's
  routing, lvs and parasitics checks found and its own check does not look
  for; the stage is off (`ECO=0`) and the cause in its route was not found.
- Global route ends with 14 congested cells after repair (1 before): the
  target of no overflow is not met. Detailed routing ends with no violation.
  A full global route after repair cleared them on run 38's database but
  moved the balanced clock tree's wires and broke hold (run 39's first
  attempt), so it is off.
- Release 1.0, which needs SIGNOFF PASS.

### Sign-off runs of run 39

| run | verdict | checks |
|---|---|---|
| `signoff run --only slack,antenna -j 6` on the routed layout (copy of run 38's build), 03:32 | OPEN, antenna FAIL | setup -0.069 ns (1 endpoint), hold +0.045 ns; antenna failed only for run 38's pending row, no net over a rule |
| the same on the ECO stage's layout, 04:07 to 04:16 (twice, the second with the pending list emptied) | slack and antenna PASS | setup +0.267 ns, hold +0.018 ns; the open clock nets were found later by the full run |
| `make THREADS=8 SIGNOFF_JOBS=6 signoff` in the fresh clone with the ECO on (commit 199b6e8, pending list of 26ad36c), sign-off command about 04:10 to 04:30 | **SIGNOFF FAIL** | 25 passed; failed: routing, lvs, parasitics (41 open clock nets), slack (a pending row no longer needed) |
| `make THREADS=8 SIGNOFF_JOBS=6 signoff` in the same clone at commit 3bdb33d (ECO off), sign-off command 04:41 to 04:56 (`-j 6 --record`) | **SIGNOFF OPEN** | 28 passed; open: slack (setup -0.069 ns, in `signoff/pending`); the figures went to `runs/signoff.csv` |
| `signoff run signoff/im2c.toml --release -j 4` on the same build, 05:01 to 05:22 | **SIGNOFF FAIL** | 29 passed, the record check included (18 of 18 items against `runs/signoff.csv`); failed: slack, since the release bars admit no open item. make reported every step passed at 05:10, the gate-level BIST, the views and the own checks included |

The checks that passed are lock, design, size, bench, structure, placement,
antenna, grid, crossings, equiv, coverage, parasitics, electrical, corners,
routing, power, lvs, macros, gatesim, constrained, clocks, exceptions, sdc,
ir, drc, mutants, rtl and goals.

The figures below come from run 39 (stages of commit e2143c2, checks of commit 3bdb33d) unless their source names another run.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, sign-off `bench` of run 39 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, sign-off `bench` of run 39 |
| receive spacing and latency at 10 and 12 taps | 16 and 4 cycles at most | 16 and 2 cycles (RTL) | `make check-taps`, runs/taps_10_12.rst |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,732 in the flow's synthesis (66,719 by the sign-off's count), size check passes | sign-off run of run 39 |
| starting utilization | 53% of the frozen netlist | outline frozen at 53.0%; the current netlist starts at 53.79% of it (55.47% placed) | `make check-floorplan`, run 39 |
| outline | 5:1, frozen | 4271.40 x 854.28 um | sign-off run of run 39 |
| nets across rows A and B | 160 at most | 92 on the detailed placement | run 39, `make check-crossings` |
| global routing | no overflow | 14 congested cells after repair (1 before repair): **not met** | run 39, `reports/congestion.rpt`, `runs/im2c_congestion_run39.png` |
| detailed routing | no violations | 0 router violations; 0 antenna violations after the third diode pass | run 39, sign-off `routing` and `antenna` |
| setup and hold, routed | met at slow and fast | setup -0.069 ns slow (1 endpoint): **not met**; hold +0.045 ns; recovery and removal met at every corner. OpenRCX in the flow, without the read-select multicycle: setup -0.060 ns, hold +0.156 ns slow and +0.018 ns fast | sign-off run of run 39 |
| clock skew / insertion, clk, routed parasitics | 0.6 ns / 3.0 ns | 0.52 ns / 2.73 ns over all sinks at the slow corner without the OCV derate | run 39, `make check-clock` |
| clock slew | 150 ps | sign-off `clocks` passes in every mode (24 of 24 items) | sign-off run of run 39 |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over (sign-off `electrical`, 28 of 28 items) | sign-off run of run 39 |
| hold buffers | under 10% of cell area | 0.80% (641 cells) | run 39, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift | run 39, `make check-scan` |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.640%, VSS 0.643% (199.34 mW); sign-off `ir` passes | run 39, `make check-ir` |
| power virus | highest candidate | 156.96 mW by the timer (159.47 mW with the SRAMs' own figures), above 153.64 and 146.39 mW (routed, extracted wires) | run 39, `make check-power` |
| BIST group power | below the power virus | every group 7.8% or more below (routed, extracted wires) | run 39, `make check-power` |
| memory BIST on the routed netlist | every group passes, signatures as the model | all five groups pass without delays and with the routed delays of the slow and fast corners at 137 MHz, every signature as the model; a stuck cell of macro 5 fails group 2 alone | run 39, `make check-gls`, `make check-gls-bad`, runs/gls_bist.rst |
| hand-off views | built and checked | every view of doc/views.rst built; the abstract (11 items), the timing models of the three corners and the written SDC of the three modes pass their checks; the SPEF is one extraction copied for each corner, since the kit ships one set of extraction rules; the IR maps are those at 1.25 times | run 39, `make views`, `make check-views` |
| DRC, LVS | clean | DRC (main rules) clean; LVS clean (sign-off `lvs`); the SRAMs are compared at their edges | sign-off run of run 39 |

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
| `make ci` | the test command: model self-test, four-state reset check, read-select multicycle check, register port across a core reset, the ECO check on worse figures (`make check-eco-bad`), sign-off on the sources (design, bench, mutants, coverage), the testbench at 10 and 12 taps, the flow to global placement, early sign-off on it, and the floorplan and scan rules |
| `tests/multicycle/run.sh` | every unit word read through the port in Icarus, checking at each read that the register bank's read select stood for the three edges before it (the two-cycle paths of `constraints/read_select.sdc`); a run that moves the select mid-read must fail |
| `make check-port` | the register port held through a core reset, with the core synchronizer a cycle late, over 675 clock ratios, phases and release times (10 to 20 ns of `reg_clk`). `make check-port-bad` runs a port that counts edges after the reset, which must hang |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator, about 3 s |
| `make check-taps` | `power_virus`, `cancel` and `registers` with `TAPS` at 10 and 12, about a minute (runs/taps_10_12.rst). `make check-taps-bad` must fail it on a 15-cycle spacing limit |
| `make check-gls FINAL=folder` | memory BIST on the routed netlist in a flow folder, without delays and with the routed delays of the slow and fast corners, about an hour with the three Icarus steps side by side (runs/gls_bist.rst). `make check-gls-bad` holds one SRAM cell stuck and must fail group 2 alone |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change. Finishing takes the ECO stage's database (`ECO=1`, the default), or the routed one with `ECO=0`. The ECO stage copies the routed database through when nothing misses and its check rejects a layout that is worse after it (runs/40_eco_clock_nets.rst). A fresh build to the GDS took 82 minutes at `THREADS=8` without the ECO stage in run 30, about 120 in run 33, about 125 in run 34, 74 in run 35 (14:04 to 15:18), 106 for the second clone of run 38 (22:02 to 23:48, beside another build) and 81 to the detailed routes of run 39 (02:22 to 03:43, beside another build), with the diode passes on the detailed routes. The global-route stage balances the clock tree first (`CLOCK_BALANCE=1`, runs/38_clock_balance.rst) |
| `make check-eco-bad` | the ECO stage's before-and-after check on worse figures and on the figures of run 39's ECO, which left 41 clock nets open; both must fail it. The check fails a slack that was met and turns negative, a missed one that gets worse by more than a picosecond, and any count that rises |
| `make check-crossings` | nets across macro rows A and B on the detailed placement, limit 160. `make check-crossings-bad` must fail at a limit of 20 |
| `make congestion-map` | the congested global-route cells over the macros, `runs/im2c_congestion.png`; it fails when global routing left no congestion report |
| `make check-stacks` | every Metal1 rail meets a stack to TopMetal1 at least every 140 um. `make check-stacks-bad` must fail at 60 um |
| `make check-clock` | skew, insertion and hold-buffer area on the routed database with its extracted parasitics. Skew and insertion are the latency spread and the longest latency at the slow corner without the SDC's 5% OCV derate; the derated spread is printed for information (before run 35 the check judged that one). `make check-clock-bad` must fail at a skew limit of 0.1 ns |
| `make views`, `make check-views` | the hand-off views of doc/views.rst and their checks, each with a `-bad` target |
| `make signoff` | the GDS, then side by side the sign-off command (`SIGNOFF_JOBS` cores), the gate-level BIST with and without a stuck cell, and the project's own checks with the views; it names every step that failed. The sign-off command writes its figures to `runs/signoff.csv` (`--record`; `SIGNOFF_RECORD=` leaves that out). 60 minutes after the GDS in run 34, 27 in run 35, 43 in run 38 (beside a build and an ECO trial), the sign-off command 16 in run 39 |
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
