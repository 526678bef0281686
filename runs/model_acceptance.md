# Model acceptance bars

Commit 3583347, built with `make model-build`. The generator's rates were
fixed in commit 7c4fc59 and have not changed since.

## Runs

| command | sample | role |
|---|---|---|
| `build/model/accuracy --count 100000 --seed 1` | 100,000 clean candidates | parameter bar |
| `make acceptance` (seed 1) | 200,068 candidates, mixed | tuning sample |
| `build/model/acceptance --seed 2` | mixed | run only after the arithmetic was fixed, never tuned on |

## Figures

| bar | limit | before (7c4fc59, seed 1) | seed 1 | seed 2 |
|---|---|---|---|---|
| parameters within 0.1 σ, each of five | ≥ 99.9 % | 99.992 % | 99.923 % | not run |
| record fields within 0.1 σ, worst field | ≥ 99.9 % | 62.06 % (a, at 1/64 mm) | 99.920 % (y0) | not run |
| injected noise hits removed | ≥ 95 % | 90.40 % | 95.707 % | 95.673 % |
| good hits lost | ≤ 2 % | 2.64 % | 0.836 % | 0.823 % |
| ghosts removed | ≥ 90 % | 98.94 % | 99.794 % | 99.731 % |
| true tracks lost | ≤ 1 % | 1.76 % | 0.257 % | 0.243 % |

From the accuracy run:

```
a          0.0484       99.9230%         0.0388         0.0462 pass
y0 (record)             99.9200%         0.0929         0.1048 pass
worst-case multiplier slots per candidate: 535 ... most seen here 433
cycle estimate: 67 cycles on eight multipliers, 798 cycles of dependent chain, 133 cycles a candidate with six contexts
```

## Cause and fix

The first acceptance run missed three bars. Noise hits near the true hit
pulled the fit so their raw residual stayed under the cut, and a wrong stereo
hit dragged y so the largest raw residual landed on a good x hit, which was
dropped; after three refits the candidate was flagged and all its good hits
counted as lost. We now judge each hit by its studentized residual,
ρ/√(1 − h), with the leverage h from a table indexed by station hit pattern,
and a layer with a second hit in its window swaps to it before it is
dropped. The fit arithmetic document has the details and the variants that
were tried.

The parameter bar had 99.992 % before the change and has 99.923 % after it,
because the studentized cut drops a good hit from 3 % of clean candidates and
77 of 100,000 now end differently in the two fits. The margin to 99.9 % is
thin, and so is the noise margin (0.7 %).

## Not checked

The variants that were tried and rejected ran from modified copies of the
model and cannot be rerun from the repository. share_frac was not rescanned
after the change. The cycle figures are estimates from the stated latencies,
not a measured schedule.
