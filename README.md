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

![placed design](runs/im2c_placed.png)

The picture is the placement density of run 17: transmit paths in the T band
above macro rows A and B, the receive paths and the correlator in the M band
between rows B and C, transmit pins north, receive pins south.

## Status

The design is **not signed off**, and it is not routed yet. The RTL is
frozen at commit 3f4c063 (66,156 cells in synthesis), and the outline that
it sets is 4271.40 x 854.28 um. RTL, reference model, testbench,
constraints and the flow through placement, scan stitching and the clock
tree are in place, and CI passes on them. The clock tree meets timing at
both corners (run 17).

Global routing still overflows where nets cross macro rows A and B, which
leave Metal2 to Metal4 without a vertical track. Run 17 moved the transmit
paths into the T band and led every crossing net through the west column,
the middle channel or the east end, and the overflow moved from the rows
into those passages. A wider middle channel (run 18) and gaps between the
row macros (run 19) made it worse (runs/17_place_tx_regions.rst).
Detailed routing, the GDS and the full sign-off run are still to do, and
every open item is listed with its reason in `signoff/pending`. The figures
below come from commit bf3ea76 unless their source names another.

| target | limit | measured | source |
|---|---|---|---|
| sustained receive spacing | 16 cycles at most | 16 cycles | bench run `power_virus`, commit 4dd8fa4 |
| receive latency | 4 cycles at most | 2 cycles | bench run `power_virus`, commit 4dd8fa4 |
| cells | 64,000 planned, 1.5 times that in synthesis | 66,143 (`synth_cells`), size check passes | `signoff run --only size` on the frozen netlist |
| starting utilization | 53% | 53.0% | run 17 floorplan |
| outline | 5:1 | 4271.40 x 854.28 um, frozen | run 17 floorplan |
| setup at global placement, slow corner, 5% OCV | met | +0.157 ns | run 17 |
| setup after the clock tree, slow corner | met | +0.018 ns | run 17 |
| hold after the clock tree, slow and fast | met | +0.203 / +0.050 ns | run 17 |
| clock skew / insertion, clk | 0.6 ns / 3.0 ns | 0.43 ns / 2.19 ns over all sinks, placement-estimated wires | run 20 on run 17's placement, commit 40ce2d6, `tests/clock/check_tree.tcl` |
| hold buffers | under 10% of cell area | 0.47% (356 cells) | run 17, `tests/clock/check_tree.tcl` |
| scan | 8 chains, no clock crossed | 2 in the T band (1,277 flops each), 5 below it (1,255), 1 on reg_clk (93); the shift passes every chain | run 17, `tests/scan/run.sh` |
| setup and hold, routed, slow and fast | met | not run yet | |
| power virus | highest candidate | 108.52 mW at the typical corner, above 105.42 and 100.19 (estimate, placed, no tree) | `tests/power/run.sh`, runs/power_virus.rst, netlist of commit d3a1c69, placement of ad9a254 |
| BIST group power | below the power virus | every group 10.6% or more below on both totals (estimate, placed, no tree) | `tests/power/run.sh`, runs/power_virus.rst, netlist of commit d3a1c69, placement of ad9a254 |
| static IR drop at 1.25 x power-virus power | 2% per rail | VDD 1.242%, VSS 0.900% (clock tree, before routing) | commit 71e5c15, `tests/ir/run.sh`, runs/ir_drop.rst |
| DRC, LVS | clean | not run yet | |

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
