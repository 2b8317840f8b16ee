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

The picture is the routed layout of run 42 without the supply grid and fill
(`flow/picture.tcl`, as `make picture` runs it): the T band with both transmit paths at the top, macro
rows A and B under it with the 160 um middle channel between A1/B1 and
A2/B2, the M band, row C and the R band. The placement density of run 42 is
in `runs/im2c_placed.png`, and its IR map in `runs/ir_map.png`. Run 42's
global route has no congested cell (`runs/im2c_congestion_run42.png`,
`make congestion-map`; run 41's in `runs/im2c_congestion_run41.png`); the
14 of runs 39 and 40 are in `runs/im2c_congestion_run39.png`, run 38's 15
in `runs/im2c_congestion_run38.png`, run 35's two in
`runs/im2c_congestion_run35.png`, and run 29's, with its 211 cells in the
100 um channel, in `runs/im2c_congestion_run29.png`.

## Status

The design is **signed off** and every target of the requirements is met.
Run 42 is the current layout (runs/42_port_status.rst): a fresh clone with
an empty build folder at commit ab788af ran
`make THREADS=8 SIGNOFF_JOBS=6 signoff` from 23:44 on 2026-12-23 to the GDS
at 01:21 on 2026-12-24 (detailed routes at 01:01), and its checks were
stopped after a few minutes. The checks then ran on
the same build at commit b34c3cd, which adds only tests, documents and the
reset crossing entry to ab788af (no flow stage reran), in
`make THREADS=8 SIGNOFF_JOBS=6 signoff` from 01:28 to 02:09. It gave
**SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and
record are not applicable without `--release`), and make reported every own
step passed. **Release 1.2** is that build:
`signoff run signoff/im2c.toml --release -j 4` on it at commit fde514d,
which adds only run 42's recorded figures (`runs/signoff.csv`), its pictures and its
record to b34c3cd, gave **SIGNOFF PASS** with every release bar met (30
passed, the record check included), 02:15 to 02:37. The tag `v1.2` marks
the commit that records it. The commits after the tag change no RTL, flow
or constraint. The interface and integration notes give the fifth `reg_clk` edge
after `reg_rst_n` rises as the register port's first request (the third
was release 1.1's). The testbench runs `bist_rx` and `coef_limits` are
extended for four one-line changes that passed every run of commit 0b17170:
`bist_rx` reads `STATUS` after receive groups 3 and 2, and `coef_limits`
passes clipped half-band references to `rxout` through fixed taps
(runs/mutants.rst). Run 42's own sign-off ran the earlier vectors; the
sign-off's gate-level check with the new vectors passed (24 of 24 items) on
a fresh build of commit 0b17170, which gave SIGNOFF PASS with the same
recorded figures as run 42. Release 1.1 (tag `v1.1`) is run 41 and release 1.0 (tag `v1.0`)
run 40.

Release 1.2 against release 1.1 (runs/42_port_status.rst):

- The register port's logic takes a core reset only through two-flop
  synchronizers that `rst_n` does not clear, and sees it at the third
  `reg_clk` edge after `rst_n` falls (`make check-split`, 1,200 cases).
- `BUSY` falls and `DONE` is set at one edge in `BIST_STATUS` and
  `CORR_STATUS`, so a status read never returns both low (the testbench's
  status check, with reads at each cycle around 84 ends).
- The specification, interface and model README state the behaviour in the
  twelve places that were silent or wrong, and the port's view of a core
  reset.

The flow has no ECO script or patch outside its own ECO stage (`make eco`),
which runs on every build.

What is open: nothing of the requirements. Weaknesses seen and left
(runs/42_port_status.rst):

- After the clock tree, the setup repair reached -0.275 ns, and joining
  cells to the transmit regions, the passage buffers and the legalization
  after it left -4.346 ns on `u_txreg.index_q[0]` to the transmit paths'
  read words. The repair at global route recovered it (-0.127 ns), so the
  CTS stage's lack of a setup repair after that legalization was not
  changed.
- The nets across rows A and B rose from 92 (run 41) to 147, against a limit
  of 160. The cause was not traced.
- The testbench places its status reads by its own estimate of the read's
  sample cycle, compared with the design once outside the repository.
- A core reset within three `reg_clk` edges after the core finished an
  access can still let the port acknowledge that access, which the reset
  then clears; the specification states this window.
