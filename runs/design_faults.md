# Five faults of the built design, each with its test before and after

Each test was written from the documents, apart from its fix, and run on
the design as it stood (5ff73aa, or 90f4203 for the skew check) and then on
the fix. Rows DR-52 to DR-57 of the design review give
the rules; the commit of each fix tells its story.

| fault | test | before | after (commit of the fix) |
|---|---|---|---|
| output FIFO committed only at a group's end, so a group of more than 1,024 words hung the output link | `make tb-top-bigevent` | 14 passed, 6 failed: no group record and no trailer 600 µs after the event, the next event never closes | 20 passed (7098749) |
| the same, 256 tracks and the trailer | `make tb-top-storefull` | 14 passed, 7 failed: 24 lone records, no trailer, 256 candidates without a record | 21 passed (7098749) |
| a stopped merger stalled the link ports on end-of-event words, and frames were dropped with no throttle | `make tb-top-farmstall` | 17 passed, 6 failed: 14 frames a link dropped, 41 events without a trailer | 23 passed (90f4203) |
| the same, holds of 20 µs | `make tb-top-farmpulse` | 19 passed, 4 failed: 3 frames a link, 9 events without a trailer | 23 passed (90f4203) |
| queued end-of-event words judged against the skew allowance by `now` | `make tb-merger-skew`, and the mask check of `tb-top-farmstall` | 30 passed, 9 failed; 12 trailers with links marked missing | 39 passed, 25 passed (f608c58) |
| counter 30 counted once when several links dropped in one cycle | `make tb-top-spycount` | 26 passed, 1 failed: 325 counted of 445 dropped | 27 passed (b900d22) |
| clock-start controls decoded in LUTs | `make links-clock-controls` | 6 pins driven by LUT4 decodes | 14 pins from flip-flops, 2 tied (1e49c1e) |
| a beat with `disp_first` inside a candidate dropped | `make tb-engine-port`, `make tb-engine-port-lean` | 7 passed, 3 failed on each engine: 28 results for 42 candidates | 10 passed each (dbb49c4) |

The top-level cases ran on the first engine. The "before" runs of the
clock controls used the receiver alone; the image's netlist of the
stand-in flow gave the same six pins in each of the four receivers (24).
