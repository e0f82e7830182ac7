Partition timing models against flat timing
===========================================

The top's own timing reads the partitions as their Liberty timing models, and sign-off of the top
does the same. This run measured how far those models stand from flat timing of the routed
hierarchy at the partition boundaries, port group by port group.

Run
---

It ran on the routed databases of commit 67d9438 (lane and merge as signed off, the top with its
views of the same partitions), copied into one build folder. ``make top-timing`` read the top with
the partition models, and ``make top-flat`` read every level's netlist with its extracted
parasitics, each in both modes at SS and FF, one session a corner. With ``BOUNDARY_REPORT`` set, both
sessions end in ``scripts/boundary_slack.tcl``, which reports the worst setup and hold slack of the
paths through each port group of the partition instances, inputs and outputs apart. The flat runs
passed (setup WNS 52.9 ps at SS, hold WNS 14.2 ps at FF, clock skew 49.7 ps at SS).

Results
-------

Slack in ps in the functional mode, models against flat timing. A positive difference means that
the model reads more slack than flat timing, which is optimistic.

======= === ====== ================== ================ ================= ===============
group   dir corner setup model / flat setup difference hold model / flat hold difference
======= === ====== ================== ================ ================= ===============
slots   in  SS     431.0 / 435.9      -4.9             145.1 / 145.7     -0.6
slots   out SS     433.6 / 435.0      -1.4             233.1 / 232.6     +0.5
records in  SS     611.7 / 614.0      -2.3             215.3 / 214.6     +0.7
records out SS     554.4 / 558.3      -3.9             138.2 / 137.7     +0.5
capture in  SS     333.0 / 335.2      -2.2             422.3 / 419.8     +2.5
capture out SS     393.0 / 394.1      -1.1             99.6 / 99.6       0.0
config  in  SS     204.7 / 206.3      -1.6             139.1 / 137.6     +1.5
config  out SS     331.2 / 334.5      -3.3             114.6 / 114.5     +0.1
resets  in  SS     284.2 / 287.0      -2.8             245.2 / 245.2     0.0
scan    in  SS     151.5 / 146.1      +5.4             74.0 / 74.9       -0.9
scan    out SS     523.0 / 523.8      -0.8             131.9 / 131.7     +0.2
slots   in  FF     802.5 / 806.4      -3.9             54.8 / 54.7       +0.1
slots   out FF     797.9 / 798.1      -0.2             110.2 / 110.5     -0.3
records in  FF     888.2 / 889.4      -1.2             92.0 / 91.1       +0.9
records out FF     856.2 / 858.9      -2.7             57.6 / 57.8       -0.2
capture in  FF     729.0 / 731.2      -2.2             204.3 / 202.3     +2.0
capture out FF     753.6 / 753.9      -0.3             47.1 / 47.3       -0.2
config  in  FF     680.9 / 683.0      -2.1             58.1 / 56.7       +1.4
config  out FF     744.1 / 745.6      -1.5             43.2 / 43.3       -0.1
resets  in  FF     725.8 / 728.9      -3.1             122.5 / 122.1     +0.4
scan    in  FF     392.1 / 385.5      +6.6             23.0 / 27.6       -4.6
scan    out FF     801.4 / 804.2      -2.8             59.7 / 60.0       -0.3
======= === ====== ================== ================ ================= ===============

The groups are the lane input slots (``slot_valid``, ``slot_data``, ``slot_credit``), the record
buses between lanes and merge, taken at the lane pins, the merge's capture stream and event
outputs to the top, the configuration bus of all five partitions, their ``rst_n`` pins, and their
scan chain pins. In scan shift every difference was the same to 0.1 ps, and the resets have no path
there since both reset pins are held.

Diagnosis
---------

Outside the scan inputs, setup reads up to 4.9 ps pessimistic and hold is within 2.5 ps either way.
Two worst paths were traced at FF in both sessions.

The worst hold path into ``m_axis_tready`` starts at ``u_capture_out.skid_valid`` in both. With the
model, the top's last buffer before the merge takes 2.5 ps longer, because the model lumps the
merge's input wiring and port buffer into one pin capacitance::

    model  24.2  377.9 ^ load_slew10335/Y (BUFx2_ASAP7_75t_R)
    flat   21.7  375.4 ^ load_slew10335/Y (BUFx2_ASAP7_75t_R)

The slack differs by 2.0 ps, so the rest of the path, the model's hold arc against the flat path's
clock and inside delay, agrees to 0.5 ps.

The worst setup path through ``scan_in`` starts at the top's own port ``scan_in[6]``. Its input
delay refers to the register nearest the mean clock arrival, and with the partitions as models only
the top's 2,010 registers count. The reference moved by 6.7 ps::

    model  222.3 ^ u_core_regs.g_beats[0].u_beats.count[5]$_SDFF_PP0_/CLK
    flat   229.0 ^ u_lane2/u_record.u_stack.g_entry[7].second_stored[8]$_DFF_P_/CLK

The slack differs by 6.6 ps, so the rest of the path, the lane's setup arc included, agrees to
0.1 ps. The scan group is off because of where the budget is measured from, not because of the
model.

No change followed. The differences are far inside the hold margin of 20 ps that the flow keeps,
and flat timing stays the sign-off figure across the hierarchy. The other groups' worst paths were
not traced, and groups were compared by their worst slack only, which may come from different paths
in the two sessions. The typical corner was not compared.
