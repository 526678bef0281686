Lean fit engine
===============

The lean fit engine is a second implementation of ``fit_engine``, with the
ports of the agreed stub, written to spend few logic cells for its rate. It
holds up to six candidates in flight, one in each context. The per-hit and
per-layer products run in a layer unit that takes one item a cycle through a
fixed pipeline. The LDLᵀ solves of all contexts run interleaved in one
solve unit with three multipliers. The leverage weights of a pass are formed
by a small unit while that pass is being solved. The arithmetic is the one of the Fit arithmetic document, and
every field of the result message matches the bit-exact model.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 30 28

   * - Unit
     - Module
     - MULT
     - Storage
     - Work
   * - intake, context steps, result builder
     - ``fit_engine``
     - 0
     - hit words and beats 0 and 1 in two EBRs (even and odd slots), the
       fit fields, hit counts, regions and timestamps of the contexts and a
       queue of leverage requests in distributed RAM, steps and outcomes in
       registers
     - takes the dispatch beats, reads the field table, moves each context
       from step to step, issues the layer unit's items, sends the result
       message
   * - layer unit
     - ``lean_layer``
     - 5
     - y0, ty and c, k, corrections, r of every slot, and weight, h2 and
       kept slot of every layer, all per context in distributed RAM, and
       the sums of the normal equations with a copy of them for the drain
     - seed terms, prediction and hit choice, accumulation, fit residuals
       and the worst hit, swap search, hit identifiers, record fields
   * - solve unit
     - ``shared_solve``
     - 3
     - for each context: base (15 entries), column 0 (twice), factor,
       forward and back-substitution operands, normalised pivots and
       reciprocals, all in distributed RAM
     - the LDLᵀ solves of all contexts, with the pivot normaliser, reciprocal
       seed table and reciprocals
   * - leverage unit
     - ``lean_leverage``
     - 0
     - none
     - the weight w of every layer for one kept-layer mask
   * - table ROM
     - ``lean_table_rom``
     - 0
     - one EBR, 1,024 × 17 bits
     - LEV at 0 to 575 and W at 576 to 824, both ports read by the leverage
       unit

The layer unit drains the sums straight into the solve unit's base and
column-0 ports, addressed {ctx, pair} and {ctx, index}, and takes every
correction from the solve unit's δ port. Every product of the engine is a
``lean_mult``, a MULT18X18D instance with its operand and
product registers set, because an inferred multiplier leaves those 72
flip-flops in the fabric.

The ROM, the layer constants (DZ, DZ2, DZ3, rnd(DZ, 1) and their stereo
multiples), the 128 reciprocal seeds and the solve program are generated from
the model's geometry by ``rtl/engine_lean/lean_gen.cpp`` into
``lean_tables.sv``. Run ``make engine-lean-tables`` to write it again.
``make engine-lean-lint`` fails if the committed file differs from what the
generator writes. The generator also schedules the solve program and checks
the schedule (section Solve unit).

Context steps
-------------

A context moves through the steps below. The intake, the table port and the
solve unit work on their own, and the layer unit serves one phase at a time.

==========  ==================================================================
Step        Left when
==========  ==================================================================
idle        beat 0 of a candidate arrives, and the lowest idle context is taken
load        beat 7 is written. The table request goes out once beat 1 has
            given the region, so the entry has usually arrived by then.
table       the table entry has arrived (two cycles after an accepted request)
predict     the layer unit has chosen a hit on every layer. Fewer than six
            layers go straight to the record as FLAG_FEW_HITS.
accumulate  the last kept layer has been summed, and the solve starts with
            the drain of the sums into the context's slot
solve       the solve unit has written δ, or has found a pivot below its
            floor (FLAG_PIVOT)
residuals   the layer unit has found the worst hit, tested it against the cut
            and searched for a swap. The context then ends, or swaps, or
            drops the hit and goes back to accumulate.
record      the layer unit has formed the record fields. The result builder
            takes the whole message and the context is idle again.
==========  ==================================================================

The residuals of a pass also wait for the leverage weights of its mask. The
leverage unit reads stations 0 and 1 of a layer on the two ROM ports in one
cycle, and station 2 with the weight of the layer before in the next, so a
mask takes 27 cycles and is ready long before its solve ends.

The issuer picks a waiting context in rotation from the one after the last
served, holds the choice, and starts its phase in the cycle of the current
phase's last item, so phases follow each other without a gap. A context
changes state only when its phase starts, and only the issuer takes the
exclusive resources (the result builder, the residual collector), so a held
choice stays valid.

The step and the outcome of each context stay in registers, because the
step of every context is looked at in every cycle and the outcome has three
writers. The fit fields are held in distributed RAM:

=============  ==================================================  ==============================
Copy           Fields of a context                                 Read by
=============  ==================================================  ==============================
issue          kept layers, kept count, χ²                         issuer and result builder
first          layers chosen by the prediction, multi-hit flag     issuer and result builder
outlier        kept layers, kept count, pass, swapped layers       outlier decision
hits           hit count of the candidate                          issuer and result builder
=============  ==================================================  ==============================

The first three are written through one event port, which takes a
prediction result or an outlier result in a cycle. Each kind comes at least
five cycles after the one before, so a prediction result that meets an
outlier result waits a cycle in its register. The dropped layers of
a flagged record are the chosen layers that are no longer kept. A new mask
goes into the leverage queue with its context, and the leverage unit takes
the requests in order of arrival. A context has one request at most,
because its residuals wait for the weights, so the queue of eight entries
never overflows.

The result builder forms the record words when the record phase starts,
from the issue and first copies. It takes the fitted fields from the layer
unit, which holds them until its next OUT item, and the header fields of
beat 0 from the OUT item's read of the hit words (section Layer unit).

Layer unit
----------

The layer unit takes one item a cycle from the issuer and passes it through
fourteen stages. An item names its context, its type and a hit slot or a
layer. Its products are formed in five multipliers, three in stage 4 and
two in stage 10. An item uses each multiplier once at most, so items never
compete for one. Every product is rounded with a fixed shift of its item
type, and half an LSB is added as a carry.

