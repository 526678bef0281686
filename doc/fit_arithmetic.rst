Fit arithmetic
==============

The fit engine refits each candidate as a correction to its seed. It predicts
every layer from the seed, forms the residual of each hit against that
prediction, and solves a 5 × 5 weighted least-squares system for the five
corrections. The worst hit by studentized residual is then dropped, or
swapped for another hit on its layer, and the system is solved again, at
most three times. Because the corrections are small and the geometry is fixed,
every quantity has a known range, and the whole fit runs in integers on
signed 18 × 18 products. This document fixes that arithmetic bit for bit. The
bit-exact model (``fit_fixed`` in the model library) is a direct transcription
of it, and the engine must give the same record words for every input.

Geometry and track model
------------------------

The tracker has three stations of four layers in the order x, u, v, x. Layer
number ``l = 4 × station + position``. The stereo layers measure
``u = x cos α + y sin α`` with α = +5° on u layers and −5° on v layers. Every
layer has a resolution of σ = 0.1 mm.

The fit uses the scaled distance ``dz' = (z − 8,500 mm) / 1,024 mm``. With the
station centres at 7,800, 8,500 and 9,200 mm and the layers at −105, −35, +35
and +105 mm from the centre, every ``dz'`` is an exact multiple of 1/1,024, so
``dz' = n / 1024`` with the integer n below. The engine holds the three
constants of each layer in a small ROM.

=====  ====  ========  =====  =========  ======  =======
layer  type  z (mm)    n      DZ         DZ2     DZ3
=====  ====  ========  =====  =========  ======  =======
0      x     7,695     −805   −103,040   40,502  −63,679
1      u     7,765     −735   −94,080    33,764  −48,470
2      v     7,835     −665   −85,120    27,639  −35,898
3      x     7,905     −595   −76,160    22,127  −25,713
4      x     8,395     −105   −13,440    689     −141
5      u     8,465     −35    −4,480     77      −5
6      v     8,535     +35    4,480      77      5
7      x     8,605     +105   13,440     689     141
8      x     9,095     +595   76,160     22,127  25,713
9      u     9,165     +665   85,120     27,639  35,898
10     v     9,235     +735   94,080     33,764  48,470
11     x     9,305     +805   103,040    40,502  63,679
=====  ====  ========  =====  =========  ======  =======

``DZ = 128 n`` is dz' with LSB 2^-17 and is exact. ``DZ2 = rnd(n², 4)`` is dz'²
with LSB 2^-16, and ``DZ3 = rnd(n³, 13)`` is dz'³ with LSB 2^-17.

The track model is

* ``x(dz') = a + b dz' + c dz'² (1 + k dz')``
* ``y(dz') = y0 + ty dz'``

where a, b and c are the seed's x0, tx and c, and k comes from the field
table. All five parameters are in units of U = 1/64 mm, b, c and ty being
displacements at dz' = 1.

We fit stereo hits in x units. Dividing a stereo measurement by cos α gives
``u / cos α = x ± y tan α``, so a stereo row of the design matrix differs from
an x row only by ``±1`` and ``±dz'`` in the y columns. The y parameters are
carried as ``ys = y tan α``, which puts the y block of the normal matrix at
the same scale as the x block. Every hit gets unit weight in x units. This
gives a stereo hit a resolution of 0.1 mm · cos α in u, a weight 0.77 %
above that of an x hit, and we keep it because it saves a product per
stereo hit.

Each row of the design matrix is ``h = (1, dz', h2, s, s dz')``, with
``h2 = dz'² (1 + k dz')`` and ``s`` = 0 on x layers, +1 on u layers and −1 on v
layers. The corrections are ``δ = (δa, δb, δc, δys, δtys)``.

Notation and rounding
---------------------

Every product is of two signed 18-bit operands and takes one MULT18X18D slot.
No product in the fit is wider, and the model stops with an error if an
operand ever exceeds 18 bits.

Two operations are used after products and sums:

* ``rnd(v, n)`` rounds half up to n fewer fraction bits, which is
  ``(v + 2^(n−1)) >>> n`` with an arithmetic shift for n ≥ 1, and ``v × 2^−n``
  (an exact left shift) for n ≤ 0.
