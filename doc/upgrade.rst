Field upgrade
=============

The upgraded image adds the upstream vertex segment to every fit as one more
measurement, and it sends a charge-over-momentum value (q/p) with every
fitted track. The segment is the y slope of the track's segment in the
vertex detector. The magnet bends tracks in x only, so y runs straight from
the vertex into the tracker, and the segment measures the fitted ty
directly. The stereo layers give ty to 0.84 mm at dz' = 1, and a segment of
0.25 mm brings that down to 0.24 mm. q/p comes from the curvature term c,
which the fringe field along the stations makes proportional to q/p, scaled
by a coefficient that the field table holds for each region.

This document fixes the model side of the upgrade: formats, arithmetic,
cost and the acceptance figures. The upgraded fit is ``fit_upgrade`` in the
model library (``model/upgrade.cpp``), with its double-precision twin
``fit_upgrade_double``. The RTL of the upgrade is not written yet. Everything
not stated here is as in the Fit arithmetic document, and without a segment
the upgraded fit takes every decision of the shipping fit bit for bit.

Formats
-------

No word changes size, and the pins and clocks stay as they are.

==================  ========  =======  ==================  ===================================
word                bits      type     LSB                 content
==================  ========  =======  ==================  ===================================
seed word 2         [17]      flag                         segment valid
seed word 2         [16:0]    s17      1/64 mm at dz' = 1  ty of the segment, ±1,024 mm
field-table entry   [17:0]    s18      2^-29 c/GeV per U   q/p coefficient Q of the region
track record w2     [15:0]    s16      1/32 mm             ty, ±1,024 mm (1/16 mm when shipped)
track record w3     [17:8]    s10      2^-10 c/GeV         q/p, saturating at ±0.5 c/GeV
==================  ========  =======  ==================  ===================================

Here U is 1/64 mm. A source of the shipping image sends zero in seed word 2
[17:0], which reads as "no segment", so an upgraded image fits shipping
candidates exactly as the shipping image does, apart from the LSB of ty and
the added q/p. The record's ty gets a finer LSB because 1/16 mm is a
quarter of the new error of ty, and with it only 76.8 % of the record
fields stayed within 0.1 σ on seed 1 of the accuracy run. At 1/32 mm the range is
still ±1,024 mm, three times the largest ty of the generator.

The coefficient table is::

    Q = 2^29 / 5120 × (1 − 0.2 tx_c² + 0.1 ty_c²)

rounded half up, with the region's bin centres ``tx_c`` and ``ty_c`` as for
k in the Fit arithmetic document. It runs from 84,539 to 115,013. In the
centre of the acceptance a track with c = 80 mm has q/p = 1 c/GeV, so the
generator's range of c (±40 mm) fills the record's ±0.5 c/GeV. The generator is
``upgrade_field_entry``, which also keeps k in bits [35:18].

Arithmetic
----------

The segment is a row ``(0, 0, 0, 0, 1)`` of the design matrix with the
weight ``W = (0.1 mm / (0.25 mm · tan 5°))² = 20.90`` against an x hit. We
take the segment's ty as the seed's ty, so it is also the expansion point of
the fit, and its residual against the seed is exactly zero. The row then
adds to A44 only, and the right-hand side does not change. The steps below
are the additions to the Fit arithmetic document, in the order in which the
fit meets them.

=======  =======  ======  ==============================================
name     value    LSB     meaning
=======  =======  ======  ==============================================
WSEG     85,620   2^-12   W, rounded half up
RSEG     74,908   2^-14   √(WSEG × 2^-12), rounded half up
=======  =======  ======  ==============================================

Seed and accumulation, when the segment is valid::

    ty   = seed word 2 [16:0]                 replaces seed word 1 [17:0]
    tys  = rnd(TAN × ty, 17)
    A44  = A44 + (WSEG << 4)

A44 then reaches about 1.62 × 10^6, inside its 23 bits. The region index is
still formed from seed words 0 and 1. Every pass while
the segment is in the fit, the diagonal product of the last row gives one
more rounding, and the segment is tested like a hit::

    zf   = sat(rnd(Y4 × X4, e4 − 3), 18)                  LSB 2^-7 U
    ρs   = sat(rnd(sat(−zf, 18) × RSEG, 16), 18)          LSB 2^-5 U
    λs   = LEVS[0][M[3:0]] + LEVS[1][M[7:4]] + LEVS[2][M[11:8]], limited to 248
    ts   = sat(rnd(ρs × W[λs], 14), 18)

