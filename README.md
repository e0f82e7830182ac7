# Finfoot-TDU

Finfoot-TDU decodes four streams of branch-broadcast instruction trace into
64-bit branch records and writes them, ordered by timestamp interval, to a
capture memory controller over a 256-bit AXI4-Stream. It is an ASAP7 block
with an 850 MHz core clock and a 200 MHz AHB-Lite register port, built as a
top level (`tdu_top`) that holds four copies of a hardened lane (`tdu_lane`)
and one hardened merge (`tdu_merge`), with 24 SRAM macros in all.

![The top level, routed](runs/tdu_top.png)

Release 1.2 is commit e17505a. It is release 1.1 with ECO 1 applied to
the routed top: a trace-stall interrupt (STALL_LIMIT at 0x0028 and bit 10
of IRQ_STATUS and IRQ_ENABLE, ID 0x54445502) added to the top's register
block as a scripted change on the release's database, with the RTL,
constraints and flow of release 1.1 left as they are (`runs/eco1.rst`).
One `make signoff` in a clean checkout of that commit rebuilt every level,
applied the ECO and gave SIGNOFF PASS at `tdu_lane`, `tdu_merge`, `tdu_top`
and the ECO'd top (`signoff/tdu_top_eco1.toml`), and the release run of the
ECO'd top (`signoff run --release`) passed on the same build
(`runs/release_1_2.rst`). Every own script passes, on the release's top and
on the ECO'd top, except the lane's fresh global route, which leaves 35
gcell edges one track over their adjusted capacity while its detailed
route is clean. The design is therefore not signed off by the project's
own rule, which asks for both, and that item stays open below. The
lane's throughput is 1000 slots per 1,000 cycles.

Releases 1.0 (commit 626a026, `runs/release_1_0.rst`) and 1.1 (commit
842e706, `runs/release_1_1.rst`) stay buildable from their commits. The
partitions of release 1.2 are those of release 1.1, built anew from the
same sources.

## Levels

The RTL was frozen at commit 3f6111d (`runs/rtl_freeze.rst`). Since then an
RTL change needs a reason from a report, a review or a failing test, and two
window corrections have been made for failing tests. The outlines are fixed
with the freeze and are goals of the sign-off configuration.

| level | die (um) | die area (um2) | contexts | synthesized cells | routed utilization |
|---|---|---|---|---|---|
| `tdu_lane` | 112.32 x 112.32 | 12,615.8 | 32 | 24,189 | 54.4% |
| `tdu_merge` | 81.972 x 150.93 | 12,372.0 | | 19,372 | 52.1% |
| `tdu_top` | 326.592 x 250.56 | 81,830.9 | | 6,461 of its own | channels 10.37 and 9.61 um |

The number of contexts per lane (`NUM_CONTEXTS`) was raised from 16 to 32
after the first synthesis, which gave 16,627 lane cells against the planned
24,000 (`runs/contexts.rst`).

## Targets and results