* ``sat(v, w)`` clamps v to the signed w-bit range.

No other rounding or truncation happens anywhere, except the truncating
normalisation shift of the reciprocal unit, which is stated there. A sum that
is only added never overflows its stated width. The widths below are worst
cases over every input, and the model checks them on every fit.

Formats
-------

=========  =================================  ======  =========  ==========
name       quantity                           width   LSB        operand
=========  =================================  ======  =========  ==========
x0 tx c    seed, from seed words 0 and 2      s18     U          yes
y0 ty      seed, from seed word 1             s18     U          yes
m          hit coordinate                     s18     U          yes
k          field-table entry bits [35:18]     s18     2^-16      yes
h2         dz'² (1 + k dz') of a layer        s18     2^-16      yes
ys0        seed y0 tan α                      s20     2^-5 U     no
tys        seed ty tan α                      s18     2^-3 U     yes
p          seed prediction in x units         s25     2^-5 U     no
r          hit residual against the seed      s18     2^-5 U     yes
A          normal matrix, 15 entries          s23     2^-16      no
g          right-hand side, 5 entries         s23     2^-5 U     no
d          pivot                              s29     2^-16      no
u          L × d, as a multiplier operand     s18     2^-12      yes
L          unit lower factor                  s18     2^-13      yes
X          reciprocal mantissa                s18     2^-17      yes
e          pivot exponent                     u5      1          no
Y          forward result, as an operand      s18     2^-3 U     yes
z          diagonal result                    s18     2^-5 U     yes
δ          correction                         s18     2^-5 U     yes
ρ          fit residual                       s18     2^-5 U     yes
λ          leverage sum of a layer            u10     2^-8       no
w          leverage weight                    u17     2^-14      yes
t          studentized residual               s18     2^-5 U     yes
D          deleted residual of the worst hit  s21     2^-5 U     no
S          sum of ρ²                          u38     2^-10 U²   no
=========  =================================  ======  =========  ==========

The residuals and corrections carry five fraction bits below U. Fewer bits
cost accuracy directly, because the rounding of the prediction and of each
residual acts like extra hit noise. With three bits, an earlier state of
this arithmetic moved a by 0.08 σ at the 99.9th percentile
(``accuracy --count 20000 --seed 1``), against 0.035 σ with five (see
Accuracy). The price is the range of r and ρ, ±64 mm, which is far wider
than any search window.

The constants of the stereo rows are:

===========  =======  ======  ===================
name         value    LSB     exact value
===========  =======  ======  ===================
SEC1         128,172  2^-25   1/cos 5° − 1
TAN          91,739   2^-20   tan 5°
COT          93,635   2^-13   1/tan 5°
===========  =======  ======  ===================

Each is rounded half up from the exact value.

Steps
-----

The steps below run once per candidate, except the solve, the leverage sums
and the fit residuals, which run once per pass (at most four passes).

Unpack
~~~~~~

The hit count is taken from header bits [33:30] and limited to 12. Hit slot i
(i below the count) is dispatch word 4 + i. A hit whose layer field is 12 or
more is ignored. The seed is x0 = seed 0 [35:18], tx = seed 0 [17:0],
y0 = seed 1 [35:18], ty = seed 1 [17:0] and c = seed 2 [35:18]. Missing seed
words are zero on the dispatch bus and are fitted as zero.

Region and table
~~~~~~~~~~~~~~~~

The table address is the 11-bit ``{bx, by}``, with tx and ty in bins of
2,048 U::

    bx = min(max((tx >>> 11) + 32, 0), 63)
    by = min(|ty| >> 11, 31)

Slopes outside the bins fall into the edge bins. For example, tx = −5,000
and ty = −70,000 give bx = 29 and by = 31. ``region_index`` in the package
computes the address, and k is bits [35:18] of the entry read there.

Seed prediction
~~~~~~~~~~~~~~~

Per candidate::

    ys0 = rnd(TAN × y0, 15)
    tys = rnd(TAN × ty, 17)

