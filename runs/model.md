# Reorder engine model checks

Both models are run by `make model` (`make -C formal`) with rumur 2025.02.02,
the generated C built with `gcc -O2 -mcx16` and run on three threads (two
before the release queue round below). The pipeline model is run twice, as
written and as `reorder_pipeline_burst`, which `make` derives from it. The
target also builds a copy of each model with one rule broken and requires an
error from it.

## Results

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| reorder_protocol | 5,557,274 | 29,163,512 | 46 s | no error |
| reorder_pipeline | 2,619,866 | 20,544,368 | 136 s | no error |
| protocol, loss without gap flag | 16,054 | 77,068 | 1 s | "frame joined across missing data", as required |
| pipeline, no stall on M | 372 | 1,752 | 0 s | "configuration changed between R and W", as required |
| pipeline, park word of another pseudowire | 9,617 | 27,791 | 0 s | "park changed between A and W", as required |

These are the figures of the write-back version below. The whole of `make
model` took 3 min 31 s. The release queue round below replaced them:

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| reorder_protocol | 5,557,274 | 29,163,512 | 35 s | no error |
| reorder_pipeline | 2,377,166 | 18,892,384 | 176 s | no error |
| reorder_pipeline_burst | 259,153 | 2,089,068 | 17 s | no error |
| protocol, loss without gap flag | 28,088 | 89,588 | 0 s | "frame joined across missing data", as required |
| pipeline, no stall on M | 111 | 468 | 0 s | "booked pseudowire busy at its issue", as required |
| pipeline, park word of another pseudowire | 26,633 | 126,888 | 1 s | "park changed between A and W", as required |
| burst, queue of three ready while all three are free | 772 | 3,264 | 0 s | "release into a full queue", as required |

The whole of `make model` took 4 min 39 s on three threads, with a load
average near 12 on the 15 cores from other jobs. An earlier run of the same
models under a load near 20 took 248 s for the pipeline model, the closest
any run has come to the 300 s limit. The counts of the broken copies change
from run to run, because the threads reach the first error in a different
order.

All ten cover points of the protocol model were hit (release after a gap,
duplicate, late packet, resynchronization, resynchronized after a walk, slide
completed, probe found the first packet, gap declared lost, second loss
behind one timer, head aged out).

## Counterexamples and fixes

The first protocol run stopped at 144 states on an arithmetic overflow in
the model itself (a 16-bit distance computed in an unsigned type). Rumur's
`--value-type int32_t` fixed it.

The second protocol run found a release out of order after a disable and
enable: an older packet still in the network became the head of the new
stream. The design keeps that behaviour and the checker now restarts its
order check at a disable and a resynchronization, because neither the engine
nor the depacketizer can tell an old packet from a new one there. The gap
flag on the first release of a stream still holds and is checked.

The third run (178,029 states) found a stale packet and its copy, both more
than the jump limit behind the head, resynchronizing the window backwards.
The rule now requires the second packet to lie 1 to `L - 1` numbers after the
candidate, so a copy or an unrelated straggler only replaces the candidate.

The first full protocol run with eight counters took 174 M states before it
was stopped. Replacing the counters by one balance (received less released,
late, duplicate, aged out and discarded), five sequence numbers instead of six
and three arrival times instead of four brought it to 5.5 M states in 75 s.

The pipeline model first found an arrival waiting 12 cycles behind two
back-to-back configuration writes of its pseudowire, which is a bound the
host never reaches: its writes are at least eight cycles apart, and the model
now assumes that. It then found the head of one pseudowire starved by a
stream of arrivals for the same pseudowire, which took every slot in which the
pseudowire was free. Arrivals now yield to their own pseudowire's head work
after each arrival. With two slots per pseudowire and an open-ended stream of
arrivals the state space did not finish in ten minutes, so the model now has
one slot and a park entry per pseudowire, three arrivals and one
configuration write per run.

