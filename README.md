# Finfoot-TDU

Finfoot-TDU decodes four streams of branch-broadcast instruction trace into
64-bit branch records and writes them, ordered by timestamp interval, to a
capture memory controller over a 256-bit AXI4-Stream. It is an ASAP7 block
with an 850 MHz core clock and a 200 MHz AHB-Lite register port, built as a
top level (`tdu_top`) that holds four copies of a hardened lane (`tdu_lane`)
and one hardened merge (`tdu_merge`), with 24 SRAM macros in all.

![The top level, routed](runs/tdu_top.png)

The design is not signed off. Every level is routed to GDS on the frozen
RTL and was signed off whole, one level at a time, at commit 67d9438
(`runs/signoff_second.rst`). The lane and the merge give SIGNOFF PASS. The
top passes its timing, electrical, routing, IR, bench, equivalence and
levels checks, and fails on one short in LVS, where its wires meet two merge
pins through an opening of the merge's abstract. Its run also reports a
pending row for two earlier deck markers that this layout no longer has.
The top's hold buffers take 10.58% of its cell area, over the limit of 10%.
Each open item stands in `signoff/pending`. The lane's throughput is 1000
slots per 1,000 cycles.

## Levels

The RTL is frozen at commit 3f6111d (`runs/rtl_freeze.rst`). Since then an
RTL change needs a reason from a report, a review or a failing test. The
outlines are fixed with it.

| level | die (um) | die area (um2) | contexts | synthesized cells | routed utilization |
|---|---|---|---|---|---|
| `tdu_lane` | 112.32 x 112.32 | 12,615.8 | 32 | 24,171 | 54.3% |
| `tdu_merge` | 81.972 x 150.93 | 12,372.0 | | 19,355 | 52.1% |
| `tdu_top` | 326.592 x 250.56 | 81,830.9 | | 6,467 of its own | channels 10.37 and 9.61 um |

The number of contexts per lane (`NUM_CONTEXTS`) was raised from 16 to 32
after the first synthesis, which gave 16,627 lane cells against the planned
24,000 (`runs/contexts.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (func) | 850 MHz, slack at least 0 | lane +49.5 ps, merge +109.1 ps, flat top +52.9 ps | partition sign-off, flat timing of the routed top |
| hold at FF, both modes | at least 0 | lane +17.6 ps, merge +18.3 ps, flat top +14.2 ps | as above |
| fabric clock and scan shift | 200 MHz, 100 MHz | met, flat +682.4 ps setup in shift | flat timing of the routed top |
| lane utilization, routed | 54% | 54.3% | lane sign-off |
| merge utilization, routed | 52% | 52.1% | merge sign-off |
| top plain channels | at most 12 um | 10.37 and 9.61 um | channel script on the routed top |
| clock insertion, root to any flop | at most 600 ps | 406.3 ps at SS, 239.8 ps at FF | flat timing of the routed top |
| clock skew across the hierarchy | at most 100 ps | 49.7 ps at SS, 28.0 ps at FF | flat timing of the routed top |
| H-tree tap arrivals | within 20 ps | 8.1 ps SS, 6.9 ps TT, 6.4 ps FF | tap report of the routed top |
| hold buffers, share of cell area | under 10% | lane 0.17%, merge 0.31%, top 10.58% (open) | own script on each routed level |
| SLVT cells | at most 25% | lane 1.5%, merge 1.9%, top 3.8% | own script on each routed level |
| static IR drop per rail | 3% in all (top 2%, partitions 1%) | lane 0.62%, merge 0.72%, top 1.65% VDD and 1.52% VSS; worst sum 2.25% | sign-off of each level, `make top-drop` |
| lane throughput (`lane_beats_per_kcycle`) | at least 1000 | 1000 | bench workload run |
| return packet to window | at most 6 cycles | held by the lane's assertions in every bench run | bench |
| trace pins to farthest lane | at most 4 cycles | held by the top's assertion in every bench run | bench |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.2% and 99.1%, merge 100% | coverage check at each level |
| mutants caught | 85% and 70% | top 97% and 85%, lane 90% and 95%, merge 87% and 80% | sign-off mutants check at each level |
| sign-off | SIGNOFF PASS at every level | lane PASS, merge PASS, top FAIL on one LVS short at two merge pins (and a stale pending row) | `signoff run`, `runs/signoff_second.rst` |

All figures come from the whole sign-off runs at commit 67d9438 and the
project's own scripts on the same layouts. The port budgets were
rebudgeted once from flat timing (`runs/port_budgets.rst`).

Figures that rest on the SRAMs' typical-only timing and placeholder power
are estimates.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, sizes, clocks, resets, test, floorplan and outlines |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, to verify from |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | what the chip must provide around the block, and the hand-off views |
| `runs/runs.rst` | the table of runs and their records |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and their versions |

## Building and testing

The test command, which continuous integration also runs, is

    make ci

It runs the reference model's unit tests, the speculation window's own
testbench (`tests/spec_window_tb.sv`, also `make window-test`), the bench
on the RTL under the sign-off command (`signoff run --only
lock,design,bench` at every level, with coverage and mutants at the top),
the lane's flow through global placement with its constraint, floorplan
and scan checks, equivalence of that netlist with the RTL, and `signoff run
--early` at every level, and ends with a count of its steps.

`make signoff` rebuilds every level to GDS, runs the whole sign-off of the
lane, the merge and the top one at a time with `--record`, and then the
project's own scripts: tap spread, flat timing with insertion and skew,
hold-buffer and SLVT shares, utilization, channel widths, IR drop summed
over the levels, scan shift and the four-state reset run. The figures above come from its stage
targets run one by one; the whole command has not been run in one piece.

The repository needs the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3 with pytest, and the four tools that
`tools/README.rst` names. The build folder `build/` is created by the
Makefile and never committed.