For every layer l that has at least one hit::

    h2  = DZ2 + rnd(k × DZ3, 17)
    p   = (x0 << 5) + rnd(tx × DZ, 12) + rnd(c × h2, 11)
    p   = p + s × (ys0 + rnd(tys × DZ, 15))          stereo layers only

Residuals and hit choice
~~~~~~~~~~~~~~~~~~~~~~~~

For every hit::

    mx = (m << 5)                                      x layers
    mx = (m << 5) + rnd(m × SEC1, 20)                  stereo layers
    r  = sat(mx − p, 18)

On a layer with more than one hit, the hit with the smallest ``|r|`` is kept
and the earlier slot wins a tie. This applies to x layers as well as stereo
layers, because the comparison costs no product and the engine must do
something defined with two hits on an x layer. The residual r of every hit
word is kept, because the swap below needs those of the hits not chosen. If
fewer than six layers have a hit, the candidate is flagged FLAG_FEW_HITS and
not fitted.

Accumulation
~~~~~~~~~~~~

For each kept hit the engine forms four products::

    dzh2 = rnd(DZ × h2, 17)
    h2h2 = rnd(h2 × h2, 16)
    dzr  = rnd(DZ × r, 17)
    h2r  = rnd(h2 × r, 16)

and adds these terms, with ``one = 2^16`` and ``dz16 = rnd(DZ, 1)``:

======  ===========  ======  ===========  ======  ===========
entry   term         entry   term         entry   term
======  ===========  ======  ===========  ======  ===========
A00     one          A11     DZ2          A22     h2h2
A10     dz16         A21     dzh2         A32     s h2
A20     h2           A31     s dz16       A42     s dzh2
A30     s one        A41     s DZ2        A33     s² one
A40     s dz16       g0      r            A43     s² dz16
g1      dzr          g2      h2r          A44     s² DZ2
g3      s r          g4      s dzr
======  ===========  ======  ===========  ======  ===========

A downdate subtracts exactly the same terms, recomputed from the same
operands, so the accumulators after a downdate equal those of a fit that
never had the hit.

Solve
~~~~~

The solve is an LDLᵀ factorisation followed by forward substitution, the
diagonal and back substitution. For column j = 0 to 4::

    d_j  = A_jj − Σ_{k<j} rnd(L_jk × u_jk, 9)
    flag FLAG_PIVOT if d_j ≤ 0 or d_j < pivot_floor
    (X_j, e_j) = reciprocal(d_j)
    for i = j+1 to 4:
        u_ij = sat(rnd(A_ij − Σ_{k<j} rnd(L_ik × u_jk, 9), 4), 18)
        L_ij = sat(rnd(u_ij × X_j, e_j), 18)

Then::

    Y_i = sat(rnd(g_i − Σ_{k<i} rnd(L_ik × Y_k, 11), 2), 18)     i = 0 to 4
    z_i = sat(rnd(Y_i × X_i, e_i − 1), 18)                      i = 0 to 4
    δ_i = sat(z_i − Σ_{k>i} rnd(L_ki × δ_k, 13), 18)            i = 4 down to 0

The sums are formed in full and rounded once where shown. Each row's
products can be added in any order, since integer addition is exact.

Reciprocal unit
~~~~~~~~~~~~~~~

The unit takes a pivot d > 0 as an integer and returns a mantissa X and an
exponent e with ``1/d ≈ X × 2^(−17−e)``. It has a 128-entry table and one
Newton step::

    e  = position of the leading one of d (bit 0 is position 0)
    m  = d >> (e − 16) if e ≥ 16, else d << (16 − e)    truncates, 2^16 ≤ m < 2^17
    x0 = T[m[15:9]]
    ε  = sat(rnd(2^33 − m × x0, 8), 18)
    X  = sat(x0 + rnd(x0 × ε, 25), 18)

with ``T[i] = (2^26 / (257 + 2i) + 1) >> 1``, integer division, which is
2^17 over the middle of the table's interval rounded half up. T[0] is 130,562
and T[127] is 65,664. Over every m from 2^16 to 2^17 − 1, ε never
saturates and the relative error of X against 2^33/m is at most 2^-15.7
(checked by the unit tests).