Every figure below comes from the build of release 1.2, one `make signoff`
in a clean checkout at commit e17505a (`runs/release_1_2.rst`), and is that
of the design as released: the lanes and the merge of release 1.1 and the
top after ECO 1. Each equals release 1.1's apart from the top's setup slack
(+79.7 ps, where release 1.1 read +104.0 ps: the new worst path runs
through ECO 1's limit compare), its cell count and the mutant scores
(`runs/eco1.rst`, Release 1.1 against ECO 1).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (func) | 850 MHz, slack at least 0 | lane +51.8 ps, merge +109.1 ps, top +79.7 ps; flat +43.4 ps | sign-off of each level, flat timing of the routed hierarchy |
| hold, both modes | at least 0 | lane +16.6 ps, merge +18.3 ps, top +22.6 ps; flat at FF +12.1 ps (func), +18.3 ps (shift) | as above |
| fabric clock and scan shift | 200 MHz, 100 MHz | met, flat +846.9 ps setup in shift | flat timing of the routed hierarchy |
| lane utilization, routed | 54% | 54.4% | own script |
| merge utilization, routed | 52% | 52.1% | own script |
| top plain channels | at most 12 um | 10.37 and 9.61 um | own script |
| clock insertion, root to any flop | at most 600 ps | 423.6 ps at SS, 275.3 ps at FF | flat timing |
| clock skew across the hierarchy | at most 100 ps | 68.2 ps at SS, 61.0 ps at FF | flat timing |
| H-tree tap arrivals | within 20 ps | 11.5 ps SS, 9.0 ps TT, 7.7 ps FF | tap report (`runs/top_htree.rst`) |
| hold buffers, share of cell area | under 10% | lane 0.42%, merge 0.31%, top 7.90%, whole design 0.96% | own scripts |
| SLVT cells | at most 25% | lane 3.2%, merge 1.9%, top 3.3% | own script |
| static IR drop per rail | 3% in all (top 2%, partitions 1%) | lane 0.59/0.62%, merge 0.60/0.72%, top 1.65/1.52% (VDD/VSS); worst sum 2.25% | sign-off of each level, `make eco1-drop` |
| lane throughput (`lane_beats_per_kcycle`) | at least 1000 | 1000 | bench workload run |
| return packet to window | at most 6 cycles | held by the lane's assertions in every bench run | bench |
| trace pins to farthest lane | at most 4 cycles | held by the top's assertion in every bench run | bench |
| coverage, lines and branches | 90% | top 99.0% and 98.9%, lane 98.2% and 98.1%, merge 100% | coverage check at each level |
| mutants caught, all and control | 85% and 70% | top 100% and 95%, lane 97% and 100%, merge 100% and 95% | mutants check at each level |
| scan shift, four-state reset | every chain, no unknown control output | pass at every level | own scripts |
| outlines | frozen at RTL freeze | 12,615.8, 12,372.0 and 81,830.9 um2 | sign-off goals |
| ECO 1 goals | at most 600 cells added, 300 removed, 0 moved, 800 nets rerouted | 322, 135, 0, 780 | sign-off of the ECO'd top |
| sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS, and PASS for the ECO'd top | `make signoff` |

Figures that rest on the SRAMs' typical-only timing and placeholder power
are estimates.

## Open items

- Lane global route (`tdu_lane_global_route` in `signoff/pending`): 35
  gcell edges one track over capacity in a fresh global route of the
  routed lane, 30 of them in its middle in columns under the grid's M5
  strap pairs, whose via stacks to every rail take M4 capacity, and four
  over window bank 1, where only M6 crosses the macro. The detailed route
  is clean. Six attempts are recorded in `runs/lane_global_route.rst`.
  The best, upright straps on M3, read 4 edges with a clean detailed
  route and a lane that signs off alone, but its macro vias broke the
  DRC rule M4.W.3 at the top, so the release's grid was restored.
- Mutant survivors, with every score above its limit. In the release 1.2
  build lane 6, merge 98 and the ECO'd top's 96 survived. Lane 108 and
  merge 2 are caught by the configuration-port testbenches of the lane and
  the merge, which the sign-off command counts for mutants but not at a
  release, so a release run still lists both. The release's own top had no
  survivor in that build, because the command proved top 12 and 96 equal
  there; on the ECO'd top its proof of 96 had no answer in that run.
  Top 12 survived release 1.1's top release run because the command's
  proof of it had no answer in that run, and the equivalence checker
  proved it equal separately (`runs/mutant_survivors.rst`). The reasons
  given for lane 6 and merge 98 come from reading the RTL and are not
  proven.
- ECO 1's bench does not see bit 10 set one core cycle early: the
  interface description gives `irq` only as following the pending level
  through a two-stage synchronizer, and register reads cannot place the
  edge within a core cycle. A STALL_LIMIT write cut by `hresetn`
  before the core domain has seen it is not tested; the case after it has
  passed was added to the bench after the release (`runs/eco1.rst`).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, sizes, clocks, resets, test, floorplan and outlines |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, to verify from |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | what the chip must provide around the block, the partition budgets and the hand-off views |
| `runs/runs.rst` | the table of runs and their records |
| `runs/eco1.rst`, `eco/` | ECO 1: its plan, method, scripts, tests and figures against release 1.1 |
| `runs/release_1_2.rst` | the build and release run of release 1.2 |
| `runs/pictures.rst` | the placement pictures of the partitions and the lane's congestion maps |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and their versions |

## Building and testing

The test command, which continuous integration also runs, is

    make ci

It runs the reference model's unit tests, the speculation window's own
testbench, the bench on the RTL under the sign-off command
(`signoff run --only lock,design,bench` at every level, with coverage and
mutants at the top), the model's tests and the bench of ECO 1 on the patched
copy of the sources (`signoff/tdu_top_eco1.toml`), the lane's flow through
global placement with its constraint, floorplan and scan checks, equivalence
of that netlist with the RTL, and `signoff run --early` at every level, and
ends with a count of its steps.

`make signoff` rebuilds every level to GDS, runs the whole sign-off of the
lane, the merge and the top one at a time with `--record`, and then the
project's own scripts: tap spread, flat timing with insertion and skew,
hold-buffer and SLVT shares per level and over the whole design,
utilization, the lane's global route, channel widths, IR drop summed over
the levels, scan shift through every chain and the four-state reset run.
It then applies ECO 1 to the routed top (`make eco1`, `eco/`), runs the
ECO's whole sign-off with `--record`, and repeats the own scripts on the
ECO'd top. Its last line counts the steps that passed and failed. `make
handoff` then writes the hand-off views of every level into
`build/handoff/`, the top's from the ECO'd top (`doc/integration.rst`,
Views).

The repository needs the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3 with pytest, and the four tools that
`tools/README.rst` names. The build folder `build/` is created by the
Makefile and never committed.
