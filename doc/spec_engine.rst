Fit engine
==========

A fit engine (``fit_engine``) takes one candidate at a time from the
dispatch bus, fits it as the Fit arithmetic document describes, and sends a
five-beat result message to the event merger. Up to six candidates are in
flight in one engine. Each occupies a context, and the contexts share one
datapath of eight multipliers as a barrel: context *c* issues an
instruction in every cycle *t* with *t* mod 6 = *c*. An instruction runs
through six pipeline stages and writes its results before its context
issues again, so the barrel needs no hazard logic. Two engines share one
copy of the field table through a ``table_port``.

Structure
---------

The engine has four parts:

* the intake, which writes the eight dispatch beats of a candidate into an
  idle context and requests the candidate's field-table entry,
* the core (``fit_core``), which runs the fit program of every context in
  the barrel,
* the result builder (``fit_result``), which turns a finished context into a
  result message and then frees the context,
* the per-context stores below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Store
     - Where
     - Content
   * - candidate store
     - distributed RAM, 48 × 72
     - the eight dispatch beats of each context
   * - identifier store
     - distributed RAM, 48 × 28
     - candidate and event number, commit timestamp, hit identifiers
   * - layer rows
     - both EBRs, rows 0 to 11 of each context
     - h2 and the chosen residual r of each layer, the same in both EBRs so
       that one instruction can read two layers
   * - fit-residual rows
     - EBR 0 and 1, rows 32 to 43
     - ρ of each layer in the current pass, even layers in EBR 0 and odd
       ones in EBR 1, for the χ² sum of the last pass
   * - pivot and reciprocal rows
     - EBR 0 row 16, EBR 1 row 17
     - the next pivot, and the exponent with the mantissa or reciprocal
   * - accumulators
     - distributed RAM, 16 × 23 bits
     - the normal-matrix entries and right-hand side, read and written back
       in stage E5
   * - factor and vectors
     - distributed RAM
     - L and u (10 × 18 bits each), Y, z and then δ (5 × 18 bits each), the
       seed values x0, tx, c, ys0 and tys, the kept hit slot and the hit
       flag of each layer, and the seed residual and layer of every hit
       slot for the swap
   * - leverage and weight tables
     - logic
     - the two constant tables of the outlier test, as the modules
       ``fit_leverage`` and ``fit_weight``, generated from the model into
       ``fit_leverage.sv`` by ``make engine-tables``
   * - riding state
     - registers that move with the context from stage to stage
     - kept, dropped and swapped layers, pass count, hit count, running χ²
       sum, the worst hit of the pass (its t and weight) and the swap
       decision

A00, A30 and A33 are not stored, because they follow from the kept mask
(65,536 times the number of kept layers, of u minus v layers and of stereo
layers). A31 equals A40 and is stored once. The first pivot is A00, so R1
forms it from the mask as well.

Pipeline
~~~~~~~~

Lanes 0 to 5 multiply in E3. Lanes 6 and 7 multiply in E5, on operands that
E4 forms from the early products, so an instruction can contain two
dependent products: an entry of L and the last term of the next pivot, or
the two products of the Newton step.

=====  ==================================================================
Stage  Work
=====  ==================================================================
E0     the context's next instruction is chosen from its last one and the
       branch condition that the last one set in E5
E1     candidate row read, EBR addresses presented
E2     EBR data and distributed-RAM fields read, operands of lanes 0 to 5
       formed, pivot exponent found, leverage of the two RESID layers
       summed
E3     early products, pivot mantissa normalised, leverage weights looked
       up
E4     early products rounded (lanes 0 to 4 through a barrel shifter, lane
       5 from a short list), late operands formed
E5     late products, accumulators read, updated and written back, solve
       sums, distances of the swap search, branch condition
E6     results rounded, saturated and written to the stores, minimum of
       the swap search
=====  ==================================================================

Schedule
--------

