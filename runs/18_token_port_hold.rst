Token beats held at the port
============================

The distributor change that answers the two failing streams of ``runs/16_latency_runs.rst``
(RTL change after the freeze; reason: the failing bench run ``+test=latency_random +seed=1
+seeds=4``).

Change
------

The port now finds the tokens of a pointer beat while the beat is offered, from its own copy of
the pass position (first and last offset of the header taken at the port, the row of the next
pointer beat, and the last end value of the pass). Two terms join the port's close condition:

- a pointer beat with tokens that is taken closes the port until it reaches the head of the
  input register, where the token hold counts its tokens, so the beat behind it is no longer
  taken first;
- a pointer beat with tokens that waits at the port, as behind a header that waits for the
  previous pass, is taken only once the pacing count D is at most PACE_LIMIT - 16, so that its
  16 tokens fit behind the rows that are in flight. This is the room check at the start of a
  pass.

A beat without tokens is taken as before, so the dense-band run keeps its rate.

Results
-------

Bench of the sign-off command on the changed RTL
(``signoff run signoff/spmv_cluster.toml --only lock,design,bench``, folder
``build/signoff/lead_bench_s11``), against the RTL of commit b16dba7 from ``runs/16``:

========================================== ====================== ======================= =======
Run                                        Before (cycles)        After (cycles)          Limit
========================================== ====================== ======================= =======
mid-pass tokens, blocks 0 to 4             59, 71, 70, 71, 67     35, 57, 55, 57, 52      56
latency_random, seeds 1 to 4               52, 55, 69, 66         52, 52, 49, 51          56
``+test=short`` (late_long, empty_rows)    55                     55                      56
``+test=workload``, nonzeros_per_cycle     4.0000 (3.9485)        4.0000 (3.9485)         4.0
========================================== ====================== ======================= =======

Every other run passes with its figures unchanged (errors 46, random seed 2 45, reset 44).

What is left
------------

Blocks 1 and 3 of the mid-pass stream still reach 57 cycles. Row 335 is the sixteenth token of a
beat that the port took in cycle 660, one cycle after the nonzero beat that carried the final
records of the four long rows ahead of it, one in each lane. Those rows leave in cycles 698 to
701 and the 16 tokens follow one a cycle, the last in cycle 717. The beat was offered while the
port was open, and ``nz_ready`` is a flip-flop, so the cluster commits to take the next beat a
cycle before it sees it: no close condition can hold this beat back without also holding back
every beat that follows a final record, which would stop the dense band at four nonzeros a
cycle. The one cycle over the target comes from the long row's pipeline, 43 cycles as built
against the budget's 41 (design review row 12): with the budget's 41, the same stream gives 55.
The run stays in the bench as a failing run and is listed in ``signoff/pending``. Coverage and
mutants of the cluster cannot run while it fails.

Coverage and mutants without the failing run
--------------------------------------------

To see what the failing run hides, the command's bench, coverage and mutants checks ran on a
scratch copy of commit 5055791 whose bench list left out ``+test=latency_random`` (not a sign-off
run; folder ``/var/cache/ogaki/scratch_cov/out``, outside the repository). Coverage read 98.86% of
lines (1,385 of 1,401) and 98.79% of branches (573 of 580). Mutants: 29 of 30 caught over all
modules and 18 of 20 in control logic. The survivors are the three of the last whole run: lane 1's
reset synchronizer stage ``meta`` stuck at 1, the distributor's port_close term for header and
staging waits stuck at 0, and a lane multiplier stage enable with ``stall`` stuck at 0. These
figures leave out the latency run's own share, which covers the new port terms.