For example, a pivot d_2 of 44,179 (0.674 in matrix units, typical of the
cubic column of a 12-hit track) has its leading one at e = 15, so
m = 88,358, table index 44 and T[44] = 97,259. The Newton step gives
X = 97,217, and 97,217 × 2^-32 is 1/44,179 to 0.4 of an LSB of X.

Leverage table
~~~~~~~~~~~~~~

A fit residual is smaller than its hit's own error by the factor (1 − η),
where η is the hit's leverage, ``η_l = h_lᵀ A^-1 h_l`` with the row h_l of
the design matrix and the exact normal matrix A of the kept layers. In a
12-layer fit η is 0.17 to 0.41 on x layers and 0.39 to 0.67 on stereo
layers, because the six stereo hits alone carry ys and tys. A wrong stereo
hit therefore hides behind good x hits when raw residuals are compared, and
the fit used to drop a good x hit in its place. We compare studentized
residuals ``ρ / sqrt(1 − η)`` instead, which have the same spread on every
layer.

The exact η needs A^-1 in every pass, which costs about 50 products and
then five more a hit, so the engine takes η from a constant table instead.
The table depends only on which layers are in the fit. Each station
contributes one entry, addressed by the layer and by the station's four bits
of the kept-layer mask M (its *pattern*)::

    λ_l = LEV[l][0][M[3:0]] + LEV[l][1][M[7:4]] + LEV[l][2][M[11:8]]
    w_l = W[min(λ_l, 248)]

LEV has 576 entries of 8 bits (LSB 2^-8) at address
``(3 l + station) × 16 + pattern``. Let η_l(M) be the exact leverage for the
mask M, computed in double precision from the rows of the track model with
the exact dz' and ``k = −0.28``, and let F(station, p) be the full mask with
that station's four bits replaced by p. Then

* on the layer's own station, ``LEV[l][station][p] = rnd(256 η_l(F(station, p)))``,
  and zero when layer l is not in p;
* on another station, ``LEV[l][station][p] = rnd(256 (η_l(F(station, p)) − η_l(full)))``,
  which is zero for p = 15.

Each value is rounded half up and limited to 0 to 255. No value before
rounding lies within 0.003 LSB of a rounding step, so any double-precision
computation gives the same table (unit test). The sum is exact
when at most one station is incomplete, and it adds the stations' effects
when two or three are. The generator is ``leverage_entry`` in the model
library. For example, in a full fit λ is 105 on layer 0, 171 on layer 1 and
105 on layer 5. When layer 11 is missing, station 2 has pattern 0x7, and
layer 9 gets 201 (η = 0.79) while layer 8 gets 65 (η = 0.25). A u hit
1.5 mm off on layer 9 then leaves a raw residual of only about 0.3 mm, and
the raw comparison dropped layer 8 instead (unit test). Its t is about
0.7 mm, well past the cut.

The weight table W has 249 entries of 17 bits (LSB 2^-14)::

    W[i] = rnd(2^14 / sqrt(1 − i / 256))        W[0] = 16,384, W[128] = 23,170, W[248] = 92,682

The limit of 248 (η = 31/32) keeps w inside an 18-bit operand. Together the
two tables hold 825 words of at most 17 bits, which fit one EBR in its
1,024 × 18 mode, and a pass reads three LEV entries and one W entry for each
kept layer. The table's
k is near the centre of the field table's range. Over that range the exact
leverage of a fit with ten or more layers moves by at most 0.012, and a
variant of the model with the table made at k = 0 moved every acceptance
figure by less than 0.03 %.

Fit residuals and the cut
~~~~~~~~~~~~~~~~~~~~~~~~~~

For every kept hit::

    ρ = sat(r − δa − rnd(DZ × δb, 17) − rnd(h2 × δc, 16)
            − s × (δys + rnd(DZ × δtys, 17)), 18)
    t = sat(rnd(ρ × w, 14), 18)

The worst hit is the one with the largest ``|t|``, the lowest layer winning
a tie. Its χ² contribution is ``t² × 25 / 2^16`` in the cut's units (LSB
1/16), because σ² = 40.96 U² = 4,096/100 U². The engine squares only the
worst t and compares exactly, with no rounding::

    outlier = t_worst² × 25 > chi2_cut × 2^16

