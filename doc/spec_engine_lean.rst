Lean fit engine
===============

The lean fit engine is a second implementation of ``fit_engine``, with the
ports of the agreed stub, written to spend few logic cells for its rate. It
holds up to six candidates in flight, one in each context. The per-hit and
per-layer products run in a layer unit that takes one item a cycle through a
fixed pipeline. The LDLᵀ solves run in two solve lanes of one multiplier
each, and every context has a solve slot of its own in one of them. The
leverage weights of a pass are formed by a small unit while that pass is
being solved. The arithmetic is the one of the Fit arithmetic document, and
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
     - hit words in two EBRs (even and odd slots), header fields in
       distributed RAM, context state in registers
     - takes the dispatch beats, reads the field table, moves each context
       from step to step, issues the layer unit's items, sends the result
       message
   * - layer unit
     - ``lean_layer``
     - 6
     - seeds, k, corrections, weights, slot words {layer, r}, h2 and kept
       slot of every layer, all per context in distributed RAM, and the
       sums of the normal equations with a copy of them for the drain
     - seed terms, prediction and hit choice, accumulation, fit residuals
       and the worst hit, swap search, hit identifiers, record fields
   * - two solve lanes
     - ``lean_solve``
     - 1 each
     - for each of three slots: operand file (32 × 18 bits), base file
       (20 × 23 bits in two banks), column-0 file (5 × 18 bits), z file
       (4 × 18 bits), pivot exponents and the reciprocal seed of the current
       pivot
     - the LDLᵀ solve with its pivot normaliser, reciprocal seed table and
       reciprocals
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

Lane 0 solves the even contexts and lane 1 the odd ones, and context c uses
slot c[2:1] of its lane. The corrections of each lane go to a store of their
own in the layer unit, so each store has one writer. Every product of the
engine is a ``lean_mult``, a MULT18X18D instance with its operand and
product registers set, because an inferred multiplier leaves those 72
flip-flops in the fabric.

The ROM, the layer constants (DZ, DZ2, DZ3, rnd(DZ, 1) and their stereo
multiples), the 128 reciprocal seeds and the solve program are generated from
the model's geometry by ``rtl/engine_lean/lean_gen.cpp`` into
``lean_tables.sv``. Run ``make engine-lean-tables`` to write it again.
``make engine-lean-lint`` fails if the committed file differs from what the
generator writes. The generator also schedules the program and stops with
an error if a step would read a drained entry before the drain has written
it.

Context steps
-------------

A context moves through the steps below. The intake, the table port and the
lanes work on their own, and the layer unit serves one phase at a time.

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
solve       the lane has written δ, or has found a pivot below its floor
            (FLAG_PIVOT)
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

Layer unit
----------

The layer unit takes one item a cycle from the issuer and passes it through
fourteen stages. An item names its context, its type and a hit slot or a
layer. Four products are formed in stage 4 and two more in stage 10. Every
product is rounded with a fixed shift of its item type, and half an LSB is
added as a carry.

==========  ===========================================  ==============================
Item        Products                                     Result
==========  ===========================================  ==============================
SEED        TAN × y0, TAN × ty                           ys0 and tys of the phase
PRED        tx × DZ, m × SEC1, tys × DZ, k × DZ3,        r of the slot, h2 of its
            then c × h2                                  layer, the kept slot of the
                                                         layer
ACC         DZ × r, DZ × h2, h2 × h2, h2 × r             terms of A and g
RES         DZ × δb, DZ × δtys, h2 × δc, then ρ × w      t and ρ² of the layer
            and ρ × ρ
POST        t × t, t × w of the worst hit                outlier test, D, the swap
                                                         candidate of the slot
ID          none                                         identifier of the kept hit
OUT         δys × COT, δtys × COT                        record fields
==========  ===========================================  ==============================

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
not at the issue. Seeds, k, h2 and the corrections are read in stage 1 and
the weight in stage 7, so only the values that later stages use are carried
down the pipeline. The layer constants that only the sums use are looked up
again in stage 4. A store is written only while its context has no item in
flight that reads it, so the later read returns the value of the issue.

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

