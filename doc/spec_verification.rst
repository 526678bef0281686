Verification plan
=================

The image is checked by Verilator testbenches written from the specification
and the package, not from the RTL. The top-level bench drives every input
link bit by bit at 600 Mb/s on its LVDS pins, with a forwarded clock that
drifts by a few hundred ppm in its own way on each link, and takes each
symbol time from the model through DPI (``tb/dpi/trkfit_dpi_pkg.sv``). The
model sees the throttle pin whenever it frames, so a throttled source sends
empty frames exactly as the specification's Link frames section says. The
field tables boot from an SPI flash model that holds both table copies of
the flash map. The output link is sampled bit by bit, aligned on commas,
deskewed on /A/, decoded, checked for CRC and framing, and every word goes
back to the model, which compares the records of each event as a set.

Every bench prints ``N passed, N failed`` as its last line and exits non-zero
on a failed check, a time-out or a missing file. ``tb/scripts/run_test.sh``
runs a bench under a time limit and fails it when the closing line is
missing or shows no passed check, so a crash or an empty run never passes.

Bench models
------------

The models in ``tb/common`` are shared by every bench.

=====================  ==================================================================
File                   Content
=====================  ==================================================================
tb_pkg.sv              result tally, 8b/10b encoder, CRC-32, frame sizes
tb_link_source.sv      framer, 8b/10b lanes, drifting forwarded clock, lane skew, clock
                       stop, lane slip, bad CRC, or symbol times from the model
tb_link_sink.sv        bit recovery against the forwarded clock, comma alignment,
                       disparity check, deskew on /A/, frame and CRC check, preamble
                       and frame-period check
tb_spi_flash.sv        READ, FAST_READ, RDSR, WREN, PP, SE and BE, with program or
                       erase below the protected end counted as an error
tb_scoreboard.sv       records compared as a set per event, under a mask
tb_sim_main.cpp        Verilator main that returns the bench's verdict
=====================  ==================================================================