If the worst hit is an outlier and fewer than three refits have run, the
engine first tries a swap (below). Without a swap, the hit's terms are
subtracted from A and g, its layer is marked dropped, and the solve runs
again. A drop that leaves fewer than six hits ends the fit with
FLAG_FEW_HITS. An outlier after the third refit ends it with FLAG_CHI2 and
nothing more is dropped or swapped.

Swap
~~~~

A layer with a second hit in its window is usually a stereo layer where the
seed, which is known to about 0.4 mm there, picked the wrong one of two. The
fit without the layer predicts it to about 0.12 mm, and that prediction comes
almost for free as the *deleted residual* ``ρ / (1 − η)``. The engine tries
a swap when the worst hit is an outlier, its layer l has not been swapped
yet, and the candidate has another hit word on l (any slot j other than the
one in use, with layer field l). It forms::

    D   = rnd(t_worst × w_l, 14)
    e_j = r_j − r_l + D                 for every other slot j on layer l

Here r_l is the residual of the hit in use. D and e_j are 21-bit values and
are neither rounded nor saturated further. The slot with the smallest
``|e_j|`` is taken, the lower slot winning a tie. If ``|e_j| < |D|``, the
hit is swapped: the terms of the old hit are subtracted from A and g, the
terms of the new hit (with ``r = r_j``) are added, the layer is marked
swapped, and the solve runs again. Otherwise the layer is dropped as above,
and D goes unused.

A swap counts as a refit, so a candidate still has at most three refits of
either kind. A layer is swapped at most once, and a swapped layer can be
dropped in a later pass. After a swap the accumulators equal those of a fit
that had chosen the new hit from the start.

For example, take a candidate whose seed x0 is 0.9 mm off, with a true u hit
on layer 5 and a second hit 1.2 mm from it. Against the seed the second hit
is 0.3 mm away and the true one 0.9 mm, so the second is chosen. The first
fit gives it the largest ``|t|``, D is about 1.2 mm and e of the true hit is
close to zero, so the engine swaps, and the refit equals the fit of the
candidate without the second hit. This case and the lone u hit above are
unit tests, and five of their checks fail on the raw-residual arithmetic.

χ² and the record
~~~~~~~~~~~~~~~~~

When the last pass has no outlier, or after the third refit, the engine
squares every kept ρ::

    S    = Σ ρ²
    chi2 = rnd(S × 25, 19)                LSB 1/2

The corrections become record fields. Each field's LSB is set by the
accuracy bar (rounding must stay well inside 0.1 σ), so a and b are sent in
1/256 mm, c in U and y0 and ty in 1/16 mm::

    a  = sat(4·x0 + rnd(δa, 3), 20)                  LSB 1/256 mm
    b  = sat(4·tx + rnd(δb, 3), 20)                  LSB 1/256 mm
    c  = sat(c + rnd(δc, 5), 18)                     LSB U
    y0 = sat(rnd(y0·2^18 + δys × COT, 20), 16)       LSB 1/16 mm
    ty = sat(rnd(ty·2^18 + δtys × COT, 20), 16)      LSB 1/16 mm

The record packs them as w1 = {a, y0}, w2 = {b, ty} and w3 = {c, q/p, chi2}
(package trkfit_pkg).

Result record
-------------

The record and the result message follow the package. What the fit puts in
them depends on how it ended.

================  =========  ========================  ========================================
outcome           record     hits field [27:24]        chi2
================  =========  ========================  ========================================
fitted            track      hits in the last fit      w3 [7:0], saturated at 255
FLAG_CHI2         flagged    hit count of the header   w1 [11:0] of the last fit, saturated at 4,095
FLAG_FEW_HITS     flagged    hit count of the header   zero
FLAG_PIVOT        flagged    hit count of the header   zero
================  =========  ========================  ========================================

A flagged record carries in w1 the layers of the last fit, or of the hits
kept when the flag was raised (layers kept, [35:24]), and the layers dropped
by the outlier loop ([23:12]). Flags other than the one shown are zero, and
a fitted track has no flag. The candidate number is ``{link, index}`` from the
header and the event field is the header's event number [11:0]. In the
result message, the hit identifier of each layer is that of the kept hit if
the layer is in the layers-used mask, and zero otherwise. On a swapped layer
the kept hit is the one swapped in. The mask is the same as layers kept.
Swaps are not reported in the record.