Solve lanes
-----------

The solve is a fixed program of 66 steps: the load of A00 for the first
pivot and 65 products. A step forms one product, rounds it with a fixed
shift or with the pivot exponent, and adds it to the lane's accumulator. The
last step of a dot product rounds and saturates the sum and writes it. The
steps of one dot product issue back to back, so the single accumulator can
hold their sum. Column 0 of the factor needs no product, so its entries come
from the column-0 file written by the drain, and back substitution takes
z_i as the base of its dot product from the z file, so neither needs a load
step. δ4 equals z4 and is written by the step that forms it.

Every step carries the distance to its successor, which the generator
computes from these read-after-write distances:

==================================  =========
Result read                         Distance
==================================  =========
any result, as an operand           5 cycles
normalised pivot and its exponent   6 cycles
z_i, as the base of a dot product   8 cycles
==================================  =========

The lane pipeline has seven stages after the issue: operand read, multiplier
operands, product, shift, accumulate, round, and saturate with the
write-back. A result is passed to the multiplier operands from the saturate
stage and from the write-back, which gives the distance of five. A
normalised pivot has no early copy, because its reciprocal seed is looked up
from the mantissa as it is written, so its distance is six.

Every lane has its own normaliser and seed table. The round stage finds the
pivot's leading one and shifts the pivot by whole bytes, so that the leading
one lands in bits 31 to 24, and the saturate stage shifts it by the rest.
The seed table is in logic and follows only that short shift, because
Yosys moves the seed index register behind it.

One solve alone takes 129 cycles. Slots in one lane interleave freely,
because a delay can only grow when another slot takes an issue cycle. When
several slots are ready, the one furthest through its program goes first,
which shortens the mean solve. That order is registered and may lag by one
cycle, which changes only the choice.

============  =============================================
Slot          Operand file content
============  =============================================
0 to 9        u_ij, i > j ≥ 1, at i(i − 1)/2 + j
10 to 19      L_ij in the same order
20 to 24      X_j, then z_j once every L_ij of column j is formed
25 to 29      Y_i, then δ_i in the back substitution
30, 31        mantissa m and ε of the current reciprocal
============  =============================================

The base file holds A and g column by column (A_jj to A_4j, then g_j), in
two banks by entry parity. A pivot below its floor stops the slot's
program, and steps already issued finish without effect.

Interval
--------

The engine accepts a candidate whenever a context is idle. With every
candidate taking three refits, a candidate needs four solves of 66 lane
steps, 264 issue cycles, so the two lanes allow one candidate every 132
cycles at full load. The residence of a candidate, and with six contexts the
interval, is set mostly by those solves.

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
     - Now
     - With step B
   * - longest six accepts, refit phase
     - 1,149
     - 1,210
   * - longest gap between accepts, refit phase
     - 1,004
     - 1,011
   * - longest six accepts, mixed cases
     - 606
     - 612
   * - mean interval from candidate 6, refit phase
     - 180.1
     - 183.2
   * - mean residence, refit phase
     - 1,100.4
     - 1,120.3
   * - longest residence, refit phase
     - 1,251
     - 1,276

The first three rows are printed by the testbench. The last three come from
a copy of it, kept outside the repository, that also records when each
candidate was accepted and when its last result beat left, and how long the
contexts spend in each step. In the refit phase a candidate spends 681 of
its 1,100 cycles in the solve step, 170 a solve against 129 for a solve
alone, and the rest of a solve is contention in the lanes. Every figure of
the Now column equals the one before the area work, because the area steps
that were kept leave the schedule exactly as it was. Step B of the area
work (section Area and timing) let the two lanes share one normaliser, with
lane 0 finishing a pivot only in even cycles and lane 1 only in odd ones.
A pivot could then wait a cycle for its parity, which cost 3.1 cycles a
candidate and 61 cycles on the longest six, so the step was taken out
again. Both states fail the 1,080-cycle check.