==========  ===========================================  ==============================
Item        Products                                     Result
==========  ===========================================  ==============================
SEED        TAN × y0, TAN × ty                           ys0 and tys of the phase, x0
                                                         and tx held for its PRED items
PRED        tx × DZ, k × DZ3, tys × DZ, then c × h2      r of the slot, h2 of its
            and m × SEC1                                 layer, the kept slot of the
                                                         layer
ACC         DZ × r, DZ × h2, h2 × r, then h2 × h2        terms of A and g
RES         DZ × δb, DZ × δtys, h2 × δc, then ρ × w      t and 25 ρ² of the layer
            and 5ρ × 5ρ
POST        5t × 5t, t × w of the worst hit              outlier test, D, the swap
                                                         candidate of the slot
ID          none                                         identifier of the kept hit
OUT         δys × COT, δtys × COT                        record fields
==========  ===========================================  ==============================

The multipliers are assigned as below. ID items use none.

==========  =====  ========  ========  ========  =========  ========  ==========
Multiplier  Stage  SEED      PRED      ACC       RES        POST      OUT
==========  =====  ========  ========  ========  =========  ========  ==========
mult1       4      TAN × y0  tx × DZ   DZ × r    DZ × δb              δys × COT
mult2       4      TAN × ty  k × DZ3   DZ × h2   DZ × δtys  t × w     δtys × COT
mult3       4                tys × DZ  h2 × r    h2 × δc    5t × 5t
mult4       10               c × h2    h2 × h2   ρ × w
mult5       10               m × SEC1            5ρ × 5ρ
==========  =====  ========  ========  ========  =========  ========  ==========

The second rank takes the products that need a first one (c × h2 needs h2,
and ρ × w and 5ρ × 5ρ need ρ) and two that can wait. A PRED item has no slot
word yet, so its hit position m travels down the pipeline in the place of r.
Stage 8 takes 32 m off the prediction, so the measurement that stage 12
compares with it is only the stereo term rnd(m × SEC1, 20) of stage 11. An
x layer multiplies m by zero instead of SEC1, which leaves it without a
stereo term. Of the ACC products, h2 × h2 moves to the second rank because
its sum A22 is read late enough in the drain to be taken straight from its
accumulator (see below).

The two squares are taken of five times their value. A t of magnitude
2^14 or more is an outlier at every cut, and below that 5t fits an operand,
so mult3 forms 25 t² and stage 5 compares it with the cut without scaling.
In the same way a ρ of magnitude 2^14 or more saturates χ², and mult5 forms
25 ρ².
The collector sums these in 31 bits with a flag for a term or a carry
beyond them, and χ² = rnd(25 S, 19) is a plain rounding of the sum. An
operand of 2^14 or more is replaced by zero and only its flag is kept.

The phases are issued as follows.

* Prediction: a SEED item, three empty cycles and one PRED item per hit slot.
* Accumulation: one empty cycle or more and one ACC item per kept layer, at
  least ten cycles in all.
* Residuals: one RES item per kept layer. The POST items (one per hit slot,
  or a single one when no layer has a second hit) follow the last RES item
  by eleven cycles, when the collector has the worst hit. Other phases run in
  between, and the POST items take precedence over them.
* Record: twelve ID items and one OUT item.

No residual phase may start while another one is being issued. After the
last RES item, the next one waits for the POST items, except that a single
POST item only has to be at most four cycles away when the next phase is
chosen. Its results are taken eleven cycles after it is issued, and a new
phase first writes the collector fourteen cycles after its first item, which
comes three cycles before the POST item at the earliest.

The per-context stores are read just ahead of the products that need them,
not at the issue. y0, ty, c, k, h2 and the corrections are read in stage 1
and the weight in stage 7, so only the values that later stages use are
carried down the pipeline. The record fields b and c need no product, so
they are formed from the stage-2 values and tx, δb and δc go no further.
The layer constants that only the sums use are looked up again in stage 4.
A store is written only while its context has no item in flight that reads
it, so the later read returns the value of the issue.

The intake writes beats 0 and 1 of a candidate into pairs 6 and 7 of its
context in the hit-word EBRs, which no hit slot uses, so the write needs no
select. The SEED and OUT items have slot 12 and read pair 6. The SEED item
takes x0 and tx from its odd word, and the stage-2 registers hold them for
the PRED items of the phase, since only empty cycles and POST items come in
between. The OUT item takes them for the record, and ``fit_engine`` takes
the header fields of beat 0 from the even word of the same read. A POST
item reads the layer of its slot from its hit word, so the slot store keeps
only r.

We accumulate the normal equations afresh from the kept layers at every pass
instead of subtracting a dropped or swapped hit. Integer sums do not depend
on their order, so the result equals the downdate of the Fit arithmetic
document, and the unit needs no path that reads the sums back. The stereo
type of a layer acts as a clock enable, a v layer enters the s-weighted sums
inverted with a carry, and A00, A30 and A33 are counts of kept, u and v
layers.

When the last ACC item of a phase has been summed, the drain starts and the
sums are copied and cleared in the same cycle, which frees them for the next
phase. The empty cycle that opens every accumulation phase keeps its first
term from landing in that cycle. The drain writes two base entries a cycle,
ten cycles in all, in the order the solve program reads them (column by
column, g_j after A_4j). One cycle behind its first five pairs it writes
the column-0 entries u_10 to u_40 and Y_0, rounded and saturated as the
Fit arithmetic document states. The ten-cycle minimum of an accumulation
phase keeps one drain from overlapping the next. The solve starts with the
drain.

The sums are formed at stage 5, except A22, which is summed at stage 10
from mult4 and is not copied. Counting the drain's cycles from 0, with pair
n picked in cycle n, A22 gets its last term in cycle 4, and the drain reads
it in cycle 5 as the odd entry of pair 5 and clears it in the same cycle.
The empty cycle that opens every accumulation phase keeps the next phase's
first A22 term back until cycle 6. A drain order that picks A22 before
cycle 5 would read it without its last term.

Solve unit
----------