After the out-of-context runs moved the flag writes one cycle after W, added
the two-cycle pick and the booking from M, and took `rel_ready` one cycle
later into W, the pipeline model was brought to the same structure and run
again. It passed with the three-entry queue and `rel_ready` high only while
all three entries are free, which is the bound the specification gives the
read DMA. The booking is a free choice of the model's environment, so any
booking rule the RTL uses is covered. The single-thread run of this version
took 369 s, and the two-thread run of `make model` 172 s.

For timing, the slot and park writes were then moved one cycle after W and
the park read from R to A, `due` is now cleared and `arr_last` set as an
operation passes R rather than at its issue, and the scan compare is
registered. Each change went into the pipeline model in the same round as
the RTL and was kept only after the model had passed. The model now holds the write-back in registers that land at the end of the next cycle,
asserts that no slot or park read in A meets them, and passed without a
counterexample (2.6 M states, up from 2.5 M). While writing it, we found
that the RTL had latched the park word in R and used it in M without
carrying it, which the model had never done. A third copy of the model, in
which W gets the park word of another pseudowire, now has to fail, and the
smoke testbench checks a slide with other pseudowires' arrivals right behind
it.

## Release queue round

The README listed that the RTL decides one release more on a stale
`rel_ready` than the pipeline model. Reading the two side by side, the
release path has the same cycles in both. W decides on `rel_ready` of two
cycles earlier (`room_q`, then `room_w`), `rel_valid` is registered, and the
queue counts a release one cycle after it is presented, so a release
presented in cycle s was decided on `rel_ready` of cycle s - 3 in the model
as in the RTL. There is no cycle to add. What the model lacked was traffic.
Its two pseudowires sit on different channels and one pseudowire's
operations are four cycles apart, so a channel never had more than one
release in flight, and the three-entry rule passed. In the RTL, pseudowires
of one channel leave W in consecutive cycles and four releases can be in
flight, which the top-level bench found.

The model now lets pseudowires outside it release to channel 0 in any cycle
in which W holds no modelled operation, on the same `room_w`. A queue count
that can no longer meet a release before the queue empties is kept at one.
The queue can then empty sooner than with one drain a cycle, which only adds
behaviour, and it saves states. With the old
rule the burst copy fails at once. The first trace was five cycles long,
four releases of other pseudowires from an empty queue and the failing push.
The trace of the final `make model` run ends like this (three threads, so
not the shortest):

```
Rule "cycle", na: 2, nc: 2, d0: false, d1: false, ex: 2, chain: false, other: 0 fired.
Rule "cycle", na: 2, nc: 2, d0: false, d1: false, ex: 2, chain: false, other: 0 fired.
Rule "cycle", na: 2, nc: 2, d0: false, d1: false, ex: 2, chain: false, other: 0 fired.
Rule "cycle", na: 2, nc: 2, d0: false, d1: false, ex: 2, chain: false, other: 2 fired.
Rule "cycle", na: 2, nc: 2, d0: false, d1: false, ex: 2, chain: false, other: 2 fired.
Assertion failed: pipeline_queue_three.m:398.7-56: release into a full queue
```

With four entries and `rel_ready` only while all four are free it passes. The
rule is now one statement in the specification's Release port section. The
read DMA already kept four entries and asserted `rel_ready` only while empty,
so `read_dma.sv` is unchanged. The counterexample became
`tests/cases/reorder_release_queue.txt`: eight blocked heads of channel 0 are
released when `rel_ready` rises, against a queue that the unit bench models
like the read DMA's. With three entries
(`tests/cases/bad/reorder_release_queue_three.txt`) the bench reports
pseudowires 7, 3 and 4 meeting a full queue and fails, as it must.

With the other pseudowires' releases in every run, the pipeline model did
not finish. Three arrivals and no configuration write reached 1.35 M states
with 0.34 M still queued after 350 s on one thread. So the full model runs
without them, and the `reorder_pipeline_burst` copy runs with them, two
arrivals and no configuration write.

