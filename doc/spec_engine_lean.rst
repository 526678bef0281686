Lean fit engine
===============

The lean fit engine is a second implementation of ``fit_engine``, with the
ports of the agreed stub, written to spend as few logic cells as the fit
allows. It holds up to six candidates in flight, one in each context. The
per-hit and per-layer products run in a layer unit that takes one item a
cycle through a fixed pipeline, the LDLᵀ solves run in a solve lane with a
single multiplier that interleaves three solves, and the leverage weights of
a pass are formed by a small unit while that pass is being solved. The
arithmetic is the one of the Fit arithmetic document, and every field of the
result message matches the bit-exact model.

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
       from step to step, sends the result message
   * - layer unit
     - ``lean_layer``
     - 6
     - seeds, k, corrections, weights, slot words {layer, r}, h2 and kept
       slot of every layer, all per context in distributed RAM
     - seed terms, prediction and hit choice, accumulation, fit residuals
       and the worst hit, swap search, hit identifiers, record fields
   * - solve lane
     - ``lean_solve``
     - 1
     - operand file (32 × 18 bits) and base file (20 × 23 bits) for each of
       three solve slots, in distributed RAM
     - the LDLᵀ solve with its reciprocals
   * - leverage unit
     - ``lean_leverage``
     - 0
     - none
     - the weight w of every layer for one kept-layer mask
   * - table ROM
     - ``lean_table_rom``
     - 0
     - one EBR, 1,024 × 17 bits
     - LEV at 0 to 575, W at 576 to 824, reciprocal seeds at 832 to 959;
       port A serves the leverage unit and port B the solve lane

The ROM, the layer constants (DZ, DZ2, DZ3, rnd(DZ, 1) and their stereo
multiples) and the solve program are generated from the model's geometry by
``rtl/engine_lean/lean_gen.cpp`` into ``lean_tables.sv``. Run
``make engine-lean-tables`` to write it again; ``make engine-lean-lint``
fails if the committed file differs from what the generator writes.

Context steps
-------------

A context moves through the steps below. Each unit serves one request at a
time and reports the context it has finished with.

==========  ==================================================================
Step        Left when
==========  ==================================================================
idle        beat 0 of a candidate arrives; the lowest idle context is taken
load        beat 7 is written
table       the table entry has arrived (two cycles after an accepted request)
predict     the layer unit has chosen a hit on every layer; fewer than six
            layers go straight to the record as FLAG_FEW_HITS
accumulate  the layer unit has written the normal equations into a free solve
            slot
solve       the solve lane has written δ, or has found a pivot below its
            floor (FLAG_PIVOT)
residuals   the layer unit has found the worst hit, tested it against the cut
            and searched for a swap; the context then ends, or swaps, or drops
            the hit and goes back to accumulate
record      the layer unit has sent the hit identifiers and the record fields
send        the last beat of the result message is taken
==========  ==================================================================

The residuals of a pass also wait for the leverage weights of its mask. The
leverage unit takes six cycles a layer, 72 cycles a mask, so the weights are
always ready long before the solve has finished.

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

A prediction phase is a SEED item, three empty cycles and one item per hit
slot. A residual phase is twelve RES items, ten empty cycles for the
collector and one POST item per slot, or a single POST item when no layer has
a second hit. A record phase is twelve ID items and one OUT item.

We accumulate the normal equations afresh from the kept layers at every pass
instead of subtracting a dropped or swapped hit. Integer sums do not depend
on their order, so the result equals the downdate of the Fit arithmetic
document, and the unit needs no path that reads the sums back. The keep bit
and the stereo type of a layer act as clock enables, a v layer enters the
s-weighted sums inverted with a carry, and A00, A30 and A33 are counts of
kept, u and v layers. The sums are written to the solve slot in 20 cycles,
and the next accumulation waits until they are written.

Solve lane
----------