One solve unit (``shared_solve``) runs the LDLᵀ solves of all six contexts,
up to six at a time, on three multipliers. The dot pair forms two terms of
one dot product a cycle and hands the pivots to a normaliser. The
reciprocal and scale multiplier looks up the reciprocal seed, forms ε and X
of the Newton step and then scales column j of the factor and the forward
result by X_j (L_ij from u_ij, z_j from Y_j). Every solve runs the same
generated program of 27 dot-pair beats and 25 scale ops, and a solve alone
takes 113 cycles from its start to its done pulse.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``, ``rst``
     - in
     - 1
     - fit_clk and its synchronous reset. Reset drops every solve in flight,
       and nothing more is sent for it.
   * - ``pivot_floor``
     - in
     - 16
     - a pivot d fails when d ≤ 0 or d < ``pivot_floor``
   * - ``start``, ``start_ctx``
     - in
     - 1, 3
     - a solve of context 0 to 5 begins, in the cycle of its base write of
       pair 0
   * - ``base_we``, ``base_addr``, ``base_data``
     - in
     - 1, 7, 46
     - {ctx, pair}, pairs 0 to 9 on ten consecutive cycles from the start.
       Pair p holds entries 2p (bits 22:0) and 2p + 1.
   * - ``col0_we``, ``col0_addr``, ``col0_data``
     - in
     - 1, 6, 18
     - {ctx, index}, on the five cycles after the start: u_10 to u_40, then
       Y_0, rounded and saturated by the drain
   * - ``done``, ``done_ctx``
     - out
     - 1, 3
     - one-cycle pulse with the last δ write of a solve
   * - ``pivot``, ``pivot_ctx``
     - out
     - 1, 3
     - one-cycle pulse when a pivot fails. No δ and no done follow for that
       start.
   * - ``delta_we``, ``delta_ctx``, ``delta_index``, ``delta_data``
     - out
     - 1, 3, 3, 18
     - one correction, index 0 to 4, the five of a solve in any order

The base entries come column by column, A_jj to A_4j and then g_j, so the
twenty entries run A00, A10, A20, A30, A40, g0, A11 and so on to A44, g4.
A context is started again only after its done or pivot pulse, and two
drains start at least ten cycles apart.

Issue
~~~~~

Each solve runs on a local clock of its own, a 7-bit counter per context
that starts at 0 in the cycle after the start. Three flags per context say
whether a dot product is due at the context's present local time, whether
it takes a second beat, and whether a scale op is due. They are looked up from the generated table
``issue_next`` a cycle ahead, whenever the clock advances, so the grant
logic only reads registers. Each unit grants the due context whose solve
started first, by an age matrix that a start updates. A context's clock
advances in every cycle in which all of its due ops are granted and stops
otherwise, so a lost grant delays everything after it by the same cycle. An
op that is granted while its clock stands still has its flag cleared, so it
is not issued a second time. The distances between the ops of one solve can
therefore only grow, and the distances that the generator has checked hold
without a scoreboard. The second beat of a dot product follows its first in
the next cycle without arbitration, because the dot pair's single
accumulator carries the sum from one beat to the next. A dot product has
two beats at most.

The unit registers the local time of each granted op. In the next cycle the
tables ``dot_index`` and ``scale_index`` turn it into the op's place in the
program and ``dot_op`` or ``scale_op`` into its program word, and the
operands are read in the cycle after that. A dot product of two beats
starts at an even place. For its second beat the time register holds, and
a flag turns the place into the odd one after it, so no adder sits on the
grant path. The two time registers carry an initial value, which keeps
Yosys from merging them into a table that it has made a ROM of and moving
them behind it, onto the grant path. That happened to an earlier form of the
tables, and the engine then reached 105.21 and 99.20 MHz out of context on
seeds 1 and 2.

The local clocks make the same grants as the wait counters and program
counters they replace. A copy of the unit's testbench, kept outside the
repository, ran the unit with wait counters beside this one on the same
stimulus and compared the grants of both units, every δ write and every done
and pivot pulse in every cycle. They agreed in all 227,095 cycles of the
bench's own run and all 231,715 cycles of a run with another random seed.
An earlier form of the local clocks, with a wrong order of evaluation in the
grant, was caught by this comparison at its first difference.

Every result is written to its files at the end of the stage that forms it,
and the next cycle reads it from the file, so no result is passed around a
file. The distances below run from the operand read of an op to the first
operand read that sees its result.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Op
     - Stages after the operand read
     - Distance
   * - dot product (u, Y, δ)
     - multiply, rounding shift and pair sum, accumulate, final rounding
       and saturation
     - 5 cycles
   * - pivot
     - multiply, rounding shift and pair sum, accumulate, pivot test with the
       leading one and a shift by whole bytes, shift by the rest
     - 6 cycles
   * - ε and X
     - multiply (the seed table is read with the operands), fixed shift and
       add, saturation
     - 4 cycles
   * - L and z
     - multiply, shift by the pivot exponent, rounding and saturation
     - 4 cycles

An op reads two cycles after its grant, so base pair p may be read from
local time p − 2 on, and column-0 entry i from local time i − 1. The base of
a dot product is read one cycle after its operands, in step with the
multipliers, which only adds to these margins.

Files
~~~~~

Every file has one writer and one reader and is a distributed RAM indexed by
context and slot. A file of five slots keeps slot 4 of context c in word
24 + c, so that 30 words fit two RAM blocks of 16 instead of three.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - File
     - Content of one context
     - Written by
     - Read by
   * - base, even and odd
     - A00 and pairs 3 to 9, 8 × 23 bits in each bank
     - drain
     - dot pair, base
   * - column 0, two copies
     - u_10 to u_40 and Y_0, 5 × 18 bits
     - drain
     - dot pair (terms of k = 0), scale multiplier (L_i0, z_0)
   * - P0, P1
     - the ten L_ik, 5 × 18 bits in each bank
     - scale multiplier
     - dot pair
   * - Q0, Q1
     - u_jk, Y_k and δ_k in bank k mod 2 for k of 1 to 3, 4 × 18 bits each
     - dot pair
     - dot pair
   * - Q2
     - z_4, which equals δ_4
     - scale multiplier
     - dot pair (terms of k = 4)
   * - pending
     - u_ij and Y_j of the column being scaled, in slot i − 1 (j − 1 for
       Y_j), 4 × 18 bits
     - dot pair
     - scale multiplier
   * - z
     - z_0 to z_4, 5 × 18 bits
     - scale multiplier
     - dot pair, base of δ_i
   * - norm
     - mantissa below the leading one and exponent of a pivot, by column
       parity, 2 × 21 bits
     - normaliser
     - scale multiplier
   * - recip
     - ε and then X of a column, by column parity, 2 × 18 bits
     - scale multiplier
     - scale multiplier