The fit program of one candidate is a fixed sequence of instructions with
three branches. The table gives the count of each step.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Instruction
     - Count
     - Work
   * - HEAD, SEEDY
     - 2
     - HEAD reads the hit count, x0 and tx. SEEDY forms ys0 and tys (two
       products).
   * - SLOT
     - 12
     - one hit slot each: h2 of its layer, the seed prediction and the
       residual (five products, two of them dependent), then the choice
       against the layer's best so far. The residual is kept for a swap.
   * - ACC
     - 12
     - one layer each, the four products and the twenty terms. ACC 0
       branches to the few-hits exit.
   * - R1, R2, LS
     - 15 a pass
     - one triple per column. R1 finds the pivot exponent and forms u and
       Y of the column, and branches to the pivot exit. R2 does the Newton
       step and the next pivot less its last term. LS forms L and z of the
       column and the last term of the next pivot.
   * - B21, B0
     - 2 a pass
     - back substitution, two rows in B21
   * - RESID
     - 6 a pass
     - two layers each, ρ, the studentized residual t (a late product with
       the layer's weight), the worst hit by \|t\|, and ρ to its rows
   * - DEC
     - 1 a pass
     - t² against the cut, D = rnd(t w, 14), and the search for a hit to
       swap in on the worst layer. It branches to APPLY, or to CHI after the
       last pass.
   * - APPLY
     - 1 a refit
     - the drop of the worst layer, whose terms leave the accumulators, or
       the swap, in which the right-hand side takes the new hit's terms
       less the old ones. It branches to the next solve or to the few-hits
       exit.
   * - CHI
     - 6
     - two layers each, ρ² into the χ² sum. The last one writes the record.
   * - EXIT
     - 1
     - flagged record of the few-hits or pivot exit

A candidate with three refits, drops or swaps alike, therefore issues
2 + 12 + 12 + 4 × 24 + 3 + 6 = 131 instructions, one every six cycles,
which is 786 cycles in its context. Loading, the table read and the result
message add about 36 cycles, so a context takes a new candidate about every
822 cycles, and six contexts take one every 137 cycles on average.

Contexts
--------

A context moves through five states.

=======  ==================================================================
State    Left when
=======  ==================================================================
idle     beat 0 of a candidate arrives, and the lowest idle context is taken
load     beat 7 is written
table    the table entry has arrived (two cycles after an accepted request)
fit      the core finishes the program (the last CHI, or an EXIT)
result   the result builder's last beat is taken
=======  ==================================================================

Table requests of contexts in the table state go out one at a time, lowest
context first. Finished contexts are sent lowest context first.

Ports
-----

``fit_engine``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - fit_clk and its synchronous reset
   * - ``free``
     - out
     - a registered flag, high when at least one context is idle. It falls
       in the cycle after beat 0 if that beat took the last idle context.
   * - ``disp_data``, ``disp_first``, ``disp_valid``, ``disp_tstamp``
     - in
     - dispatch beats. Beat 0 (``disp_first`` high) is taken only while
       ``free`` is high, and the next seven beats with ``disp_valid`` high
       complete the candidate, with no back-pressure. Inside a candidate
       ``disp_first`` is ignored, and a beat that has it high is still one
       of the seven. The timestamp is sampled with beat 0.
   * - ``tbl_rd_en``, ``tbl_rd_addr``
     - out
     - a table request, held until accepted
   * - ``tbl_rd_wait``
     - in
     - the request is not accepted in this cycle
   * - ``tbl_rd_data``, ``tbl_rd_valid``
     - in
     - the entry, two cycles after the accepting cycle. Bits [17:0] are not
       read.
   * - ``chi2_cut``, ``pivot_floor``
     - in
     - fit registers. They are read while a fit runs and should change only
       while ``contexts_busy`` is zero.
   * - ``res_data``, ``res_valid``, ``res_last``, ``res_ready``
     - out, in
     - the five-beat result message, valid/ready, ``res_last`` with beat 4
   * - ``contexts_busy``
     - out
     - the number of contexts that are not idle, registered from the
       contexts' states. It counts a context taken by beat 0 from the
       second cycle after that beat, one cycle later than ``free`` shows it

The result message has five beats. Bits not listed are zero.

=====  =======  ==============================================================
Beat   Bits     Content
=====  =======  ==============================================================
0      [71:36]  record word w0
0      [35:0]   record word w1
1      [71:36]  w2 of a track, zero for a flagged record
1      [35:0]   w3 of a track, zero for a flagged record
2      [69:0]   hit identifiers of layers 0 to 4, layer i at [14i+13:14i]
3      [69:0]   hit identifiers of layers 5 to 9, layer 5 + i at [14i+13:14i]
4      [27:0]   hit identifiers of layers 10 (low) and 11
4      [39:28]  layers used
4      [59:40]  commit timestamp
=====  =======  ==============================================================

The hit identifier of a layer is that of its kept hit, and zero on a layer
outside the kept mask. The layers used field is the kept mask, for tracks
and flagged records alike. The commit timestamp is the one sampled with
beat 0.

``table_port``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Use
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - broadcast write of one entry. It has no handshake and is taken in
       any cycle, reset included, because the table keeps its content
       across a reset.
   * - ``rd_en[k]``, ``rd_addr[k]``
     - in
     - the request of engine *k*
   * - ``rd_wait[k]``
     - out
     - high to both engines in a write cycle and during reset, combinational
       from ``wr_en`` and ``rst``
   * - ``rd_data[k]``, ``rd_valid[k]``
     - out
     - the entry, two cycles after a cycle with ``rd_en[k]`` high and
       ``rd_wait[k]`` low

The copy is four EBRs in true dual-port mode, 1,024 × 18 each. A write uses
port A and leaves port B idle for that cycle, so neither port reads the
address being written, and a fit always sees a whole entry, old or new.

Reset
-----

``rst`` returns every context to idle and drops the candidates in flight
without a result. While it is high, ``free``, ``tbl_rd_en`` and
``res_valid`` are low and dispatch beats are ignored. The three flags are
registers gated with ``rst``, so they are low from its first cycle on. The
stores are not cleared, because every fit writes a context's stores before
it reads them. ``free`` is high from the second cycle with ``rst`` low.

A reset may last a single cycle, and the table port keeps answering a read
that it accepted before the reset. The engine therefore tracks its accepted
reads in two valid bits that ``rst`` clears, and starts a fit only on an
answer that they expect. Without them, an answer arriving just after a
reset would start a fit of the dropped candidate.

Interval between candidates
---------------------------

Because the six contexts run in step when they start together, single gaps
between accepted candidates are uneven (up to about 730 cycles when every
candidate takes three refits). The rule is therefore stated over six
candidates.

With every candidate taking three refits, the dispatcher always offering a
candidate and ``res_ready`` high, candidate
*k* + 6 is accepted at most 900 cycles (6 × 150) after candidate *k*, for
every *k* from 6 on, counting from the first accepted candidate as 0. The
limit of the requirements is 1,080 cycles (6 × 180).

The engine harness run with 1,200 such candidates of twelve hit words
(model seed 103, ``chi2_cut`` 0) measured at most 822 cycles for six candidates, 137 a
candidate, and 846 cycles with ``res_ready`` high half of the time.

The same harness compared every result beat with the bit-exact model on
17,000 candidates: generated events at the mixed rates, random candidates
with several hits on a layer and bad layer fields, ``chi2_cut`` of 0, 16,
40, 144 and 4,000, ``pivot_floor`` of 0, 1, 2,048 and 65,535, output
stalls, dispatch gaps and table rewrites on 20 % of the cycles (60 % in one
run of 2,000). In 704 of the candidates a hit was swapped. Every field
matched. Resets at four points of a 600-candidate run each dropped the six
candidates in flight and left the later ones matching. The harness is a private debugging bench outside
the repository, so the engine testbench must confirm these figures. Its
reset case does so for resets (Verification plan, engine bench): on
the RTL of d4442c1 every reset in a sweep of 1,149 points and in 120 random
runs left the ports low, dropped the candidates in flight and left every
later result exact.

Resources and timing
--------------------

``make engine-ooc`` synthesizes one engine and places and routes it out of
context at 120 MHz on two seeds. The figures below are of d4442c1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - LUT4, carry cells (CCU2C)
     - 13,646, 1,586
     - Yosys statistics of ``make engine-synth``
   * - distributed RAM cells (TRELLIS_DPR16X4)
     - 482
     - same
   * - flip-flops
     - 4,192
     - same
   * - EBR, MULT18X18D
     - 2, 8
     - same, every product on a MULT18X18D
   * - logic cells after packing (TRELLIS_COMB)
     - 20,248
     - ``make engine-ooc``, seeds 1 and 2
   * - distributed-RAM write cells (TRELLIS_RAMW)
     - 482
     - same
   * - maximum frequency, seed 1
     - 52.52 MHz
     - ``make engine-ooc`` at 120 MHz
   * - maximum frequency, seed 2
     - 50.56 MHz
     - same

On seed 1 the limiting path runs from the swap distances through the
minimum tree of E6 to the riding state. On seed 2 it runs from the layer
number of the last CHI in E6 through the χ² sum, its product with 25, the
rounding and the limit to 255 into the write data of the result rows.
Routing takes most of both (11.7 of 19.0 ns and 14.4 of 19.8 ns). Before
the studentized test was added, the same run reached 56.46 and 53.32 MHz,
limited by the variable shift and saturation of E4.

Known issues
------------

* Timing is not met. The engine reaches 51 to 53 MHz alone against 120 MHz,
  and the image's fit_clk is 90 MHz. Every stage of the six-stage barrel holds
  two to four levels of wide arithmetic (for example the variable shift,
  saturation and sum of E4), and a deeper pipeline needs more contexts than
  six, because a context may only issue again when its last instruction
  has written its results.
* Area is far above the estimate of 2,600 LUTs: 20,248 logic cells after
  packing, of which about 1,930 hold distributed RAM. Before the
  studentized test was added, removal experiments put about 2,400 LUT4 in
  the operand multiplexers of E2, about 1,500 in the rounding shifters and
  about 800 in the add-or-subtract control of the accumulators. The test
  added about 3,700 LUT4 for the leverage and weight tables, the swap
  search and the CHI and APPLY instructions. The EBR bandwidth of 72 bits
  an instruction is far below the sixteen 18-bit operands that eight
  multipliers take, so the per-context state that the solve reads sits in
  distributed RAM and multiplexers instead of the two EBRs.
* The interval leaves 13 cycles a candidate below 150, which is less than
  the tenth that the field upgrade is planned to add.