The figures below were measured before the area work by the harness
described under Verification, and it has not been run since.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12 14

   * - Run (harness arguments)
     - Count
     - Mean interval
     - Longest gap
     - Longest six
     - Longest latency
   * - ``--mode worst --cut 0 --seed 3``
     - 600
     - 173.7
     - 823
     - 1,049
     - 1,212
   * - ``--mode worst --cut 0 --seed 9 --stall 0.5``
     - 600
     - 169.4
     - 835
     - 1,117
     - 1,230
   * - ``--mode mixed --seed 1``
     - 3,000
     - 77.2
     - 360
     - 841
     - 1,285
   * - ``--mode clean --seed 8``
     - 1,000
     - 57.1
     - 129
     - 451
     - 670

All figures are fit_clk cycles. The worst mode keeps generated candidates
with twelve hits on twelve layers, and ``chi2_cut`` 0 makes every pass an
outlier, so each candidate takes three refits and ends with FLAG_CHI2. In
that mode the timing does not depend on the data, so other seeds give the
same figures. The latency runs from beat 0 to the last result beat. The
second run stalls ``res_ready`` half the time, which the DR-02 rule does not
do. Its longest six is 1,117 cycles.

The interval started at 452 cycles with one lane of three slots. The steps
that brought it down, each measured with ``--mode worst --cut 0 --seed 3``
at 300 or 600 candidates, were:

=================================================================  ==============
Change                                                             Mean interval
=================================================================  ==============
one lane, three slots                                              452.2
two lanes, a slot per context, leverage on both ROM ports          270.6
seed in the read stage, write-back passed around the file          250.1
drain in program order, the solve starting with it                 238.2
result passed from the write-back to the multiplier operands       226.2
back substitution reordered, δ4 taken from z4                      223.5
sums copied for the drain, phases back to back, POST items later   199.4
result passed from the saturate stage                              193.2
furthest slot first                                                182.7
sums cleared in the copy cycle, kept layers only, context freed    184.0
at hand-over, slot order registered
direct pick, earlier table read                                    181.7
column-0 file and z file (66 steps)                                173.7
=================================================================  ==============

A change that leaves the schedule alone can still move the mean by about
two cycles, because the contexts then interleave differently. Giving each
solve to the less busy lane instead of by context parity was also tried and
gave 183.2 against 182.7, so it was left out.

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
       complete the candidate without back-pressure. A beat with
       ``disp_first`` high inside a candidate is ignored.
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
     - five beats, valid/ready, ``res_last`` with beat 4
   * - ``contexts_busy``
     - out
     - registered count of contexts that are not idle

A context is idle again as soon as the result builder has taken its
message, so a new candidate can load while the previous message is still
being sent.

``rst`` returns every context to idle and drops the candidates in flight
without a result. While it is high ``free``, ``tbl_rd_en`` and ``res_valid``
are low, so no port takes a transfer. ``free`` rises in the second cycle
after ``rst`` falls. The stores are not cleared, because every fit writes
what it reads.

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
   :widths: 34 14 16 14 22

   * - Figure
     - Target
     - Measured
     - Before
     - Source
   * - estimated logic cells
     - 3,600
     - 11,831
     - 12,089
     - ``make engine-lean-ooc``
   * - logic cells after packing (TRELLIS_COMB)
     - 3,900
     - 13,113
     - 13,395
     - same, both seeds
   * - flip-flops (TRELLIS_FF)
     - 4,500
     - 6,516
     - 7,746
     - same
   * - distributed-RAM write cells (TRELLIS_RAMW)
     - none set
     - 432
     - 432
     - same
   * - MULT18X18D
     - 8
     - 8
     - 8
     - same
   * - EBR (DP16KD)
     - 3
     - 3
     - 3
     - same
   * - maximum frequency, seed 1
     - 120 MHz
     - 126.71 MHz
     - 125.75 MHz
     - same
   * - maximum frequency, seed 2
     - 120 MHz
     - 121.48 MHz
     - 121.15 MHz
     - same

