# Murphi models

`make model` runs the Murphi models outside CI with rumur 2025.02.02 from
Debian, each generated C file compiled with `gcc -O2 -mcx16` and run under a
300 s limit. `scripts/run_murphi.py` runs the message-level ordering model
(`model/murphi/ordering.m`) and the slice pipeline model
(`model/murphi/pipeline.m`) in the configurations below, then plants each
fault of its list in a copy and requires the check to find it.
`mk/model_pipeline.mk` adds the cycle-by-cycle pipeline model
`model/murphi/slice_pipeline.m` (`runs/model/pipeline_record.md`).

| Run | States | Rules fired | Seconds |
|---|---|---|---|
| ordering | 4,987,282 | 28,491,369 | 85 |
| ordering_reset | 6,558,938 | 38,443,005 | 147 |
| pipeline_chain | 5,067,823 | 18,353,101 | 86 |
| pipeline_full_bucket | 2,337,973 | 7,953,868 | 36 |
| pipeline_two_buckets | 2,894,003 | 8,694,263 | 30 |

Every run passed on this machine (15 threads). The sizes and what each model
leaves out are given in the comment at the top of each model.

| Planted fault | Found as |
|---|---|
| old_rule6 (released writes in the released-request queue) | older write performed after a newer one |
| resend_any_write | a queued resend names the youngest outstanding write of its line |
| release_before_resend | a queued resend names the youngest outstanding write of its line |
| fence_one_early | fence completed before an earlier write was acknowledged |
| generation_unchecked | every line ends with its last write |
| epoch_unchecked | every line ends with its last write |
| frontier_set_race | write dropped: frontier not set |
| no_same_line_bypass | read forwarded before an earlier write was acknowledged |
| bucket_read_before_commit | read forwarded before an earlier write was acknowledged |
| unlink_unchecked | a node is linked once in its line's bucket or free once |
| detached_entry_acknowledged | acknowledgment completed an already completed write |
| release_without_wake | deadlock |
| empty_node_kept | deadlock |

Each counterexample is a step trace in `tests/cases/murphi_*.txt`, which the
transaction model's unit tests replay. The release_before_resend trace showed
that the transaction model itself released a stalled write while the line's
resend waited to cross. The model was fixed, and the trace now passes.

The old rule 6 counterexample and the FRONTIER_SET race are kept as full
traces in `old_rule6_trace.txt` and `frontier_set_race_trace.txt`.