ρs is the segment's residual ``−δtys`` scaled to the units of a hit. We take
it from ``zf`` rather than from δ4, because with the segment in the fit the
spread of δtys is only about 13 LSB of δ, and its rounding moved the
segment's test across the cut on two more candidates in 100,000. zf
saturates when the segment lies more than about 180 mm from the hits' ty,
and such a segment is an outlier anyway. The segment joins the search for the worst measurement after layer 11, so it
loses a tie. When it is the worst and an outlier, it is dropped::

    A44  = A44 − (WSEG << 4)

which counts as a refit, and the next passes leave it out. It is never
swapped. The record's χ² stays the sum over the hits, so the ghost stage's
degrees of freedom (hits − 5) still hold.

Record, for a fitted track::

    ty   = sat(rnd(ty·2^18 + δtys × COT, 19), 16)        LSB 1/32 mm
    cf   = sat(8·c + rnd(δc, 2), 18)                     LSB 2^-3 U
    P    = cf × Q                                        LSB 2^-32 c/GeV
    qop  = sat(rnd(P, 22), 10)                           LSB 2^-10 c/GeV

Here ty is the expansion point, which is the segment's ty when it was
valid, even if the fit dropped it. cf saturates at ±256 mm, far beyond any
c that the q/p field can carry. A flagged record is as shipped.

Leverage tables
~~~~~~~~~~~~~~~

The segment takes most of the weight on ty away from the stereo hits of
the outer stations. In a full fit the leverage of layer 1 falls from 0.67 to
0.45 (171 to 115 in 1/256) and that of layer 9 from 0.65 to 0.41, while the
middle station's stereo layers hardly move. The shipping table would
overstate the studentized residuals of those hits by about 30 %. With the
segment in the fit, the stereo layers therefore read a second table LEV',
built exactly like LEV in the Fit arithmetic document from the exact
leverage of a fit that includes the segment row
(``segment_fit_leverage_entry``). The x layers keep their
shipping entries, which are off by up to 0.26 on some incomplete patterns,
and that costs little (see Decisions). The segment's own leverage is
built the same way, as a layer whose own station is station 0
(``segment_leverage_entry``). In a full fit it is 0.919 (235). When
station 0 or 2 lacks a stereo hit it rises to between 243 and the limit of
248, because the segment then carries most of ty, and it can hardly be
tested there.

The new tables hold 288 stereo entries and 48 segment entries. Unlike the
shipping table, one new entry lies 0.0017 LSB from a rounding step, so the
RTL must take the table from the model's functions, as it does for the
shipping table, and never recompute it.

Generator
---------

``UpgradeGenerator`` takes the events of the shipping generator and gives
each candidate a segment from its own random stream, so a seed yields the
same events and hits as in the shipping acceptance run. A candidate's
segment belongs to its track (the first track of a half-and-half ghost).
These rates were fixed before any run of the upgraded fit and are not
changed.

===========================================  ============  ==================
rate                                         value         per
===========================================  ============  ==================
no segment                                   8 %           candidate
wrong segment, ty uniform in ±300 mm          2 %           candidate
segment resolution, ty at dz' = 1            0.25 mm       segment
===========================================  ============  ==================

The accuracy run gives every candidate a true segment.

Cost
----

The segment adds two products a pass (the scaled and the studentized
residual) and q/p adds one. Dropping the segment costs no product, so the
shipping worst case of three x-layer drops stays the worst case.

==================================  =============  ===========
step                                shipping       upgraded
==================================  =============  ===========
every step of the shipping fit      535            535
segment, 2 a pass                                  8
q/p                                                1
total                               535            544
==================================  =============  ===========

The four-outlier case of the unit tests uses 541 products, the worst case
less the three output products that a flagged record skips, and the
1,000,000-candidate accuracy run met 544 exactly.

=====================================================  ==========  ==========
cycle figure, a candidate                              shipping    upgraded
=====================================================  ==========  ==========
issue on eight multipliers                             67          68
dependent chain with six contexts (accuracy program)   133         134
engine program, six contexts                           137         141
=====================================================  ==========  ==========

The first two lines come from the accuracy programs, and the last is our
estimate for the engine as built (Fit engine document, section Schedule).
The segment is a thirteenth row for RESID, which handles two rows an
instruction, so every pass gets one more RESID. A candidate with three
refits then issues 135 instructions instead of 131, and the measured 822
cycles of a context become about 846. q/p can ride in the last CHI, which
uses two of its eight lanes. All three figures stay under the 150-cycle
design point and the 180-cycle limit.

