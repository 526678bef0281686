Fit arithmetic
==============

The fit engine refits each candidate as a correction to its seed. It predicts
every layer from the seed, forms the residual of each hit against that
prediction, and solves a 5 × 5 weighted least-squares system for the five
corrections. Because the corrections are small and the geometry is fixed,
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

The steps below run once per candidate, except the solve and the fit
residuals, which run once per pass (at most four passes).

Unpack
~~~~~~

The hit count is taken from header bits [33:30] and limited to 12. Hit slot i
(i below the count) is dispatch word 4 + i. A hit whose layer field is 12 or
more is ignored. The seed is x0 = seed 0 [35:18], tx = seed 0 [17:0],
y0 = seed 1 [35:18], ty = seed 1 [17:0] and c = seed 2 [35:18]. Missing seed
words are zero on the dispatch bus and are fitted as zero.

Region and table
~~~~~~~~~~~~~~~~

The table address is ``region_index(tx, ty)`` as defined in the package, and
k is bits [35:18] of the entry read there.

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
something defined with two hits on an x layer. If fewer than six layers
have a hit, the candidate is flagged FLAG_FEW_HITS and not fitted.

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

Fit residuals and the cut
~~~~~~~~~~~~~~~~~~~~~~~~~~

For every kept hit::

    ρ = sat(r − δa − rnd(DZ × δb, 17) − rnd(h2 × δc, 16)
            − s × (δys + rnd(DZ × δtys, 17)), 18)

The worst hit is the one with the largest ``|ρ|``, the lowest layer winning a
tie. Its χ² contribution is ``ρ² × 25 / 2^16`` in the cut's units (LSB 1/16),
because σ² = 40.96 U² = 4,096/100 U². The engine squares only the worst ρ
and compares exactly, with no rounding::

    outlier = ρ_worst² × 25 > chi2_cut × 2^16

If the worst hit is an outlier and fewer than three refits have run, its
terms are subtracted from A and g, its layer is marked dropped, and the
solve runs again. A drop that leaves fewer than six hits ends the fit with
FLAG_FEW_HITS. An outlier after the third refit ends it with FLAG_CHI2 and
nothing more is dropped.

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
the layer is in the layers-used mask, and zero otherwise. The mask is the
same as layers kept.

Registers
---------

==============  ========  ===========  ========  ===============================
register        width     LSB          default   meaning
==============  ========  ===========  ========  ===============================
chi2_cut        u16       1/16         144       9.0, largest χ² of a kept hit
pivot_floor     u16       2^-16        2,048     1/32, smallest pivot accepted
==============  ========  ===========  ========  ===============================

Both defaults were fixed from the geometry before any acceptance sample was
generated. A cut of 9 keeps a hit whose contribution is within 3 σ. On clean
12-hit tracks it drops a good hit from 0.38 % of candidates (accuracy run
below).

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

All products are 18 × 18 and take one slot. The worst case is 12 hits on 12
layers with three refits, the dropped hits being x hits, whose residual
costs one product less.

==================================  ======================  =========
step                                products                worst case
==================================  ======================  =========
seed y                              2                       2
prediction                          3 a layer, +1 stereo    42
stereo hit to x units               1 a stereo hit          6
accumulation                        4 a hit                 48
solve (factor 30, reciprocals 10,   65 a pass               260
forward 10, diagonal 5, back 10)
fit residuals and worst square      2 an x hit, 3 a stereo  112
                                    hit, +1 a pass
χ² sum                              1 a kept hit            9
downdates                           4 a drop                12
output y0 and ty                    2                       2
total                                                       493
==================================  ======================  =========

Eight multipliers therefore need at least 62 cycles of issue per candidate,
against 150 cycles in the design and 180 at most. The dependent chain is the
tighter bound. With three-cycle products and one cycle an adder stage, one
solve is about 170 cycles deep and a candidate with three refits about 770
cycles, so six contexts give one candidate about every 128 cycles. These are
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
precision with the same hit choice, cut, floor and outlier loop, and checks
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
a      0.0484    99.992 %       0.035 σ             99.992 %
b      0.0543    99.992 %       0.031 σ             99.992 %
c      0.1226    99.992 %       0.032 σ             99.992 %
y0     0.4671    99.992 %       0.033 σ             99.989 %
ty     0.8406    99.992 %       0.029 σ             99.992 %
=====  ========  =============  ==================  ===================

Here Δ is the size of the difference between the fixed-point parameter
(seed plus correction, at full precision) and the double fit, and the last
column judges the record fields as sent, with their own LSBs. The program
exits non-zero if either column misses the bar.

Every parameter meets the bar of 99.9 %. The 0.008 % that miss are 8
candidates on which a hit's χ² sits so close to the cut that the two fits
drop different hits. The double fit agrees with the plain fit to 3 × 10^-12 σ.
A longer run, ``accuracy --count 1000000 --seed 2``, gives 99.991 % within
0.1 σ for every parameter and at most 0.036 σ at the 99.9th percentile (run
before the record LSBs were set, so it does not judge the record fields).

The check does fail when the arithmetic is wrong. With the Newton step
removed from the reciprocal unit, the 100,000-candidate run finds 98.55 %
within 0.1 σ for a and 99.69 % for c, and the program exits non-zero.

The record's LSBs follow from the same run. With every field at 1 U, the
record's a and b came out within 0.1 σ on only 62 % and 70 % of candidates,
because their errors are 3.1 U and 3.5 U and rounding alone moved them by up
to 0.16 σ. At 1/256 mm they keep the bar, and y0 and ty, with errors of
30 U and 54 U, lose nothing at 1/16 mm. The margin is thinnest on c and y0
(0.087 σ and 0.089 σ at the 99.9th percentile).

DPI entry
---------

The engine testbench calls the model through the model's DPI library::

    import "DPI-C" function void fit_dpi_candidate(
        input longint unsigned words[16], input longint unsigned table_entry,
        input int unsigned chi2_cut, input int unsigned pivot_floor,
        output longint unsigned record[4], output int unsigned hit_ids[12],
        output int unsigned layers_used);
    import "DPI-C" function longint unsigned fit_dpi_table_entry(input int unsigned region);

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
region. The commit timestamp of the result message comes from the engine,
not from the model.