Pairs 1 and 2 (A10 to A40 and g0) are not stored, because column 0 arrives
rounded on its own port. A beat puts a term of even k on multiplier 0 and a
term of odd k on multiplier 1, so its two Q operands always come from
different banks. The two L operands of a beat must also come from different
P banks. The generator pairs the L values that share a beat, which gives
three connected groups of L values, splits each group between the banks
and turns the groups so that each bank gets five. A swap bit in the program
word crosses the P banks over for a beat whose even term takes its L from
P1, or whose only term is odd and takes its L from P0. z_4 is written to the
z file as the base of δ_4 and to Q2 as an operand of the back substitution,
because the base of one beat is read in the same cycle as the operands of
the next. The column-0 file is kept twice because both units read it.

Arithmetic
~~~~~~~~~~

The arithmetic is ``solve()`` of the model, bit for bit. A rounded product
rnd(P, n) is formed as (P >>> n) + P[n − 1]. The dot pair adds the carry of
its first product into the pair sum and that of the second into the
accumulator, and the half LSB of the final rnd 4 (u) or rnd 2 (Y) is added
to the base of the dot product, so the final rounding is a plain shift
followed by saturation. Sums of u and of the pivots are at most 29 bits wide
(Fit arithmetic document), and the accumulator has 30 to hold the half LSB
as well.

The normaliser takes the pivot from the accumulator. A good pivot is below
2^28, so its leading one is found in bits 27 to 0. The norm file keeps the
16 bits of the mantissa m below its leading one and the exponent e. The seed
table follows the norm file on the scale side, where it is read for ε and X.
For ε = rnd(2^33 − P, 8) with P = m x0 the scale multiplier forms
2^25 + ~(P >> 8) + 1 − c, where c is 1 when P[7:0] is above 128, which is
the model's rounding of the difference and not of the product. L and z take
w = 4P >>> n with n = e + 1 for L and n = e for z and round to
(w >>> 1) + w[0]. This also covers the pivot of 1, whose z takes a shift of
−1.

δ_4 equals z_4. The scale multiplier writes it to the z file and Q2, and a
dot-pair beat without terms (D4 in the program) puts it on the δ port. Every
δ therefore leaves through the dot pair's write stage, one a cycle.

Program
~~~~~~~

``lean_gen.cpp`` lists the 45 ops of one solve and schedules them as if the
solve were alone. At each local time every free unit takes the ready op with
the longest chain of distances still ahead of it. A dot product fills its
beats with the oldest terms first, so its newest operand is read in its last
beat. The generator then places the values. The Q files give a slot again
once every reader of its value comes before the new value's writer in
program order, which keeps Q1 at four slots (u_21, u_43 and δ_3 share one,
and u_31, Y_3 and δ_1 another) and Q0 at three. The pending file reuses its
slots by row and the norm and recip files by column parity. A slot that
holds a second value during one solve may only be written at a local time
after every read of its previous value, since ops of one context issue in
the order of their local times.

The generator checks the schedule from the op times alone and stops with an
error if an op reads a result inside its distance, reads a drained entry
before the drain has written it, or overwrites a slot before its previous
value has been read, or if two ops of one unit share a local time. It also
stops if the L values cannot be split between the two banks, if a dot
product takes more than two beats, if a program does not fit its 5-bit
index, or if a solve does not finish before its 7-bit local clock comes
round to 0. Moving single ops one cycle earlier (L21, ε2, δ0), 3 cycles (Y3,
which also overwrites u_31 in Q1 before u_43 reads it), 8 cycles (Y2, which
also overwrites u_21 in the pending file too early) or 18 cycles (d1, before
its drained A11) in a copy of the generator makes it stop with those errors.
So does a copy with a 6-bit local clock, and one that gives δ_0 a beat for
each of its four terms. The check that the L values can be split was not
tried on a bad input.

The column chain sets the length of a solve. A pivot reaches the norm file
6 cycles after its last beat, ε and X take 4 each, and L_(j+1)j is ready 4
cycles later for the last beat of the next pivot, so each column takes 18
cycles. The back substitution then takes 5 cycles for each of δ3 to δ0.

Failed pivot and reset
~~~~~~~~~~~~~~~~~~~~~~

A pivot below its floor raises ``pivot`` in the cycle after the normaliser's
test, and its context is granted nothing from the next cycle on. Ops that
the context was granted up to then finish and write their results, the
last of them six cycles after the pulse, and only entries of that context.
A new solve of the context writes its first result (the normalised A00)
eight cycles after its start at the earliest, which is itself at least a
cycle after the pulse, so the old results can never overwrite new ones. No
δ and no done can follow, because every δ depends on the last pivot. The
done pulse of a solve also stops its context, before the local clock can
come round to the first op again.

``rst`` clears the run bits of every context, the hold of the dot pair and
the valid bits of both pipelines and of the normaliser, so nothing more is
written or sent for the solves in flight. A start is taken in any cycle
with ``rst`` low, the first one after a reset included, so the engine holds
``start`` low in the cycle after a reset (section Ports and reset). The
files are not cleared, because a solve reads only what it has written.

Area and timing of the unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit alone takes the cells below, synthesized with the commands of
``make engine-lean-units`` (Yosys 0.69, ``synth_ecp5``). With wait counters
and program counters the issue logic was the largest part of the unit, 942
cells by itself. With the local clocks it takes 532. The files take 132
TRELLIS_DPR16X4 (528 cells), the seed table about 180 LUT4, and the program
words with their index tables about 250. These parts were measured on
copies of the unit with one part removed or alone, synthesized with the
same commands and kept outside the repository. ABC maps each copy a little
differently, so these parts are good to some tens of LUT4.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ``shared_solve``
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - estimate
   * - wait and program counters, seed table behind the normaliser
     - 2,144
     - 202
     - 156
     - 668
     - 3,172
   * - local clocks, dense and shared file slots, seed table behind the
       norm file
     - 1,982
     - 108
     - 132
     - 579
     - 2,726