Registers
---------

==============  ========  ===========  ========  ===============================
register        width     LSB          default   meaning
==============  ========  ===========  ========  ===============================
chi2_cut        u16       1/16         144       9.0, largest studentized χ² of a kept hit
pivot_floor     u16       2^-16        2,048     1/32, smallest pivot accepted
==============  ========  ===========  ========  ===============================

Both defaults were fixed from the geometry before any acceptance sample was
generated, and the change to studentized residuals kept them. A cut of 9
keeps a hit whose studentized residual is within 3 σ, whatever its layer.
On clean 12-hit tracks it drops a good hit from 3.0 % of candidates (3,041
in the accuracy run below), about the 12 × 0.27 % that a 3 σ cut on twelve
residuals of unit spread gives. The raw residuals of the earlier arithmetic
dropped one from 0.38 %, because their spread was below σ. The acceptance
section of the event model gives the scan of chi2_cut.

A pivot d_j is the information on parameter j once the earlier parameters
are eliminated, in units of one hit. The floor of 1/32 therefore flags a fit
in which that parameter would be known no better than 5.7 σ of a hit. With
the geometry above it flags every pattern whose stereo hits lie in one
station (d_4 is about 0.001, so ty is undetermined) and the two-station
pattern of stations 1 and 2 (d_2 is 0.011). The other two-station patterns
pass (0.038 and 0.091). In exact arithmetic over every pattern of six or more
layers, with k from −2 to 2 in steps of 0.5, the largest ``|L|`` of a pattern
that passes the floor is 4.2, a quarter of the range of L (unit test).

Multiplier slots
----------------

All products are 18 × 18 and take one slot. The model finds the worst case
by trying every split of twelve hit words into x layers, stereo layers and
second hits, with every order of three drops and swaps
(``worst_case_products``). It is 12 hits on 12 layers with three refits that
drop x hits, whose residual costs one product less. A swap costs 9 products
against 4 for a drop, but its second hit word takes the place of a layer,
which costs at least 20.

==================================  ======================  =========
step                                products                worst case
==================================  ======================  =========
seed y                              2                       2
prediction                          3 a layer, +1 stereo    42
stereo hit to x units               1 a stereo hit word     6
accumulation                        4 a hit                 48
solve (factor 30, reciprocals 10,   65 a pass               260
forward 10, diagonal 5, back 10)
fit residuals and worst square      2 an x hit, 3 a stereo  112
                                    hit, +1 a pass
studentized residuals               1 a kept hit a pass     42
χ² sum                              1 a kept hit            9
downdates                           4 a drop                12
swaps                               9 a swap                0
output y0 and ty                    2                       2
total                                                       535
==================================  ======================  =========

Eight multipliers therefore need at least 67 cycles of issue per candidate,
against 150 cycles in the design and 180 at most. The dependent chain is the
tighter bound. With three-cycle products and one cycle an adder stage, one
solve is about 170 cycles deep, a pass of residuals 16 and a swap 10, and a
candidate with three refits about 800 cycles, so six contexts give one
candidate about every 133 cycles. λ and w depend only on the mask, so they
are formed while the solve runs and add nothing to the chain. These are
estimates from the accuracy program, not from a schedule.

Field table
-----------

The table content used by the model and the tests is a smooth function of
the region's bin centres. With ``tx_c = (bx − 31.5) / 32`` and
``ty_c = (by + 0.5) / 32`` for the region ``{bx, by}``::

    k = −0.30 + 0.10 tx_c² − 0.05 ty_c²

rounded half up to LSB 2^-16, which gives k from −0.348 to −0.203. The q/p
coefficient is zero. The generator is ``field_entry`` in the model library,
and the engine testbench reads the same entries through the DPI.

Accuracy
--------