- The antenna stage's incremental routes run in a session whose router
  knows no other net's usage, so the overflow after them is not measured.
- `signoff/pending` is empty.

### Sign-off runs of run 42

| run | verdict | checks |
|---|---|---|
| `make THREADS=8 SIGNOFF_JOBS=6 signoff` on the fresh build of commit ab788af, checks at commit b34c3cd, 01:28 to 02:09 (`--record`) | **SIGNOFF PASS** | 29 passed; the figures went to `runs/signoff.csv`; every own step passed |
| `signoff run signoff/im2c.toml --release -j 4` on the same build at commit fde514d, 02:15 to 02:37 | **SIGNOFF PASS** | 30 passed, the record check included (18 of 18 items against `runs/signoff.csv`); frozen, rebuilt, levels and faults not applicable |

The checks that passed are lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals, and in the release run
record as well.

The figures below come from run 42 (the fresh build of commit ab788af, checked at b34c3cd) unless their source names another run.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, sign-off `bench` of run 42 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, sign-off `bench` of run 42 |
| receive spacing and latency at 10 and 12 taps | 16 and 4 cycles at most | 16 and 2 cycles (RTL) | `make check-taps`, runs/taps_10_12.rst |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,843 in the flow's synthesis (66,830 by the sign-off's count), size check passes | sign-off run of run 42 |
| starting utilization | 53% of the frozen netlist | outline frozen at 53.0%; the current netlist starts at 53.81% of it (55.51% placed) | `make check-floorplan`, run 42 |
| outline | 5:1, frozen | 4271.40 x 854.28 um | sign-off run of run 42 |
| nets across rows A and B | 160 at most | 147 on the detailed placement | run 42, `make check-crossings` |
| global routing | no overflow | total overflow 0 on the first route and after each repair | run 42, `5_1_grt.log`, `reports/congestion.rpt`, `runs/im2c_congestion_run42.png` |
| detailed routing | no violations | 0 router violations and 0 open nets; 0 antenna violations after the ECO's diode passes | run 42, sign-off `routing` and `antenna` |
| setup and hold, routed | met at slow and fast | setup +0.134 ns slow, hold +0.072 ns; recovery and removal met at every corner. The ECO's own OpenRCX timing: setup +0.051 ns, hold +0.253 ns slow and +0.042 ns fast | sign-off run of run 42 |
| clock skew / insertion, clk, routed parasitics | 0.6 ns / 3.0 ns | 0.47 ns / 2.67 ns over all sinks at the slow corner without the OCV derate | run 42, `make check-clock` |
| clock slew | 150 ps | sign-off `clocks` passes in every mode (24 of 24 items) | sign-off run of run 42 |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over (sign-off `electrical`, 28 of 28 items) | sign-off run of run 42 |
| hold buffers | under 10% of cell area | 0.85% (680 cells) | run 42, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift | run 42, `make check-scan` |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.641%, VSS 0.610% (198.98 mW); sign-off `ir` passes (0.460% at the power-virus power) | run 42, `make check-ir`, runs/ir_drop.rst |
| power virus | highest candidate | 156.67 mW by the timer (159.18 mW with the SRAMs' own figures), above 153.38 and 146.29 mW (routed, extracted wires) | run 42, `make check-power`, runs/power_virus.rst |
| BIST group power | below the power virus | every group 7.6% or more below (routed, extracted wires) | run 42, `make check-power` |
| memory BIST on the routed netlist | every group passes, signatures as the model | all five groups pass without delays and with the routed delays of the slow and fast corners at 137 MHz, every signature as the model; a stuck cell of macro 5 fails group 2 alone | run 42, `make check-gls`, `make check-gls-bad`, runs/gls_bist.rst |
| hand-off views | built and checked | every view of doc/views.rst built; the abstract, the timing models of the three corners and the written SDC of the three modes pass their checks; the SPEF is one extraction copied for each corner, since the kit ships one set of extraction rules; the IR maps are those at 1.25 times | run 42, `make views`, `make check-views` |
| DRC, LVS | clean | DRC (main rules) clean; LVS clean (sign-off `lvs`); the SRAMs are compared at their edges | sign-off run of run 42 |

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
| `make ci` | the test command: model self-test, four-state reset check, read-select multicycle check, register port across a core reset, the register port with a core reset at each edge (`make check-split`, `check-split-bad`), the ECO check on worse figures (`make check-eco-bad`), sign-off on the sources (design, bench, mutants, coverage), the testbench at 10 and 12 taps, the flow to global placement, early sign-off on it, and the floorplan and scan rules |
| `tests/multicycle/run.sh` | every unit word read through the port in Icarus, checking at each read that the register bank's read select stood for the three edges before it (the two-cycle paths of `constraints/read_select.sdc`); a run that moves the select mid-read must fail |
| `make check-port` | the register port held through a core reset, with the core synchronizer a cycle late, over 675 clock ratios, phases and release times (10 to 20 ns of `reg_clk`). `make check-port-bad` runs a port that counts edges after the reset, which must hang |
| `make check-split` | `rst_n` falling 0.1 ns before and 0.1 ns after each of the first ten `reg_clk` edges of a write and of a read, on two copies of the port (1,200 cases, about 10 s). The port's registers other than synchronizer first stages must agree between the copies, and with each first stage or register of one copy given the other's value the transfer must still complete, present only the master's access to the core and read back the write. `make check-split-bad` runs the port of release 1.1, whose logic took `core_up` from a synchronizer that `rst_n` cleared, which must fail and hang |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator, about 5 s |
| `make check-taps` | `power_virus`, `cancel` and `registers` with `TAPS` at 10 and 12, about a minute (runs/taps_10_12.rst). `make check-taps-bad` must fail it on a 15-cycle spacing limit |
| `make check-gls FINAL=folder` | memory BIST on the routed netlist in a flow folder, without delays and with the routed delays of the slow and fast corners, about an hour with the three Icarus steps side by side (runs/gls_bist.rst). `make check-gls-bad` holds one SRAM cell stuck and must fail group 2 alone |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change. Finishing takes the ECO stage's database (`ECO=1`, the default), or the routed one with `ECO=0`. The ECO stage copies the routed database through when nothing misses and its check rejects a layout that is worse after it (runs/40_eco_clock_nets.rst). A fresh build to the GDS took 82 minutes at `THREADS=8` without the ECO stage in run 30, about 120 in run 33, about 125 in run 34, 74 in run 35 (14:04 to 15:18), 106 for the second clone of run 38 (22:02 to 23:48, beside another build) 81 to the detailed routes of run 39 (02:22 to 03:43, beside another build) 104 to those of run 40 (05:39 to 07:23, beside other runs), 71 to those of run 41 (09:47 to 10:58) and 77 to those of run 42 (23:44 to 01:01), with the diode passes on the detailed routes. The global-route stage balances the clock tree first (`CLOCK_BALANCE=1`, runs/38_clock_balance.rst) |
| `make check-eco-bad` | the ECO stage's before-and-after check on worse figures and on the figures of run 39's ECO, which left 41 clock nets open; both must fail it. The check fails a slack that was met and turns negative, a missed one that gets worse by more than a picosecond, and any count that rises |
| `make check-crossings` | nets across macro rows A and B on the detailed placement, limit 160. `make check-crossings-bad` must fail at a limit of 20 |
| `make congestion-map` | the congested global-route cells over the macros, `runs/im2c_congestion.png`; with no overflow left the report holds a note and the map only the macros |
| `make check-stacks` | every Metal1 rail meets a stack to TopMetal1 at least every 140 um. `make check-stacks-bad` must fail at 60 um |
| `make check-clock` | skew, insertion and hold-buffer area on the routed database with its extracted parasitics. Skew and insertion are the latency spread and the longest latency at the slow corner without the SDC's 5% OCV derate; the derated spread is printed for information (before run 35 the check judged that one). `make check-clock-bad` must fail at a skew limit of 0.1 ns |
| `make views`, `make check-views` | the hand-off views of doc/views.rst and their checks, each with a `-bad` target |
| `make signoff` | the GDS, then side by side the sign-off command (`SIGNOFF_JOBS` cores), the gate-level BIST with and without a stuck cell, and the project's own checks with the views; it names every step that failed. The sign-off command writes its figures to `runs/signoff.csv` (`--record`; `SIGNOFF_RECORD=` leaves that out). 60 minutes after the GDS in run 34, 27 in run 35, 43 in run 38 (beside a build and an ECO trial), the sign-off command 16 in run 39, 29 minutes after the GDS in run 40 (the sign-off command 19), about 30 in run 41 (the sign-off command 15), 41 minutes in run 42, most of it the gate-level BIST |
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