Its netlist from the same commands, placed and routed alone with the
nextpnr-ecp5 options of ``make engine-lean-ooc``, reaches 131.29 MHz on
seed 1 and 137.89 MHz on seed 2, limited by the read of the norm file through the seed table into
the scale multiplier's operand register (7.62 and 7.25 ns).

Interval
--------

The engine accepts a candidate whenever a context is idle. With every
candidate taking three refits, a candidate needs four solves, 108 dot-pair
beats and 100 scale ops, so at one candidate every 160 cycles the dot pair
is busy about two thirds of the time. The residence of a candidate, and with
six contexts the interval, is set mostly by the latency of its solves.

The engine testbench (``make tb-engine ENGINE_DIR=rtl/engine_lean``) checks
DR-02 in its refit phase. It offers its 24 twelve-hit candidates ten times
at ``chi2_cut`` 0, so that every candidate takes three refits, with
``res_ready`` always high and no table wait. Counting the first accepted
candidate as 0, candidate *k* + 6 must be accepted at most 1,080 cycles
(6 × 180) after candidate *k*, for every *k* from 6 on. The bench also checks
the 900-cycle design point.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Figure (fit_clk cycles)
     - Shared unit
     - Two lanes
   * - longest six accepts, refit phase
     - 1,052
     - 1,149
   * - longest gap between accepts, refit phase
     - 892
     - 1,004
   * - longest six accepts, mixed cases
     - 583
     - 606
   * - mean interval from candidate 6, refit phase
     - 160.5
     - 180.1
   * - mean residence, refit phase
     - 975.2
     - 1,100.4
   * - longest residence, refit phase
     - 1,167
     - 1,251
   * - mean solve, start to done, refit phase
     - 136.5
     - 169.1
   * - longest solve, refit phase
     - 187
     - 218

The first three rows are printed by the testbench. The others come from a
copy of it, kept outside the repository, that also records when each
candidate was accepted and when its last result beat left, and when each
solve started and ended. The Two lanes column is the engine before the
shared unit (two ``lean_solve`` lanes of one multiplier and three slots
each), measured with the same bench and the same copy. The refit phase now
meets DR-02 with 28 cycles to spare. A solve takes 136.5 cycles in the
refit phase against 113 alone, and the rest is contention for the two units
between the contexts. The 900-cycle design point and the 1,080-cycle
residence of the latency budget are still missed (Known issues).

A dot pair that adds both products into the accumulator in one stage, by a
three-to-two reduction ahead of the carry chain, gives a distance of 4 for
a dot product and 5 for a pivot, and a solve alone of 104 cycles. With it
the mean residence fell to 953.1 cycles and the longest to 1,135, but the
longest six accepts rose to 1,060 and the unit grew by 73 cells, so it was
not kept.

The unit's own testbench (``make tb-shared-solve``) runs one solve alone in
113 cycles, and 2,400 solves on six contexts loaded back to back in 173.4
cycles on average and 203 at most. That load is heavier than the engine's,
where a context spends most of its time in the other steps.

Ports and reset
---------------

The ports are those of the agreed stub (package ``trkfit_pkg``).

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - fit_clk and its synchronous reset
   * - ``free``
     - out
     - registered, high while a context is idle. It is low in the cycle
       after a beat 0 that took the last idle context.
   * - ``disp_data``, ``disp_tstamp``, ``disp_first``, ``disp_valid``
     - in
     - beat 0 is taken only while ``free`` is high, and the next seven beats
       complete the candidate without back-pressure. Inside a candidate
       ``disp_first`` is ignored, and a beat that has it high is still one
       of the seven.
   * - ``tbl_rd_en``, ``tbl_rd_addr``, ``tbl_rd_wait``
     - out, out, in
     - one request at a time, held while ``tbl_rd_wait`` is high
   * - ``tbl_rd_data``, ``tbl_rd_valid``
     - in
     - the entry, two cycles after the accepting cycle. Bits [17:0] are
       not read.
   * - ``chi2_cut``, ``pivot_floor``
     - in
     - read while fits run. They should change only while
       ``contexts_busy`` is zero.
   * - ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
     - out, out, out, in
     - five beats as in the Fit engine document (section Ports),
       valid/ready, ``res_last`` with beat 4
   * - ``contexts_busy``
     - out
     - count of contexts that are not idle, registered from the contexts'
       states. It counts a context taken by beat 0 from the second cycle
       after that beat, one cycle later than ``free`` shows it

A context is idle again as soon as the result builder has taken its
message, so a new candidate can load while the previous message is still
being sent.

``rst`` returns every context to idle and drops the candidates in flight
without a result. While it is high ``free``, ``tbl_rd_en`` and ``res_valid``
are low, so no port takes a transfer. ``free`` rises in the second cycle
after ``rst`` falls. The stores are not cleared, because every fit writes
what it reads.

A reset may last a single cycle, so every register that passes a start,
done or write pulse from one unit to another is cleared by ``rst`` or takes
``!rst`` as a term. The start of the shared solve unit is the one to watch.
It follows ``acc_done`` of the layer unit by a cycle, and ``acc_done`` can
still be high in the first cycle of a reset. Without the term, a one-cycle
reset there would start a solve of the dropped candidate, and its pivot
pulse (from about 8 cycles on) or its δ values and done pulse (113 cycles or
more) would land in a context that by then holds a new candidate.

Area and timing
---------------

The LFE5U-85F (83,640 LUT4 sites and flip-flops, 208 EBRs, 156 multipliers)
holds twelve engines beside about 29,000 logic cells, 19,400 flip-flops and
161 EBRs of other units. Each engine is given about 3,600 logic cells by the
estimate from synthesis (LUT4 + 2 × CCU2C + 4 × TRELLIS_DPR16X4), 3,900
TRELLIS_COMB after packing, 4,500 flip-flops, 3 EBRs and 8 multipliers.

