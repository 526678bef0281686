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

## Second round: short events, a link that relocks ahead, lanes out of step

Each test was again written from the documents, apart from its fix, and
run on f72be52 before the fix (review rows DR-58 and
DR-60 to DR-70 give the rules).

| fault | test | before (f72be52) | after (commit of the fix) |
|---|---|---|---|
| events under 17 words a link filled the end-of-event queue behind a stopped merger, the port stalled and late records left unflagged | `make tb-top-shortevents` | 27 passed, 4 failed: ports held up to 31,312 cycles, 499 of 1,388 candidates committed more than 5 µs late, 9 records past 400 µs without FLAG_LATE | 31 passed, ports held at most 1 cycle (245216b) |
| the merger dropped the other links' words for events behind one opened by a link that relocked ahead | `make tb-merger-relock` | 66 passed, 12 failed: 40 events without a trailer, 120 words dropped, 68 records alone | 78 passed (07433ad) |
| the same at the top level, link 3 sending 20 µs ahead | `make tb-top-relockahead` | 23 passed, 5 failed: 19 of 300 events without a trailer | 28 passed (07433ad) |
| the same during a farm hold, with an unlocked link never throttled | `make tb-top-relockhold` | 22 passed, 4 failed: 27 of 360 events without a trailer, 243 records alone | 25 passed, 1 failed on 07433ad (throttle pin); 26 passed (245216b) |
| a stray /A/ put the lanes in step symbols apart, and lanes slipped a bit on the training's way back | `make tb-link-stray` | 19 passed, 20 failed: no good frame within 50 µs of any disturbance | 39 passed (580f4a2) |
| the same after a forwarded clock stop under full frames | `make tb-top-clockstop`, `-clockstop23`, `-clockstopall` | 17 passed, 3 failed each: 79 (149) lock losses after the relock, no good frame | 20 passed each (580f4a2) |
| eth_tx_clk below its 167 MHz check out of context | `make ctrl-ooc CTRL_SEED=1` to `4` | 165.67, 171.20, 150.42 and 171.17 MHz | 179.99, 175.01, 186.67 and 175.59 MHz (3b0b76e) |

The top-level cases ran on the first engine. A first drawing of the
end-of-event queue with 512 entries of 36 bits was built and passed its
benches, but a review found that it missed the words of a frame already
committed in the receiver FIFO (DR-61), so it was redrawn at 1,024 entries
of 18 bits before it landed. The first drawing of the merger rule excluded
a link that had passed an event with EVF_UNLOCKED; the review turned that
into a missing link with EVF_SKEW (DR-68), and the merger's seed-1 run at
that point missed 120 MHz at 111.07 MHz on the close engine's job count,
which 07433ad computes for both outcomes of the pop.

The receiver's second cause was found in a local bench that is not in the
repository: link 3's lanes came back from the top of the sweep at tap 51,
76 taps (1.9 ns) below, slipped a bit on the way, and decoded data as code
errors and lone K28.3 for 380 ns until the idles of the next frame. Over
240 runs of that bench (five phases, four skew sets, two stop lengths,
throttle on and off, three seeds) 46 failed before and none after.

## Third round: a reset of one cycle in an engine

Both engines take `rst` as a synchronous reset with no least length, and
their documents say it drops the candidates in flight without a result.
The reset case of the engine testbench (`make tb-engine-reset`,
`-reset-lean`) was written from those documents apart from the fix and
run on 8892cfc, whose RTL is that of c8ae9a1.

The lean engine started its shared solve unit from `acc_done` through a
register without the reset term. `acc_done` is still high in the first
cycle of a reset, so a one-cycle reset in the cycle in which an
accumulation ends started a solve of the dropped candidate's sums in the
first cycle after it. Its pivot pulse (from about 8 cycles on) or its δ values
and done pulse (113 cycles or more) then landed in a context that held a
new candidate, which came out flagged FLAG_PIVOT or with the old
parameters. Two- and three-cycle
resets cannot show this, which is why the debugging harness, which reset
for three cycles, never did. The first engine had two faults of the same
kind: a table answer arriving just after a reset for a read accepted
before it started a fit of the dropped candidate, and `free`, `tbl_rd_en`
and `res_valid` were registers still high in the first reset cycle.
d4442c1 gives the solve start, the normaliser's write and the record
header reads the reset term, tracks the first engine's accepted reads in
two reset-cleared valid bits, and gates its three port flags with `rst`.

| engine | before (8892cfc) | after (d4442c1) |
|---|---|---|
| lean | 17 passed, 3 failed: the directed candidate B back as w0 0x847e01109, w1 0xedf000000 (FLAG_PIVOT) instead of the model's 0x406e01109, 0xfc6b80272; point 61/1 of 750 in the sweep | 20 passed, 0 failed |
| first | 16 passed, 4 failed: a port flag high in the first cycle of 1,258 resets; a dropped candidate's message after 8 of 120 random resets, 7 of them with a table read in flight | 20 passed, 0 failed |

A separate reading of both engines' RTL listed every register that can
carry a pulse across a short reset. Apart from the three faults above it
found only writes into a dropped context's stores that every later fit
overwrites before it reads them, and two lean outputs that are not
transfers: `res_last` follows the beat counter outside a message (and is
unknown after power-up until the first one), and `contexts_busy` shows the
count from before a reset for two cycles. Those two are listed and not
changed. In the image the engines, their table ports and the dispatcher
take copies of one fit_clk reset synchronizer, and the control block's
reset pulse lasts 1,024 ctrl_clk cycles, so none of the three faults could
occur there as the image is wired today.

The bench's table stand-in answered three cycles after accepting a read,
one more than the port contract and the table port. It now answers in two,
and the first engine's valid bits rely on that. `tb-engine`,
`tb-engine-port` and their lean runs gave the same results with both
stand-ins, but for the first engine's worst single gap between accepts
(781 cycles, 785 before).

Out of context on d4442c1 (`make engine-lean-ooc`, `make engine-ooc`,
seeds 1 and 2):

| engine | before | after (d4442c1) |
|---|---|---|
| lean, estimate / TRELLIS_COMB / FF | 7,797 / 8,757 / 4,768 | 7,830 / 8,790 / 4,768 |
| lean, MHz against 120 | 128.98, 133.96 | 125.45, 131.04 |
| first, TRELLIS_COMB / FF | 20,128 / 4,190 | 20,248 / 4,192 |
| first, MHz against 120 | 51.31, 51.75 | 52.52, 50.56 |

Each reset term is a single gate, but ABC maps the flat engine a little
differently after any change: each term alone moved the lean engine's LUT4
count by 25 to 82, and gating `res_last` and `contexts_busy`, which was
tried and left out, by 215. The lean image packs to 137,162 logic cells
(`make pack-check ENGINE_DIR=rtl/engine_lean`, 136,555 on 245216b),
77,572 flip-flops and 205 of 208 DP16KD. The stand-in image contains
neither engine, and its place and route on the tree of d4442c1 gave the
figures of 90b421c on every seed (runs/top_standin_pnr.md).
