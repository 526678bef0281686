Event model
===========

The C++ model in ``model/`` makes the events that every test runs on, and it
holds the reference for everything the image does with an event after the
fit: the link frames, the ghost stage and the event merger. The fit itself
is described in the fit arithmetic section. The testbenches reach the model
through DPI-C, and the acceptance program measures the noise and ghost bars
of the requirements on a generated sample.

Event generator
---------------

An event is a set of true tracks drawn from the track model of the fit
arithmetic section (same geometry, same field table). Each track gets
``a``, ``b``, ``c``, ``y0`` and ``ty`` uniformly within the ranges below,
and its cubic term uses the table value of its own region, so the model has
no field error of its own. Every layer's hit is the track's coordinate
(x, or u and v on the stereo layers) smeared by a Gaussian of 0.1 mm and
rounded to the 1/64 mm LSB. The hit identifier is the 0.25 mm fibre channel
of the measured coordinate, ``(pos + 131072) >> 4``, so two hits closer than
a channel can share an identifier, as in the detector.

The track finder is modelled by the candidates it sends. A true track gives
one *primary* candidate with its own hits, some of them missing
(inefficiency), some replaced by a noise hit, and with an extra hit in some
stereo windows (stereo ambiguity). A noise hit or an extra hit is placed
uniformly around the true hit and never in the true hit's channel. A
candidate carries at most twelve hit words, so when extra stereo hits push
it over, the finder gives up x-layer hits, in the order of layers 11, 8, 7,
4, 3 and 0. Seeds are the true parameters smeared by the seed sigmas below,
which are the same as in the fit accuracy run.

Ghosts come in two kinds. A *short clone* repeats the primary's hits on six
to nine of its layers, chosen at random, noise and extra hits included. A
*half-and-half* ghost takes the hits of one true track on layers 0 to 5 and
those of another track of the event on layers 6 to 11, and its seed is the
mean of the two tracks' parameters. Each link's finder covers a quarter of
the ``a`` range (link 0 the lowest), and a ghost goes on the link of its
first track. The candidates of one link and event are shuffled, numbered
from zero in sending order, and followed by the link's end-of-event word.
Events are numbered from zero, in the same order on all four links, and
every link sends an end-of-event word for every event, with a count of zero
where it has no candidate.

We fixed the rates in ``model/gen.hpp`` before tuning any cut, in commit
7c4fc59, and they stay as they are. The seed sigmas had been set to the fit
accuracy run's values before that commit, so that both programs smear seeds
alike.

.. list-table::
   :header-rows: 1

   * - Rate or range
     - Value
     - Per
   * - hit smearing
     - 0.1 mm
     - hit
   * - inefficiency
     - 2 %
     - layer of a track
   * - noise hit in place of the true hit
     - 3 %
     - layer of a primary candidate
   * - noise window (half width)
     - 10 mm
     - around the true hit
   * - extra hit in a stereo window
     - 10 %
     - stereo layer of a primary candidate
   * - extra hit window (half width)
     - 3 mm
     - around the true hit
   * - short clone
     - 8 %
     - true track
   * - half-and-half ghost
     - 4 %
     - true track, in events of two or more tracks
   * - short clone length
     - 6 to 9
     - layers
   * - seed sigma of x0 and tx
     - 0.25 mm
     - candidate
   * - seed sigma of c
     - 0.5 mm
     - candidate
   * - seed sigma of y0 and ty
     - 3 mm
     - candidate
   * - range of a and y0
     - ±1500 mm
     - uniform
   * - range of b and ty
     - ±300 mm
     - uniform
   * - range of c
     - ±40 mm
     - uniform

The slopes ``b``, ``ty`` and the curvature ``c`` are given, like the seed
words, as displacements at dz' = 1. The generator has four modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rates
     - Tracks an event
     - Empty events
   * - clean (0)
     - none, twelve good hits
     - 1 to 40
     - none
   * - mixed (1)
     - as in the table above
     - 1 to 200
     - 5 %
   * - short frames (2)
     - as in the table above
     - 1 to 8
     - 10 %
   * - large (3)
     - as in the table above
     - 200 to 4,000
     - none

Track counts are drawn log-uniformly. In the large mode a link's list is cut
at 1,023 candidates, the largest count that the 10-bit candidate index and
end-of-event count can carry, so the largest events fill the format.

Ghost stage
-----------

The ghost stage works on the track records of one event. Two tracks *share*
when