The engine keeps its eight multipliers and two EBRs. The LUT cost is mostly
the second leverage table. A trial synthesis of the engine's leverage module
with the new entries, made with a generator that is not in the repository,
gave 2,784 LUT4 against 1,885 for the module as shipped, so the table
adds about 900 LUT4. The shipping figure comes from this command::

    yosys -p "read_slang rtl/engine/fit_leverage.sv; synth_ecp5 -top fit_leverage; stat"

We put the rest (the ty operand select, the A44 term, the segment row of
RESID, the q/p rounding and two bits of riding state) at about 200 LUT4,
which is an estimate and not a synthesis. About 1,100 LUT4 is 8 % of the engine's 13,646. Note that the
engine as built is already five times the requirements' estimate of 2,600
LUTs an engine, and the upgrade alone is 42 % of that estimate. Where the
leverage tables sit in one 1,024 × 18 memory, as the Fit arithmetic
document proposes, LEV' fits in bits [15:8] of the LEV words and the
segment's entries in free words (873 of 1,024 used), so no memory is added.

The field-table ports keep their 36-bit entries, and the engine now reads
bits [17:0] as well. The links, candidate buffer, ghost stage and output
link carry the same words, so they do not change.

Results
-------

Every run below uses the register defaults (chi2_cut 144, pivot_floor 2,048,
share_frac 8). Seed 1 is the tuning seed, on which the table choice of
Decisions was made. Seeds 2 and 3 were first run after that choice was
fixed. The programs build with the model library (``make model-build``, or
the model Makefile with its own ``BUILD``).

Accuracy
~~~~~~~~

``upgrade_accuracy --count 100000 --seed 1`` fits clean candidates as the
shipping accuracy program does, each with a true segment, and judges both
fits against the double-precision twin. The twin agrees with a plain
least-squares fit of the same hits and segment to 3.4 × 10^-12 σ. Every
candidate is also fitted without its segment by the shipping and the
upgraded fit, which must agree as stated above (0 differ on every seed).

=====  =========  =========  ==========  =========  ===========  =========  =========
par    σ          σ shipped  seed 1      Δ 99.9 %   record s1    seed 2     seed 3
=====  =========  =========  ==========  =========  ===========  =========  =========
a      0.0483 mm  0.0484 mm  99.913 %    0.0404 σ   99.913 %     99.924 %   99.919 %
b      0.0543 mm  0.0544 mm  99.913 %    0.0364 σ   99.913 %     99.924 %   99.919 %
c      0.1219 mm  0.1226 mm  99.913 %    0.0365 σ   99.912 %     99.924 %   99.919 %
y0     0.4671 mm  0.4671 mm  99.913 %    0.0375 σ   99.913 %     99.924 %   99.919 %
ty     0.2396 mm  0.8406 mm  99.913 %    0.0194 σ   99.913 %     99.924 %   99.919 %
q/p    0.00152               99.913 %    0.0416 σ   81.328 %     99.924 %   99.919 %
=====  =========  =========  ==========  =========  ===========  =========  =========

The seed columns give the fraction within 0.1 σ at full precision, and
"record s1" the record fields as sent on seed 1. Seed 2 is
``--count 100000 --seed 2`` and seed 3 is ``--count 1000000 --seed 3``,
whose lowest record field is c at 99.919 %. σ of q/p is in c/GeV. The
record's q/p is judged against the double value limited to the field's
range, and 73 % of these candidates saturate, because the accuracy sample's
c reaches ±150 mm. Where the field does not saturate, only 30.7 % of
candidates are within 0.1 σ (30.8 % on seed 3). The program prints::

   q/p                                  81.3280%         0.3446         0.3523 MISS
   q/p field where not saturated: 30.7150% of 26824 within 0.1 sigma
   worst-case multiplier slots per candidate: 544 (shipping 535, segment 8, q/p 1); most seen here 440

and exits non-zero on every seed, because of the record's q/p alone. The
margin of the other figures is as thin as in the shipping fit, and for the
same reason. The two fits end differently on 87 candidates of seed 1. On 83
the kept layers differ, as often as the shipping fit and its twin differ on
the same hits without the segment (83), and on 4 only the segment's fate
differs.

The check does fail when the arithmetic is wrong. In a variant with the
fixed-point segment weight 6 % too high (not kept), seed 1 gave 99.821 %
within 0.1 σ and the program exited non-zero.

Acceptance
~~~~~~~~~~

``upgrade_acceptance --seed 1`` generates the mixed sample of the Event
model document with segments, fits every candidate with the shipping and the
upgraded fit, runs the ghost stage on both, and judges the upgraded image.
The shipping column equals the shipping acceptance run of the same seed.