The solve is a fixed program of 76 steps (65 products and 11 loads). A step
forms one product, rounds it with a fixed shift or with the pivot exponent,
and adds it to the lane's accumulator; the last step of a dot product rounds
and saturates the sum and writes it to the operand file. Reciprocal steps
take their seed from the table ROM. The steps of one dot product issue back
to back, so the single accumulator can hold their sum. Every step carries the
distance to its successor, which the generator computes from a
read-after-write distance of 9 cycles (6 for a pivot exponent). Contexts in
different slots interleave freely, because a delay can only grow when another
slot takes an issue cycle. By the generator's schedule one solve alone takes
232 cycles from its first step to its last write.

============  =============================================
Slot          Operand file content
============  =============================================
0 to 9        u_ij, i > j, in row order
10 to 19      L_ij in the same order
20 to 24      X_j, then z_j once every L_ij of column j is formed
25 to 29      Y_i, then δ_i in the back substitution
30, 31        mantissa m and ε of the current reciprocal
============  =============================================

The base file holds A in row order (A00, A10, A11, A20, …) and then g0 to g4.
A pivot below its floor stops the slot's program; steps already issued
finish without effect.

Interval
--------

The engine accepts a candidate whenever a context is idle. Its rate is set by
the solve lane, which can issue one step a cycle, so a candidate with three
refits needs at least 4 × 76 = 304 cycles of the lane. Three slots do not
keep the lane busy all the time, because each solve is a chain of 232 cycles
and a context also spends cycles in the layer unit between its solves.

A testbench checks DR-02 with every candidate taking three refits (twelve
hits on twelve layers and ``chi2_cut`` 0), the dispatcher always offering a
candidate and ``res_ready`` high. Counting the first accepted candidate as 0,
candidate *k* + 6 must be accepted at most 1,080 cycles (6 × 180) after
candidate *k*, for every *k* from 6 on. The engine as built does not meet
this rule. The private harness described under Verification measured:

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
     - 452.2
     - 2,119
     - 3,330
     - 3,614
   * - ``--mode worst --cut 0 --seed 9 --stall 0.5``
     - 600
     - 451.0
     - 1,981
     - 3,472
     - 3,463
   * - ``--mode mixed --seed 1``
     - 3,000
     - 168.9
     - 785
     - 2,066
     - 3,269
   * - ``--mode clean --seed 8``
     - 1,000
     - 117.4
     - 397
     - 1,028
     - 1,630

All figures are fit_clk cycles. The worst mode keeps generated candidates
with twelve hits on twelve layers, and ``chi2_cut`` 0 makes every pass an
outlier, so each candidate takes three refits and ends with FLAG_CHI2. The
latency runs from beat 0 to the last result beat.

The mean interval of the worst case is about three times the 150-cycle
design point. Because the lane is the limit, more solve slots help: with
``NSLOT`` = 4 the same worst-case run (seed 3, 300 candidates) averaged 375
cycles a candidate, in a state of the design before requests were served in
rotation, and synthesis counted 202 LUT4 and 32 distributed-RAM cells more.
We keep three slots, since area comes first.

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
     - the entry, two cycles after the accepting cycle; bits [17:0] are not
       read
   * - ``chi2_cut``, ``pivot_floor``
     - in
     - read while fits run; they should change only while
       ``contexts_busy`` is zero
   * - ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
     - out, out, out, in
     - five beats, valid/ready, ``res_last`` with beat 4
   * - ``contexts_busy``
     - out
     - registered count of contexts that are not idle

``rst`` returns every context to idle and drops the candidates in flight
without a result. While it is high ``free``, ``tbl_rd_en`` and ``res_valid``
are low, so no port takes a transfer. ``free`` rises in the second cycle
after ``rst`` falls. The stores are not cleared, because every fit writes
what it reads.

Area and timing
---------------