The sink recovers each bit from the lane's own transitions, half a bit away
from where the lane last changed, so it works with an edge-aligned or a
centre-aligned clock and with several bits of skew between lanes. We found
two Verilator behaviours while writing these models, and both are worked
around in the code. An intra-assignment delay (``x <= #d y``) holds the
whole process for ``d``, so delayed lane bits go out from forked processes.
An ``inout`` argument bound to an array element or to a variable of a
generate block is not written back reliably, so the models pass plain
variables. The unit benches met a third one. On an element of an unpacked
array of queues, ``pop_front()`` can return zero and ``push_back()`` can
overwrite the last entry, so the benches read such queues with ``[0]`` and
``delete(0)``, and the merger bench keeps its per-port queues as counters
over an associative array.

Unit benches
------------

The buffer, merger and table-port benches are written from the Candidate
buffer, dispatcher and event merger document, the Interface document
(section Where requests meet) and the package. They drive the unit's ports
directly and keep their own model of what must come out, so they need no
DPI. Each one runs in a few seconds and has a fault mode (``+fault=expect``)
that corrupts one expected value.

The buffer bench (``tb/unit/tb_cand_buffer.sv``) runs five phases on one
build. It commits ten candidates on the four links while no engine is free,
two of them in the same cycle, and requires them to be dispatched in commit
order with the lower link first on the tie. It fills link 1 above 352 slots
while the link reads as unlocked, then link 0 to all 512 slots with one more
header waiting, and drains link 0 one dispatch at a time to check the
throttle at every step. It lets 24 candidates pass the deadline with every
engine busy, then lets a second batch meet the deadline while engines free
up and the merger stalls half the time. It then sends about 4,800 random
candidates with end-of-event and stray words, random engine availability
and three fit_clk resets in the middle of the traffic. Finally it holds
twelve candidates for 2^20 + 240 cycles with no engine free and the timeout
port stalled, so their ages modulo the wrap look about 250 cycles, and
requires all twelve to come out as timeouts. Throughout, every dispatch is
checked beat by beat against the candidate as sent (missing words zero,
link number in the header, commit stamp), and the engine it went to must be
the first free one after the last served.

The merger bench (``tb/unit/tb_event_merger.sv``) runs the model's
``short_clone`` and ``three_orders`` cases, then directed events for each
closing rule. The ``three_orders`` event is sent three times after a reset,
with its end-of-event words first, in the middle and last, and the output
must match the model's records as a set and repeat order 0's sequence word
for word. The 65th-track case runs apart under ``+track65``.

============================  ==================================================================
Event                         What must come out
============================  ==================================================================
600                           link 2 unlocked at opening: closes at once, mask 0100, EVF_UNLOCKED.
                              A later word of link 2 for 600 is dropped with one ``drop_pulse``.
601 (DR-13)                   every link announces, link 1 one candidate that never returns:
                              closes 30,600 to 31,300 cycles after its first word, EVF_DEADLINE
                              and EVF_MISSING. The candidate's result then goes alone.
602 (DR-15)                   link 3 never announces, link 0 has a candidate out: still open
                              3,000 cycles past the skew allowance, closes when the result comes,
                              mask 1000, EVF_SKEW only
603                           link 3 never announces, nothing out: closes after 9,000 cycles
604                           its only result was committed 34,000 cycles earlier: closes at once
                              with EVF_DEADLINE
700 to 763                    1,024 flagged records held (``store_used``), one more goes alone and
                              700 closes with EVF_STOREFULL; the others close normally after
1000 to 1512 (DR-14)          512 events open together, the 513th evicts 1000 (EVF_EVICTED and
                              EVF_MISSING), the other 512 close at their deadline
800 (``+track65``)            the 65th track goes alone and 800 gets EVF_STOREFULL
============================  ==================================================================

Records flagged late are not checked in the merger bench, because the late
rule is moving from the merger to the output link. Its output port already
carries ``out_tstamp`` for that.

The table-port bench (``tb/unit/tb_table_port.sv``) fills the 2,048 entries,
then reads on both ports at 80 % of cycles while broadcast writes come at
30 %, for long stretches all on one address. Every value an entry has held is
kept, and each read must return, two cycles after it was accepted, the
value current at acceptance or a later one, whole. A read held by
``rd_wait`` in a write to its own address must return the new entry.
``rd_wait`` must be high on both ports in every write cycle and in no other,
and after a reset in mid-traffic both ports must be served in the first
cycle.

The four-state bench (``tb/top/tb_x4state.sv``) runs ``trkfit_top`` in
Icarus 13 with idle links and Ethernet and an erased flash. From 2 µs after
the last PLL domain leaves reset, it samples every output pin and the
valids, readies, lasts, throttles and table waits between the units on
1,800 fit_clk edges. It uses its own tally, because Icarus refuses the
``inout`` argument of ``tb_pkg``, and ``tb/scripts/vvp_run.sh`` takes the
verdict from its closing line, because vvp exits with 0 after ``$finish``.
``+fault=x`` plants an unknown among the sampled values.

``make tb-coverage`` builds each bench again with ``--coverage-line``, runs
it, and ``tb/scripts/coverage_summary.py`` merges the data with
``verilator_coverage`` and counts the lines of files under ``rtl/`` by unit
against the 90 % target. A bench that fails still counts, and a bench that
leaves no data fails the summary. ``make tb-coverage-selftest`` runs the
summary on made-up data at 50 % and 95 % and on an unparsed line.

The gate-level smoke case is ``tb_top`` built with ``TB_GATE``. It reads
the flash clock from a top-level net ``flash_sck`` and takes the tables as
valid once every throttle pin has fallen. Lock is not visible in a netlist,
so the smoke case's drop and relock checks are left out there and say so
in the log, and the domain-reset cases fail at gate level.

Tests
-----

========================  ==========================================================  ===================  ============
Target                    What is checked                                             Covers               Status
========================  ==========================================================  ===================  ============
tb-selftest               8b/10b disparity, run length, comma and unique decoding     bench models         passes
                          of every code and code pair, known codes, the CRC-32
                          check value, flash reads and protection, the scoreboard,
                          and a loopback from source to sink with drift, skew,
                          short frames, a throttle, two bad CRCs, a clock stop and
                          a lane slip, centred and edge-aligned
tb-checkers               each planted fault is caught (see below)                    every checker        not run
tb-unit-faults            the buffer, merger and table benches each fail on their     unit benches         passes
                          corrupted expectation
tb-engine                 every candidate of the committed mixed cases against        acceptance, DR-02    fails
                          ``fit_dpi_candidate``, twice, with table waits; worst
                          interval between accepted candidates at most 180 cycles
tb-table                  reads of both ports against broadcast writes on one         DR-12                passes
                          address, waits, latency, whole entries, reset
tb-buffer                 oldest first, dispatch beats, engine choice, timeouts at    DR-10, DR-11         passes
                          the deadline, throttle at 352 and 288, full partition,
                          end-of-event port, wrap with a long stall, three resets
tb-merger                 short clone, three orders, unlocked link, deadline with     DR-06, DR-07, DR-13  passes
                          a lost candidate, skew, lone result, store full, window     to DR-15
                          of 512 and eviction, trailers
tb-merger-track65         the 65th track of an event goes alone                       interface            fails
tb-link                   training, throttle pin, full and short frames, two bad      DR-03, DR-09, DR-17  fails
                          CRCs, lock loss on a stopped clock and on a slipped lane
                          within one frame period, relock, reset of each side alone
tb-top                    smoke case: short frames, two bad CRCs, two farm stalls,    acceptance, DR-03,   not run
                          one lock loss and relock, every event against the model,    DR-09, DR-13
                          output link clean, frames at most 4 µs apart
tb-top-cases              back-to-back full frames with long source throttles (no     DR-03, DR-09, DR-10  not run
                          drop), each domain reset alone in mid-traffic, a farm hold
                          of 500 µs (late flags)
tb-top-long               2,000 events at the mixed rates, link 3 stopped for         DR-04, DR-08, DR-11  not run
                          400 µs, maximum latency printed and held to 400 µs
tb-gate-smoke             the smoke case on the synthesized netlist                   sign-off             not run
tb-x4state                no unknown pin or unit control after reset, in Icarus       sign-off             fails
tb-coverage               line coverage of the RTL over the benches, target 90 %      sign-off             not run
tb-coverage-selftest      the coverage summary on made-up data                        summary script       passes
========================  ==========================================================  ===================  ============

Planted faults
~~~~~~~~~~~~~~

``make tb-checkers`` runs each checker once on a bad input and requires it to
fail with a failed check, not a crash. The faults are a changed 8b/10b code,
a wrong CRC, one flipped word in the loopback's expected stream, one
corrupted flash byte, an extra expected record in the scoreboard, one
flipped result bit in the engine bench, one flipped output word on its way
to the model in the top-level bench, and one corrupted expectation in each
unit bench (``make tb-unit-faults``). ``make tb-x4state-fault`` plants an
unknown in the four-state bench. All five faults of the self-test and the
three unit-bench faults were run and each was caught. The engine and
top-level faults have not been run against a passing bench, because those
benches fail today.

Disturbed events
~~~~~~~~~~~~~~~~

The model knows which candidates a bad CRC destroys, but not what a lock
loss or a domain reset does to the events that are open at the time. The
top-level bench therefore excuses an event that differs from the model when
its trailer left between the start of a disturbance and 400 µs after the
disturbance ended, and an event without a trailer only after a fit_clk
reset, which by the specification gives no trailer. Every other event must
match exactly, and the bench prints how many were excused.

Results
-------

The figures below come from runs of the working tree, with the RTL as it
stood during the runs. Each names the command that made it.

=================================  ====================  ===============================================
Run                                Result                Notes
=================================  ====================  ===============================================
make tb-selftest                   34 passed, 0 failed   both clock phases, about 1 s each (earlier run)
make tb-buffer                     43 passed, 0 failed   about 5,800 candidates, 4,238 dispatched, 68
                                                         timed out, 1,480 discarded by three resets,
                                                         2.7 s
make tb-merger                     42 passed, 0 failed   1.5 s; the build takes about 2 min at -O0
make tb-merger-track65             20 passed, 3 failed   event 800 sends all 65 tracks in its group
make tb-table                      9 passed, 0 failed    14,139 writes, 11,715 of them against reads,
                                                         8,551 reads held by a write to their address
make tb-unit-faults                3 passed, 0 failed    one fault caught in each unit bench
make tb-engine                     7 passed, 1 failed    every result bit-exact, worst interval
                                                         334 cycles against 180
make tb-x4state                    1 passed, 1 failed    every domain out of reset at 3.0 µs, then the
                                                         merger's ``out_end`` (``rec_end``) is unknown
                                                         on all 1,800 samples
make tb-link                       12 passed, 8 failed   never locked after training, so no word came
                                                         out and every later check failed
make tb-x4state-fault              1 passed, 0 failed    caught, but the bench also fails on its own
                                                         miss, so this run does not show the fault alone
make tb-coverage-selftest          3 passed, 0 failed
=================================  ====================  ===============================================

Known misses
------------

* The fit engine's worst accept interval is 334 cycles, above the
  180-cycle limit of DR-02 (``make tb-engine``). Its results now match the
  model on every case candidate.
* The merger puts a 65th track of an event into its group, where the
  Interface document (section Where requests meet) says it goes alone with
  FLAG_ALONE and its event gets EVF_STOREFULL. The merger was being rewritten
  during these runs, and the rule itself is still open between the merger
  and the model, which has no such limit. Either the merger or the Interface
  document must change, and the test follows the document until then.
* After reset the merger's ``out_end`` stays unknown while ``out_valid`` is
  low, so the four-state run fails on ``rec_end``. Nothing else sampled is
  unknown. During this work Icarus also refused two declarations with an
  assignment-pattern initializer (``rtl/ctrl/ctrl_counters.sv`` line 60 and
  ``rtl/eth/eth_tx_mac.sv`` line 77). Both were gone from the RTL by the
  final run.
* The link receiver still does not lock in its unit bench (``make
  tb-link``), so no word comes out and the throttle, relock and reset
  checks fail after it. The cause was not looked into in this round.
* In the previous top-level smoke run no record reached the output link.
  The top bench was not rerun here, because its build did not fit in the
  time of this work.
* tb-top-cases, tb-top-long, tb-checkers and tb-coverage were not run. The
  coverage figure against the 90 % target is therefore not known yet.
* tb-gate-smoke was not run. It needs a top-level net ``flash_sck`` that
  feeds USRMCLK, which ``trkfit_top`` does not have yet, and the netlist from
  ``make synth`` is a 436 MB JSON file whose Verilated build has not been
  tried. Drop and relock are not checked at gate level.
* The unit benches are compiled by Verilator only. Icarus refuses ``tb_pkg``
  (an ``inout`` function argument) and the DPI imports of the other benches.

``TEST_TARGETS`` holds ``tb-selftest``, ``tb-buffer``, ``tb-merger``,
``tb-table`` and ``tb-unit-faults``. Each other target joins CI when it
passes.