The Before column is the state before the area work, measured with the same
commands. Both seeds meet the frequency, seed 2 with little margin. The
estimate and the packed logic cells are more than three times their targets
and the flip-flops 45 % above theirs, so ``make engine-lean-ooc`` exits with
an error. On seed 1 the limiting path runs from a lane's delay counters
through the grant into the program counters (7.89 ns), and on seed 2 from
the leverage unit's rotation register through the choice of the next mask
into the unit's mask registers (8.23 ns).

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
     - ``lean_solve``, each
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
   * - now, step B taken out again, with a normaliser and seed table in
       each lane and no parity rule
     - 4,124
     - 2,868
     - 1,971
     - 11,831
     - 6,516

Step A mostly removed flip-flops, about 800 of them, and the carry chains of
compares that can look at sign bits or at 16 bits. Step D moved about 500
operand and product flip-flops of the eight multipliers into the cells.

Step B saved one copy of a normaliser and seed table, which take 383 cells
alone. It also made a lane's pivot wait for its parity, which lengthened the
longest six accepts of ``make tb-engine ENGINE_DIR=rtl/engine_lean`` from
1,149 to 1,210 cycles (section Interval). We took it out again, because 3 %
of the area does not pay for 5 % of the rate while both the interval and the
area are missed by far. Taking it out cost 332 cells on the estimate and 123
flip-flops. A lane alone now takes 2,868 cells, 65 more than after step A.
The step-A lane, kept as a copy outside the repository and synthesized again
with the commands of ``make engine-lean-units``, still takes 2,803. Moving
its operand registers into the multiplier (step D) adds 65 LUT4 to a lane
with its own normaliser, while in the lane of step B it saved 18. We have
not looked further into the mapping.

The targets are out of reach in this structure, because the two solve lanes
alone take more than the whole budget. A lane synthesized with one slot
instead of three, and with a normaliser of its own, still takes about 2,100
cells. Its rounding shifter (about 230 LUT4), its rounding stage (about
110), its bypass network (about 190) and the normaliser (about 400) are each
needed at the engine's rate. The layer unit needs its 16 accumulators with
their copy and the drain (about 960 cells), the swap search (about 290) and
the record fields (about 280) at the same time. These figures come from
copies of the units with one part removed, synthesized alone and kept
outside the repository. Cutting the engine to a third therefore needs fewer
datapaths, for example one solve datapath with two multipliers in place of
the two lanes. That is a change of architecture, which would need its own
review.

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
testbench must confirm these figures.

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
every one. No netlist simulation, four-state run or coverage measurement has
been made.

Known issues
------------

* Area is not met. The engine takes 11,831 logic cells by the estimate
  against 3,600 and packs into 13,113 against 3,900, with 6,516 flip-flops
  against 4,500 (``make engine-lean-ooc``). The section Area and timing
  gives the steps and why this structure cannot reach the targets.
* DR-02 is not met in the engine testbench
  (``make tb-engine ENGINE_DIR=rtl/engine_lean``). Its refit phase accepts
  six candidates in at most 1,149 cycles against 1,080 (191.5 a candidate),
  and the 900-cycle design point is missed too. The harness measured 1,049
  on its own worst-case candidates, which are not those of the testbench.
* A candidate stays in the engine up to 1,251 cycles in the testbench's refit
  phase (13.9 µs at 90 MHz), against the 1,080 cycles (12 µs) of the
  specification's latency budget. The figure comes from the copy of the
  bench described under Interval.
* The q/p field of the field upgrade is not formed. Its record bits are
  zero, as the shipping image requires.