==============================  ==========  ==========  ==========  ==========  ========
figure                          shipped s1  upgrade s1  shipped s2  upgrade s2  bar
==============================  ==========  ==========  ==========  ==========  ========
injected noise hits removed     95.707 %    96.792 %    95.673 %    96.876 %    ≥ 95 %
good hits lost                  0.836 %     0.730 %     0.823 %     0.751 %     ≤ 2 %
ghosts removed                  99.794 %    99.794 %    99.731 %    99.694 %    ≥ 90 %
true tracks lost                0.257 %     0.213 %     0.243 %     0.237 %     ≤ 1 %
flagged candidates              9,154       8,834       9,105       8,883
of which pivot                  1,004       404         984         405
of which few hits               666         895         657         892
extra stereo hits removed       93.474 %    94.757 %    93.448 %    94.696 %
==============================  ==========  ==========  ==========  ==========  ========

Seed 1 has 200,068 candidates and seed 2 200,072. The upgraded image meets
every bar on both seeds, and the noise bar, the thinnest in the shipping
image, gains a point. The segment gives y the redundancy that many patterns
lacked, so fewer noise and extra stereo hits stay in the fit, and the
patterns with stereo hits in one station are fitted instead of flagged. More
candidates end with too few hits. Of the 895 on seed 1, 130 carry a wrong
segment, which chose stereo hits against a wrong prediction, and 71 were
pivot flags of the shipping fit. The program also prints::

   true segments dropped by the fit: 0.334% of 160516 fitted primaries
   wrong segments kept by the fit: 1.433% of 3488 fitted primaries
   q/p field against the truth on fitted primaries: mean 1.13e-05, rms 1.97e-03 c/GeV over 177889, 396 saturated

On seed 2 these are 0.315 %, 1.318 % and 2.03 × 10^-3 c/GeV.

Decisions
~~~~~~~~~

The leverage of the hits with the segment in the fit was chosen on seed 1.
The first two rows came from variants of ``upgrade_leverage_index`` that
are not kept.

=================================================  ======  =========  =======  =======  ================
hit leverage with the segment                      noise   good hits  ghosts   tracks   leverage LUT4
=================================================  ======  =========  =======  =======  ================
shipping table for every hit                       97.127  2.138      99.425   0.887    1,885
segment table for every hit                        96.789  0.702      99.794   0.206    3,406
segment table on stereo layers (this arithmetic)   96.792  0.730      99.794   0.213    2,784
=================================================  ======  =========  =======  =======  ================

The shipping table misses the good-hits bar, because it overstates the
studentized residuals of the outer stereo hits, and the outlier loop drops
good ones. Giving the x layers their own segment entries as well gains
0.03 % of good hits for 600 more LUT4, so we left them out. The LUT4 column is the
trial synthesis above.

Known issues
------------

* The record's q/p misses the accuracy bar (81.3 % within 0.1 σ on seed 1,
  30.7 % where it does not saturate). A 10-bit field cannot carry it. Its
  LSB is 0.64 σ of q/p, and a field fine enough for the bar would cover only
  ±8 mm of c. The record's c (18 bits, within 0.1 σ on 99.912 %) carries the
  same information, so a farm that holds the coefficient table can form q/p
  at full accuracy. Meeting the bar in the record needs a wider field, which
  the record has no room for.
* The record's ty changes its LSB to 1/32 mm in the upgraded image, which
  the interface must state.
* The record does not say whether the segment was used or dropped.
* One new leverage entry lies 0.0017 LSB from a rounding step, so the
  table must always come from the model's functions.
* The LUT cost is an estimate from a trial synthesis and an allowance, not
  from an upgraded engine, and the cycle figure of 141 is not measured.
* The generator's segment has no momentum-dependent error and no vertical
  focusing, and its wrong segments are spread evenly over the whole ty
  range, so the rate of wrong segments kept (1.4 %) says little about
  wrong segments close to the true one.

Unit tests
----------

``model/tests/test_upgrade.cpp`` runs with the model's other tests (``make
model-test``). It checks the constants and the table entries, the exact
agreement with the shipping fit without a segment, the fit of a true
segment against its twin and a plain least-squares fit, a pattern with
stereo hits in one station that the shipping fit flags, a segment 12 mm
off that is dropped, the worst-case product count, q/p and its saturation,
the new leverage entries against the exact leverage, and the generator's
rates. Its last test feeds the accuracy bar a fit moved by 0.1 σ and the
record comparison a flipped q/p bit, and both checks must fail.
