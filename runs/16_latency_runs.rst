Row latency on mid-pass tokens and random streams
=================================================

Two testbench runs were added to find the worst row latency without output backpressure, beyond
the streams that earlier runs built. Both check every sum against the reference model and print
the largest row latency with the row that gave it. The registers stay at their reset values
(W = 16, PACE 0x3629).

``run_midpass_tokens``, which opens the run ``+test=latency_random``, sends five blocks of one pass each. Rows
``token_row`` to ``token_row + 31`` are empty and final, so two pointer beats bring 16 tokens
each in the middle of the pass. They follow the nonzero beat of rows 60 to 63, the earliest
that the window rule allows, while the rows before them hold the pacing count at its limit. The
four rows ahead of the tokens are long (16 to 80 nonzeros).

``+test=latency_random +seed=1 +seeds=4`` then runs four seeds, each two matrices back to back
(three blocks, then two from row 0 again). Rows have 0 to 96 nonzeros and come in groups: runs of
empty rows, groups of up to 64 rows in one segment, so that pointer beats arrive mid-pass, and
groups of up to 16 rows over two or three segments, with a late row of 32 to 96 nonzeros alone
in the last pass behind rows that have finished. Every other seed adds input gaps.

Results on the RTL of commit b16dba7, from the sign-off command's bench check
(``signoff run signoff/spmv_cluster.toml --only lock,design,bench``):

========================================== ============================== =======
Run                                        Largest row latency (cycles)   Limit
========================================== ============================== =======
mid-pass tokens, blocks 0 to 4             59, 71, 70, 71, 67             56
latency_random, seeds 1 to 4               52, 55, 69, 66                 56
``+test=short``                            55                             56
========================================== ============================== =======

Both new streams fail the 56-cycle target, and both exceed design review row 12's count of 58.
They stay in the bench as the failing run ``+test=latency_random +seed=1 +seeds=4`` of the
cluster, listed in ``signoff/pending``. The run takes the place of ``+test=handshake``, which the
bench's limit of 12 runs left no room for, and whose reset sweep now ends ``+test=registers``.

Cause
-----

Mid-pass tokens: the first pointer beat with tokens is taken, and because ``nz_ready`` comes from
a flip-flop, the beat behind it is taken in the next cycle. The token hold counts a beat's tokens
only after that, so 32 tokens are admitted behind rows still in the pipeline and leave one a
cycle. The worst case, block 1 row 95 (row 351), is counted from the pointer beat accepted in
cycle 651 and leaves in cycle 722. A sweep of the token rows (64, 128, 208), the rows ahead (1, 2
or 4 nonzeros) and the long rows (16 to 80 nonzeros) levels off at 71 cycles, about a long row's
43-cycle pipeline plus the 32 tokens.

Start of a pass: seed 3 sends a pass of 30 empty rows (block row 256, offsets 108 to 137). Its two
pointer beats are taken in cycles 9261 and 9262, just after the previous pass's rows 360 to 363
were admitted when their x segment arrived (last x beat in cycle 9258). Those rows leave in
cycles 9298 to 9301 and the 30 tokens follow one a cycle, so row 393 leaves 69 cycles after its
beat. The interface document's statement that the bound holds at the start of a pass does not
hold when the previous pass's rows are still in flight.

Not done
--------

The RTL is not changed yet. The fix belongs in the distributor's token hold: the tokens of a
pointer beat must be counted, against the departures of the rows already admitted, before the
port can take the next beat, and the same room check must apply to the first beat of a pass.
The dense-band run must stay at 4.0 nonzeros a cycle with it.