``make engine-lean-synth`` runs Yosys 0.69 (``read_slang``, ``synth_ecp5``)
and fails if the engine uses more than 8 MULT18X18D or 3 EBRs.
``make engine-lean-ooc`` places and routes the netlist with nextpnr-ecp5 0.11
(``--85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 120``), seeds 1 and 2 side by side, and fails if a seed misses
120 MHz or 4,000 logic cells.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - Target
     - Measured
     - Source
   * - logic cells after packing (TRELLIS_COMB)
     - about 4,000
     - 9,448
     - ``make engine-lean-ooc``, both seeds
   * - MULT18X18D
     - 8
     - 7
     - same
   * - EBR (DP16KD)
     - 3
     - 3
     - same
   * - distributed-RAM write cells (TRELLIS_RAMW)
     - none set
     - 277
     - same
   * - flip-flops (TRELLIS_FF)
     - none set
     - 6,500
     - same
   * - maximum frequency, seed 1
     - 120 MHz
     - 134.90 MHz
     - same
   * - maximum frequency, seed 2
     - 120 MHz
     - 142.65 MHz
     - same

Yosys counts 5,630 LUT4, 897 CCU2C and 277 TRELLIS_DPR16X4 before packing.
On both seeds the limiting path runs from the table ROM's output (4.1 ns
clock to output) into the leverage sum.

The units were also synthesized alone (the top with the other units as black
boxes) to see where the cells go. An estimate of their logic cells counts a
CCU2C as two and a distributed-RAM cell as four.

==================  =====  =====  ========  ======  =========
Unit                LUT4   CCU2C  DPR16X4   FF      estimate
==================  =====  =====  ========  ======  =========
``lean_layer``      1,962  737    160       4,563   4,076
``lean_solve``      1,675  120    100       787     2,315
``lean_leverage``   60     11     0         59      82
``fit_engine``      2,178  23     17        1,079   2,292
==================  =====  =====  ========  ======  =========

The packed total exceeds the sum of the estimates (8,765) by about 680 cells.

The layer unit is the largest part. Its per-context stores take 160
distributed-RAM cells (about 640 logic cells), and the rest goes into the
operand multiplexers of its six multipliers, the rounding and sums between
the products, the sixteen accumulators with their drain, the record fields,
the χ² code and the swap search. In the solve lane the two register files
take 100 distributed-RAM cells (about 400 logic cells), and the rounding
shifter, the post stage and the normalisation most of the remainder. The
top's cells go mainly into the per-context state, which eleven different
events write.

Verification
------------

A private harness (Verilator, outside the repository) drives ``fit_engine``
with a dispatcher model that decides five cycles before beat 0 and samples
``free`` the cycle before, a table port with random waits, and a result sink
with random stalls. It compares every result message (record words, hit
identifiers, layers used and timestamp) with ``fit_dpi_candidate`` of the
model's DPI library (``make model-dpi``). The candidates are generated
events of the model's mixed and clean modes, some mutated with a second hit
on a layer, layer fields of 12 to 15, permuted slots or hit counts of 13 to
15, at ``chi2_cut`` 0, 16, 40, 144 and 4,000 and ``pivot_floor`` 0, 1, 2,048
and 65,535. One run resets the engine every 7,001 cycles for three cycles;
the candidates in flight are dropped without a result and every later one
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
     - 1,727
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

Every one of the 14,927 messages compared matched in every field. In the
reset run, 46 resets dropped 273 candidates in flight, and none of them
produced a message. The swap and refit counts come from the model's own fit
of the same candidates.

The project's engine testbench is written by another engineer from the
specification and has not been run against this engine. No netlist
simulation, four-state run or coverage measurement has been made.

Known issues
------------

* Area is not met: 9,448 logic cells after packing against about 4,000.
  The first complete version had 12,478. Register files for three solve
  slots instead of all six contexts, the reciprocal seeds in the table EBR,
  accumulators without read-back and a top that forms each decision once
  brought it to 8,993, and the pipelining that then met 120 MHz added about
  450. We found no way to the
  target within this structure. It would need far fewer per-context stores
  in distributed RAM and a context state with one write port.
* The interval is not met and DR-02 fails: the worst case averages 452
  cycles a candidate against 150 (design) and 180 (limit). The solve lane's
  single multiplier bounds it at 304 cycles.
* A candidate stays in the engine up to 3,614 cycles in the runs above
  (40 µs at 90 MHz), against the 12 µs of the specification's latency
  budget.
* The q/p field of the field upgrade is not formed; its record bits are zero,
  as the shipping image requires.
