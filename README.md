# Finfoot-TDU

Finfoot-TDU decodes four streams of branch-broadcast instruction trace into
64-bit branch records and writes them, ordered by timestamp interval, to a
capture memory controller over a 256-bit AXI4-Stream. It is an ASAP7 block
with an 850 MHz core clock and a 200 MHz AHB-Lite register port, built as a
top level (`tdu_top`) that holds four copies of a hardened lane (`tdu_lane`)
and one hardened merge (`tdu_merge`), with 24 SRAM macros in all.

![The top level, routed](runs/tdu_top.png)

Release 1.4 is commit f0edfe5. One `make signoff` in a clean checkout of
commit fa6bc97, whose RTL, constraints and flow are those of the release,
rebuilt every level and gave SIGNOFF PASS at `tdu_lane`, `tdu_merge` and
`tdu_top`, and the release runs of the three levels passed on that build
at the release commit, which adds one section to the bench
(`runs/release_1_4.rst`, which also gives the fault that the release
mends). Two of the project's own items stay open: the lane's fresh global
route, which leaves 489 gcell edges over capacity while its detailed route is
clean, and the return packet's way to the window, which takes up to 8
cycles against the 6 that the architecture fixes. The design is therefore
not signed off by the project's own rule.

Releases 1.0 (commit 626a026), 1.1 (842e706), 1.2 (e17505a) and 1.3
(564e457) stay buildable from their commits (`runs/release_1_0.rst` to
`runs/release_1_3.rst`). ECO 1's scripts and patches stay in `eco/`, outside
the build and CI, and run at release 1.2's commit.

## Levels

The RTL was frozen at commit 3f6111d (`runs/rtl_freeze.rst`). Since then an
RTL change needs a reason from a report, a review or a failing test. The
outlines are fixed with the freeze and are goals of the sign-off
configuration.

| level | die (um) | die area (um2) | contexts | synthesized cells | routed utilization |
|---|---|---|---|---|---|
| `tdu_lane` | 112.32 x 112.32 | 12,615.8 | 32 | 24,148 | 53.9% |
| `tdu_merge` | 81.972 x 150.93 | 12,372.0 | | 19,289 | 52.2% |
| `tdu_top` | 326.592 x 250.56 | 81,830.9 | | 6,667 of its own | channels 10.37 and 9.61 um |

The number of contexts per lane (`NUM_CONTEXTS`) was raised from 16 to 32
after the first synthesis, which gave 16,627 lane cells against the planned
24,000 (`runs/contexts.rst`).

## Targets and results