.. math::

   16 \cdot n_\text{common} \ge \text{share\_frac} \cdot \min(h_a, h_b)

where ``n_common`` counts the layers on which both tracks used a hit and the
two 14-bit hit identifiers are equal, and ``h`` is the hit count in bits
[27:24] of the record's first word (the number of layers used). The left
side is at most 8 bits and the right side at most 9 bits wide. The register
``share_frac`` is 5 bits with a default of 8, so by default two tracks share
when they have half of the shorter track's hits in common. Note that
``share_frac`` = 0 makes every pair share, so an event keeps only its best
track, and a value above 16 can never be met, which turns the stage off.

Tracks are ranked by these keys in order:

#. more hits;
#. lower χ² per degree of freedom;
#. lower candidate number ``{link, index}``.

The χ² is the 8-bit code in bits [7:0] of the record's last word (LSB 1/2,
saturated at 255) and the degrees of freedom are ``h − 5`` (1 to 7, 3 bits).
Track *a* ranks above *b* on the second key when
``chi2_a × ndf_b < chi2_b × ndf_a``, with unsigned 11-bit products and no
division. Because the hit count is compared first, the two ``ndf`` are
always equal when the second key is reached, so the RTL may compare the two
χ² codes directly and get the same order. Two saturated codes tie, and the
candidate number then decides. The ranking is a total order, because
candidate numbers are unique in an event.

At close the tracks are walked from the best down, and a track is kept
unless it shares with a track already kept. Nothing is removed when a track
arrives, so the result depends only on the set of tracks. Flagged and
timeout records take no part and are passed on. For example, take a
12-hit track A that ranks first, its 6-hit clone C, and a track B that
shares six hits with A and six with a fourth track D. Every arrival order
gives the same output. A is kept, C and B are removed because they share
with A, and D is kept because it shares only with B, which was not kept.

Event merger
------------

Times below are fit_clk cycles. The event deadline is 30,600 cycles
(340 µs) and the skew allowance 9,000 cycles (100 µs).

An event opens at its first end-of-event word or its first result, but a
result opens one only after an end-of-event word has opened an event since
the reset (for the model, since it was built). Its expected links are the
links locked at that moment. A locked link has passed the event when the
last end-of-event word taken from it since its last lock loss, applied or
dropped, is for an event 1 to 32,767 numbers later, and it is then marked
missing at the opening. A link that relocks therefore rejoins at the first
event that opens after the relock and that it has not passed. The event
waits for every expected link that has not been excluded or marked missing
to announce the event, and for every candidate announced by those links to
return. When that is true, the event closes at once. Any close with an
announced candidate still out sets EVF_MISSING, and that candidate's result
goes alone when it comes. The merger also keeps, per event, the oldest
commit timestamp among its results (ages are taken modulo 2^20) and the time
of its first end-of-event word.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - every awaited link has announced and every announced candidate has returned
     - normal close
   * - first end-of-event word plus 9,000 cycles
     - expected links that are locked and have not announced are marked missing (EVF_SKEW), and the event does not close for this
   * - an end-of-event word from a link that is missing for its event
     - the word is dropped and counted, and the link stays missing
   * - the earlier of the first end-of-event word and the oldest commit, plus 30,600 cycles
     - close (EVF_DEADLINE), with EVF_MISSING when an announced candidate has not returned
   * - an awaited link loses lock
     - the link is excluded from every open event, which no longer waits for its end-of-event word or its candidates (EVF_UNLOCKED where that changes what the event waits for), and it stays excluded after it relocks
   * - a link is not locked at opening
     - it is not awaited (EVF_UNLOCKED)
   * - a locked link has passed the event at opening
     - it is marked missing (EVF_SKEW), so its word for the event is dropped
   * - an event opens in the window entry (its number modulo 512) of an open event
     - that event is closed first (EVF_EVICTED, and EVF_MISSING as above), however few events are open
   * - a result arrives while 1,024 records are held, or a track arrives for an event that holds 256 tracks
     - the result is sent alone (FLAG_ALONE) and its event gets EVF_STOREFULL
   * - a result for a closed event, or any result before an end-of-event word has opened an event
     - the result is sent alone (FLAG_ALONE)
   * - an end-of-event word for a closed event
     - the word is dropped and counted