The accuracy program fits clean candidates in this arithmetic and in double
precision with the same hit choice, leverage table, cut, floor and outlier
loop, and checks
the double fit against a plain least-squares fit on the same hits. Each
candidate has 12 hits smeared by 0.1 mm and rounded to U, and a seed smeared
around the truth by 0.25 mm (a), 0.25 mm (b), 0.5 mm (c), 3 mm (y0) and 3 mm
(ty), about five times the fit's own error. True tracks are uniform in
a ±1,000 mm, b ±400 mm, c ±150 mm, y0 ±800 mm and ty ±300 mm, and use the
table's k for the seed's region.

Run ``accuracy --count 100000 --seed 1``:

=====  ========  =============  ==================  ===================
par    σ (mm)    within 0.1 σ   Δ at 99.9 %         record within 0.1 σ
=====  ========  =============  ==================  ===================
a      0.0484    99.923 %       0.039 σ             99.923 %
b      0.0544    99.923 %       0.035 σ             99.923 %
c      0.1226    99.923 %       0.035 σ             99.923 %
y0     0.4671    99.923 %       0.037 σ             99.920 %
ty     0.8406    99.923 %       0.032 σ             99.923 %
=====  ========  =============  ==================  ===================

Here Δ is the size of the difference between the fixed-point parameter
(seed plus correction, at full precision) and the double fit, and the last
column judges the record fields as sent, with their own LSBs. The program
exits non-zero if either column misses the bar.

Every parameter meets the bar of 99.9 %, but the margin is thin. Almost
all of the 0.077 % that miss are the 77 candidates on which the two fits end
differently, because the worst t sits so close to the cut that rounding
decides which side it falls on. They count as outside the bar. The
studentized cut drops a hit eight times as often as the raw one did, so
about ten times as many candidates sit near it (8 with raw residuals). The
double fit agrees with the plain fit to 3 × 10^-12 σ. A longer run,
``accuracy --count 1000000 --seed 2``, gives 99.922 % within 0.1 σ for every
parameter (777 candidates end differently) and at most 0.037 σ at the
99.9th percentile, and 99.920 % for the record's y0, the lowest of the
record fields.

The check does fail when the arithmetic is wrong. With the Newton step
removed from the reciprocal unit, a 100,000-candidate run of the raw-residual
arithmetic found 98.55 % within 0.1 σ for a and 99.69 % for c, and the
program exited non-zero.

The record's LSBs follow from the same run. With every field at 1 U, the
record's a and b came out within 0.1 σ on only 62 % and 70 % of candidates,
because their errors are 3.1 U and 3.5 U and rounding alone moved them by up
to 0.16 σ. At 1/256 mm they keep the bar, and y0 and ty, with errors of
30 U and 54 U, lose nothing at 1/16 mm. The margin is thinnest on c and y0
(0.091 σ and 0.093 σ at the 99.9th percentile).

DPI entry
---------

The engine testbench calls the model through the model's DPI library::

    import "DPI-C" function void fit_dpi_candidate(
        input longint unsigned words[16], input longint unsigned table_entry,
        input int unsigned chi2_cut, input int unsigned pivot_floor,
        output longint unsigned record[4], output int unsigned hit_ids[12],
        output int unsigned layers_used);
    import "DPI-C" function longint unsigned fit_dpi_table_entry(input int unsigned region);
    import "DPI-C" function int unsigned fit_dpi_leverage_entry(input int unsigned address);
    import "DPI-C" function int unsigned fit_dpi_leverage_weight(input int unsigned index);

===============  =========================================================
argument         meaning
===============  =========================================================
words            header, seed 0 to 2 and hit slots 0 to 11, as dispatched
table_entry      the 36-bit entry at ``region_index(tx, ty)``
chi2_cut         register value, low 16 bits used
pivot_floor      register value, low 16 bits used
record           record words w0 to w3, w2 and w3 zero for a flagged record
hit_ids          identifier of the kept hit of each layer, zero if unused
layers_used      one bit a layer, as in beat 4 of the result message
===============  =========================================================

``fit_dpi_table_entry`` returns the table content above for an 11-bit
region. ``fit_dpi_leverage_entry`` returns LEV at an address of 0 to 575
(zero above), and ``fit_dpi_leverage_weight`` returns W of an index, which
is limited to 248. The commit timestamp of the result message comes from the engine,
not from the model.
