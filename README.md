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

The picture is the routed layout of run 24 without the supply grid and fill
(`make picture`): the T band with both transmit paths at the top, macro
rows A and B under it with the middle channel between A1/B1 and A2/B2, the
M band, row C and the R band. The placement density of the same run is in
`runs/im2c_placed.png`.

## Status

The design is **not signed off**. Run 24 is the first layout routed in
detail, and it is routed dirty: global routing still overflows over macro
rows A and B, the detailed router stopped after five passes with 740
violations, and routed setup misses by 7.3 ns in the sign-off run. The
full sign-off command
has been run on it, and every miss is listed with its figure in
`signoff/pending`.

The RTL was frozen at commit 3f4c063 and has had one change since, with its
reason from the run 17 global route: the leakage coefficients moved from the
register bank into the transmit paths (commit d3a1c69), and their read was
registered there (commit 13dee17) after run 22 missed setup on it. The
netlist has 66,377 cells, and the outline stays as frozen at 4271.40 x
854.28 um (`DIE_OUTLINE`).

What changed in the layout since run 17 (runs/21_place_band_spread.rst):

- The second global placement of the T band had never run (GPL-0156). Each
  transmit path is now spread over its half of the band in the order that
  global placement gave it, which took setup at global placement from
  -7.8 ns back to +0.05 ns.
- One row separates macro rows A and B, whose abutted tops broke the kit's
  Metal2 spacing. Every tie load has its own tie cell, so no tie level
  crosses the rows. The T band is sized for 40% transmit cells.
- The clock tree is rebalanced after legalization (runs/20_cts_skew.rst).
- A 5-pass global route of the clock-tree database went from 6,377
  congested cells (run 22) to 1,987 (run 24).

The figures below come from run 24, made with the flow of commit f58e6a7
(place and clock tree with the default 4 threads, routing with 12), unless
their source names another. Since commit e914db8 the flow keeps only 60 of
the nets that can cross only in the middle channel there, which took a
5-pass global route from 1,987 to 1,450 congested cells (run 25, judged at
global route, not routed).

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus` |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus` |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,377 in synthesis, size check passes | sign-off run of run 24 |
| starting utilization | 53% | 53.0% (frozen outline) | floorplan |
| outline | 5:1 | 4271.40 x 854.28 um, frozen | floorplan |
| setup after the clock tree, slow corner | met | +0.009 ns (placement-estimated wires) | run 24 |
| hold after the clock tree, slow and fast | met | +0.244 / +0.052 ns (placement-estimated wires) | run 24 |
| clock skew / insertion, clk | 0.6 ns / 3.0 ns | 0.57 ns / 2.29 ns over all sinks, placement-estimated wires | run 24, `make check-clock` |
| hold buffers | under 10% of cell area | 0.40% (303 cells) | run 24, `make check-clock` |
| scan | 8 chains, no clock crossed, balanced by length | 8 chains pass the shift; the two T band chains hold 1,507 and 1,506 flops, the five below 1,167 or 1,168, reg_clk 93: **not balanced** | run 24, `make check-scan` |
| global routing | no overflow | 1,754 edges of overflow in 1,561 cells after 10 passes: **not met** | run 24 |
| detailed routing | no violations | 740 after five passes; 297 antenna violations: **not met** | run 24 |
| setup and hold, routed, slow and fast | met | setup -7.27 ns slow, hold -2.51 / -1.17 ns slow / fast in the sign-off run (-6.295, -2.279 / -1.377 ns by the flow's OpenRCX extraction): **not met** | run 24 |
| power virus | highest candidate | 109.10 mW at the typical corner (106.60 mW by the timer), above 105.99 and 100.69 (estimate, placed, no tree) | run 24 netlist and placement, `tests/power/run.sh`, runs/power_virus.rst |
| BIST group power | below the power virus | every group 10.7% or more below on both totals (estimate, placed, no tree) | run 24 netlist and placement, `tests/power/run.sh`, runs/power_virus.rst |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 0.933%, VSS 0.617% on the routed database | run 24, `make check-ir`, runs/ir_drop.rst |
| DRC, LVS | clean | LVS: one VDD-VSS short from the router. DRC not finished when recorded: its main rules gave 55 upper-metal markers over the macros | sign-off run of run 24 |

### Sign-off run of run 24

`signoff run signoff/im2c.toml -j 10` was run in full on run 24's database,
netlist and GDS. It read the same `signoff/pending` as the run before, so
the rows of the checks that now pass were still in it, and the command
failed those checks for their stale rows; those rows are removed. The
results by check:

| result | checks |
|---|---|
| passed | lock, design, size, bench, coverage, mutants |
| passed apart from a stale pending row | rtl, structure, crossings, equiv, gatesim, placement, macros, grid, parasitics, corners, constrained, exceptions, power, ir |
| open, listed in `signoff/pending` | routing, antenna, slack, electrical, clocks, sdc, lvs |
| not applicable | rebuilt, frozen |
| not finished when this was written | drc, levels, goals, faults, record |

The project's own checks on the same layout: the clock and hold-buffer rules
pass (`make check-clock`, placement-estimated wires), the scan shift passes
all 8 chains and fails the cut case (`make check-scan`, `check-scan-bad`),
and the static IR drop at 1.25 times the power-virus power is 0.933% on VDD
and 0.617% on VSS on the routed database (`make check-ir`, runs/ir_drop.rst),
with the tenfold case failing as it must.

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
| `make ci` | the test command: model self-test, four-state reset check, sign-off on the sources (design, bench, mutants, coverage), the flow to global placement, early sign-off on it, and the floorplan and scan rules |
| `tests/run_bench.sh` | the twelve testbench runs in Verilator, about 3 s |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` from the model |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow stage by stage, each rerun only when its inputs change |
| `make signoff` | the GDS, the sign-off command and the project's own checks |
| `make picture` | the picture of the routed layout, `runs/im2c_routed.png` |
| `tests/power/run.sh` | power virus and BIST group power on the netlist and placed database: about 8 minutes to build the netlist simulator, 4 to 6 for the nine windows (runs/power_virus.rst) |
| `make check-vcd-codes` | the VCD code rename that both scripts apply before `read_vcd`, on two cases that fail without it |
| `tests/ir/run.sh` | static IR drop of both rails at 1.25 times the power-virus power, with the map, about 4 minutes |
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