``make engine-lean-synth`` runs Yosys 0.69 (``read_slang``, ``synth_ecp5``)
and fails if the engine uses more than 8 MULT18X18D or 3 EBRs.
``make engine-lean-units`` also synthesizes each unit alone and prints the
cells of every unit, the top being the rest of the whole netlist.
``make engine-lean-ooc`` places and routes the netlist with nextpnr-ecp5 0.11
(``--85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 120``), seeds 1 and 2 side by side. It fails if nextpnr does not
finish, if a seed misses 120 MHz, 3,900 TRELLIS_COMB or 4,500 TRELLIS_FF, or
if the estimate exceeds 3,600 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 12 18

   * - Figure
     - Target
     - After step G
     - After step F
     - Two lanes
     - Source
   * - estimated logic cells
     - 3,600
     - 8,511
     - 9,444
     - 11,831
     - ``make engine-lean-ooc``
   * - logic cells after packing (TRELLIS_COMB)
     - 3,900
     - 9,643
     - 10,634
     - 13,113
     - same, both seeds
   * - flip-flops (TRELLIS_FF)
     - 4,500
     - 4,857
     - 5,494
     - 6,516
     - same
   * - distributed-RAM write cells (TRELLIS_RAMW)
     - none set
     - 333
     - 358
     - 432
     - same
   * - MULT18X18D
     - 8
     - 8
     - 8
     - 8
     - same
   * - EBR (DP16KD)
     - 3
     - 3
     - 3
     - 3
     - same
   * - maximum frequency, seed 1
     - 120 MHz
     - 124.12 MHz
     - 125.69 MHz
     - 126.71 MHz
     - same
   * - maximum frequency, seed 2
     - 120 MHz
     - 120.21 MHz
     - 127.50 MHz
     - 121.48 MHz
     - same

The Two lanes column is the engine before the shared solve unit, measured
with the same commands, and the other columns are the steps of the table
below. Step G was measured with the shared solve unit of step F. Both seeds
meet the frequency, seed 2 by 0.2 MHz. The estimate and the packed logic
cells are still more than twice their targets and the flip-flops 8 % above
theirs, so ``make engine-lean-ooc`` exits with an error. On both seeds the
limiting path runs in the solve unit from the dot pair's accumulator
through the normaliser's leading-one search into the Q0 file (8.06 and
8.32 ns). Before step G, seed 1 was limited in the layer unit from the
magnitude of t into the worst-slot register (7.96 ns), and seed 2 in the
solve unit from the normaliser's byte shift through the bit shift and the
seed table into the norm file (7.84 ns).

With the solve unit of the section Solve unit in place of that of step F,
the same command gives 7,785 estimated cells, 8,745 TRELLIS_COMB, 4,768
flip-flops, 309 TRELLIS_RAMW and 131.87 and 131.98 MHz, both seeds limited
in the solve unit (7.58 ns). With the port rule of the Ports section and
the reset terms of the section Ports and reset, the same command gives
7,830 estimated cells, 8,790 TRELLIS_COMB, 4,768 flip-flops and 125.45 and
131.04 MHz on d4442c1. Both seeds are then limited in the context states,
seed 1 from the issue logic (7.97 ns) and seed 2 from the intake's free
flag (7.63 ns). ``make engine-lean-units`` on d4442c1 gives 3,761 cells for
``lean_layer``, 2,722 for ``shared_solve``, 83 for ``lean_leverage`` and
1,264 for the rest of the whole netlist.

The area was cut in the steps below, each taken only after the engine
testbench found every result bit-exact. The table gives the estimate and
the flip-flops of the whole engine after the step, from the commands of
``make engine-lean-units``. The rest of the engine is the top and the
leverage unit, and in the rows of steps B to E also the shared normaliser.
Steps C to E were made with step B in place, and the last row is the
present state, with step B taken out again. The whole engine is
synthesized flat, and ABC maps it a little differently after any change, so
its estimate moves by up to about 300 cells on changes that cannot grow it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - ``lean_layer``
     - solve (``lean_solve`` each, ``shared_solve`` in F)
     - rest of the engine
     - whole engine
     - flip-flops
   * - before
     - 4,376
     - 2,711
     - 2,291
     - 12,089
     - 7,746
   * - A. stores read where used, saturation by sign bits, record, χ² and
       outlier sums narrowed to the bits that can matter
     - 4,249
     - 2,803
     - 1,982
     - 11,837
     - 6,913
   * - B. one normaliser and seed table for both lanes (taken out again,
       see below)
     - 4,249
     - 2,366
     - 2,484
     - 11,465
     - 6,788
   * - C. t² and the column-0 rounding narrowed
     - 4,161
     - 2,366
     - 2,482
     - 11,375
     - 6,769
   * - D. operand and product registers inside the multipliers
     - 4,152
     - 2,348
     - 2,719
     - 11,567
     - 6,263
   * - E. parity flag registered and stores read a stage earlier, for
       timing, and layer constants of the sums looked up again in stage 4
     - 4,124
     - 2,356
     - 2,663
     - 11,499
     - 6,393
   * - step B taken out again, with a normaliser and seed table in each
       lane and no parity rule
     - 4,124
     - 2,868
     - 1,971
     - 11,831
     - 6,516
   * - F. one shared solve unit with three multipliers in place of the two
       lanes, and the layer unit on five multipliers
     - 4,147
     - 3,172
     - 2,125
     - 9,444
     - 5,494
   * - G. fit fields of the contexts in distributed RAM, leverage queue,
       record words at the record start, beats 0 and 1 in the hit-word
       EBRs, one correction store, squares of 5t and 5ρ
     - 3,761
     - 3,172
     - 1,578
     - 8,511
     - 4,857

Step A mostly removed flip-flops, about 800 of them, and the carry chains of
compares that can look at sign bits or at 16 bits. Step D moved about 500
operand and product flip-flops of the eight multipliers into the cells.

Step B saved one copy of a normaliser and seed table, which take 383 cells
alone. It also made a lane's pivot wait for its parity, which lengthened the
longest six accepts of ``make tb-engine ENGINE_DIR=rtl/engine_lean`` from
1,149 to 1,210 cycles. We took it out again, because 3 % of the area does
not pay for 5 % of the rate while both the interval and the area are missed
by far. Taking it out cost 332 cells on the estimate and 123
flip-flops. A lane alone then took 2,868 cells, 65 more than after step A.
The step-A lane, kept as a copy outside the repository and synthesized again
with the commands of ``make engine-lean-units``, still takes 2,803. Moving
its operand registers into the multiplier (step D) adds 65 LUT4 to a lane
with its own normaliser, while in the lane of step B it saved 18. We have
not looked further into the mapping.

