ROW_SLOTS across its range
==========================

``make row-slots`` on the RTL of commit 5055791 (61 s wall at 4 threads, folder
``build/row_slots``): the cluster bench under the wrapper top ``tests/cases/row_slots/row_slots_bench.sv``,
which sets every lane's ROW_SLOTS and prints the size each lane was built with and the most slots
each lane held at once. Slots are given as the most live in one lane / cycles that the lanes
waited for a free slot, summed.

=================================== =============================== ================= =================
Run                                 12                              16                24
=================================== =============================== ================= =================
``+test=short``                     pass, latency 55, slots 9/0     same              same
``+test=passes``                    pass, slots 12/20               pass, slots 14/0  pass, slots 14/0
``+test=random +seed=1``            pass, slots 9/0                 same              same
``+test=workload``                  pass, 4.0000 (stream 3.9485),   same              same
                                    latency 46, slots 5/0
``+test=latency_random``            fail, 57 cycles (rows 335, 991) fail, 57          fail, 57
=================================== =============================== ================= =================

The size shows only in slot use: at 12, ``+test=passes`` fills every slot and waits 20 cycles,
with no figure moved and every sum checked. The latency run fails at every size for the cause in
``runs/18_token_port_hold.rst``. Outside the target, ``+test=random +seed=2``, ``+test=errors``,
``+test=reset``, ``late_long`` and ``empty_rows`` also pass at 12 and 24, and ``+test=errors``
holds all 16 slots of lane 0 at 16 and 19 at 24.

The script was seen to fail without the size set (every run: "u_laneN elaborated with ROW_SLOTS
16"), on a bad build option ("build failed") and on the failing latency run (exit 1). The target
runs the five short runs of the list only, not the bench's twelve.