The store counts every record held for an open event, flagged records as
well as tracks, and the limit of 256 tracks an event counts tracks only. It
is the number of track positions that the merger's share bits cover, and it
holds every event of the mixed mode. Which tracks of a larger event go alone
depends on the order in which they arrive, so a testbench must give the
model the merger's order for such events.

The newest event is the highest number opened since the reset, and an event
that opens behind it leaves it where it is. The floor is the first event
opened since the reset. A record carries only the low 12 bits of its event
number. It joins the open event with those bits. If none is open, the upper
four bits come from the newest event, giving the number between 2,048 behind
and 2,047 ahead of it. Before the first end-of-event word there is nothing
to take them from, and the result goes alone. Its event then opens at its
end-of-event words under its full number and, since they announce the
candidate that went alone, closes at its deadline with EVF_MISSING. An event
that is not open opens at an end-of-event word 1 to 32,767 numbers ahead of
the newest, or at a result 1 to 2,047 ahead, and becomes the newest. It also
opens at either when it is 1 to 511 behind the newest, not below the floor
(0 to 32,767 numbers ahead of it), and its window entry (its number modulo
512) has not held it since the reset, and the newest stays. The floor no
longer applies once the newest is 512 or more ahead of it. Otherwise the
event is taken as closed. A word from a link that the skew allowance has
marked missing is dropped because the link's candidates come at least as
late, and the event would wait for them again. The allowance is checked when
the word comes, so a word after it has run out is dropped even if no check
has yet marked the link. Events that close in the same cycle go out in the
order in which they opened.

At close the event's records go out as one group: the kept tracks, best
first, then the flagged records by candidate number, then the two-word
trailer. The merger never sets FLAG_LATE. The output link sets it where a
record leaves 395 µs or more after its commit, and the model does not
predict it. The order inside the group is not part of the rules, and a
scoreboard compares the records of an event as a set. A lone record goes out
by itself, with ``out_end`` on its last word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - w0
     - [35:34]
     - REC_TRAILER
   * - w0
     - [33:30]
     - links that had not announced the event at close
   * - w0
     - [27:16]
     - records in the group, without the trailer and without lone records
   * - w0
     - [15:0]
     - event number
   * - w1
     - [35:24]
     - candidates announced, summed over the links that announced
   * - w1
     - [23:12]
     - tracks removed by the ghost stage
   * - w1
     - [11:0]
     - event flags (EVF_*)

For a normal close the trailer's link mask and flags are zero, and
``expected_event`` in ``model/merger.hpp`` gives the group from the event's
results in any order. The testbench functions use it.

Link sources
------------

The model's link source follows the specification's Link frames section. It
starts a frame when it has data, the throttle is low and at least four idles
have gone out, or when 240 symbol times have passed since its last /A/.
Candidates and end-of-event words go into a frame whole, up to 200 words (32
in the short-frames mode). The throttle is sampled when a frame starts, so a
frame in progress always finishes. A source sends four idles before its first
frame. The frame parser accepts a frame only whole: /S/ right after /A/, a
word count of at most 200, no code, disparity or control error inside, the
right CRC and /T/ at the end.

Testbench functions
-------------------

The testbenches call the model through ``tb/dpi/trkfit_dpi_pkg.sv``, which
declares the functions of ``model/dpi/tb_dpi.h``. The shared object is
``build/model/libtrkfit_dpi.so`` (``make model``). Times are in ns of the
testbench.

.. list-table::
   :header-rows: 1

   * - Function
     - Use
   * - ``tb_set_cuts``
     - register values for the expected records, called before the start (defaults chi2_cut 144, pivot_floor 2048, share_frac 8)
   * - ``tb_gen_pace``
     - one event released every N symbol times on every link (0 sends as fast as the links allow), called before the start, and a second ``tb_gen_start`` starts over with the new pace
   * - ``tb_gen_start``
     - makes the events of a seed and mode, queues them on the four links and returns the candidate count
   * - ``tb_link_next``
     - the next symbol time of a link, given its throttle level, as four 10-bit codes (lane n at bits 10n+9..10n)
   * - ``tb_link_corrupt``
     - flips a payload bit of the link's next data frame, whose candidates are then expected lost
   * - ``tb_out_word``
     - takes each 36-bit word decoded from the output link, in order
   * - ``tb_event_result``
     - matched, missing and unexpected records of one event, returning 0 before its trailer, 1 for a trailer as in a normal close, 2 for another trailer and -1 for no such event
   * - ``tb_totals``
     - the sums over every event whose trailer was seen, returning missing + unexpected + differing trailers
   * - ``tb_latency_max_ns``
     - the longest time from a candidate's last word at the input pins to its record
   * - ``tb_table_entry``
     - the field-table entry of a region, as in the flash