The two solve lanes alone took more than the whole budget, so step F
replaces them by one solve unit (section Solve unit), 2,564 cells smaller
than the two lanes. The unit's files take 156 TRELLIS_DPR16X4, 624 cells of
its 3,172. The seed table takes about 220 LUT4, the shift of L and z by the
pivot exponent about 110 cells and the second copy of the column-0 file
about 60. The targets remain out of reach, because the layer unit
alone takes more than the whole budget. It needs its 16 accumulators with
their copy and the drain (about 960 cells), the swap search (about 290) and
the record fields (about 280). These figures come from copies of the units
with one part removed, synthesized alone and kept outside the repository.

Step G cut the top and the layer unit. The fit fields of the contexts
(section Context steps) were registers with a multiplexer for each of six
readers, and a copy with every reader tied to context 0 was about 850 LUT4
smaller. With the fields in distributed RAM behind one event port, the
record words formed at the start of the record phase and the leverage
requests in a queue instead of a rotating search, the rest of the engine
fell from 2,125 cells to 1,578. Synthesized alone, with the other units as
black boxes, the top takes 1,425 cells. In the layer unit the
correction store lost its split by solve lane, which saved 25
TRELLIS_DPR16X4. The slot store keeps only r (6 fewer), x0 and tx come from
the hit-word EBRs (9 fewer), and the record fields b and c are formed in
stage 2, so tx, δb and δc are no longer carried (162 flip-flops). Taking
the squares of 5t and 5ρ removed the four 33-bit adders that scaled t² and
S by 25. The layer unit went from 4,147 cells to 3,761 and from 3,635
flip-flops to 3,303.

The hit-word EBRs use 48 of their 512 words, but the rest can serve only
stores that are written while a candidate loads. The intake writes every
beat through the EBR's one write port and cannot be held, so any other
writer would need a queue in front of the port. That rules out the weights
(written by the leverage unit at any time), h2 and r (written by the PRED
items), the corrections (written by the solve unit), k (from the table
port, usually while the candidate loads) and the kept slots, which are read
before the EBR address is formed. Beats 0 and 1 land in the EBRs for
nothing, and the SEED and OUT items read pair 6 in cycles that left the
port idle. y0, ty and c in pair 7 would need a second read in the record
phase. One more record item made the longest six accepts 1,061 cycles,
above 1,060, so they stay in distributed RAM.

Two more cuts were measured and not kept. Without the copy of the sums
(345 flip-flops) an accumulation phase has to wait for the drain of the one
before, and the longest six accepts rose to 1,123 cycles. Hit identifiers
in distributed RAM, in five banks that a beat reads at one row, saved 168
flip-flops but cost 51 cells.

The layer unit alone still exceeds the 3,600 cells of the whole engine. In
copies with one part removed, the operand selects of the first three
multipliers take about 200 LUT4, the swap search about 210 cells and the
drain selects about 120 LUT4. The stores of weights, h2 and r take 90
TRELLIS_DPR16X4 (360 cells), and the accumulators with their copy about
400 cells of carry chains. None of these shrinks without a new structure
of the pipeline. These figures come from copies of the unit synthesized
alone and kept outside the repository.

Every part of step G was checked with the engine testbench, run on a copy
of the engine folder with the solve unit of step F, because that unit was
being changed at the same time. All 12 bit-exactness and count checks
passed, the 900-cycle design point failed as listed, and the longest six
accepts stayed at 1,052 cycles in the refit phase and 583 in the mixed
cases. The final state also ran in a copy of the bench, kept outside the
repository, with ``pivot_floor`` 0, 1, 2,048 and 65,535, ``chi2_cut`` 16,
40, 144 and 4,000, random pauses inside the dispatch, and candidates with
some hits moved to layer 15, which end with FLAG_FEW_HITS after the
prediction or after drops. Every message matched the model. That copy also
sends a different timestamp with every candidate and checks it in beat 4,
which the project's bench cannot, because it sends zero. A build that read
the timestamp of context 0 failed that check. The rewritten outlier test
was compared with the one it replaces for every 18-bit t at 52 cuts, and
the sum of 25 ρ² with S and its saturation on 400,000 random passes, by a
script kept outside the repository. Both agreed on every case, and each
comparison failed with the range flag or the carry left out.

Several paths were moved during the work because they failed. With the
saturated result passed straight to the multiplier, Yosys moved the
write-back register behind the seed ROM, and the path through the
saturation compare and the ROM gave 98.8 MHz. The saturation test now
looks at the sign bits only. The column-0 rounding in the drain first gave
110.6 MHz and is now picked in one cycle and rounded in the next. With the
multipliers' operand registers inside the cells,
a store read in stage 2 followed by the operand select gave 114.8 MHz on
seed 2, so the stores are read in stage 1 and registered. A tie to ground
on the multipliers' cascade and unused control inputs made nextpnr fail to
route its ground net, so those inputs are left open. The shared normaliser
of step B needed two fixes of its own, its input select registered from
stage 5 and the parity rule held in one flip-flop per slot, and both went
with it.

In step G the event port at first left the path from the issuer's
end-of-phase compare through ``start_phase`` into the steps of the
contexts at 117.11 and 117.90 MHz. The issuer now keeps ``post_now``, the
end-of-phase compare and the block of residual phases in flip-flops, formed
a cycle ahead from the same terms. A copy of the engine with assertions that
compare each of them with its original expression in every cycle ran three
of the bench copy's settings without a difference, and an assertion fired
at once when the block's timer threshold was moved by one.

In the shared solve unit the seed table follows the normaliser's bit shift
in the same stage, which shortens a pivot's distance from 7 cycles to 6 and
a solve alone from 118 to 113 cycles. That path limits seed 2 of the engine
(above). The unit synthesized and placed alone with the same nextpnr
options reaches 135.63 MHz on seed 1 and 129.07 MHz on seed 2, limited by
the grant of the issue logic into the wait counters (7.75 ns).

