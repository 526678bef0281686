# Protocol models

`make model` (the Murphi models in formal/, built by rumur with
`--deadlock-detection stuck` and compiled with `cc -O2 -mcx16`), commit
389139b. Both models and every variant finish in under 20 s.

| model | states | rules fired | result |
|---|---|---|---|
| fifo_commit, four slots, both sides with resets | 11,303 | 234,827 | no error |
| event_close, two links, two events, lossy frames and lock loss | 5,820,722 | 29,719,956 | no error |

| variant | expected | result |
|---|---|---|
| fifo_commit, committed pointer crosses in one jump | pass | passed |
| fifo_commit, reset asserted asynchronously during a commit | fail | "writer within one FIFO of the reader" failed |
| fifo_commit, one word of slack in the full check | fail | "writer within one FIFO of the reader" failed |
| event_close, deadline only from returned results | fail | deadlock |
| event_close, skew allowance closes the event | fail | "event closed by skew with announced candidates outstanding" |

The event model's deadlock trace is the case of review finding DR-13: link 1
loses its only candidate of event 1 in a bad frame, both links announce
event 1, and the event waits for a result that never comes.

```
Startstate "streams", c00: false, c01: false, c10: false, c11: true, lossy: false fired.
Rule "send", l: 0, arrives: false fired.
...
Rule "send", l: 1, arrives: true fired.
	deadlock
```

The first event model reported a deadlock in the quiescent state after
every message, because rumur's default treats a state whose only enabled
rule changes nothing as stuck. The make target now passes
`--deadlock-detection stuck`, and a "quiescent" rule marks the end of
traffic, so only a real stall is reported.

## Not checked

Window eviction, several candidates per link and event, and real time
values are left out of the event model. The FIFO model has one word per
edge on each side, which is what makes the jumping crossing safe; a side
that moved several words an edge would need the one-step crossing.

## Run with the passed-link rule

The closing-rule model now marks a link missing at an event's opening when
its last end-of-event word was for a later event, with an invariant that
such a link never announces the event and a variant, PAST_ONLY_AHEAD off,
that counts the opening link itself as past it. `make model
RUMUR_FLAGS="--deadlock-detection stuck --threads 2"` on 2b185f0, 82 s in
all:

| model or variant | expected | result |
|---|---|---|
| fifo_commit | pass | 11,303 states, 234,827 rules, no error |
| event_close | pass | 13,046,349 states, 61,962,711 rules in 66 s, no error |
| fifo_commit, JUMP_CROSSING | pass | passed |
| fifo_commit, ASYNC_RESET and SLACK | fail | caught |
| event_close, DEADLINE_FROM_EOE and SKEW_ONLY_MARKS off | fail | caught |
| event_close, PAST_ONLY_AHEAD off | fail | caught, a word from a link taken as past the event |

The event model grew from 5,820,722 states because each link now carries
its last announced event. It still leaves out the window, its eviction and
the limits on how far behind the newest event an event can open.
