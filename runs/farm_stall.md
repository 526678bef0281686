# Input frames dropped behind a stopped merger

## Cause

The merger's core takes an end-of-event word only in its select step, and
it stays in its commit step while its task waits for the walk engine, which
waits for the close engine, which waits for the output link while the farm
holds its throttle. Each link port had a one-word holding register toward
the merger. Once it was full, the port stalled on the next end-of-event
word, `link_ready` fell, and the receiver's FIFO filled and dropped whole
frames. The throttle followed only the partition's slot count, which stayed
near 83, so no source was held off.

## Fix

Each link has a 64-word end-of-event queue in distributed RAM in front of
the merger. Candidates behind a waiting word reach the partition, so the
engines' results back up, the dispatcher stops and the slot throttle holds
the source. The queue also throttles its link above 8 words and releases it
below 4. A review of the queue found that the core then compared the skew
allowance with `now` when it took a word that had waited, so every link
after the first was marked missing after a long hold. The merger now judges
an end-of-event word on its own arrival time against the event's earliest
arrival.

## Runs

The farm cases are `make tb-top-farmstall` (a 480 µs hold while 110 events
of sixteen candidates arrive at the full link rate) and `make
tb-top-farmpulse` (24 holds of 20 µs with 2 µs between), first engine,
seed 1.

| case and tree | frames dropped (counters 32 to 35) | events without trailer | candidates without record | trailers with a link marked missing |
|---|---|---|---|---|
| farmstall, 5ff73aa | 14 a link | 41 | 656 | not checked |
| farmstall, queue (90f4203) | 0 | 0 | 0 | 12 |
| farmstall, queue and arrival times (f608c58) | 0 | 0 | 0 | 0 |
| farmpulse, 5ff73aa | 3 a link | 9 | 144 | not checked |
| farmpulse, queue (90f4203) | 0 | 0 | 0 | 0 |

In the farmstall run of f608c58, 555 records went alone, 1,152 were flagged
late and 485 left as timeout records, which the bench accepts because the
hold is longer than the latency budget.

The review's own bench (buffer and merger with stand-in engines, kept out
of the repository) gave, for a 150 µs hold with every link's word of an
event arriving in the same cycle:

| tree | events with EVF_SKEW | end-of-event words dropped |
|---|---|---|
| queue only | 9 | 27 |
| queue and arrival times | 0 | 0 |

A real skew of 12,000 cycles on link 0 is still caught on both trees.

## Not fixed or not checked

The same review found that a link which is not throttled because it is
unlocked can run ahead, open a newer event and make the merger drop the
older events' end-of-event words of the other links (DR-58). That rule is
older than the queue and is listed in the README's known issues. Events of
fewer than 8 words a link at the full rate while the merger is stopped can
still drop frames, and the queue costs about 1,650 logic cells in all. The
farm cases ran on the first engine only.