Verification
------------

A harness outside the repository (Verilator) drives ``fit_engine`` with a
dispatcher model that decides five cycles before beat 0 and samples
``free`` the cycle before, a table port with random waits, and a result sink
with random stalls. It compares every result message (record words, hit
identifiers, layers used and timestamp) with ``fit_dpi_candidate`` of the
model's DPI library (``make model-dpi``). The candidates are generated
events of the model's mixed and clean modes, some mutated with a second hit
on a layer, layer fields of 12 to 15, permuted slots or hit counts of 13 to
15, at ``chi2_cut`` 0, 16, 40, 144 and 4,000 and ``pivot_floor`` 0, 1, 2,048
and 65,535. One run resets the engine every 7,001 cycles for three cycles.
The candidates in flight are dropped without a result and every later one
must match. The harness is a debugging bench, so the project's engine
testbench must confirm these figures. Three-cycle resets cannot show a
pulse that crosses a one-cycle reset, and the testbench's reset case
(Verification plan, engine bench) sweeps resets of one to three cycles over
a candidate's whole time in the engine and adds 120 random resets in
traffic. On d4442c1 it passes: the ports stay low in every reset cycle,
nothing of a dropped candidate comes out, and every later result is
exact.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Run (harness arguments)
     - Count
     - Swaps
     - Three refits
     - Matched
   * - ``--mode mixed --seed 1``
     - 3,000
     - 77
     - 134
     - 3,000
   * - ``--mode mixed --seed 2 --mutate``
     - 3,000
     - 79
     - 114
     - 3,000
   * - ``--mode mixed --seed 4 --cut 16 --stall 0.3 --table-wait 0.3 --gap 0.2 --mutate``
     - 2,000
     - 91
     - 690
     - 2,000
   * - ``--mode mixed --seed 5 --cut 40 --floor 0 --mutate``
     - 1,000
     - 39
     - 80
     - 1,000
   * - ``--mode mixed --seed 6 --cut 4000 --floor 65535``
     - 1,000
     - 0
     - 0
     - 1,000
   * - ``--mode mixed --seed 7 --floor 1 --mutate --stall 0.5``
     - 1,000
     - 24
     - 32
     - 1,000
   * - ``--mode clean --seed 8``
     - 1,000
     - 0
     - 0
     - 1,000
   * - ``--mode mixed --seed 10 --mutate --reset-every 7001 --stall 0.2``
     - 2,000
     - 48
     - 110
     - 1,868
   * - ``--mode worst --cut 0 --seed 3``
     - 600
     - 0
     - 600
     - 600
   * - ``--mode worst --cut 0 --seed 9 --stall 0.5``
     - 600
     - 0
     - 600
     - 600

Every one of the 15,068 messages compared matched in every field. In the
reset run, 22 resets dropped 132 candidates in flight, and none of them
produced a message. The swap and refit counts come from the model's own fit
of the same candidates. The steps of the table under Interval were each
checked with at least one mutated mixed run and a worst-case run, and most
of them with all ten runs. The state before the area work passed all ten.
The harness has not been run on the area steps.

The area steps were checked with the project's engine testbench
(``make tb-engine ENGINE_DIR=rtl/engine_lean``). It compares every result message
with the model, first for the case candidates twice with output stalls and
table waits at ``chi2_cut`` 144, then for 240 candidates at ``chi2_cut`` 0
that each take three refits. After every step, and again after step B was
taken out, all 11 of its bit-exactness and count checks passed, and its two
interval checks failed as listed under Known issues. The bench runs only
``pivot_floor`` 2,048, so the final state was also run in the copy of the
bench described under Interval with ``pivot_floor`` 0, 1 and 65,535 and, in
the mixed phase, with ``chi2_cut`` 16, 40 and 4,000. Every result matched
the model. With a floor of 65,535 every fit ends with FLAG_PIVOT, so the
refit phase's FLAG_CHI2 count fails there, as it should. The rewritten
saturations, the narrowed χ² and outlier sums and the 16-bit pivot-floor
compare were also compared with the expressions they replace on 300,000
random operands each, by a script kept outside the repository, and agreed on
every one.

The shared solve unit was checked in three ways. The engine testbench
passes all 12 of its bit-exactness and count checks and fails only the
900-cycle design point (``make tb-engine ENGINE_DIR=rtl/engine_lean``, 1,052
cycles). The copy of the bench described under Interval ran the same
phases with ``pivot_floor`` 0, 1 and 65,535 and, in the mixed phase, with
``chi2_cut`` 16, 40 and 4,000. Every result matched the model, and with a
floor of 65,535 only the refit phase's FLAG_CHI2 count failed, as it should.
The unit's own testbench (``make tb-shared-solve``) drives the unit alone
with the sums of generated candidates, some with pivots moved below the
floor, and compares every δ and every pivot outcome with the model's solve.
It ran 8,350 starts with 6,564 done, 1,774 failed pivots and 12 solves
dropped by a reset, and all 41,176 of its checks passed. The harness has
not been run on the shared unit. No netlist simulation, four-state run or coverage
measurement has been made.

Known issues
------------

* Area is not met. The engine takes 7,785 logic cells by the estimate
  against 3,600 and packs into 8,745 against 3,900, with 4,768 flip-flops
  against 4,500 (``make engine-lean-ooc``). The section Area and timing
  gives the steps and why the layer unit alone exceeds the budget.
* The 900-cycle design point of DR-02 is missed in the engine testbench
  (``make tb-engine ENGINE_DIR=rtl/engine_lean``). Its refit phase accepts
  six candidates in at most 1,052 cycles, which meets the 1,080-cycle
  limit.
* A candidate stays in the engine up to 1,167 cycles in the testbench's refit
  phase (13.0 µs at 90 MHz), against the 1,080 cycles (12 µs) of the
  specification's latency budget. The figure comes from the copy of the
  bench described under Interval.
* The shared solve unit changes the architecture of the engine, and no
  review of it is recorded in the design review document yet.
* The q/p field of the field upgrade is not formed. Its record bits are
  zero, as the shipping image requires.
