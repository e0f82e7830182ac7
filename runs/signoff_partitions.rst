Sign-off of the partitions
==========================

Both partitions were signed off whole, one run at a time, the merge first, from the routed databases
that ``make final-lane`` and ``make final-merge`` build, with the configurations in ``signoff/``.
Every physical and timing check passes at both levels. What fails is the mutant score of the
testbench that both partitions share with the top, which stands in the pending file.

Runs
----

The first merge run stopped at the bench, which builds the lanes around the merge: their SRAMs had
no model, because only the merge's own macro was listed::

    ERROR coverage     1 of 2 items passed, 53 s
            error run: the bench does not build: %Error-MODMISSING: rtl/tdu_sram_256x64.sv:20:3: Cannot find
            file containing module: 'fakeram_256x64'

The merge's configuration now lists all three SRAMs with their models, and the run was started again.
That run failed on structure and record, and on mutants::

    FAIL  structure    4 of 6 items passed, 63 s
    "1 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tlast"
    "36 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ... and 31 more"
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tdu_merge (not signed off): 25 passed; failed: mutants, structure, record

Each constant output and unread input follows from the specification and the RTL: ``m_axis_tlast``
is high on every beat, the merge's counters are cleared by bit 0 of a write and are otherwise read
only, bit 58 of the second record in a pair is part of the lane field that the merge writes itself,
and ``test_mode`` drives no logic in a partition. The lane has the same ``test_mode`` and leaves the
two byte offset bits of ``cfg_addr`` undecoded. Each is listed under ``[[allow]]`` with that reason,
and both partitions were then run with ``--record``, which wrote their rows into ``runs/signoff.csv``.

Results
-------

=============================  ========================  ========================
Figure                         lane                      merge
=============================  ========================  ========================
verdict                        FAIL, mutants only        FAIL, mutants only
setup slack, SS                +64.6 ps                  +80.4 ps
hold slack, FF                 +4.9 ps                   +8.9 ps
utilization                    53.1%                     52.0%
cells placed                   27,143                    24,183
clock latency, mean            217 ps                    201 ps
port register skew, SS         11.6 ps (limit 58.8)      17.6 ps (limit 58.8)
clock slew at registers, TT    30.7 ps (limit 60)        31.1 ps (limit 60)
power, workload at TT          14.4 mW                   28.0 mW
static IR drop, worst rail     0.62% (limit 1%)          0.72% (limit 1%)
router violations, DRC, LVS    0, pass, pass             0, pass, pass
mutants caught                 22 of 30 (73%)            24 of 30 (80%)
=============================  ========================  ========================

From the lane's report::

    setup/func/SS 0.064646 ns (at least 0), u_front.u_input.rd_ptr[3]$_SDFFE_PP0P_/QN to u_front.u_align.st_pos[0]$_SDFFE_PP0P_/D
    hold/func/FF 0.004875 ns (at least 0), scan_in[0] to u_record.u_stack.g_entry[8].second_stored[45]$_DFF_P_/SI
    drop/VSS 0.61643 % (at most 1), 4.32 mV at u_window.g_bank[1].u_bank.u_macro (66.766, 17.136)
    SIGNOFF FAIL tdu_lane (not signed off): 26 passed; failed: mutants

The lane's closest hold path runs from ``scan_in[0]`` into the first flop of a chain, against the
partition's minimum input delay of zero. Hold inside a block can read 4 to 6 ps worse in flat timing
than in the block alone, so this path needs the top's flat run to confirm it.

The lane's worst setup path is the aligner's position select, from the input buffer's read pointer,
as at 16 contexts. The return stack's registers, behind the 32-way top-of-stack select, keep 86 ps
at SS in the flow's own report of the same layout.

Layouts
-------

The pictures are written by ``make runs-pictures`` from the routed DEFs that were signed off. The
lane's four SRAMs stand in its west column and south row with their pins facing east, and the merge's
FIFO macros in its two columns with the bus gap at mid-height.

.. image:: tdu_lane_routed.png
   :alt: routed lane, 112.32 um square

.. image:: tdu_merge_routed.png
   :alt: routed merge, 83.70 by 150.93 um

Not checked
-----------

The SRAM timing views are typical only and derated by 10%, so every slack that involves an SRAM is an
estimate, and the power of the SRAMs is the 2 mW a macro that the limits give. One set of RC rules
serves the slow and the fast corner. The DRC deck ran on 36 of each die's windows. Flat timing
across the hierarchy is the top's and was not run here.

Lane, second whole run
----------------------

After the bench gained the stimulus that catches the lane's surviving
mutants, the lane's whole run was repeated on the same routed database, with
its mutant row taken off the pending list. Every check passes::

    PASS  slack        36 of 36 items passed, 233 s
    PASS  drc          3 of 3 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 647 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================  ===============  ===============
Figure                         first run        second run
=============================  ===============  ===============
verdict                        FAIL, mutants    PASS
mutants caught, all            22 of 30         26 of 30
mutants caught, control        16 of 20         16 of 20
coverage, lines and branches   not run alone    99.4% and 99.3%
setup and hold slack           +64.6, +4.9 ps   +64.6, +4.9 ps
=============================  ===============  ===============

The other figures are those of the first run, since the layout is the same.

Merge, second whole run
-----------------------

The merge's whole run was repeated in the same way, on its routed database
and with the committed RTL at every level::

    PASS  mutants      2 of 2 items passed, 493 s
    PASS  ir           2 of 2 items passed, 596 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant score rose from 24 to 26 of 30 (control 16 of 20), and every
other figure is that of the first run.
