Runs
====

Each row is one run of a level from a clean build folder, at the slow corner in the functional mode,
with OCV and uncertainty of the constraints.
Timing before the clock tree is taken with ideal clocks, so hold figures there are only indicative.
Overflow is that of a trial global route on the placed design: gcell edges over their adjusted capacity.
Utilization counts standard cells, taps and macros (or partitions) over the core area.

=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================
Run                Stage reached    WNS (ps)    TNS (ps)   Hold (ps)   Overflow       Cells        DRC    Utilization or area
=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================
lane, first        placement        0 (+101)    0          +26.8       10 edges       18,358       --     51.3%
merge, first       placement        0 (+141)    0          +19.5       none           22,369       --     46.4%
lane, 32 trial     GDS              0 (+40.1)   0          +11.2       4 edges        27,555       0      51.7%
lane, 112 um       GDS              0 (+50.1)   0          +6.9        7 edges        --           1      53.5%
lane, final        GDS              0 (+52.1)   0          +2.8        none           27,143       0      53.1%
lane, sign-off     sign-off         0 (+64.6)   0          +4.9        --             27,143       0      53.1%
merge, 0.62        routed           --          --         --          35 edges       --           3      48.0%
merge, 0.50        routed           --          --         --          none           --           0      48.0%
merge, final       GDS              0 (+68.3)   0          +9.1        none           24,183       0      52.0%
merge, sign-off    sign-off         0 (+80.4)   0          +8.9        --             24,183       0      52.0%
top, first         placement        -257.5      -16,232    -3.9        1 edge         11,254       --     309.1 x 219.2 um
top, fixed RTL     placement        0 (+7.6)    0          -4.3        1 edge         10,696       --     309.1 x 219.2 um
top, scratch view  routed           +114.5      0          +6.7        1 edge         14,177       0      343.9 x 250.6 um
top, routed views  routed           +128.2      0          +7.2        1 edge         14,358       1      328.3 x 250.6 um
top, final views   routed           +128.2      0          +7.2        1 edge         14,358       1      328.3 x 250.6 um
top, sign-off      sign-off         +115.5      0          +4.5        --             14,358       1      328.3 x 250.6 um
lane, 1000 beats   GDS              -74.6       -586.5     -21.4       21 edges       29,481       0      54.8%
lane, scan_en      GDS              0 (+46.5)   0          -5.0        346 edges      27,905       0      54.2%
lane, margin 20    GDS              0 (+56.7)   0          +11.0       580 edges      28,548       0      54.5%
lane, sign-off 2   sign-off         0 (+62.4)   0          +16.9       --             28,548       0      54.5%
lane, 15 fF        GDS              0 (+40.7)   0          +17.3       439 edges      28,320       0      54.5%
lane, sign-off 3   sign-off         0 (+52.9)   0          +16.1       --             28,320       0      54.5%
lane, no pin swap  GDS              0 (+60.7)   0          +13.8       212 edges      27,880       0      53.9%
lane, sign-off 4   sign-off         0 (+58.2)   0          +17.8       --             27,880       0      53.9%
merge, rebudget    GDS              0 (+35.4)   0          +11.9       none           22,781       0      50.9%
merge, 81.97 um    GDS              0 (+116.7)  0          +19.3       none           22,983       0      52.1%
merge, sign-off 2  sign-off         0 (+131.5)  0          +17.9       --             22,983       0      52.1%
merge, 15 fF       GDS              0 (+55.0)   0          +19.8       none           22,983       0      52.1%
merge, sign-off 3  sign-off         0 (+68.0)   0          +17.7       --             22,983       0      52.1%
top, rebudgeted    routed           +35.9       0          +10.5       4 edges        18,107       0      326.6 x 250.6 um
top, sign-off 2    sign-off         +39.6       0          +9.9        --             18,107       --     326.6 x 250.6 um
top, 15 fF         routed           +106.5      0          +6.0        6 edges        15,250       0      326.6 x 250.6 um
top, final         routed           +80.5       0          +7.2        951 edges      16,161       0      326.6 x 250.6 um
top, sign-off 3    sign-off         +73.7       0          +10.3       --             16,161       2      326.6 x 250.6 um
lane, scan fix     GDS              0 (+52.9)   0          +17.4       208 edges      27,933       0      54.3%
lane, sign-off 5   sign-off         0 (+49.5)   0          +17.6       --             27,933       0      54.3%
lane, banks        GDS              0 (+53.4)   0          +12.8       5 edges        27,949       0      53.9%
lane, pin strip    GDS              0 (+57.9)   0          +12.2       5 edges        27,863       0      54.2%
lane, facing       global route     --          --         --          207 edges      --           --     --
lane, bank west    global route     --          --         --          343 edges      --           --     --
merge, scan fix    GDS              0 (+81.4)   0          +19.8       none           22,949       0      52.1%
merge, sign-off 4  sign-off         0 (+109.1)  0          +18.3       --             22,949       0      52.1%
top, scan fix      routed           +108.1      0          +14.2       1,077 edges    16,444       0      326.6 x 250.6 um
top, sign-off 4    sign-off         +103.1      0          +16.4       --             16,444       0      326.6 x 250.6 um
top, HB anywhere   routed           -105.4      -105.4     +12.2       --             17,845       0      326.6 x 250.6 um
top, HB for hold   routed           +92.5       0          +12.0       --             17,015       0      326.6 x 250.6 um
top, hold fixes    routed           +111.9      0          +4.0        --             13,263       0      326.6 x 250.6 um
lane, closing      sign-off         0 (+51.8)   0          +16.6       35 edges       28,566       0      54.4%
merge, closing     sign-off         0 (+109.1)  0          +18.3       none           22,949       0      52.1%
top, closing       sign-off         +104.0      0          +22.5       --             15,634       0      326.6 x 250.6 um
lane, split gates  global route     0 (+25.5)   0          --          16 edges       --           --     --
lane, by bit       global place     --          --         --          1,316 edges    --           --     --
lane, array        global place     --          --         --          518 edges      --           --     --
lane, target 0.9   global route     --          --         --          24 edges       --           --     --
lane, M3 pairs     detailed route   --          --         --          8 edges        --           47     --
lane, M3 grid      GDS              0 (+50.6)   0          +13.6       4 edges        28,495       0      54.3%
lane, sign-off 6   sign-off         0 (+54.3)   0          +15.1       --             28,495       0      54.3%
top, M3 lane       sign-off         +67.0       0          +21.9       --             15,242       698    326.6 x 250.6 um
lane, closing 3    sign-off         0 (+51.8)   0          +16.6       35 edges       28,566       0      54.4%
merge, closing 3   sign-off         0 (+109.1)  0          +18.3       none           22,949       0      52.1%
top, closing 3     sign-off         +104.0      0          +22.5       --             15,634       0      326.6 x 250.6 um
lane, 1.1 build    sign-off         0 (+51.8)   0          +16.6       35 edges       28,566       0      54.4%
merge, 1.1 build   sign-off         0 (+109.1)  0          +18.3       none           22,949       0      52.1%
top, 1.1 build     sign-off         +104.0      0          +22.5       --             15,634       0      326.6 x 250.6 um
top, ECO 1 trial   ECO, checks      +65.1       0          +21.8       --             --           698    326.6 x 250.6 um
top, ECO 1 on 1.1  ECO, checks      +79.7       0          +22.6       --             15,821       --     326.6 x 250.6 um
lane, 1.2 build    sign-off         0 (+51.8)   0          +16.6       35 edges       28,566       0      54.4%
merge, 1.2 build   sign-off         0 (+109.1)  0          +18.3       none           22,949       0      52.1%
top, 1.2 build     sign-off         +104.0      0          +22.5       --             15,634       0      326.6 x 250.6 um
top ECO 1, 1.2     sign-off         +79.7       0          +22.6       --             15,821       0      326.6 x 250.6 um
lane, 1.3 first    sign-off         0 (+53.0)   0          +17.7       489 edges      27,866       0      53.9%
merge, 1.3 first   sign-off         0 (+53.2)   0          +18.6       none           23,370       3      52.5%
lane, 1.3 build    sign-off         0 (+53.0)   0          +17.7       489 edges      27,866       0      53.9%
merge, 1.3 build   sign-off         0 (+53.2)   0          +18.6       none           23,370       0      52.5%
top, 1.3 build     sign-off         +127.9      0          +16.5       --             15,076       0      326.6 x 250.6 um
merge, 1.4 first   sign-off         0 (+86.3)   0          +16.1       4 edges        --           --     --
merge, 1.4 pad     global route     --          --         --          2 edges        --           --     --
merge, 1.4 0.46    GDS              0 (+68.6)   0          +20.3       none           --           0      --
lane, 1.4 build    sign-off         0 (+53.0)   0          +17.7       489 edges      27,866       0      53.9%
merge, 1.4 build   sign-off         0 (+84.0)   0          +19.3       none           22,865       0      52.2%
top, 1.4 build     sign-off         +131.2      0          +12.6       --             14,402       0      326.6 x 250.6 um
=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================