The counter stages carried each pseudowire's count modulo two against a
ghost count. They now carry only the pseudowire and assert that no counter
is read while an earlier increment of it is in the second or third stage,
which is exactly when an increment is lost. That took the full model from
2,619,866 to 2,377,166 states. Even so, with the machine loaded by other
jobs, the full model on two threads was stopped by the 300 s limit at 2.05 M
states, so `make model` now runs three threads.

The timing changes of this round (`runs/ooc_reorder.md`, runs 12 to 19) were
checked against the model in the same round. The booking is issued without a
busy compare, and the model now asserts that a booked pseudowire is never in
R, A or M at its issue. The precomputed issue checks give the same values as
the direct ones, which simulation checks rather than the model. An arrival
is taken from its second cycle on the port, which the model covers because
it offers arrivals at any time. The timers compared in A see an expiry one
cycle later, which the model covers because expiry is its environment's
choice.

## Left out

The protocol model has one pseudowire and no wrap of time. The pipeline model
has tickets instead of sequence numbers, one configuration write, three
arrivals and no host counter reads. Its burst copy has two arrivals and no
configuration write, and other pseudowires release only to channel 0.
Neither model covers the reset sweep. The register copies that the RTL uses
only for timing (`head_req` loaded from the next flag values, `work`, `pend`
and the deadline computed from the registered new state, the one-hot pick,
the release condition precomputed in M, the branch code of the W decision)
give the same values cycle by cycle as the modelled logic and are not
modelled separately. That equivalence was reviewed by reading, not proved.
Every simulation also compares the precomputed arrival and configuration
checks with the direct logic and checks that the branch code is one-hot, and
stops on a failure. The unit bench and five top-level scenarios ran with
those checks in place.

## Checked pick stage

For timing, the reorder engine's head pick gained a third cycle: the pick
waits in a checked stage, where whether its pseudowire will be in R, A or M
at the issue is registered, and the issue reads only registers (see the
reorder engine's out-of-context record, runs 22 to 25). The pipeline model
got the same stage (`chk_q`, `chk_v`). The search leaves out the pick in the
checked stage as well as its own last pick, a pick moves on when the checked
one leaves, and the issue takes the checked pick if its pseudowire is free.
The model tests `busy` directly, and the RTL checks its registered value
against the direct compare in simulation.

With the progress bound at 20 cycles the model failed. A head of pseudowire
1 lost its pick to a configuration write and then to an arrival of its own
pseudowire, each loss costing a whole new pick, which is a cycle longer than
before, and its head operation reached W after 21 cycles. The bound is now
22. A copy with 24 passed with the same state count, and a copy with 21 ran
into a 900 s limit on one thread without an answer, so 22 is the smallest
bound shown to hold.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| reorder_protocol | 5,557,274 | 29,163,512 | 94 s | no error |
| reorder_pipeline | 2,919,924 | 22,589,352 | 183 s | no error |
| reorder_pipeline_burst | 336,851 | 2,725,264 | 18 s | no error |
| protocol, loss without gap flag | 73,253 | 256,439 | 0 s | "frame joined across missing data", as required |
| pipeline, no stall on M | 275 | 1,212 | 0 s | "booked pseudowire busy at its issue", as required |
| pipeline, park word of another pseudowire | 24,311 | 112,600 | 1 s | "park changed between A and W", as required |
| burst, queue of three ready while all three are free | 608 | 2,352 | 0 s | "release into a full queue", as required |

The pipeline model grew from 2.38 M to 2.92 M states. The first `make
model` of this version, under a load average near 26 on the 15 cores, was
stopped by the 300 s limit at 2.47 M states. The second, with the load
falling from 24 to 11, passed in 183 s, so the pipeline model is now within
two minutes of the limit under load. The protocol model is unchanged and
its figures are from the first of the two runs.