The expected records leave out candidates lost in a corrupted frame and
candidates that came back as timeouts. A record with FLAG_ALONE that equals
its candidate's fit result is counted as alone, and FLAG_ALONE and FLAG_LATE
are ignored when records are matched.

Acceptance
----------

``make acceptance`` runs ``build/model/acceptance`` on a mixed sample (seed
1, events until at least 200,000 candidates). Every candidate goes through
the bit-exact fit with its region's table entry and the register defaults,
and every event through the ghost stage as at a normal close. The program
prints one line per bar and exits non-zero when a bar is missed. The terms
are counted as follows.

* A *noise hit* is a hit that the generator put into a primary candidate in
  place of the true hit. It is *removed* when the candidate's record does
  not use it (the layer is not used, or it is used with another hit
  identifier). A flagged candidate uses no hit.
* A *good hit* is a true hit of the primary's own track. It is *lost* when
  the candidate's record does not use it.
* A *ghost* is a short clone or a half-and-half candidate. It is *removed*
  when no kept track record comes from it, whether the fit flagged it or
  the ghost stage removed it.
* A true track is *lost* when no kept track record of its event has at least
  two thirds of its used hits from that track.

Extra stereo hits are counted apart from noise hits, because the
requirements list stereo ambiguity apart from noise. They are printed with
the other figures.

The results below are from ``make acceptance`` with the fit's register
defaults (chi2_cut 144, pivot_floor 2048) and share_frac 8. We tuned the
outlier loop on seed 1 only. Seed 2 was not run until the arithmetic was
fixed, so its column is a check on a sample that the tuning never saw
(``build/model/acceptance --seed 2``).

==============================  ==============  ==============  ========  ======
Figure                          Seed 1          Seed 2          Bar       Status
==============================  ==============  ==============  ========  ======
injected noise hits removed     95.71 %         95.67 %         ≥ 95 %    met
good hits lost                  0.84 %          0.82 %          ≤ 2 %     met
ghosts removed                  99.79 %         99.73 %         ≥ 90 %    met
true tracks lost                0.26 %          0.24 %          ≤ 1 %     met
==============================  ==============  ==============  ========  ======

The seed 1 run (5,170 events, 200,068 candidates) also prints::

   flagged candidates: 9154 (chi2 7484, few hits 666, pivot 1004)
   extra stereo hits removed: 93.474% of 107742, with the noise hits: 94.288%
   noise hits used by distance from the true hit: 75.0% of 2303 within 0.5 mm, 13.9% of 3143 at 0.5 to 1 mm, 0.9% of 56312 beyond
   noise hits used beyond 1 mm on stereo layers: 432
   good hits lost in flagged candidates: 3922 of 16312
   layers swapped in primaries: 5081, to the true hit: 4873
   leverage table against exact, mean |error| on the last fit's layers: 0.0013 with 11 or 12, 0.0033 with 10, 0.0094 with fewer
   true tracks lost with the primary flagged: 436, removed as a ghost: 0, kept: 23

The noise bar has the least margin, and most of what is left cannot be
removed by any cut. Noise is spread evenly over ±10 mm, so 5 % of it is the
noise within about ±0.6 mm of the true hit (the true hit's own 0.25 mm
channel is empty). A 3 σ studentized cut catches half of the noise hits at
about 0.4 mm from the true hit on x layers and 0.5 mm on stereo layers, and
75 % of the noise within 0.5 mm stays in the track. Those 1,730 hits are two
thirds of the 2,651 used. Most of the 487 used beyond 1 mm sit on stereo
layers of fits whose pattern leaves y with little or no redundancy (one
stereo hit in a station, or only two stations with stereo hits). Their
leverage is high there, and the fit follows them.

Outlier loop
~~~~~~~~~~~~

The fit used to compare raw residuals, and the figures on seed 1 were
90.40 % noise removed, 2.64 % good hits lost, 98.94 % ghosts removed and
1.76 % true tracks lost. A raw residual shrinks with its hit's leverage, and
stereo hits have the largest leverage, so a wrong stereo hit moved ys and
tys toward itself and the worst residual fell on a good x hit. That hit was
dropped, the wrong one stayed, and after three refits the candidate was
flagged with all its hits. Flagged primaries held 30,955 of the 51,418 good
hits lost and 3,109 of the 3,140 lost tracks, and no chi2_cut from 100 to
576 met all four bars.