The slack in parentheses is the worst setup slack where all paths meet.
The routed top is timed with propagated clocks and extracted wires, its hold at the fast corner,
and its overflow is that of its own global route.
The records of these runs are in ``placement_first.rst``; ``checks_on_faults.rst`` shows each of the
placement checks failing on a damaged input.
The top's later runs are recorded in ``top_placement_second.rst``, ``top_htree.rst`` and
``top_routed.rst``; the first routed top rests on partition views written in its scratch folder,
the second on the partitions' own routed views.
The top on the partitions' final views, with its grid kept inside the die and its sign-off run, is
recorded in ``top_signoff.rst``, and its fixes in ``top_fixes.rst``.
The rows from ``lane, 1000 beats`` on follow the lane's throughput change (``lane_throughput.rst``),
the rebudgeted ports (``port_budgets.rst``) and the sign-off runs after the RTL freeze
(``signoff_second.rst``); the lane's overflow there is that of the flow's own global route, which
the detailed route clears.
The partitions' routed rows give hold at the fast corner and the overflow at the end of the flow's
own global route; the sign-off rows give the sign-off command's figures.
The lane's bank channel blockage, the removed pin-swap setting, the strip along its pin edge and
the trials of other bank arrangements and of split clock gates are recorded in
``lane_global_route.rst``.
Their outlines are derived in ``partition_outlines.rst``, and their runs are recorded in
``partition_clock_tree.rst``, ``partition_routing.rst`` and ``signoff_partitions.rst``.
The last three top rows are the attempts on the top's hold buffer share, from the netlist and
partition views of commit 67d9438, recorded in ``top_hold_buffers.rst``; their overflow was not counted.
The closing rows come from one ``make signoff`` in a clean clone of commit 626a026, recorded in
``signoff_closing.rst``; the lane's overflow there is that of the check's fresh global route.
The release runs of each level on that build, which make it release 1.0, are recorded in
``release_1_0.rst``.
The bench sections written after the release for the surviving mutants, and the mutant counts
before and after, are recorded in ``mutant_survivors.rst``.
The lane rows after the closing run are the fifth and sixth attempts on the lane's global route,
from the release's netlist, recorded in ``lane_global_route.rst``: a placement cluster for each
bit of the per-context registers, those registers held as an array, the placer's routing target at
0.9 of capacity, then the grid's upright straps on M3, first in wide pairs and then single and
narrow, built to GDS and signed off. Their overflow is that of the check's fresh global route.
The top on that lane failed its DRC in the second of three clean runs toward a release 1.1, and
the grid went back to the release's; the three runs are recorded in ``closing_1_1.rst``.
The damaged inputs on which the tap report, flat timing, the drop across levels, scan shift and the
four-state reset run were seen to fail are recorded in ``checks_on_faults.rst``, and the placement
pictures and the lane's congestion maps in ``pictures.rst``.
The rows of the 1.1 build come from one ``make signoff`` in a clean clone of commit 842e706, whose release
runs make it release 1.1 (``release_1_1.rst``); the faults were first rehearsed on the build of
the third closing run (``checks_on_faults.rst``).
The ECO 1 rows are the top after ECO 1 (``eco1.rst``), timed by ``signoff/tdu_top_eco1.toml``
with ``--only`` groups: the trial on the older build in the working folder, whose lane carried the
M3 straps and whose DRC fails on them, and the run on a clean rebuild of commit 842e706, where
DRC was not run.
The rows of the 1.2 build come from one ``make signoff`` in a clean clone of commit e17505a, which
rebuilt release 1.1's levels and applied ECO 1 (``release_1_2.rst``).
The 1.3 rows come from the sources with the merge's and the lane's mends and ECO 1 folded in
(``release_1_3.rst``). In the first build, before the route repair stage, the merge's sign-off failed its
routing check on three M4 violations that the detailed route had left at a FIFO macro's pin, and
the build was stopped during the top's sign-off. The route repair stage that followed clears them,
and the release build is the second one.
The 1.4 rows come from the sources with the merge's settled-stall release rule
(``release_1_4.rst``). The first build, at the merge's placement density of 0.50, left 4 gcell
edges over capacity in the merge's fresh global route; its merge sign-off figures are those that
its run wrote before the build was stopped. The trial with padding on the clock gates reached the
global route, and the trial at 0.46 was routed and timed by the flow's report (its hold is at
FF). The release build, at 0.46, is the third build.

