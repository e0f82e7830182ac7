# Finfoot-TDU

Finfoot-TDU decodes four streams of branch-broadcast instruction trace into
64-bit branch records and writes them, ordered by timestamp interval, to a
capture memory controller over a 256-bit AXI4-Stream. It is an ASAP7 block
with an 850 MHz core clock and a 200 MHz AHB-Lite register port, built as a
top level (`tdu_top`) that holds four copies of a hardened lane (`tdu_lane`)
and one hardened merge (`tdu_merge`), with 24 SRAM macros in all.

![The top level, routed](runs/tdu_top.png)

The design is not signed off. Every level is routed to GDS. The lane and
the merge are signed off at their own levels (SIGNOFF PASS,
`runs/signoff_partitions.rst`); the top's first whole run fails on the items
in `signoff/pending`. The lane's throughput is 992 slots per 1,000 cycles
against 1,000.

## Levels

| level | contexts | synthesized cells | placed utilization | placed setup slack, SS, func | run |
|---|---|---|---|---|---|
| `tdu_lane` | 32 | 23,612 | 52% | +109.8 ps | lane final flow at f15aba5, `runs/partition_outlines.rst` |
| `tdu_merge` | | 19,363 | 50% | +141.1 ps | merge final flow at f15aba5, `runs/partition_routing.rst` |
| `tdu_top` | | 7,015 of its own | 309.1 x 219.2 um die | +7.6 ps | top placement after the capture fix, `runs/top_placement_second.rst` |

Placed slack is taken with ideal clocks. The number of contexts per lane
(`NUM_CONTEXTS`) was raised from 16 to 32 after the first synthesis, which
gave 16,627 lane cells against the planned 24,000 (`runs/contexts.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (func) | 850 MHz, slack at least 0 | lane +64.6 ps, merge +80.4 ps, flat top +52.1 ps | partition sign-off, flat timing of the routed top |
| hold at FF, both modes | at least 0 | lane +4.9 ps, merge +8.9 ps, flat top +9.3 ps | as above |
| fabric clock and scan shift | 200 MHz, 100 MHz | met, top alone +690.9 ps setup in shift | routed top alone |
| lane utilization, routed | 54% | 53.1% | lane sign-off |
| merge utilization, routed | 52% | 52.0% | merge sign-off |
| top plain channels | at most 12 um | 10.37 and 9.61 um | routed top |
| clock insertion, root to any flop | at most 600 ps | 394.7 ps at SS, 239.8 ps at FF | flat timing of the routed top |
| clock skew across the hierarchy | at most 100 ps | 47.9 ps at SS, 32.5 ps at FF | flat timing of the routed top |
| H-tree tap arrivals | within 20 ps | 9.9 ps SS, 7.3 ps TT, 5.8 ps FF | tap report of the routed top |
| hold buffers, share of cell area | under 10% | lane 0.5%, merge 3.0%, top 6.4% | own script on each routed level |
| SLVT cells | at most 25% | lane 2.7%, merge 2.9%, top 3.2% | own script on each routed level |
| static IR drop per rail | 3% in all (top 2%, partitions 1%) | lane 0.62%, merge 0.72%, top 1.95% VDD and 2.25% VSS (open); worst sum 2.98% | sign-off of each level, `runs/top_signoff.rst` |
| lane throughput (`lane_beats_per_kcycle`) | at least 1000 | 992, open | bench workload run |
| return packet to window | at most 6 cycles | held by the lane's assertions in every bench run | bench |
| trace pins to farthest lane | at most 4 cycles | held by the top's assertion in every bench run | bench |
| coverage, lines and branches | 90% | 99.5% and 99.5% | top bench, coverage check |
| mutants caught | 85% and 70% | top 97% and 85%, lane 87% and 80%, merge 87% and 80% | sign-off mutants check at each level |
| sign-off | SIGNOFF PASS at every level | lane PASS, merge PASS; top FAIL on structure, one router marker, VSS drop, the partitions' verdicts and its record row | `signoff run`, `runs/signoff_partitions.rst`, `runs/top_signoff.rst` |

The partition figures come from their whole sign-off runs at commit f15aba5
(`runs/signoff_partitions.rst`), and the top's from its rebuild on the
partitions' final views and its whole sign-off run (`runs/top_signoff.rst`).
Figures that rest on the SRAMs' typical-only timing and placeholder power
are estimates.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, sizes, clocks, resets and test |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, to verify from |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | what the chip must provide around the block, and the hand-off views |
| `runs/runs.rst` | the table of runs and their records |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and their versions |

## Building and testing

The test command, which continuous integration also runs, is

    make ci

It runs the reference model's unit tests, the bench on the RTL under the
sign-off command (`signoff run --only lock,design,bench` at every level),
the lane's flow through global placement with its constraint, floorplan and
scan checks, equivalence of that netlist with the RTL, and
`signoff run --early` at every level, and ends with a count of its steps.

`make signoff` rebuilds every level to GDS, runs the whole sign-off of the
lane, the merge and the top one at a time, and then the project's own
scripts (tap spread, flat timing with insertion and skew, hold-buffer and
SLVT shares, utilization, IR drop summed over the levels, scan shift and the
four-state reset run). It takes about three hours. The figures above come
from its stage targets run one by one; the whole command has not yet been
run in one piece.

The repository needs the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3 with pytest, and the four tools that
`tools/README.rst` names. The build folder `build/` is created by the
Makefile and never committed.