We tried the changes below on seed 1, one at a time, each with chi2_cut 144.
Only the last row is in the repository. The others came from variants of
``fit_fixed`` that are not kept, so they cannot be run again from a
checkout.

===============================================  ======  =========  =======  =======
outlier test                                     noise   good hits  ghosts   tracks
===============================================  ======  =========  =======  =======
raw residuals (before)                           90.40   2.64       98.94    1.76
exact leverage, no swap                          95.68   1.06       99.70    0.22
exact leverage, swap                             95.74   0.82       99.78    0.24
one leverage a layer, no swap                    94.27   1.32       99.57    0.44
one leverage a layer, swap                       94.38   1.13       99.66    0.48
one leverage a layer and missing layers, swap    95.26   0.97       99.73    0.36
station patterns, swap, choice after every fit   95.68   0.92       99.75    0.44
station patterns, swap only to a passing hit     95.66   0.83       99.79    0.25
station patterns, swap (this arithmetic)         95.71   0.84       99.79    0.26
===============================================  ======  =========  =======  =======

The columns are the four figures in percent (noise removed, good hits lost,
ghosts removed, true tracks lost). "One leverage a layer" takes it from the
12-layer fit, and "and missing layers" adds one correction term for each
missing layer.

Leverage from one constant a layer misses the noise bar, because more than
half of the primary candidates lack a layer (the finder gives up an x layer
for every extra stereo hit over twelve words) and leverage moves a lot with
the pattern. One correction term a missing layer is exact for one missing
layer only. The station-pattern table of the fit arithmetic section is exact
when one station is incomplete, comes within 0.01 of the exact leverage on
average elsewhere, and gives nearly the figures of the exact leverage. The
swap takes another hit of the worst layer when it lies nearer the
prediction without that layer. With exact leverage it cuts the good hits
lost by about a fifth, and 96 % of its swaps go to the true hit. Choosing again on every layer after
each fit used up refits and flagged more candidates, and allowing a swap
only to a hit that passes the cut gained nothing, so neither was kept.

The cut was scanned with the final arithmetic on seed 1
(``build/model/acceptance --chi2-cut N``):

=========  ==============  ===============  ==============  =================
chi2_cut   noise removed   good hits lost   ghosts removed  true tracks lost
=========  ==============  ===============  ==============  =================
81         96.68 %         2.49 %           99.73 %         0.35 %
100        96.35 %         1.61 %           99.77 %         0.31 %
121        96.05 %         1.11 %           99.78 %         0.28 %
144        95.71 %         0.84 %           99.79 %         0.26 %
169        95.34 %         0.70 %           99.82 %         0.24 %
196        95.02 %         0.64 %           99.82 %         0.23 %
256        94.30 %         0.60 %           99.83 %         0.21 %
=========  ==============  ===============  ==============  =================

Every cut from 100 to 196 meets all four bars, and 144 (a 3 σ studentized
residual) sits in the middle of that range, so the default stays. The
pivot floor was not changed. Runs of the raw-residual fit with share_frac
of 4, 6, 10 and 12 changed the ghosts removed by at most 0.6 % and the true
tracks lost by at most one track, so share_frac stays at 8. These were not
repeated with this arithmetic. The half-and-half ghosts are all flagged by
the fit, so the ghost stage's share of the ghost bar comes from the short
clones alone.

These figures hold for the fit model they were run with, and ``make
acceptance`` must be run again whenever the fit arithmetic changes. The
merger model is checked by its own unit tests and the model-only loop of
``model/tests/test_dpi.cpp`` (links, frames, fit, merger and scoreboard in
C++). It has also been run beside the merger RTL in a harness that is not
part of the repository (Candidate buffer, dispatcher and event merger
document, section Rates), where every event of the runs listed there
matched. Deadline closes were not compared record for record, because the
RTL sees a deadline up to a sweep of its scanner later than the model.
Those runs predate the rules for events behind the newest, for the floor
and for links that have passed an event, and the harness has not been run
with them.
The SystemVerilog package was compiled with Verilator and called from a
small testbench. Icarus 13 rejects its import declarations because it has no
DPI-C, so only the Verilator testbenches can use it.
