Top placement after the capture and reset fixes
===============================================

The first top placement missed setup by 257.5 ps, on the capture outputs and on ``trc_ready``
(see ``placement_first.rst``).
The RTL was then changed in two places, and the top was synthesized and placed again on the same
partition views and the same outline of 309.096 x 219.24 um.

- The capture stage is a skid buffer whose output register drives ``cap_tdata``, ``cap_tkeep``,
  ``cap_tlast`` and ``cap_tvalid``, so no select stands between a register and a pin.
  ``cap_tready`` reaches the payload registers only through the enables of two clock gates.
- The test-mode bypass of the reset synchronizer is an ``AO22x1`` and an ``INVx1`` instance.
  Synthesis had merged it into an ``OA222`` with other logic, where the case analysis of
  ``test_mode`` no longer cut the raw ``core_rst_n`` from ``trc_ready``.

============================  ===================  ===================
                              first placement      after the fixes
============================  ===================  ===================
setup WNS, SS, ideal clocks   -257.5 ps            0 (+7.6 ps)
setup TNS                     -16,232 ps           0
hold WNS, ideal clocks        -3.9 ps              -4.3 ps
cells                         11,254               10,696
trial global route            1 edge over          1 edge over
============================  ===================  ===================

The worst path is now inside the trace stages, and the ports have slack::

    u_trace_in.near_data[49]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_R) 1072.8 1065.3    7.6 (MET)
    u_core_regs.g_beats[2].u_beats.count[31]$_SDFF_PP0_/D     1107.9 1096.4   11.6 (MET)

The same report named one unconstrained endpoint, ``u_capture_out.skid_payload[288]``.
It holds ``m_axis_tlast``, which the merge ties high, and the merge's timing view carries no arc
for a constant.
The constraints now hold ``u_merge/m_axis_tlast`` at 1 by case analysis, and the check is clean.

Synthesis still estimates the clock 54 ps short on a path from ``core_rst_n`` to ``cap_tvalid``.
That path runs through the bypass, which is open only in the shift mode, and placement in the
functional mode does not see it.
Hold here rests on ideal clocks and is only indicative.