Every figure below comes from the build of release 1.4, one `make signoff`
in a clean checkout at commit fa6bc97 (`runs/release_1_4.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (func) | 850 MHz, slack at least 0 | lane +53.0 ps, merge +84.0 ps, top +131.2 ps; flat +55.9 ps | sign-off of each level, flat timing of the routed hierarchy |
| hold, both modes | at least 0 | lane +17.7 ps, merge +19.3 ps, top +12.6 ps; flat at FF +10.5 ps (func), +17.6 ps (shift) | as above |
| fabric clock and scan shift | 200 MHz, 100 MHz | met, flat +738.7 ps setup in shift | flat timing of the routed hierarchy |
| lane utilization, routed | 54% | 53.9% | own script |
| merge utilization, routed | 52% | 52.2% | own script |
| top plain channels | at most 12 um | 10.37 and 9.61 um | own script |
| clock insertion, root to any flop | at most 600 ps | 387.3 ps at SS, 231.6 ps at FF | flat timing |
| clock skew across the hierarchy | at most 100 ps | 46.6 ps at SS, 32.5 ps at FF | flat timing |
| H-tree tap arrivals | within 20 ps | 15.8 ps SS, 12.3 ps TT, 9.9 ps FF | tap report (`runs/top_htree.rst`) |
| hold buffers, share of cell area | under 10% | lane 0.30%, merge 0.10%, top 6.11%, whole design 0.68% | own scripts |
| SLVT cells | at most 25% | lane 3.8%, merge 2.5%, top 2.6% | own script |
| static IR drop per rail | 3% in all (top 2%, partitions 1%) | lane 0.59/0.62%, merge 0.60/0.72%, top 1.65/1.52% (VDD/VSS); worst sum 2.25% | sign-off of each level, `make top-drop` |
| lane throughput (`lane_beats_per_kcycle`) | at least 1000 | 1000; 2,000 slots in 2,000 cycles without commit packets | bench workload run, specfull run |
| return packet to window | at most 6 cycles | missed: 6 cycles for a return that is not queued behind earlier trace of its lane, 7 when a vector-table access or a stack port conflict falls on it, 8 when both do | bench vectors run, latency section (`return_to_window_cycles` 8) |
| trace pins to farthest lane | at most 4 cycles | held by the top's assertion in every bench run | bench |
| coverage, lines and branches | 90% | top 99.7% and 99.5%, lane 99.2% and 98.9%, merge 100% | coverage check at each level |
| mutants caught, all and control | 85% and 70% | top 100% and 100%, lane 97% and 100%, merge 97% and 95% | mutants check at each level |
| scan shift, four-state reset | every chain, no unknown control output | pass at every level | own scripts |
| lane global route, fresh | no gcell edge over capacity | 489 edges, by 1 to 3 tracks (open) | own script |
| merge global route, fresh | no gcell edge over capacity | none | own script |
| outlines | frozen at RTL freeze | 12,615.8, 12,372.0 and 81,830.9 um2 | sign-off goals |
| sign-off | SIGNOFF PASS at every level | PASS, PASS, PASS | `make signoff` |

Figures that rest on the SRAMs' typical-only timing and placeholder power
are estimates.

## Open items

- Lane global route (`tdu_lane_global_route` in `signoff/pending`): 489
  gcell edges over capacity in a fresh global route of the routed lane,
  where release 1.2's lane left 35. The lane's netlist differs from release
  1.2's only in the window's implicit commit point, and its new placement
  puts 479 of the edges on horizontal layers, 425 of them one track over,
  61 two and 3 three, most in the middle of the lane (x from 40 to 80 um)
  and along its south edge over window bank 1. The detailed route is clean
  and the lane signs off. The six earlier attempts on this figure are
  recorded in `runs/lane_global_route.rst`; none was repeated on the new
  netlist.
- Return latency (`tdu_lane_return_latency` in `signoff/pending`): a return
  that is not queued behind earlier trace of its lane reaches the window 6
  cycles after its slot is at the lane's input port, but 7 when a
  configuration access to the lane's vector table holds decode for a cycle
  or a push keeps its stack read from the SRAM port, and 8 when both fall
  on it. A commit packet ahead of it among its own two packets, taken in
  the cycle after a flush while a range of implicitly committed records is
  held, adds a cycle as well, and the bench does not measure that case
  (specification, Return latency; design review rows V1 and V4).
- Mutant survivors, with every score above its limit: lane 6 and merge 14
  and 98 in the build, and at the release runs lane 6 and 108 and merge 2
  and 98, since the configuration-port testbenches that catch 108 and 2 are
  not counted there, while the bench's roles section of the release commit
  catches merge 14. The top has none. Their reasons come from reading the
  RTL and are not proven (`runs/mutant_survivors.rst`).
- Two variants of the merge's release logic written by hand were run. One
  that keeps a lane's flush mark while its `rec_hold` is low fails the
  restart run's refresh section and the merge's unit test. One that drops
  the previous cycle's head condition from the settled stall passes the
  bench and fails only the merge's unit test, since the bench at the pins
  cannot place a head's loading within a cycle (`runs/release_1_4.rst`).
- The stall interrupt's bench does not see bit 10 set one core cycle
  early: the interface description gives `irq` only as following the
  pending level through a two-stage synchronizer, and register reads cannot
  place the edge within a core cycle. A STALL_LIMIT write cut by `hresetn`
  before the core domain has seen it is not tested.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, sizes, clocks, resets, test, floorplan and outlines |
| `doc/interface.rst` | ports, registers and the outcome where requests meet, to verify from |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | what the chip must provide around the block, the partition budgets and the hand-off views |
| `runs/runs.rst` | the table of runs and their records |
| `runs/release_1_4.rst` | the fault mended in release 1.4, its build and its release runs |
| `runs/eco1.rst`, `eco/` | ECO 1 on release 1.1's top, as released in 1.2: its plan, scripts, tests and figures |
| `runs/pictures.rst` | the placement pictures of the partitions and the lane's congestion maps |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools and their versions |

## Building and testing

The test command, which continuous integration also runs, is

    make ci

It runs the reference model's unit tests, the speculation window's and the
merge's own testbenches, the bench on the RTL under the sign-off command
(`signoff run --only lock,design,bench` at every level, with coverage and
mutants at the top), the lane's flow through
global placement with its constraint, floorplan and scan checks, equivalence
of that netlist with the RTL, and `signoff run --early` at every level, and
ends with a count of its steps.

`make signoff` rebuilds every level to GDS, runs the whole sign-off of the
lane, the merge and the top one at a time with `--record`, and then the
project's own scripts: tap spread, flat timing with insertion and skew,
hold-buffer and SLVT shares per level and over the whole design,
utilization, the lane's global route, channel widths, IR drop summed over
the levels, scan shift through every chain and the four-state reset run.
Its last line counts the steps that passed and failed. `make handoff` then
writes the hand-off views of every level into `build/handoff/`
(`doc/integration.rst`, Views).

The repository needs the installed `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Verilator, Python 3 with pytest, and the four tools that
`tools/README.rst` names. The build folder `build/` is created by the
Makefile and never committed.
